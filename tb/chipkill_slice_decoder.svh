  // DECODER CASES
  // Two-symbol errors on a chosen syndrome pair
  localparam int PAIR_RATIO   = 0;   // S0 != 0 and S1 = alpha^exponent S0
  localparam int PAIR_S0_ZERO = 1;   // S0 = 0 and S1 = alpha^exponent
  localparam int PAIR_S1_ZERO = 2;   // S0 = alpha^exponent and S1 = 0
  localparam int LANE_CASES   = 22;  // cases that every lane decodes in a half of its own
  localparam int DECODER_BASE = 256; // first DRAM address of these lines, above any random address

  function automatic bit [79:0] pair_error(int pair, int exponent, int first, int second, bit [7:0] value);
    bit [79:0] error;
    bit [7:0] alpha_first;
    bit [7:0] alpha_second;
    bit [7:0] target;
    bit [7:0] value_second;
    bit [7:0] syndrome0;
    bit [7:0] syndrome1;

    // A ratio equal to the power of either position would cancel that symbol's error, so both
    // positions move on.
    while (pair == PAIR_RATIO && (exponent % 255 == first || exponent % 255 == second)) begin
      first = (first + 1) % 10;
      second = (second + 1) % 10;
    end
    alpha_first = gf_alpha_pow(first);
    alpha_second = gf_alpha_pow(second);
    target = gf_alpha_pow(exponent);
    case (pair)
      PAIR_RATIO: value_second = gf_mul(value, gf_mul(alpha_first ^ target, gf_inv(alpha_second ^ target)));
      PAIR_S0_ZERO: begin
        value = gf_mul(target, gf_inv(alpha_first ^ alpha_second));
        value_second = value;
      end
      default: begin
        value = gf_mul(target, gf_mul(alpha_second, gf_inv(alpha_first ^ alpha_second)));
        value_second = gf_mul(target, gf_mul(alpha_first, gf_inv(alpha_first ^ alpha_second)));
      end
    endcase
    error = '0;
    error[8*first +: 8] = value;
    error[8*second +: 8] = value_second;

    rs_syndromes(error, syndrome0, syndrome1);
    if (pair == PAIR_RATIO ? (syndrome0 == 0 || syndrome1 != gf_mul(syndrome0, target)) :
        pair == PAIR_S0_ZERO ? (syndrome0 != 0 || syndrome1 != target) : (syndrome0 != target || syndrome1 != 0))
      fail($sformatf("bench: symbols %0d and %0d give syndromes 0x%02h 0x%02h, not pair %0d of exponent %0d",
                     first, second, syndrome0, syndrome1, pair, exponent));
    return error;
  endfunction

  function automatic bit [319:0] add_pair_error(bit [319:0] half, int codeword, bit [79:0] error);
    return dfi_put_codeword(half, codeword, dfi_get_codeword(half, codeword) ^ error);
  endfunction

  // Half h of the lane cases puts case h / 4 in codeword h % 4, and an error that decodes as
  // corrected in each other codeword, so the half's poison follows that one codeword alone.
  function automatic bit [319:0] lane_case_half(bit [319:0] half, int sub, int index);
    int codeword;
    int lane_case;
    int exponent;
    int pair;
    half_decode_t decoded;
    codeword = index % 4;
    lane_case = index / 4;
    if (lane_case < 2) begin
      pair = PAIR_RATIO;
      exponent = 10 + lane_case;
    end else if (lane_case < 12) begin
      pair = PAIR_S0_ZERO;
      exponent = lane_case - 2;
    end else begin
      pair = PAIR_S1_ZERO;
      exponent = (lane_case == 12) ? 0 : 233 + lane_case;
    end

    for (int other = 0; other < 4; other++)
      if (other == codeword)
        half = add_pair_error(half, other, pair_error(pair, exponent, (lane_case + other) % 10,
                                                      (lane_case + other + 1 + sub) % 10, 8'(1 + (29 * index) % 255)));
      else
        half = add_pair_error(half, other, pair_error(PAIR_RATIO, (lane_case + other + sub) % 10,
                                                      (3 * other + sub) % 10, (3 * other + sub + 5) % 10,
                                                      8'(1 + (13 * index + other) % 255)));

    decoded = decode_half(half);
    if (decoded.uncorrectable != 4'(1 << codeword) || decoded.corrected != ~4'(1 << codeword))
      fail($sformatf("bench: half %0d of the lane cases decodes as corrected %b, uncorrectable %b",
                     index, decoded.corrected, decoded.uncorrectable));
    return half;
  endfunction

  // Line n of the ratios gives every codeword S1/S0 = alpha^(2n + k/4) for codeword k
  function automatic bit [639:0] ratio_line(bit [639:0] line, int sub, int index);
    int exponent;
    for (int codeword = 0; codeword < 8; codeword++) begin
      exponent = (2 * index + codeword / 4) % 255;
      line[320*(codeword/4) +: 320] = add_pair_error(line[320*(codeword/4) +: 320], codeword % 4,
        pair_error(PAIR_RATIO, exponent, (index + codeword) % 10, (index + 2 * codeword + 1 + sub) % 10,
                   8'(1 + ((37 * index + 11 * codeword) % 255))));
    end
    return line;
  endfunction

  function automatic void store_decoder_line(bit sub, int addr, bit [639:0] line);
    int key;
    key = 4096 * sub + addr;
    dram[key] = line;
    shadow[key] = default_line_data(key);
    shadow_valid[key] = 2'b00;
  endfunction

  // Every lane decodes every pair of the lane cases and every ratio alpha^0 to alpha^254
  task automatic two_symbol_errors();
    int devices [2];
    int full_percent;
    int lines;
    int corrected;
    int uncorrectable;
    bit [639:0] line;

    devices = failed_device;
    full_percent = host_full_percent;
    failed_device[0] = -1;
    failed_device[1] = -1;
    corrected = expected_count[CNT_CORRECTED0] + expected_count[CNT_CORRECTED1];
    uncorrectable = expected_count[CNT_UNCORRECTABLE0] + expected_count[CNT_UNCORRECTABLE1];

    // stored lines
    lines = 2 * LANE_CASES;
    for (int sub = 0; sub < 2; sub++) begin
      for (int index = 0; index < lines; index++) begin
        line = dram_read(4096 * sub + DECODER_BASE + index);
        line[319:0] = lane_case_half(line[319:0], sub, 2 * index);
        line[639:320] = lane_case_half(line[639:320], sub, 2 * index + 1);
        store_decoder_line(sub[0], DECODER_BASE + index, line);
      end
      for (int index = 0; index < 128; index++)
        store_decoder_line(sub[0], DECODER_BASE + lines + index,
                           ratio_line(dram_read(4096 * sub + DECODER_BASE + lines + index), sub, index));
    end

    // reads on both subchannels
    for (int index = 0; index < lines + 128; index++) begin
      add_slot(KIND_READ, 1'b0, -1, DECODER_BASE + index, 1'b0);
      add_slot(KIND_READ, 1'b1, -1, DECODER_BASE + index, 1'b0);
    end
    wait_directed("two-symbol errors");

    // read-modify-writes of the lane cases, whose written halves carry the poison
    host_full_percent = 0;
    host_line_limit = 2 * lines;
    host_enable = 1'b1;
    for (int index = 0; index < lines; index++) begin
      add_slot(KIND_RMW, 1'b0, -1, DECODER_BASE + index, 1'b0);
      add_slot(KIND_RMW, 1'b1, -1, DECODER_BASE + index, 1'b0);
    end
    wait_directed("read-modify-writes of two-symbol errors");
    drain("two-symbol errors");
    if (expected_count[CNT_UNCORRECTABLE0] + expected_count[CNT_UNCORRECTABLE1] - uncorrectable <
        2 * 4 * (2 * LANE_CASES + 245) ||
        expected_count[CNT_CORRECTED0] + expected_count[CNT_CORRECTED1] - corrected < 2 * 4 * (6 * LANE_CASES + 10))
      fail("bench: the two-symbol errors were not all read");
    check_counters("two-symbol errors");
    failed_device = devices;
    host_full_percent = full_percent;
  endtask

  // STATUS.BUSY AND THE COUNTER REGISTERS AT THE PORT
  // Bounds in clk_fab edges after the edge W that ends the data phase of an accepted command
  int snapshot_load_first;
  int snapshot_load_last;
  int busy_fall_first;
  int busy_fall_last;
  int core_release_lag;                 // clk_fab cycles from the rise of rst_core_n to the core side's first edge

  bit       watch_active = 1'b0;        // a transfer of this slave is in its data phase
  bit       watch_write;
  bit [9:0] watch_word;
  int       watch_taken;                // edge that took its address phase
  int       watch_cycle;

  bit       busy_running = 1'b0;
  bit       busy_core_hold = 1'b0;      // a command written in a core reset waits for the core side
  bit       busy_core_wait = 1'b0;      // a core reset met a command, which runs again after it
  int       core_fall_edge = 0;         // last core edge before rst_core_n last fell

  initial forever begin
    @(negedge rst_core_n);
    core_fall_edge = core_edge;
  end
  bit       busy_unknown = 1'b0;        // a write fell where the rule cannot say whether it started a command
  int       busy_unknown_until = 0;
  int       busy_command_edge = 0;
  int       busy_set_before = 0;        // BUSY is set in every cycle from W up to this edge
  int       busy_clear_from = 0;
  int       busy_accepted = 0;
  int       busy_clears = 0;
  int       busy_ignored = 0;
  int       busy_reads [3] = '{0, 0, 0};   // reads that must see BUSY clear, set, and either
  bit [31:0] busy_offsets = '0;         // STATUS reads by cycles after W

  bit [15:0] counter_value [COUNTERS];
  bit        counter_known [COUNTERS];
  bit [15:0] counter_previous [COUNTERS];
  bit        counter_previous_known [COUNTERS];
  int        counter_old_before = 0;    // reads sampled before this edge return the previous snapshot
  int        counter_new_from = 0;

  function automatic int bound_above(real value);
    return int'($floor(value + 1.0e-6)) + 1;
  endfunction

  function automatic int bound_at_most(real value);
    return int'($floor(value + 1.0e-6));
  endfunction

  function automatic void handshake_reset();
    watch_active = 1'b0;
    busy_running = 1'b0;
    busy_core_hold = 1'b0;
    busy_core_wait = 1'b0;
    busy_unknown = 1'b0;
    counter_old_before = 0;
    counter_new_from = 0;
    for (int i = 0; i < COUNTERS; i++) begin
      counter_value[i] = '0;
      counter_known[i] = 1'b1;
      counter_previous_known[i] = 1'b0;
    end
  endfunction

  // 1 set, 0 clear, -1 either, in the cycle that begins at edge x
  function automatic int busy_expected(int x);
    if (busy_unknown) return -1;
    if (!busy_running) return 0;
    if (x < busy_set_before) return 1;
    if (x >= busy_clear_from) return 0;
    return -1;
  endfunction

  // The command is decided in the last cycle of the write's data phase
  function automatic void control_written(int last_cycle, bit [1:0] command);
    int expected;
    if (command == 2'b00) return;
    expected = busy_expected(last_cycle);
    if (expected == 1) begin
      busy_ignored++;
      return;
    end
    if (expected < 0) begin
      if (!busy_unknown) note("a CONTROL write fell where BUSY may or may not be set: its command is not followed");
      busy_unknown = 1'b1;
      if (last_cycle + 1 + busy_fall_last > busy_unknown_until) busy_unknown_until = last_cycle + 1 + busy_fall_last;
      for (int i = 0; i < COUNTERS; i++) counter_known[i] = 1'b0;
      return;
    end
    busy_accepted++;
    if (command[1]) busy_clears++;
    busy_running = 1'b1;
    busy_command_edge = last_cycle + 1;
    busy_set_before = busy_command_edge + busy_fall_first;
    busy_clear_from = busy_command_edge + busy_fall_last;
    if (!rst_core_n && core_edge >= core_fall_edge + 4) busy_core_hold = 1'b1;
    if (command[0]) begin
      counter_previous = counter_value;
      counter_previous_known = counter_known;
      for (int i = 0; i < COUNTERS; i++) counter_known[i] = 1'b0;
      counter_old_before = busy_command_edge + snapshot_load_first;
      counter_new_from = busy_command_edge + snapshot_load_last;
    end
  endfunction

  // A STATUS read returns BUSY as it is in the first cycle of its data phase
  function automatic void status_read(int sampled, bit seen);
    int expected;
    expected = busy_expected(sampled);
    busy_reads[expected < 0 ? 2 : expected]++;
    if (busy_running && !busy_unknown && sampled >= busy_command_edge && sampled - busy_command_edge < 32)
      busy_offsets[sampled - busy_command_edge] = 1'b1;
    if (busy_core_hold && !seen)
      fail("STATUS.BUSY clear while a command waits for the core side, which is in reset");
    else if (busy_unknown && seen && sampled >= busy_unknown_until)
      fail($sformatf("STATUS.BUSY set %0d clk_fab cycles after it must have cleared", sampled - busy_unknown_until + 1));
    else if (expected == 1 && !seen)
      fail($sformatf("STATUS.BUSY clear %0d clk_fab cycles after the command, which keeps it set for at least %0d",
                     sampled - busy_command_edge, busy_fall_first));
    else if (expected == 0 && seen && busy_running)
      fail($sformatf("STATUS.BUSY set %0d clk_fab cycles after the command, which clears it after at most %0d",
                     sampled - busy_command_edge, busy_fall_last));
    else if (expected == 0 && seen)
      fail("STATUS.BUSY set with no command since the fabric reset or the last fall");
    else if (busy_unknown) begin
      if (!seen && sampled >= busy_unknown_until) begin
        busy_unknown = 1'b0;
        busy_running = 1'b0;
        counter_old_before = 0;
        counter_new_from = 0;
      end
    end else if (expected < 0) begin
      if (seen) busy_set_before = sampled + 1;
      else busy_clear_from = sampled;
    end
  endfunction

  function automatic void counter_read(int sampled, int index, bit [31:0] value);
    bit [11:0] addr;
    addr = REG_COUNTERS + 12'(4 * index);
    if (value[31:16] != 0) fail($sformatf("counter at 0x%03h reads 0x%08h", addr, value));
    if (busy_unknown) return;
    if (sampled < counter_old_before) begin
      if (counter_previous_known[index] && value[15:0] != counter_previous[index])
        fail($sformatf("counter at 0x%03h reads %0d %0d clk_fab cycles after the snapshot command, before it may load (previous %0d)",
                       addr, value[15:0], sampled - busy_command_edge, counter_previous[index]));
    end else if (sampled >= counter_new_from) begin
      if (!counter_known[index]) begin
        counter_known[index] = 1'b1;
        counter_value[index] = value[15:0];
      end else if (value[15:0] != counter_value[index])
        fail($sformatf("counter at 0x%03h changed from %0d to %0d with no snapshot", addr, counter_value[index],
                       value[15:0]));
    end
  endfunction

  function automatic void transfer_done(int last_cycle);
    int index;
    if (watch_write) begin
      if (watch_word == REG_CONTROL[11:2]) control_written(last_cycle, ahb_hwdata[1:0]);
      return;
    end
    if (watch_word == REG_STATUS[11:2]) status_read(watch_taken, ahb_hrdata[0]);
    index = int'(watch_word) - int'(REG_COUNTERS[11:2]);
    if (index >= 0 && index < COUNTERS) counter_read(watch_taken, index, ahb_hrdata);
  endfunction

  // Inputs and outputs are both settled at the falling edge. A transfer that gets no wait state
  // was not taken, because the slave was still in reset.
  function automatic void handshake_step();
    if (!rst_fab_n) begin
      handshake_reset();
      return;
    end
    // A command written while the core side is in reset waits for it with BUSY set, and then
    // runs from step 2 on the cleared counters. A core reset that meets a command in progress
    // leaves BUSY unjudged until the bound after the core side is back.
    if (!rst_core_n && !busy_core_wait &&
        (busy_unknown ? fab_edge < busy_unknown_until : busy_running && fab_edge < busy_clear_from)) begin
      note("a core reset meets the command in progress");
      busy_core_wait = 1'b1;
      busy_unknown = 1'b1;
      busy_unknown_until = 1 << 30;
      for (int i = 0; i < COUNTERS; i++) counter_known[i] = 1'b0;
    end else if (busy_core_wait && rst_core_n) begin
      busy_core_wait = 1'b0;
      busy_core_hold = 1'b0;
      busy_unknown_until = fab_edge + busy_fall_last + core_release_lag;
    end
    if (watch_active) begin
      if (watch_cycle == 0 && ahb_hreadyout) watch_active = 1'b0;
      else if (ahb_hready) begin
        transfer_done(fab_edge);
        watch_active = 1'b0;
      end
      watch_cycle++;
    end
    if (ahb_hsel && ahb_hready && ahb_htrans[1]) begin
      watch_active = 1'b1;
      watch_write = ahb_hwrite;
      watch_word = ahb_haddr[11:2];
      watch_taken = fab_edge + 1;
      watch_cycle = 0;
    end
  endfunction

  // In the test_mode run both domains run on test_clk
  initial begin
    real core_clock;
    real fab_clock;
    #1.0;
    core_clock = test_clock_only ? 10.0 : core_period;
    fab_clock = test_clock_only ? 10.0 : FAB_PERIOD;
    snapshot_load_first = bound_above((2.0 * core_clock + 2.0 * fab_clock) / fab_clock);
    snapshot_load_last = bound_at_most((3.0 * core_clock + 3.0 * fab_clock) / fab_clock);
    busy_fall_first = snapshot_load_first + bound_above((2.0 * core_clock + fab_clock) / fab_clock);
    busy_fall_last = snapshot_load_last + bound_at_most((3.0 * core_clock + 2.0 * fab_clock) / fab_clock);
    core_release_lag = bound_above(4.0 * core_clock / fab_clock);
    handshake_reset();
    forever begin
      @(negedge clk_fab);
      handshake_step();
    end
  end

  // STATUS READS AROUND COMMANDS
  function automatic bit [11:0] register_behind();
    case (fab_random(4))
      0, 1:    return REG_STATUS;
      2:       return REG_COUNTERS + 4 * CNT_CORRECTED0;
      default: return REG_COUNTERS + 12'(4 * fab_random(COUNTERS));
    endcase
  endfunction

  // A command, some reads queued right behind it, a second command at times, a random gap
  // and more reads, then reads until BUSY is clear
  task automatic busy_round(bit [31:0] command, int second, int behind, int gap);
    int id;
    int reads;
    id = ahb_issue(1'b1, REG_CONTROL, command);
    for (int i = 0; i < behind; i++)
      id = ahb_issue(1'b0, i % 2 == 0 ? REG_STATUS : REG_COUNTERS + 12'(4 * (i / 2 % 2)), '0);
    if (second >= 0) id = ahb_issue(1'b1, REG_CONTROL, 32'(second));
    ahb_wait(id);
    fab_cycles(gap);
    reads = 1 + int'(fab_random(3));
    for (int i = 0; i < reads; i++) id = ahb_issue(1'b0, register_behind(), '0);
    ahb_wait(id);
    wait_not_busy("reads around a command");

    // the new snapshot, for the reads behind the next command
    id = ahb_issue(1'b0, REG_COUNTERS + 4 * CNT_CORRECTED0, '0);
    id = ahb_issue(1'b0, REG_COUNTERS + 4 * CNT_CORRECTED1, '0);
    ahb_wait(id);
  endtask

  task automatic status_around_commands();
    int devices [2];
    int clears;
    devices = failed_device;

    // snapshots under traffic, so that each one differs from the last
    failed_device[0] = 4;
    failed_device[1] = 6;
    mixed_settings();
    traffic(1'b1, 1'b1);
    for (int round = 0; round < 12; round++) begin
      ahb_noise = round % 3 == 2;
      case (round % 4)
        0:       busy_round(32'h1, -1, 4, 0);
        1:       busy_round(32'h1, 32'h1, 1, int'(fab_random(8)));
        2:       busy_round(round % 8 == 2 ? 32'h0 : 32'hFFFF_FFFC, 32'h1, 2, int'(fab_random(4)));
        default: busy_round(32'h1, -1, int'(fab_random(5)), int'(fab_random(12)));
      endcase
    end
    ahb_noise = 1'b0;
    drain("reads around snapshots");
    check_counters("reads around snapshots");

    // clears, with nothing in flight so that the counts stay put
    for (int round = 0; round < 6; round++) begin
      ahb_noise = round % 2 == 1;
      clears = busy_clears;
      busy_round(round < 2 ? 32'h2 : 32'h3, round % 3 == 0 ? 1 : -1, 3 + round % 2, int'(fab_random(6)));
      if (busy_clears != clears) for (int i = 0; i < COUNTERS; i++) expected_count[i] = 0;
    end
    ahb_noise = 1'b0;
    check_counters("reads around clears");
    note($sformatf("STATUS reads: %0d must show BUSY clear, %0d set, %0d either; cycles after a command %b",
                   busy_reads[0], busy_reads[1], busy_reads[2], busy_offsets));
    note($sformatf("commands: %0d accepted, %0d clears, %0d ignored while BUSY", busy_accepted, busy_clears,
                   busy_ignored));
    if (!busy_offsets[0] || busy_ignored == 0)
      fail("bench: no STATUS read right behind a command, or no command ignored while BUSY");
    failed_device = devices;
  endtask
