`timescale 1ns / 1ps
module chipkill_slice_tb;
  import chipkill_model_pkg::*;
  import chipkill_tb_pkg::*;

`ifdef CHIPKILL_LANES
  localparam int LANES = `CHIPKILL_LANES;
`else
  localparam int LANES = 8;
`endif
  localparam real DRIVE_DELAY = 0.05;   // ns after a rising edge: outputs are settled, inputs change
  localparam real RESET_DELAY = 0.3;    // ns after a rising edge: resets change

  // CLOCKS
  real core_period = 1.0;
  real link_period = 1.0;
  bit test_clock_only = 1'b0;     // every domain runs on test_clk, and the clock pins stay low
  logic clk_core = 1'b0;
  logic clk_lnk  = 1'b0;
  logic clk_fab  = 1'b0;
  logic test_clk = 1'b0;
  logic clk_core_pin = 1'b0;
  logic clk_lnk_pin  = 1'b0;
  logic clk_fab_pin  = 1'b0;

  int core_period_ps = 1000;
  int link_period_ps = 1000;
  localparam real FAB_PERIOD = 2.0;

  // Each period is kept in whole picoseconds and split into a high phase of half of it, rounded
  // down, and a low phase of the rest, so that every cycle is exactly the period asked for.
  function automatic void read_periods();
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.0;
    if (!$value$plusargs("link_period_ns=%f", link_period)) link_period = 1.0;
    core_period_ps = int'(core_period * 1000.0);
    link_period_ps = int'(link_period * 1000.0);
    core_period = core_period_ps / 1000.0;
    link_period = link_period_ps / 1000.0;
  endfunction

  initial begin
    #0.11;
    if (test_clock_only) forever @(test_clk) clk_core = test_clk;
    else forever begin
      #((core_period_ps - core_period_ps / 2) / 1000.0);
      clk_core = 1'b1;
      clk_core_pin = 1'b1;
      #((core_period_ps / 2) / 1000.0);
      clk_core = 1'b0;
      clk_core_pin = 1'b0;
    end
  end

  initial begin
    #0.37;
    if (test_clock_only) forever @(test_clk) clk_lnk = test_clk;
    else forever begin
      #((link_period_ps - link_period_ps / 2) / 1000.0);
      clk_lnk = 1'b1;
      clk_lnk_pin = 1'b1;
      #((link_period_ps / 2) / 1000.0);
      clk_lnk = 1'b0;
      clk_lnk_pin = 1'b0;
    end
  end

  initial begin
    #0.71;
    if (test_clock_only) forever @(test_clk) clk_fab = test_clk;
    else forever #(FAB_PERIOD / 2.0) begin
      clk_fab = ~clk_fab;
      clk_fab_pin = clk_fab;
    end
  end

  initial forever #5.0 test_clk = ~test_clk;

  // PORTS
  logic         rst_core_n = 1'b0;
  logic         rst_lnk_n = 1'b0;
  logic         rst_fab_n = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  logic         lnk_in_valid = 1'b0;
  logic [255:0] lnk_in_data = '0;
  logic [31:0]  lnk_in_be = '0;
  logic         lnk_in_ready;
  logic         lnk_in_credit;
  logic         lnk_in_flush_ack = 1'b0;

  logic         lnk_out_valid;
  logic [255:0] lnk_out_data;
  logic         lnk_out_poison;
  logic         lnk_out_last;
  logic         lnk_out_ready = 1'b0;
  logic         lnk_out_flush;

  logic [639:0] dfi_rddata = '0;
  logic [1:0]   dfi_rddata_valid = '0;
  logic [639:0] dfi_wrdata;
  logic [1:0]   dfi_wrdata_en;

  logic         sch_valid = 1'b0;
  logic         sch_sub = 1'b0;
  logic [1:0]   sch_kind = '0;
  logic [5:0]   sch_line = '0;
  logic [1:0]   sch_ready_rd;
  logic [1:0]   sch_ready_wr;
  logic [1:0]   sch_ready_rmw;
  logic [6:0]   sch_wq_fill;
  logic [6:0]   sch_rq_drain;

  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;

  chipkill_slice dut (
    .clk_core         (clk_core_pin),
    .clk_lnk          (clk_lnk_pin),
    .clk_fab          (clk_fab_pin),
    .test_clk         (test_clk),
    .rst_core_n       (rst_core_n),
    .rst_lnk_n        (rst_lnk_n),
    .rst_fab_n        (rst_fab_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .lnk_in_valid     (lnk_in_valid),
    .lnk_in_data      (lnk_in_data),
    .lnk_in_be        (lnk_in_be),
    .lnk_in_ready     (lnk_in_ready),
    .lnk_in_credit    (lnk_in_credit),
    .lnk_in_flush_ack (lnk_in_flush_ack),
    .lnk_out_valid    (lnk_out_valid),
    .lnk_out_data     (lnk_out_data),
    .lnk_out_poison   (lnk_out_poison),
    .lnk_out_last     (lnk_out_last),
    .lnk_out_ready    (lnk_out_ready),
    .lnk_out_flush    (lnk_out_flush),
    .dfi_rddata       (dfi_rddata),
    .dfi_rddata_valid (dfi_rddata_valid),
    .dfi_wrdata       (dfi_wrdata),
    .dfi_wrdata_en    (dfi_wrdata_en),
    .sch_valid        (sch_valid),
    .sch_sub          (sch_sub),
    .sch_kind         (sch_kind),
    .sch_line         (sch_line),
    .sch_ready_rd     (sch_ready_rd),
    .sch_ready_wr     (sch_ready_wr),
    .sch_ready_rmw    (sch_ready_rmw),
    .sch_wq_fill      (sch_wq_fill),
    .sch_rq_drain     (sch_rq_drain),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp)
  );

  // REPORTING
  int errors = 0;
  string test_name = "workload";

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("BENCH ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("bench %0.3f ns: %s", $realtime, message);
  endfunction

  // RANDOM NUMBERS, ONE STREAM PER DOMAIN
  bit [63:0] random_core = 64'h5DEE_CE66_D1CE_4E5B;
  bit [63:0] random_link = 64'h2545_F491_4F6C_DD1D;
  bit [63:0] random_fab  = 64'h9E37_79B9_7F4A_7C15;
  bit [63:0] random_test = 64'hBF58_476D_1CE4_E5B9;

  function automatic int unsigned core_random(int unsigned range);
    random_core = random_step(random_core);
    return int'(random_core[47:16] % range);
  endfunction

  function automatic int unsigned link_random(int unsigned range);
    random_link = random_step(random_link);
    return int'(random_link[47:16] % range);
  endfunction

  function automatic int unsigned fab_random(int unsigned range);
    random_fab = random_step(random_fab);
    return int'(random_fab[47:16] % range);
  endfunction

  function automatic int unsigned test_random(int unsigned range);
    random_test = random_step(random_test);
    return int'(random_test[47:16] % range);
  endfunction

  function automatic bit [511:0] link_random_bits512();
    bit [511:0] value;
    for (int i = 0; i < 8; i++) begin
      random_link = random_step(random_link);
      value[64*i +: 64] = random_link;
    end
    return value;
  endfunction

  function automatic int count_ones(bit [3:0] value);
    return value[0] + value[1] + value[2] + value[3];
  endfunction

  // DRAM CONTENT
  // Key: sub * 4096 + address. A line never written holds a clean codeword of fixed data.
  bit [639:0] dram [int];
  bit [511:0] shadow [int];        // host view of each line written through the slice
  bit [1:0]   shadow_valid [int];  // per half: the host bytes are known and the half is clean

  function automatic bit [511:0] default_line_data(int key);
    bit [63:0] value;
    bit [511:0] data;
    value = 64'h1234_5678_9ABC_DEF1 ^ {32'(key), 32'(key * 7919)};
    for (int i = 0; i < 8; i++) begin
      value = random_step(value);
      data[64*i +: 64] = value;
    end
    return data;
  endfunction

  function automatic bit [639:0] dram_read(int key);
    bit [511:0] data;
    if (dram.exists(key)) return dram[key];
    data = default_line_data(key);
    return {encode_half(data[511:256]), encode_half(data[255:0])};
  endfunction

  function automatic bit [511:0] shadow_read(int key);
    if (shadow.exists(key)) return shadow[key];
    return default_line_data(key);
  endfunction

  function automatic bit [1:0] shadow_known(int key);
    if (shadow_valid.exists(key)) return shadow_valid[key];
    return 2'b11;
  endfunction

  // ERROR INJECTION
  int failed_device [2] = '{-1, -1};

  // A failed device returns a new error on every read: a random nonzero symbol in each codeword,
  // so every beat's nibble takes every value over a run.
  function automatic bit [63:0] device_error();
    bit [63:0] pattern;
    for (int k = 0; k < 8; k++) pattern[8*k +: 8] = 8'(1 + test_random(255));
    return pattern;
  endfunction

  // Codeword k of a burst is in half k/4, position k%4
  function automatic bit [639:0] inject_errors(bit [639:0] burst, bit sub, int error_codeword,
                                               int error_first, int error_second,
                                               bit [7:0] error_value);
    bit [319:0] half;
    bit [63:0] pattern;
    if (failed_device[sub] >= 0) begin
      pattern = device_error();
      burst[319:0]   = corrupt_device(burst[319:0], failed_device[sub], pattern[31:0]);
      burst[639:320] = corrupt_device(burst[639:320], failed_device[sub], pattern[63:32]);
    end
    if (error_codeword >= 0) begin
      half = burst[320*(error_codeword / 4) +: 320];
      half = corrupt_symbol(half, error_codeword % 4, error_first, error_value);
      half = corrupt_symbol(half, error_codeword % 4, error_second, error_value);
      burst[320*(error_codeword / 4) +: 320] = half;
    end
    return burst;
  endfunction

  // Single-symbol errors corrected in delivered reads: the error bits seen by subchannel,
  // codeword of the half and data device, and the error values seen by subchannel
  bit [7:0]   corrected_bits [2][4][8];
  bit [255:0] corrected_values [2];

  function automatic void record_corrections(bit sub, bit [639:0] stored, bit [639:0] burst);
    bit [79:0] clean;
    bit [79:0] difference;
    bit [7:0] s0;
    bit [7:0] s1;
    int position;
    for (int k = 0; k < 8; k++) begin
      clean = dfi_get_codeword(stored[320*(k/4) +: 320], k % 4);
      difference = clean ^ dfi_get_codeword(burst[320*(k/4) +: 320], k % 4);
      rs_syndromes(clean, s0, s1);
      if (s0 != 0 || s1 != 0) continue;
      position = -1;
      for (int d = 0; d < 10; d++)
        if (difference[8*d +: 8] != 0) position = (position < 0) ? d : 10;
      if (position < 0 || position >= 8) continue;
      corrected_bits[sub][k % 4][position] |= difference[8*position +: 8];
      corrected_values[sub][difference[8*position +: 8]] = 1'b1;
    end
  endfunction

  function automatic bit device_covered(bit sub, int device);
    if (device >= 8) return 1'b1;
    for (int j = 0; j < 4; j++)
      if (corrected_bits[sub][j][device] != 8'hFF) return 1'b0;
    return 1'b1;
  endfunction

  // EXPECTED COUNTERS
  int expected_count [COUNTERS];
  int lost_slack = 0;              // LOST_LINES may be this much below its expected value

  function automatic void count_event(int index, int amount);
    expected_count[index] += amount;
    if (expected_count[index] > 16'hFFFF) expected_count[index] = 16'hFFFF;
  endfunction

  // CORE DOMAIN: SCHEDULER, DFI PHY AND DRAM, CHECKER
  int core_edge = 0;
  int core_resets = 0;
  int link_resets = 0;
  int core_reset_edge = 4;         // first core edge after the last assertion of rst_core_n
  int core_release_edge = -1000;   // first core edge after the last release of rst_core_n
  bit dfi_checks_on = 1'b0;

  bit port_open = 1'b0;            // the bench's view of the scheduler port
  bit link_closing = 1'b0;         // a link reset was asserted and the core has not closed yet
  int link_reset_core_edge = 0;

  bit flush_ack_raised = 1'b0;     // the link layer acknowledged a flush since the last reset
  bit lost_from_link_pending = 1'b0;
  int delivered_at_link_reset = 0;
  int reopen_count = 0;

  // Slots that transferred, and the reservations they hold
  slot_t slots [int];
  int slot_total = 0;
  int history_edge [32];
  bit [1:0] history_kind [32];
  bit history_sub [32];
  int history_next = 0;
  int last_slot_edge = -1000;
  int read_due [int];              // 2 * cycle + sub: slot whose half 0 is driven in that cycle
  int write_due [int];             // 4 * cycle + 2 * sub + half: slot writing that half
  int outstanding_reads [2] = '{0, 0};

  initial for (int i = 0; i < 32; i++) begin
    history_edge[i] = -1000;
    history_kind[i] = KIND_READ;
    history_sub[i] = 1'b0;
  end

  // Queue state as the scheduler sees it, counted from the last reopening
  int fill_lines = 0;
  int drain_lines = 0;
  bit [6:0] fill_seen = '0;
  bit [6:0] drain_seen = '0;
  int wq_name_next = 0;
  int rq_name_next = 0;
  bit wq_claim [int];
  int wq_done_edge [int];
  bit rq_claim [int];
  int wq_good_claims = 0;
  int rq_good_claims = 0;
  int released_max = 0;
  int reads_completed = 0;         // good reads whose data were driven

  // Scheduler settings
  bit sch_enable = 1'b0;
  bit sch_reads_on = 1'b0;
  int sch_reads_left = -1;         // -1: unlimited
  bit sch_writes_on = 1'b0;
  bit sch_reverse_pairs = 1'b0;
  bit sch_window_blind = 1'b0;     // name read lines without looking at sch_rq_drain
  int sch_rmw_on_full_percent = 0;
  int sch_write_on_partial_percent = 0;
  int sch_idle_percent = 0;
  bit sch_blind_hold = 1'b0;       // offer the chosen slot and hold it until it transfers
  int sch_slots_issued = 0;
  int refused_offers = 0;
  int write_waiting = 0;
  bit [1:0] sch_last_kind = KIND_WRITE;
  bit sch_last_was_slot = 1'b0;
  int next_write_addr [2] = '{0, 0};
  int address_range = 128;         // DRAM lines used on each subchannel
  int reserved_offers = 0;         // cycles in which a slot of kind 3 is offered

  // Directed slots, taken before the pattern
  typedef struct packed {
    bit [1:0] kind;
    bit       sub;
    int       line;        // -1: the scheduler's next line
    int       addr;        // -1: the scheduler's choice
    bit       blind;       // offer whatever the ready bits say
    int       error_codeword;
    int       error_first;
    int       error_second;
    bit [7:0] error_value;
  } directed_t;
  directed_t directed [$];

  // The slot offered in this cycle
  bit       offer_valid = 1'b0;
  slot_t    offer_slot;
  bit       offer_directed = 1'b0;
  bit       pending_valid = 1'b0;
  slot_t    pending_slot;
  bit       pending_directed = 1'b0;

  // DFI read drive
  bit         half1_pending [2] = '{1'b0, 1'b0};
  bit [319:0] half1_data [2];
  int         last_read_valid_cycle [2] = '{-10, -10};
  int         untagged_requests [2] = '{0, 0};
  int         untagged_error_codeword = -1;
  bit         untagged_active [2] = '{1'b0, 1'b0};

  // Throughput window and turnaround
  bit window_on = 1'b0;
  int window_core_cycles = 0;
  int window_dfi_halves = 0;
  typedef struct packed {
    bit         sub;
    int         sample_edge;
    bit [319:0] half;
  } rmw_watch_t;
  rmw_watch_t rmw_watch [$];
  int rmw_measured_max = -1;
  int rmw_measured_min = 1000;
  int rmw_total = 0;

  // Expected read-queue lines, by line count within the link's epoch
  egress_line_t rq_expect [int];

  // Write lines as sent, by line count within the link's epoch
  host_line_t wq_lines [int];
  bit [1:0]   wq_parity_error [int];

  // Bit flips in stored write-queue rows, carried out by a bench that reaches into the memories
  int         flip_request = 0;
  int         flip_done = 0;
  int         flip_seq = 0;
  int         flip_half = 0;
  int         flip_kind = 0;      // 0 data, 1 byte enable, 2 parity
  int         flip_bit = 0;       // bit of the data, or byte of the enable or parity
  bit         flip_ok = 1'b0;
  bit [255:0] flip_data_mask = '0;
  bit [31:0]  flip_enable_mask = '0;

  // Link-side state that the core side reads
  int host_lines_sent = 0;
  int lines_delivered = 0;
  bit host_enable = 1'b0;
  int credits = 0;
  bit debug_on = 1'b0;

  function automatic bit core_counting();
    return rst_core_n && core_edge >= core_release_edge + 4;
  endfunction

  // RESOURCES
  // First edge of a two-edge use, relative to the transfer edge, or -1.
  // 0 write-queue read port, 1 read-queue write port, 2 + s DFI output, 4 + s DFI input, 6 lanes
  function automatic int use_offset(bit [1:0] kind, bit sub, int resource);
    if (kind == KIND_READ) begin
      if (resource == 1) return 20;
      if (resource == 4 + sub) return 16;
      if (resource == 6 && LANES < 8) return 16;
    end else if (kind == KIND_WRITE) begin
      if (resource == 0) return 2;
      if (resource == 2 + sub) return 5;
    end else if (kind == KIND_RMW) begin
      if (resource == 0) return 19;
      if (resource == 2 + sub) return 22;
      if (resource == 4 + sub) return 16;
      if (resource == 6 && LANES < 8) return 16;
    end
    return -1;
  endfunction

  function automatic bit slot_fits(bit [1:0] kind, bit sub, int at_edge);
    int offset_new;
    int offset_old;
    int distance;
    for (int h = 0; h < 32; h++) begin
      if (history_edge[h] < at_edge - 40) continue;
      for (int resource = 0; resource < 7; resource++) begin
        offset_new = use_offset(kind, sub, resource);
        offset_old = use_offset(history_kind[h], history_sub[h], resource);
        if (offset_new < 0 || offset_old < 0) continue;
        distance = (at_edge + offset_new) - (history_edge[h] + offset_old);
        if (distance >= -1 && distance <= 1) return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit ready_bit(bit [1:0] kind, bit sub);
    case (kind)
      KIND_READ:  return sch_ready_rd[sub];
      KIND_WRITE: return sch_ready_wr[sub];
      KIND_RMW:   return sch_ready_rmw[sub];
      default:    return 1'b0;
    endcase
  endfunction

  // LINE STATE
  function automatic int held_seq(int line);
    int seq;
    for (int distance = 1; distance <= 64 && distance <= fill_lines; distance++) begin
      seq = fill_lines - distance;
      if ((seq & 63) == line) return wq_claim.exists(seq) ? -1 : seq;
    end
    return -1;
  endfunction

  function automatic int free_seq(int line);
    int seq;
    seq = drain_lines + ((line - drain_lines) & 63);
    return rq_claim.exists(seq) ? -1 : seq;
  endfunction

  function automatic void core_epoch_reset();
    fill_lines = 0;
    drain_lines = 0;
    fill_seen = '0;
    drain_seen = '0;
    wq_name_next = 0;
    rq_name_next = 0;
    wq_claim.delete();
    wq_done_edge.delete();
    rq_claim.delete();
    wq_good_claims = 0;
    rq_good_claims = 0;
    released_max = 0;
    reads_completed = 0;
  endfunction

  // SLOT COMMIT
  function automatic void commit_slot(slot_t slot, bit was_directed);
    int id;
    int key;
    slot.transfer_edge = core_edge;
    id = slot_total++;
    history_edge[history_next] = slot.transfer_edge;
    history_kind[history_next] = slot.kind;
    history_sub[history_next] = slot.sub;
    history_next = (history_next + 1) % 32;
    last_slot_edge = slot.transfer_edge;
    sch_slots_issued++;

    if (!slot.good) begin
      if (debug_on) note($sformatf("bad slot: kind %0d sub %0d line %0d at edge %0d, fill %0d, drain %0d, named %0d/%0d",
                                      slot.kind, slot.sub, slot.line, slot.transfer_edge, fill_lines, drain_lines,
                                      wq_name_next, rq_name_next));
      if (core_counting()) count_event(CNT_BAD_SLOTS, 1);
    end else if (slot.kind == KIND_READ) begin
      rq_claim[slot.seq] = 1'b1;
      rq_good_claims++;
      while (rq_claim.exists(rq_name_next)) rq_name_next++;
    end else begin
      wq_claim[slot.seq] = 1'b1;
      wq_done_edge[slot.seq] = slot.transfer_edge + (slot.kind == KIND_WRITE ? 3 : 20);
      wq_good_claims++;
      while (wq_claim.exists(wq_name_next)) wq_name_next++;
    end

    if (slot.kind == KIND_READ || slot.kind == KIND_RMW) begin
      key = 2 * (slot.transfer_edge + 15) + slot.sub;
      if (read_due.exists(key)) fail("bench: two bursts due in one cycle");
      read_due[key] = id;
      outstanding_reads[slot.sub]++;
    end
    if (slot.kind == KIND_WRITE || slot.kind == KIND_RMW) begin
      for (int half = 0; half < 2; half++) begin
        key = 4 * (slot.transfer_edge + (slot.kind == KIND_WRITE ? 5 : 22) + half) + 2 * slot.sub + half;
        if (write_due.exists(key)) fail("bench: two write halves due in one cycle");
        write_due[key] = id;
      end
    end
    slots[id] = slot;
  endfunction

  // DFI WRITE CHECK
  function automatic void check_dfi_writes();
    int key;
    int id;
    int half;
    int dram_key;
    bit [319:0] seen;
    bit [319:0] normal;
    bit [319:0] cut_half;
    bit [255:0] merged;
    bit normal_poisoned;
    bit cut;
    bit ok;
    bit [639:0] line;
    half_decode_t decoded;
    slot_t slot;

    for (int sub = 0; sub < 2; sub++) begin
      seen = dfi_wrdata[320*sub +: 320];

      // turnaround of read-modify-writes, measured on the port
      if (dfi_wrdata_en[sub]) begin
        for (int w = rmw_watch.size() - 1; w >= 0; w--)
          if (rmw_watch[w].sub == sub[0] && rmw_watch[w].half == seen) begin
            if (core_edge - rmw_watch[w].sample_edge > rmw_measured_max)
              rmw_measured_max = core_edge - rmw_watch[w].sample_edge;
            if (core_edge - rmw_watch[w].sample_edge < rmw_measured_min)
              rmw_measured_min = core_edge - rmw_watch[w].sample_edge;
            rmw_total++;
            rmw_watch.delete(w);
          end
      end
      for (int w = rmw_watch.size() - 1; w >= 0; w--)
        if (core_edge - rmw_watch[w].sample_edge > 40) begin
          fail($sformatf("read-modify-write sampled at edge %0d never reached dfi_wrdata on subchannel %0d",
                         rmw_watch[w].sample_edge, rmw_watch[w].sub));
          rmw_watch.delete(w);
        end

      half = -1;
      id = -1;
      for (int h = 0; h < 2; h++) begin
        key = 4 * core_edge + 2 * sub + h;
        if (write_due.exists(key)) begin
          half = h;
          id = write_due[key];
          write_due.delete(key);
        end
      end
      if (window_on && dfi_wrdata_en[sub]) window_dfi_halves++;
      if (!dfi_checks_on) continue;

      if (dfi_wrdata_en[sub] && id < 0) begin
        fail($sformatf("dfi_wrdata_en[%0d] high in cycle %0d with no write due", sub, core_edge));
        continue;
      end
      if (!dfi_wrdata_en[sub] && id >= 0) begin
        fail($sformatf("dfi_wrdata_en[%0d] low in cycle %0d, half %0d of the slot at edge %0d due",
                       sub, core_edge, half, slots[id].transfer_edge));
        continue;
      end
      if (id < 0) continue;

      slot = slots[id];
      cut = (slot.core_resets != core_resets);
      cut_half = poisoned_zero_half();
      merged = '0;
      normal_poisoned = 1'b1;
      if (!slot.good) begin
        normal = cut_half;
      end else if (slot.kind == KIND_WRITE) begin
        merged = merge_bytes(slot.host.data[256*half +: 256], slot.host.enables[32*half +: 32], '0);
        normal = write_half(slot.host.data[256*half +: 256], slot.host.enables[32*half +: 32],
                            slot.parity_error[half]);
        normal_poisoned = slot.parity_error[half];
      end else begin
        decoded = decode_half(slot.read_burst[320*half +: 320]);
        merged = merge_bytes(slot.host.data[256*half +: 256], slot.host.enables[32*half +: 32],
                             decoded.data);
        normal = rmw_half(slot.host.data[256*half +: 256], slot.host.enables[32*half +: 32],
                          slot.read_burst[320*half +: 320], slot.parity_error[half]);
        normal_poisoned = (decoded.uncorrectable != 0) || slot.parity_error[half];
      end

      if (!cut || core_edge < core_reset_edge) ok = (seen == normal);
      else if (core_edge == core_reset_edge) ok = (seen == normal || seen == cut_half);
      else ok = (seen == cut_half);
      if (!ok)
        fail($sformatf("dfi_wrdata sub %0d cycle %0d: half %0d of %s slot at edge %0d (line %0d, %s%s) differs from the model",
                       sub, core_edge, half,
                       slot.kind == KIND_WRITE ? "write" : "read-modify-write", slot.transfer_edge, slot.line,
                       slot.good ? "held" : "not held", cut ? ", cut by a core reset" : ""));

      if ((!cut || core_edge < core_reset_edge) && normal_poisoned && core_counting())
        count_event(CNT_POISONED_WRITES, 1);
      if ((!cut || core_edge < core_reset_edge) && slot.good && slot.parity_error[half] && core_counting())
        count_event(CNT_PARITY, 1);

      // DRAM stores what the port carried; the shadow keeps the host bytes of clean halves
      dram_key = 4096 * sub + slot.addr;
      line = dram_read(dram_key);
      line[320*half +: 320] = seen;
      dram[dram_key] = line;
      if (!shadow.exists(dram_key)) begin
        shadow[dram_key] = default_line_data(dram_key);
        shadow_valid[dram_key] = 2'b11;
      end
      if (seen == normal && !normal_poisoned) begin
        shadow[dram_key][256*half +: 256] = merged;
        shadow_valid[dram_key][half] = 1'b1;
      end else begin
        shadow_valid[dram_key][half] = 1'b0;
      end
      if (half == 1) slots.delete(id);
    end
  endfunction

  // POISONED READS
  // A burst driven after edge D writes its rows into the read queue at edges D + 5 and D + 6. A
  // link reset that falls after edge F stops these writes from edge F + 5 on (F + 4 in test
  // mode), and only rows written are counted.
  localparam int ROW_WRITE_LAG = 5;
  typedef struct {
    int write_edge;
    int core_resets;
    int link_resets;
  } poisoned_row_t;
  poisoned_row_t poisoned_rows [$];

  function automatic void count_poisoned_rows();
    while (poisoned_rows.size() > 0 && poisoned_rows[0].write_edge <= core_edge) begin
      if (poisoned_rows[0].core_resets == core_resets &&
          (poisoned_rows[0].link_resets == link_resets ||
           poisoned_rows[0].write_edge <= link_reset_core_edge + reset_lag() + 2))
        count_event(CNT_POISONED_READS, 1);
      void'(poisoned_rows.pop_front());
    end
  endfunction

  // DFI READ DRIVE
  function automatic void count_burst(bit sub, half_decode_t first, half_decode_t second);
    if (!core_counting()) return;
    count_event(sub ? CNT_CORRECTED1 : CNT_CORRECTED0,
                count_ones(first.corrected) + count_ones(second.corrected));
    count_event(sub ? CNT_UNCORRECTABLE1 : CNT_UNCORRECTABLE0,
                count_ones(first.uncorrectable) + count_ones(second.uncorrectable));
  endfunction

  function automatic void drive_read_data();
    int key;
    int id;
    int dram_key;
    bit [639:0] burst;
    bit [511:0] expected_bytes;
    bit [1:0] known;
    half_decode_t first;
    half_decode_t second;
    egress_line_t entry;
    bit delivered;
    slot_t slot;
    bit [639:0] next_data;
    bit [1:0] next_valid;

    next_data = {20{32'hC0DE_0000 ^ 32'(core_edge)}};
    next_valid = '0;
    for (int sub = 0; sub < 2; sub++) begin
      key = 2 * core_edge + sub;
      if (half1_pending[sub]) begin
        next_data[320*sub +: 320] = half1_data[sub];
        next_valid[sub] = 1'b1;
        half1_pending[sub] = 1'b0;
        if (read_due.exists(key)) fail("bench: burst due while the previous one is driven");
        continue;
      end
      if (read_due.exists(key)) begin
        id = read_due[key];
        read_due.delete(key);
        outstanding_reads[sub]--;
        slot = slots[id];
        dram_key = 4096 * sub + slot.addr;
        burst = inject_errors(dram_read(dram_key), sub[0], slot.error_codeword, slot.error_first,
                              slot.error_second, slot.error_value);
        slots[id].read_burst = burst;
        first = decode_half(burst[319:0]);
        second = decode_half(burst[639:320]);
        count_burst(sub[0], first, second);

        if (slot.kind == KIND_RMW && slot.good && slot.core_resets == core_resets)
          rmw_watch.push_back('{sub: sub[0], sample_edge: core_edge + 1,
                                half: rmw_half(slot.host.data[255:0], slot.host.enables[31:0],
                                               burst[319:0], slot.parity_error[0])});

        delivered = slot.kind == KIND_READ && slot.good && slot.open &&
                    slot.core_resets == core_resets && slot.link_resets == link_resets;
        if (delivered) begin
          entry.data = {second.data, first.data};
          entry.poison = {second.uncorrectable != 0, first.uncorrectable != 0};
          rq_expect[slot.seq] = entry;
          reads_completed++;
          record_corrections(sub[0], dram_read(dram_key), burst);
          if (core_counting())
            for (int half = 0; half < 2; half++)
              if (entry.poison[half])
                poisoned_rows.push_back('{write_edge: core_edge + ROW_WRITE_LAG + half, core_resets: core_resets,
                                          link_resets: link_resets});

          // host view: clean halves read back the bytes the host wrote
          expected_bytes = shadow_read(dram_key);
          known = shadow_known(dram_key);
          for (int h = 0; h < 2; h++)
            if (known[h] && !(slot.error_codeword >= 0 && slot.error_codeword / 4 == h) &&
                entry.data[256*h +: 256] != expected_bytes[256*h +: 256])
              fail($sformatf("model: half %0d of sub %0d address %0d does not decode to the host's bytes",
                             h, sub, slot.addr));
        end
        next_data[320*sub +: 320] = burst[319:0];
        next_valid[sub] = 1'b1;
        half1_data[sub] = burst[639:320];
        half1_pending[sub] = 1'b1;
        last_read_valid_cycle[sub] = core_edge;
        continue;
      end

      // a burst with no slot, where no tag is waiting and the input is idle around it
      untagged_active[sub] = 1'b0;
      if (untagged_requests[sub] > 0 && outstanding_reads[sub] == 0 && !pending_valid &&
          last_read_valid_cycle[sub] < core_edge - 1 &&
          !read_due.exists(2 * (core_edge + 1) + sub) && !read_due.exists(2 * (core_edge + 2) + sub) &&
          (LANES == 8 || (!half1_pending[1 - sub] && !read_due.exists(2 * core_edge + 1 - sub) &&
                          !read_due.exists(2 * (core_edge + 1) + 1 - sub) &&
                          last_read_valid_cycle[1 - sub] < core_edge - 1))) begin
        untagged_requests[sub]--;
        untagged_active[sub] = 1'b1;
        dram_key = 4096 * sub + 999;
        burst = inject_errors(dram_read(dram_key), sub[0], untagged_error_codeword, 1, 6, 8'h21);
        first = decode_half(burst[319:0]);
        second = decode_half(burst[639:320]);
        count_burst(sub[0], first, second);
        if (core_counting()) count_event(CNT_UNTAGGED, 1);
        next_data[320*sub +: 320] = burst[319:0];
        next_valid[sub] = 1'b1;
        half1_data[sub] = burst[639:320];
        half1_pending[sub] = 1'b1;
        last_read_valid_cycle[sub] = core_edge;
      end
    end
    if (window_on) window_dfi_halves += next_valid[0] + next_valid[1];
    dfi_rddata = next_data;
    dfi_rddata_valid = next_valid;
    for (int sub = 0; sub < 2; sub++)
      if (next_valid[sub]) last_read_valid_cycle[sub] = core_edge;
  endfunction

  // SCHEDULER
  function automatic int next_write_candidate();
    int base;
    if (!sch_reverse_pairs) return (wq_name_next < fill_lines) ? wq_name_next : -1;
    base = wq_name_next & ~1;
    if (!wq_claim.exists(base + 1) && base + 1 < fill_lines) return base + 1;
    if (wq_claim.exists(base) || base >= fill_lines) return -1;
    if (wq_claim.exists(base + 1) || (!host_enable && host_lines_sent == fill_lines)) return base;
    return -1;
  endfunction

  function automatic int next_read_candidate();
    int base;
    if (!sch_reverse_pairs) begin
      if (sch_window_blind || rq_name_next < drain_lines + 64) return rq_name_next;
      return -1;
    end
    base = rq_name_next & ~1;
    if (!rq_claim.exists(base + 1)) return (base + 1 < drain_lines + 64) ? base + 1 : -1;
    return (base < drain_lines + 64) ? base : -1;
  endfunction

  // Build the slot for a kind, subchannel and line; the outcome follows the published pointers
  function automatic slot_t make_slot(bit [1:0] kind, bit sub, int line, int addr);
    slot_t slot;
    slot = '0;
    slot.kind = kind;
    slot.sub = sub;
    slot.line = line[5:0];
    slot.open = port_open;
    slot.core_resets = core_resets;
    slot.link_resets = link_resets;
    slot.error_codeword = -1;
    if (kind == KIND_READ) begin
      slot.seq = free_seq(line);
      slot.addr = (addr >= 0) ? addr : int'(core_random(address_range));
    end else begin
      slot.seq = held_seq(line);
      if (addr >= 0) slot.addr = addr;
      else if (kind == KIND_RMW) slot.addr = int'(core_random(address_range));
      else begin
        slot.addr = next_write_addr[sub];
        next_write_addr[sub] = (next_write_addr[sub] + 1) % address_range;
      end
      if (slot.seq >= 0) begin
        slot.host = wq_lines[slot.seq];
        if (wq_parity_error.exists(slot.seq)) slot.parity_error = wq_parity_error[slot.seq];
      end
    end
    slot.good = (slot.seq >= 0);
    return slot;
  endfunction

  function automatic bit line_is_full(int seq);
    return wq_lines[seq].enables == '1;
  endfunction

  function automatic void choose_slot();
    int write_seq;
    int read_seq;
    bit [1:0] write_kind;
    bit read_sub;
    bit prefer_read;
    directed_t order;
    int line;

    offer_valid = 1'b0;
    offer_directed = 1'b0;
    if (!sch_enable || !rst_core_n) return;

    // directed slots first
    if (directed.size() > 0) begin
      order = directed[0];
      if (order.line >= 0) line = order.line;
      else if (order.kind == KIND_READ) line = next_read_candidate();
      else line = next_write_candidate();
      if (line < 0) return;
      if (!order.blind && !(port_open && ready_bit(order.kind, order.sub))) return;
      offer_slot = make_slot(order.kind, order.sub, line & 63, order.addr);
      offer_slot.error_codeword = order.error_codeword;
      offer_slot.error_first = order.error_first;
      offer_slot.error_second = order.error_second;
      offer_slot.error_value = order.error_value;
      offer_valid = 1'b1;
      offer_directed = 1'b1;
      return;
    end

    if (!port_open && !link_closing) return;
    if (sch_idle_percent > 0 && int'(core_random(100)) < sch_idle_percent) return;

    // the pattern: reads and writes alternate, and so do the subchannels of each pair
    write_seq = sch_writes_on ? next_write_candidate() : -1;
    read_seq = (sch_reads_on && sch_reads_left != 0) ? next_read_candidate() : -1;
    // a pair named in reverse is always completed, or the read queue stops filling
    if (read_seq < 0 && sch_reverse_pairs && rq_claim.exists(rq_name_next + 1) && rq_name_next < drain_lines + 64)
      read_seq = rq_name_next;
    if (untagged_requests[0] > 0 || untagged_requests[1] > 0 || untagged_active[0] || untagged_active[1])
      read_seq = -1;
    if (write_seq >= 0) begin
      write_kind = line_is_full(write_seq) ? KIND_WRITE : KIND_RMW;
      if (write_kind == KIND_WRITE && int'(core_random(100)) < sch_rmw_on_full_percent) write_kind = KIND_RMW;
      if (write_kind == KIND_RMW && int'(core_random(100)) < sch_write_on_partial_percent) write_kind = KIND_WRITE;
    end
    read_sub = (sch_slots_issued >> 1) & 1;
    prefer_read = !(sch_last_was_slot && sch_last_kind == KIND_READ);

    // Reads every other cycle can keep a read-modify-write out for good (lanes, DFI input),
    // so they pause once the next write line has waited a few cycles.
    if (write_seq >= 0 && !ready_bit(write_kind, 1'b0) && !ready_bit(write_kind, 1'b1)) write_waiting++;
    else begin
      if (write_seq >= 0 && write_waiting > 0) prefer_read = 1'b0;
      write_waiting = 0;
    end
    if (write_waiting > 3) read_seq = -1;

    for (int attempt = 0; attempt < 4; attempt++) begin
      bit try_read;
      bit sub;
      try_read = prefer_read ^ (attempt >= 2);
      sub = try_read ? read_sub ^ attempt[0] : !read_sub ^ attempt[0];
      if (try_read && read_seq >= 0 && (sch_blind_hold || ready_bit(KIND_READ, sub))) begin
        offer_slot = make_slot(KIND_READ, sub, read_seq & 63, -1);
        offer_valid = 1'b1;
        return;
      end
      if (!try_read && write_seq >= 0 && (sch_blind_hold || ready_bit(write_kind, sub))) begin
        offer_slot = make_slot(write_kind, sub, write_seq & 63, -1);
        offer_valid = 1'b1;
        return;
      end
    end
  endfunction

  function automatic void scheduler_step();
    bit hold;

    // a blind offer stays on the port, unchanged, until it transfers
    hold = offer_valid && (offer_directed ? directed.size() > 0 && directed[0].blind : sch_blind_hold);
    if (offer_valid && offer_slot.kind == KIND_RESERVED) hold = 1'b0;
    if (!hold) choose_slot();
    else begin
      offer_slot = make_slot(offer_slot.kind, offer_slot.sub, offer_slot.line, offer_slot.addr);
      if (offer_directed) begin
        offer_slot.error_codeword = directed[0].error_codeword;
        offer_slot.error_first = directed[0].error_first;
        offer_slot.error_second = directed[0].error_second;
        offer_slot.error_value = directed[0].error_value;
      end
    end

    // slots of kind 3 have no ready bit and never transfer
    if (!offer_valid && reserved_offers > 0 && sch_enable) begin
      reserved_offers--;
      offer_slot = '0;
      offer_slot.kind = KIND_RESERVED;
      offer_slot.sub = 1'(core_random(2));
      offer_slot.line = 6'(core_random(64));
      offer_valid = 1'b1;
      offer_directed = 1'b0;
    end

    sch_valid = offer_valid;
    sch_kind = offer_valid ? offer_slot.kind : 2'(core_random(4));
    sch_sub = offer_valid ? offer_slot.sub : 1'(core_random(2));
    sch_line = offer_valid ? offer_slot.line : 6'(core_random(64));
    if (offer_valid && offer_slot.kind != KIND_RESERVED && !ready_bit(offer_slot.kind, offer_slot.sub))
      refused_offers++;

    if (offer_valid && offer_slot.kind != KIND_RESERVED && ready_bit(offer_slot.kind, offer_slot.sub)) begin
      pending_valid = 1'b1;
      pending_slot = offer_slot;
      pending_directed = offer_directed;
      if (offer_directed) void'(directed.pop_front());
      if (offer_slot.kind == KIND_READ && sch_reads_left > 0 && !offer_directed) sch_reads_left--;
      sch_last_kind = offer_slot.kind;
      sch_last_was_slot = 1'b1;
      offer_valid = 1'b0;
    end else begin
      sch_last_was_slot = 1'b0;
      if (offer_valid && offer_slot.kind == KIND_RESERVED) offer_valid = 1'b0;
    end
  endfunction

  // PORT STATE AND READY BITS
  function automatic void check_port();
    bit any_ready;
    bit any_free;
    bit expected;
    bit seen;
    int delta;
    int lost;

    // all ready bits low with every resource taken says nothing about the port
    any_ready = (sch_ready_rd | sch_ready_wr | sch_ready_rmw) != 0;
    any_free = 1'b0;
    for (int kind = 0; kind < 3; kind++)
      for (int sub = 0; sub < 2; sub++)
        if (slot_fits(kind[1:0], sub[0], core_edge + 1)) any_free = 1'b1;
    if (link_closing && !any_ready && any_free) begin
      note($sformatf("scheduler port closed %0d core cycles after rst_lnk_n fell", core_edge - link_reset_core_edge));
      link_closing = 1'b0;
    end

    if (!rst_core_n && core_edge >= core_reset_edge && any_ready)
      fail("sch_ready_* high while rst_core_n is low");

    if (!port_open && any_ready && rst_core_n) begin
      if (link_closing && core_edge <= link_reset_core_edge + 16) begin
        // the core side has not seen the link reset yet
      end else begin
        if (link_closing) fail("sch_ready_* still high 16 core cycles after rst_lnk_n fell");
        if (core_edge < core_release_edge + 24)
          fail($sformatf("scheduler port open %0d core cycles after rst_core_n rose (at least 24)",
                         core_edge - core_release_edge));
        if (!flush_ack_raised) fail("scheduler port open before the link layer acknowledged the flush");
        if (sch_wq_fill != 0 || sch_rq_drain != 0)
          fail($sformatf("queues reopened with sch_wq_fill %0d and sch_rq_drain %0d (expected 0)",
                         sch_wq_fill, sch_rq_drain));
        if (lost_from_link_pending) begin
          lost = (fill_lines - wq_good_claims) + (rq_good_claims - delivered_at_link_reset);
          note($sformatf("link reset: %0d write lines held, %0d read lines claimed and not delivered",
                         fill_lines - wq_good_claims, rq_good_claims - delivered_at_link_reset));
          if (core_counting()) count_event(CNT_LOST_LINES, lost);
          lost_from_link_pending = 1'b0;
        end
        core_epoch_reset();
        port_open = 1'b1;
        link_closing = 1'b0;
        reopen_count++;
        note($sformatf("scheduler port open at core edge %0d", core_edge));
      end
    end

    // every ready bit against the reservations of the slots that transferred
    for (int kind = 0; kind < 3; kind++)
      for (int sub = 0; sub < 2; sub++) begin
        expected = slot_fits(kind[1:0], sub[0], core_edge + 1);
        seen = ready_bit(kind[1:0], sub[0]);
        if (seen && !expected)
          fail($sformatf("%s ready on subchannel %0d in cycle %0d although a resource is taken",
                         kind == 0 ? "read" : kind == 1 ? "write" : "read-modify-write", sub, core_edge));
        else if (port_open && !seen && expected)
          fail($sformatf("%s not ready on subchannel %0d in cycle %0d although every resource is free",
                         kind == 0 ? "read" : kind == 1 ? "write" : "read-modify-write", sub, core_edge));
      end

    // published pointers step by at most one line a cycle and never run ahead of the link
    if (port_open) begin
      delta = (sch_wq_fill - fill_seen) & 7'h7F;
      if (delta > 1) fail($sformatf("sch_wq_fill stepped from %0d to %0d in one cycle", fill_seen, sch_wq_fill));
      fill_lines += delta;
      fill_seen = sch_wq_fill;
      if (fill_lines > host_lines_sent)
        fail($sformatf("sch_wq_fill shows %0d lines, the link sent %0d", fill_lines, host_lines_sent));
      delta = (sch_rq_drain - drain_seen) & 7'h7F;
      if (delta > 1) fail($sformatf("sch_rq_drain stepped from %0d to %0d in one cycle", drain_seen, sch_rq_drain));
      drain_lines += delta;
      drain_seen = sch_rq_drain;
      if (drain_lines > lines_delivered)
        fail($sformatf("sch_rq_drain shows %0d lines, the egress delivered %0d", drain_lines, lines_delivered));
      if (rq_good_claims - drain_lines > 64)
        fail($sformatf("read queue holds %0d lines", rq_good_claims - drain_lines));
    end
    while (wq_done_edge.exists(released_max) && wq_done_edge[released_max] <= core_edge) released_max++;
  endfunction

  // Outputs are never unknown once the domain has been reset (four-state simulators)
  function automatic void check_known_core();
    if (!dfi_checks_on) return;
    if ($isunknown({sch_ready_rd, sch_ready_wr, sch_ready_rmw, sch_wq_fill, sch_rq_drain, dfi_wrdata_en}))
      fail("unknown value on sch_ready_*, sch_wq_fill, sch_rq_drain or dfi_wrdata_en");
    for (int sub = 0; sub < 2; sub++)
      if (dfi_wrdata_en[sub] === 1'b1 && $isunknown(dfi_wrdata[320*sub +: 320]))
        fail($sformatf("unknown bits in dfi_wrdata of subchannel %0d", sub));
  endfunction

  function automatic void core_step();
    // the slot decided in the last cycle transferred at this edge, unless a core reset came between
    if (pending_valid) begin
      pending_valid = 1'b0;
      if (core_edge < core_reset_edge || rst_core_n && core_edge >= core_release_edge)
        commit_slot(pending_slot, pending_directed);
    end
    count_poisoned_rows();
    check_known_core();
    check_port();
    check_dfi_writes();
    drive_read_data();
    scheduler_step();
    if (window_on) window_core_cycles++;
    if (debug_on && core_edge % 250 == 0)
      note($sformatf("status: sent %0d, credits %0d, filled %0d, named %0d, reads %0d/%0d, waiting %0d, offer %0d kind %0d, ready %b %b %b",
                     host_lines_sent, credits, fill_lines, wq_name_next, rq_name_next, drain_lines, write_waiting,
                     offer_valid, offer_slot.kind, sch_ready_rd, sch_ready_wr, sch_ready_rmw));
  endfunction

  initial begin
    forever begin
      @(posedge clk_core);
      core_edge++;
      #(DRIVE_DELAY);
      core_step();
    end
  end

  // Ready bits are registers: they must not move with the scheduler's inputs
  bit [5:0] ready_at_drive;
  initial begin
    forever begin
      @(posedge clk_core);
      #(DRIVE_DELAY / 2.0);
      ready_at_drive = {sch_ready_rd, sch_ready_wr, sch_ready_rmw};
      @(negedge clk_core);
      if (rst_core_n && {sch_ready_rd, sch_ready_wr, sch_ready_rmw} != ready_at_drive)
        fail("sch_ready_* changed inside a cycle");
    end
  end

  // LINK DOMAIN: LINK LAYER
  int link_edge = 0;
  int host_full_percent = 100;
  int host_gap_percent = 0;
  bit host_ignore_credits = 1'b0;
  int host_line_limit = -1;        // lines to send before stopping, -1 unlimited
  bit host_probe = 1'b0;           // offer a first flit with no credit (access right after a reset)
  int credit_pulses = 0;
  int credit_released = 0;
  int last_credit_edge = -10;
  int credit_streak = 0;           // link edges in a row, up to the last one, with a credit
  bit host_half = 1'b0;            // next flit of the current line
  host_line_t current_line;
  bit in_offer = 1'b0;
  bit in_offer_half = 1'b0;
  bit in_pending = 1'b0;
  int in_pending_resets = 0;
  int second_flit_edge = -1;       // link edge at which the last line's second flit transferred
  int host_flits = 0;

  int egress_seq = 0;
  bit egress_half = 1'b0;
  bit out_pending = 1'b0;
  int out_pending_resets = 0;
  bit out_prev_valid = 1'b0;
  bit out_prev_taken = 1'b0;
  bit [257:0] out_prev_flit = '0;
  int egress_ready_percent = 100;
  bit egress_stop_mid_line = 1'b0;
  bit egress_stop_line_start = 1'b0;  // hold the first flit of the next line on the port
  bit closing_line = 1'b0;         // the egress completes a line after the link side closed
  bit closing_half = 1'b0;
  bit closing_known = 1'b0;
  bit closing_poisoned = 1'b0;     // the second flit was not offered when the link side closed
  egress_line_t closing_entry;
  bit out_pending_closing = 1'b0;
  int cut_lines_poisoned = 0;
  int cut_lines_kept = 0;
  int link_seen_core_resets = 0;
  int egress_flits = 0;

  bit flush_seen = 1'b0;
  bit flush_ack_held = 1'b0;       // keep lnk_in_flush_ack high after lnk_out_flush falls
  int link_window_cycles = 0;
  int window_in_flits = 0;
  int window_out_flits = 0;
  bit link_window_on = 1'b0;

  function automatic host_line_t make_line();
    host_line_t line;
    line.data = link_random_bits512();
    if (int'(link_random(100)) < host_full_percent) line.enables = '1;
    else begin
      case (link_random(7))
        0: line.enables = {link_random_bits512()}[63:0];
        1: line.enables = '0;
        2: line.enables = 64'h0000_0000_FFFF_FFFF;
        3: line.enables = 64'hFFFF_FFFF_0000_0000;
        4: line.enables = 64'h1 << link_random(64);
        5: line.enables = 64'h5555_AAAA_0F0F_F0F0;
        default: line.enables = ~(64'h1 << link_random(64));
      endcase
    end
    return line;
  endfunction

  function automatic void link_layer_clear();
    credits = 0;
    credit_pulses = 0;
    credit_released = 0;
    host_half = 1'b0;
    in_offer = 1'b0;
    in_pending = 1'b0;
    host_lines_sent = 0;
    egress_seq = 0;
    egress_half = 1'b0;
    lines_delivered = 0;
    out_pending = 1'b0;
    out_prev_valid = 1'b0;
    rq_expect.delete();
  endfunction

  // The link side saw a reset of the core: what it loses goes to LOST_LINES when it reopens.
  // A line whose first flit is offered or sent is completed and counts as drained.
  function automatic void link_sees_core_reset();
    int lost_write;
    int lost_read;
    int released;
    bit completing;
    completing = egress_half || lnk_out_valid;
    lost_write = host_lines_sent - credit_released;

    // the link side may have seen lines released whose credits it never returned
    released = 0;
    while (wq_done_edge.exists(released) && wq_done_edge[released] < core_reset_edge) released++;
    lost_slack = released - credit_released;
    lost_read = reads_completed - lines_delivered - completing;
    note($sformatf("core reset seen by the link: %0d write lines not released, %0d read lines not delivered%s",
                   lost_write, lost_read, completing ? ", one line completed" : ""));
    note($sformatf("  lines sent %0d, credits back %0d, released by the core %0d, reads done %0d, delivered %0d",
                   host_lines_sent, credit_released, released, reads_completed, lines_delivered));
    expected_count[CNT_LOST_LINES] = lost_write + lost_read;
    closing_line = completing;
    closing_half = egress_half;
    closing_poisoned = !egress_half;
    closing_known = rq_expect.exists(egress_seq);
    if (closing_known) closing_entry = rq_expect[egress_seq];
    link_layer_clear();
  endfunction

  function automatic void check_egress_flit();
    egress_line_t entry;
    bit [255:0] data;
    bit poison;

    // the line in progress when the link side closed: its first flit unchanged, its second
    // flit its own if it was already offered, else all-zero and poisoned
    if (closing_line) begin
      out_pending_closing = 1'b1;
      if (lnk_out_last != closing_half) fail("lnk_out_last wrong on the line completed after a core reset");
      if (!closing_half) begin
        if (!closing_known || lnk_out_data != closing_entry.data[255:0] || lnk_out_poison != closing_entry.poison[0])
          fail("first flit completed after a core reset differs from the line's own");
        closing_half = 1'b1;
      end else begin
        // a line whose own second half reads back poisoned and all-zero counts as kept
        if (!closing_poisoned && closing_known && lnk_out_data == closing_entry.data[511:256] &&
            lnk_out_poison == closing_entry.poison[1]) cut_lines_kept++;
        else if (lnk_out_poison && lnk_out_data == '0) cut_lines_poisoned++;
        else fail($sformatf("second flit after a core reset is neither the line's own nor poisoned zero (poison %0d)",
                            lnk_out_poison));
        closing_line = 1'b0;
      end
      return;
    end

    if (lnk_out_last != egress_half)
      fail($sformatf("lnk_out_last %0d on flit %0d of read line %0d", lnk_out_last, egress_half, egress_seq));
    if (flush_seen) begin
      fail("egress flit while lnk_out_flush is high");
      return;
    end
    if (!rq_expect.exists(egress_seq)) begin
      fail($sformatf("egress flit of read line %0d, which the scheduler has not filled", egress_seq));
      return;
    end
    entry = rq_expect[egress_seq];
    data = entry.data[256*egress_half +: 256];
    poison = entry.poison[egress_half];
    // the link side may close before lnk_out_flush shows it
    if (link_seen_core_resets != core_resets && egress_half && lnk_out_poison && lnk_out_data == '0) begin
      cut_lines_poisoned++;
      return;
    end
    if (lnk_out_data != data || lnk_out_poison != poison)
      fail($sformatf("egress flit %0d of read line %0d: poison %0d, data %s (expected poison %0d)",
                     egress_half, egress_seq, lnk_out_poison,
                     lnk_out_data == data ? "as expected" : "differ", poison));
  endfunction

  function automatic void link_step();
    bit take;

    // transfers at this edge
    if (in_pending) begin
      in_pending = 1'b0;
      if (rst_lnk_n && in_pending_resets == link_resets) begin
        host_flits++;
        if (link_window_on) window_in_flits++;
        in_offer = 1'b0;
        if (!in_offer_half) host_half = 1'b1;
        else begin
          host_half = 1'b0;
          wq_lines[host_lines_sent] = current_line;
          if (wq_parity_error.exists(host_lines_sent)) wq_parity_error.delete(host_lines_sent);
          host_lines_sent++;
          second_flit_edge = link_edge;
          if (host_line_limit > 0) host_line_limit--;
        end
      end
    end
    if (out_pending) begin
      out_pending = 1'b0;
      if (!(rst_lnk_n && out_pending_resets == link_resets)) out_pending_closing = 1'b0;
      else begin
        egress_flits++;
        if (link_window_on) window_out_flits++;
        out_prev_taken = 1'b1;
        if (!out_pending_closing) begin
          if (egress_half) begin
            if (rq_expect.exists(egress_seq)) rq_expect.delete(egress_seq);
            egress_seq++;
            lines_delivered++;
          end
          egress_half = !egress_half;
        end
        out_pending_closing = 1'b0;
      end
    end
    if (link_window_on) link_window_cycles++;
    if (dfi_checks_on && rst_lnk_n) begin
      if ($isunknown({lnk_in_ready, lnk_in_credit, lnk_out_valid, lnk_out_flush}))
        fail("unknown value on lnk_in_ready, lnk_in_credit, lnk_out_valid or lnk_out_flush");
      if (lnk_out_valid === 1'b1 && $isunknown({lnk_out_data, lnk_out_poison, lnk_out_last}))
        fail("unknown bits in the egress flit");
    end
    if (!rst_lnk_n) begin
      lnk_in_valid = 1'b0;
      lnk_out_ready = 1'(link_random(2));
      return;
    end

    // credits
    if (lnk_in_credit) begin
      if (lnk_out_flush) fail("lnk_in_credit while lnk_out_flush is high");
      else begin
        credits++;
        credit_pulses++;
        if (credit_pulses > 1 && credit_pulses <= 64 && link_edge != last_credit_edge + 1)
          fail($sformatf("initial credit %0d came %0d cycles after the previous one",
                         credit_pulses, link_edge - last_credit_edge));
        if (credit_pulses > 64) credit_released++;
        if (credit_pulses > 64 + released_max)
          fail($sformatf("%0d credits returned with %0d lines released", credit_pulses, released_max));
        credit_streak = (last_credit_edge == link_edge - 1) ? credit_streak + 1 : 1;
        last_credit_edge = link_edge;
      end
    end

    // flush handshake
    if (lnk_out_flush) begin
      if (!flush_seen) begin
        flush_seen = 1'b1;
        if (link_seen_core_resets != core_resets) begin
          link_seen_core_resets = core_resets;
          link_sees_core_reset();
        end
      end
      if (credits > 0) credits = 0;
      if (lnk_in_ready) fail("lnk_in_ready high while lnk_out_flush is high");
      if (debug_on) note($sformatf("flush: host_half %0d egress_half %0d closing %0d valid %0d ack %0d",
                                      host_half, egress_half, closing_line, lnk_out_valid, lnk_in_flush_ack));
      if (!host_half && !egress_half && !closing_line && !lnk_in_flush_ack) begin
        lnk_in_flush_ack = 1'b1;
        flush_ack_raised = 1'b1;
      end
    end else if (flush_seen) begin
      flush_seen = 1'b0;
      lnk_in_flush_ack = flush_ack_held;
      note($sformatf("flush ended at link edge %0d", link_edge));
    end else if (lnk_in_flush_ack && !flush_ack_held) begin
      fail("lnk_out_flush fell before lnk_in_flush_ack rose");
      lnk_in_flush_ack = 1'b0;
    end

    // egress
    if (lnk_out_valid) begin
      if (out_prev_valid && !out_prev_taken &&
          {lnk_out_poison, lnk_out_last, lnk_out_data} != out_prev_flit)
        fail("egress flit changed before it transferred");
      take = (int'(link_random(100)) < egress_ready_percent);
      if (egress_stop_mid_line && (egress_half || closing_line && closing_half)) take = 1'b0;
      if (egress_stop_line_start && !egress_half) take = 1'b0;
      if (take) begin
        check_egress_flit();
        out_pending = 1'b1;
        out_pending_resets = link_resets;
      end
      out_prev_valid = 1'b1;
      out_prev_taken = 1'b0;
      out_prev_flit = {lnk_out_poison, lnk_out_last, lnk_out_data};
    end else begin
      if (out_prev_valid && !out_prev_taken) fail("lnk_out_valid fell before the flit transferred");
      take = (int'(link_random(100)) < egress_ready_percent);
      out_prev_valid = 1'b0;
    end
    lnk_out_ready = take;

    // ingress
    if (!in_offer) begin
      if (host_probe && !host_half) begin
        current_line = make_line();
        credits--;
        host_probe = 1'b0;
        in_offer = 1'b1;
        in_offer_half = 1'b0;
      end else if (host_half && !lnk_out_flush) begin
        if (int'(link_random(100)) >= host_gap_percent) begin
          in_offer = 1'b1;
          in_offer_half = 1'b1;
        end
      end else if (!host_half && host_enable && !lnk_out_flush && host_line_limit != 0 &&
                   (credits > 0 || host_ignore_credits) &&
                   int'(link_random(100)) >= host_gap_percent) begin
        current_line = make_line();
        credits--;
        in_offer = 1'b1;
        in_offer_half = 1'b0;
      end
    end
    lnk_in_valid = in_offer;
    lnk_in_data = in_offer ? current_line.data[256*in_offer_half +: 256] : {8{32'(link_edge)}};
    lnk_in_be = in_offer ? current_line.enables[32*in_offer_half +: 32] : 32'(link_edge * 977);
    if (in_offer && lnk_in_ready) begin
      in_pending = 1'b1;
      in_pending_resets = link_resets;
    end
  endfunction

  initial begin
    forever begin
      @(posedge clk_lnk);
      link_edge++;
      #(DRIVE_DELAY);
      link_step();
    end
  end

  // FABRIC DOMAIN: AHB-LITE MASTER
  typedef struct packed {
    int        id;
    bit        write;
    bit [11:0] addr;
    bit [31:0] data;
    bit [2:0]  size;
  } ahb_request_t;

  int fab_edge = 0;
  ahb_request_t ahb_queue [$];
  bit [31:0] ahb_result [int];
  int ahb_issued = 0;
  int ahb_completed = 0;
  bit ahb_noise = 1'b0;            // idle transfers, other slaves and their wait states
  int ahb_start_edge = 0;          // no address phase before this fabric edge
  bit ahb_checks_on = 1'b0;

  bit addr_active = 1'b0;          // an address phase is on the bus in this cycle
  bit addr_ours = 1'b0;
  ahb_request_t addr_request;
  bit data_active = 1'b0;          // our data phase is on the bus in this cycle
  ahb_request_t data_request;
  int data_cycle = 0;
  bit other_data_active = 1'b0;
  bit hready_other = 1'b1;
  bit previous_hready = 1'b1;
  bit [31:0] previous_hrdata = '0;

  // Probe after each release of rst_fab_n: a read of ID in every cycle until one is accepted
  bit probe_on = 1'b0;
  bit probe_waited = 1'b0;         // the accepted probe had its wait state
  int probe_release_edge = 0;      // last fabric edge before rst_fab_n rose
  int probe_sample_edge = -1;      // edge that samples the last probe's address phase

  assign ahb_hready = (data_active || probe_on) ? ahb_hreadyout : hready_other;

  function automatic void fab_released();
    probe_release_edge = fab_edge;
    probe_sample_edge = -1;
    probe_waited = 1'b0;
    probe_on = 1'b1;
    ahb_start_edge = fab_edge + 3;
  endfunction

  // The synchronizer's third register releases the domain at the third edge after rst_fab_n
  // rises, so the slave's registers first act at the fourth. An address phase sampled there is
  // accepted, and one sampled at an earlier edge is not.
  function automatic void probe_step();
    int first_edge;
    first_edge = probe_release_edge + 4;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    if (probe_waited) begin
      if (!ahb_hreadyout) fail("more than one wait state on the first transfer after rst_fab_n rose");
      else if (ahb_hrdata != ID_VALUE)
        fail($sformatf("ID reads 0x%08h in the first transfer after rst_fab_n rose", ahb_hrdata));
      probe_on = 1'b0;
      ahb_start_edge = fab_edge;
      return;
    end
    if (probe_sample_edge == fab_edge) begin
      if (!ahb_hreadyout) begin
        if (fab_edge < first_edge)
          fail($sformatf("AHB-Lite transfer accepted at fabric edge %0d after rst_fab_n rose, %0d edge(s) before the synchronizer releases the slave",
                         fab_edge - probe_release_edge, first_edge - fab_edge));
        probe_waited = 1'b1;
        return;
      end
      if (fab_edge >= first_edge) begin
        fail($sformatf("AHB-Lite transfer not accepted at fabric edge %0d after rst_fab_n rose",
                       fab_edge - probe_release_edge));
        probe_on = 1'b0;
        return;
      end
    end
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = REG_ID;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    probe_sample_edge = fab_edge + 1;
  endfunction

  function automatic void fab_step();
    if (probe_on && rst_fab_n) begin
      probe_step();
      if (probe_on) return;
    end

    // transfers that ended at this edge
    if (previous_hready) begin
      if (data_active) begin
        if (!data_request.write) ahb_result[data_request.id] = previous_hrdata;
        ahb_completed = data_request.id + 1;
        data_active = 1'b0;
      end
      other_data_active = 1'b0;
      if (addr_active) begin
        if (addr_ours) begin
          data_active = 1'b1;
          data_request = addr_request;
          data_cycle = 0;
        end else begin
          other_data_active = 1'b1;
        end
        addr_active = 1'b0;
      end
    end else if (data_active) begin
      data_cycle++;
    end

    // one wait state on every transfer, always OKAY
    if (ahb_checks_on && rst_fab_n) begin
      if ($isunknown({ahb_hreadyout, ahb_hresp})) fail("unknown value on ahb_hreadyout or ahb_hresp");
      if (data_active && data_cycle == 1 && !data_request.write && $isunknown(ahb_hrdata))
        fail($sformatf("unknown read data from 0x%03h", data_request.addr));
      if (ahb_hresp) fail("ahb_hresp is not OKAY");
      if (data_active && data_cycle == 0 && ahb_hreadyout)
        fail($sformatf("no wait state on the transfer to 0x%03h", data_request.addr));
      if (data_active && data_cycle == 1 && !ahb_hreadyout)
        fail($sformatf("more than one wait state on the transfer to 0x%03h", data_request.addr));
      if (!data_active && !ahb_hreadyout) fail("ahb_hreadyout low outside a data phase");
    end

    // next address phase
    if (!addr_active) begin
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      ahb_haddr = 12'(fab_random(4096));
      ahb_hwrite = 1'(fab_random(2));
      if (rst_fab_n && fab_edge >= ahb_start_edge && ahb_queue.size() > 0 &&
          !(ahb_noise && fab_random(3) == 0)) begin
        addr_request = ahb_queue.pop_front();
        addr_active = 1'b1;
        addr_ours = 1'b1;
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b10;
        ahb_haddr = addr_request.addr;
        ahb_hwrite = addr_request.write;
        ahb_hsize = addr_request.size;
      end else if (ahb_noise && rst_fab_n) begin
        case (fab_random(3))
          0: begin                 // idle transfer to this slave
            ahb_hsel = 1'b1;
            ahb_htrans = 2'b00;
          end
          1: begin                 // a transfer to another slave
            addr_active = 1'b1;
            addr_ours = 1'b0;
            ahb_htrans = 2'b10;
          end
          default: ;
        endcase
      end
    end
    ahb_hwdata = (data_active && data_request.write) ? data_request.data : 32'(fab_random(1 << 30)) ^ 32'hDEAD_0000;
    hready_other = other_data_active ? (fab_random(3) != 0) : 1'b1;
    previous_hready = data_active ? ahb_hreadyout : hready_other;
    previous_hrdata = ahb_hrdata;
  endfunction

  initial begin
    forever begin
      @(posedge clk_fab);
      fab_edge++;
      #(DRIVE_DELAY);
      fab_step();
    end
  end

  function automatic int ahb_issue(bit write, bit [11:0] addr, bit [31:0] data);
    ahb_request_t request;
    request.id = ahb_issued++;
    request.write = write;
    request.addr = addr;
    request.data = data;
    request.size = ahb_noise ? 3'(fab_random(3)) : 3'd2;
    ahb_queue.push_back(request);
    return request.id;
  endfunction

  task automatic ahb_wait(int id);
    int guard;
    guard = 0;
    while (ahb_completed <= id) begin
      @(posedge clk_fab);
      guard++;
      if (guard > 200) begin
        fail($sformatf("AHB-Lite transfer %0d never completed", id));
        return;
      end
    end
  endtask

  task automatic ahb_read(bit [11:0] addr, output bit [31:0] data);
    int id;
    id = ahb_issue(1'b0, addr, '0);
    ahb_wait(id);
    data = ahb_result.exists(id) ? ahb_result[id] : 32'hX;
  endtask

  task automatic ahb_write(bit [11:0] addr, bit [31:0] data);
    int id;
    id = ahb_issue(1'b1, addr, data);
    ahb_wait(id);
  endtask

  task automatic wait_not_busy(string where);
    bit [31:0] status;
    for (int i = 0; i < 100; i++) begin
      ahb_read(REG_STATUS, status);
      if (!status[0]) return;
    end
    fail($sformatf("%s: STATUS.BUSY never cleared", where));
  endtask

  // Snapshot the counters and compare them with the model's counts
  task automatic check_counters(string where);
    bit [31:0] value;
    bit [31:0] status;
    bit enable_before;
    int guard;

    // The snapshot is taken at a core edge that is known only to within the handshake's window,
    // and the registers are read after it, so no counted event may come in between: new slots
    // wait, and the slots and bursts in flight finish first.
    enable_before = sch_enable;
    sch_enable = 1'b0;
    for (guard = 0; (offer_valid || pending_valid || core_edge <= last_slot_edge + 40 ||
                     untagged_requests[0] != 0 || untagged_requests[1] != 0 ||
                     untagged_active[0] || untagged_active[1]) && guard < 3000; guard++)
      @(posedge clk_core);
    if (guard >= 3000) fail($sformatf("%s: slots still in flight before the snapshot", where));

    ahb_write(REG_CONTROL, 32'h1);
    ahb_read(REG_STATUS, status);   // BUSY is judged by the handshake monitor, whatever the gap
    wait_not_busy(where);
    for (int i = 0; i < COUNTERS; i++) begin
      ahb_read(REG_COUNTERS + 12'(4 * i), value);
      if (i == CNT_LOST_LINES && value < 32'(expected_count[i]) && value >= 32'(expected_count[i] - lost_slack)) begin
        note($sformatf("%s: LOST_LINES %0d, with %0d released lines whose credits were not returned",
                       where, value, expected_count[i] - value));
        expected_count[i] = int'(value);
      end
      if (value != 32'(expected_count[i]))
        fail($sformatf("%s: counter at 0x%03h reads %0d, expected %0d", where, REG_COUNTERS + 4 * i,
                       value, expected_count[i]));
      if (i == CNT_LOST_LINES && value != 32'(expected_count[i])) expected_count[i] = int'(value);
    end
    lost_slack = 0;
    note($sformatf("%s: counters %p", where, expected_count));
    sch_enable = enable_before;
  endtask

  // TEST CONTROL
  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic link_cycles(int count);
    repeat (count) @(posedge clk_lnk);
  endtask

  task automatic fab_cycles(int count);
    repeat (count) @(posedge clk_fab);
  endtask

  task automatic wait_port_open(string where);
    int guard;
    guard = 0;
    while (!port_open) begin
      @(posedge clk_core);
      guard++;
      if (guard > 2000) begin
        fail($sformatf("%s: scheduler port never opened", where));
        return;
      end
    end
  endtask

  // Stop new work, let every line drain and check that nothing is left over
  task automatic drain(string where);
    int guard;
    host_enable = 1'b0;
    sch_reads_on = 1'b0;
    sch_writes_on = 1'b1;
    egress_ready_percent = 100;
    egress_stop_mid_line = 1'b0;
    egress_stop_line_start = 1'b0;
    guard = 0;
    while (!(host_half == 0 && !in_offer && fill_lines == host_lines_sent && wq_name_next >= fill_lines &&
             directed.size() == 0 && !offer_valid && core_edge > last_slot_edge + 40 &&
             lines_delivered == reads_completed && released_max == wq_good_claims &&
             credit_released == host_lines_sent)) begin
      @(posedge clk_core);
      guard++;
      if (guard > 3000) begin
        fail($sformatf("%s: traffic did not drain (lines sent %0d, filled %0d, named %0d, reads %0d, delivered %0d, credits back %0d)",
                       where, host_lines_sent, fill_lines, wq_name_next, reads_completed, lines_delivered,
                       credit_released));
        return;
      end
    end
    core_cycles(8);
    for (guard = 0; drain_lines != lines_delivered && guard < 100; guard++) core_cycles(1);
    if (credits != 64) fail($sformatf("%s: link layer holds %0d credits after draining", where, credits));
    if (rq_expect.num() != 0) fail($sformatf("%s: %0d read lines never delivered", where, rq_expect.num()));
    if (drain_lines != lines_delivered)
      fail($sformatf("%s: sch_rq_drain shows %0d lines, %0d delivered", where, drain_lines, lines_delivered));
  endtask

  task automatic traffic(bit reads, bit writes);
    host_line_limit = -1;
    sch_reads_left = -1;
    host_enable = writes;
    sch_writes_on = 1'b1;
    sch_reads_on = reads;
    sch_enable = 1'b1;
  endtask

  task automatic add_slot(bit [1:0] kind, bit sub, int line, int addr, bit blind);
    directed_t order;
    order = '0;
    order.kind = kind;
    order.sub = sub;
    order.line = line;
    order.addr = addr;
    order.blind = blind;
    order.error_codeword = -1;
    directed.push_back(order);
  endtask

  task automatic add_error_read(bit [1:0] kind, bit sub, int addr, int codeword, int first, int second,
                                bit [7:0] value);
    directed_t order;
    order = '0;
    order.kind = kind;
    order.sub = sub;
    order.line = -1;
    order.addr = addr;
    order.error_codeword = codeword;
    order.error_first = first;
    order.error_second = second;
    order.error_value = value;
    directed.push_back(order);
  endtask

  task automatic wait_directed(string where);
    int guard;
    guard = 0;
    while (directed.size() > 0 || pending_valid) begin
      @(posedge clk_core);
      guard++;
      if (guard > 3000) begin
        fail($sformatf("%s: %0d directed slots never transferred", where, directed.size()));
        directed.delete();
        return;
      end
    end
  endtask

  // The reset pins rise from power-up in processes of their own, since the simulator used by the
  // sign-off could not build a fork at this place of the test's process.
  bit core_started = 1'b0;
  bit link_started = 1'b0;
  bit fab_started = 1'b0;

  initial begin
    core_cycles(40);
    reset_pin_delay(1'b1, 1'b0, core_period);
    rst_core_n = 1'b1;
    core_release_edge = core_edge + 1;
    core_started = 1'b1;
  end

  initial begin
    link_cycles(45);
    reset_pin_delay(1'b0, 1'b1, link_period);
    rst_lnk_n = 1'b1;
    link_started = 1'b1;
  end

  initial begin
    fab_cycles(36);
    #(RESET_DELAY);
    rst_fab_n = 1'b1;
    fab_released();
    fab_started = 1'b1;
  end

  task automatic start_up();
    wait (core_started && link_started && fab_started);
    dfi_checks_on = 1'b1;
    fab_cycles(3);
    ahb_checks_on = 1'b1;
    wait_port_open("start-up");
  endtask

  // RESET PIN INSTANTS
  // A reset pin moves about RESET_DELAY after an edge of its own clock. The other domains that
  // watch it sample at their edges and a few DRIVE_DELAY steps after them, and a pin that moved in
  // the same time step as one of those samples would leave the order of events to decide which
  // edge saw it first. Such instants are skipped by moving the pin a few picoseconds later or
  // earlier in the same cycle.
  localparam real SAMPLE_MARGIN = 0.005;
  realtime core_rise_time = 0.0;
  realtime link_rise_time = 0.0;
  realtime fab_rise_time = 0.0;

  initial forever begin
    @(posedge clk_core);
    core_rise_time = $realtime;
  end

  initial forever begin
    @(posedge clk_lnk);
    link_rise_time = $realtime;
  end

  initial forever begin
    @(posedge clk_fab);
    fab_rise_time = $realtime;
  end

  function automatic bit meets_samples(realtime when, realtime rise, real period, real high);
    real phase;
    real instants [7];
    real distance;
    instants = '{0.0, DRIVE_DELAY / 2.0, DRIVE_DELAY, DRIVE_DELAY * 1.5, DRIVE_DELAY * 2.0, high,
                 high + DRIVE_DELAY / 2.0};
    phase = when - rise;
    phase = phase - period * $floor(phase / period);
    foreach (instants[i])
      for (int wrap = -1; wrap <= 1; wrap++) begin
        distance = phase - instants[i] - wrap * period;
        if (distance < SAMPLE_MARGIN && distance > -SAMPLE_MARGIN) return 1'b1;
      end
    return 1'b0;
  endfunction

  function automatic bit instant_clear(realtime when, bit core_pin, bit link_pin);
    if (test_clock_only) return 1'b1;
    if ((core_pin || link_pin) &&
        meets_samples(when, core_rise_time, core_period, (core_period_ps / 2) / 1000.0)) return 1'b0;
    if ((core_pin || link_pin) &&
        meets_samples(when, link_rise_time, link_period, (link_period_ps / 2) / 1000.0)) return 1'b0;
    if (core_pin && meets_samples(when, fab_rise_time, FAB_PERIOD, FAB_PERIOD / 2.0)) return 1'b0;
    return 1'b1;
  endfunction

  // Called at an edge of the pin's own clock, of the given period
  task automatic reset_pin_delay(bit core_pin, bit link_pin, real own_period);
    real offset;
    for (int step = 0; step <= 240; step++) begin
      offset = RESET_DELAY + (step % 2 == 0 ? 1.0 : -1.0) * ((step + 1) / 2) * 0.001;
      if (offset > DRIVE_DELAY * 3.0 && offset < own_period - DRIVE_DELAY * 3.0 &&
          instant_clear($realtime + offset, core_pin, link_pin)) begin
        #(offset);
        return;
      end
    end
    fail("bench: no instant for a reset pin clear of the other domains' samples");
    #(RESET_DELAY);
  endtask

  // RESETS IN MID-TRAFFIC
  bit core_reset_extended = 1'b0;  // hold the pin low past the given count, until this falls
  bit link_reset_extended = 1'b0;

  task automatic reset_core(int cycles);
    @(posedge clk_core);
    reset_pin_delay(1'b1, 1'b0, core_period);
    reset_core_now(cycles);
  endtask

  // Assert the core reset at once; it must not fall within DRIVE_DELAY of a core edge.
  // The synchronizer's output register passes the reset on at the first edge, so the domain's
  // registers take it at the second. In test mode the pin reaches them at the first.
  task automatic reset_core_now(int cycles);
    rst_core_n = 1'b0;
    sch_valid = 1'b0;
    offer_valid = 1'b0;
    pending_valid = 1'b0;
    core_resets++;
    core_reset_edge = core_edge + (test_clock_only ? 1 : 2);
    port_open = 1'b0;
    flush_ack_raised = 1'b0;
    for (int i = 0; i < COUNTERS; i++) expected_count[i] = 0;
    rmw_watch.delete();
    note($sformatf("rst_core_n low before core edge %0d", core_reset_edge));
    core_cycles(cycles);
    while (core_reset_extended) @(posedge clk_core);
    reset_pin_delay(1'b1, 1'b0, core_period);
    rst_core_n = 1'b1;
    core_release_edge = core_edge + 1;
  endtask

  task automatic reset_link(int cycles);
    @(posedge clk_lnk);
    reset_pin_delay(1'b0, 1'b1, link_period);
    rst_lnk_n = 1'b0;
    lnk_in_valid = 1'b0;
    lnk_out_ready = 1'b0;
    link_resets++;
    port_open = 1'b0;
    link_closing = 1'b1;
    link_reset_core_edge = core_edge;
    flush_ack_raised = 1'b0;
    lost_from_link_pending = 1'b1;
    delivered_at_link_reset = lines_delivered;
    lnk_in_flush_ack = 1'b0;
    flush_seen = 1'b0;
    egress_half = 1'b0;
    closing_line = 1'b0;
    link_layer_clear();
    note($sformatf("rst_lnk_n low at link edge %0d", link_edge));
    link_cycles(cycles);
    while (link_reset_extended) @(posedge clk_lnk);
    reset_pin_delay(1'b0, 1'b1, link_period);
    rst_lnk_n = 1'b1;
  endtask

  task automatic reset_fab(int cycles);
    @(posedge clk_fab);
    #(RESET_DELAY);
    rst_fab_n = 1'b0;
    probe_on = 1'b0;
    addr_active = 1'b0;
    data_active = 1'b0;
    other_data_active = 1'b0;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    fab_cycles(cycles);
    #(RESET_DELAY);
    rst_fab_n = 1'b1;
    fab_released();
  endtask

  // OUTPUTS BETWEEN RISING EDGES
  // Every output is a register of its domain, so it holds from just after one rising edge of its
  // clock to the next. It is compared again just after the falling edge.
  logic [661:0] core_held;
  logic [261:0] link_held;
  logic [33:0]  fab_held;
  logic         core_held_reset;
  logic         link_held_reset;
  logic         fab_held_reset;

  function automatic logic [661:0] core_outputs();
    return {sch_ready_rd, sch_ready_wr, sch_ready_rmw, sch_wq_fill, sch_rq_drain, dfi_wrdata_en, dfi_wrdata};
  endfunction

  function automatic logic [261:0] link_outputs();
    return {lnk_in_ready, lnk_in_credit, lnk_out_valid, lnk_out_data, lnk_out_poison, lnk_out_last, lnk_out_flush};
  endfunction

  initial forever begin
    @(posedge clk_core);
    #(DRIVE_DELAY / 2.0);
    core_held = core_outputs();
    core_held_reset = rst_core_n;
    @(negedge clk_core);
    #(DRIVE_DELAY / 2.0);
    if (rst_core_n && core_held_reset && core_outputs() !== core_held)
      fail("sch_* or dfi_wrdata* changed between rising edges of clk_core");
  end

  initial forever begin
    @(posedge clk_lnk);
    #(DRIVE_DELAY / 2.0);
    link_held = link_outputs();
    link_held_reset = rst_lnk_n;
    @(negedge clk_lnk);
    #(DRIVE_DELAY / 2.0);
    if (rst_lnk_n && link_held_reset && link_outputs() !== link_held)
      fail("lnk_in_* or lnk_out_* changed between rising edges of clk_lnk");
  end

  initial forever begin
    @(posedge clk_fab);
    #(DRIVE_DELAY / 2.0);
    fab_held = {ahb_hrdata, ahb_hreadyout, ahb_hresp};
    fab_held_reset = rst_fab_n;
    @(negedge clk_fab);
    #(DRIVE_DELAY / 2.0);
    if (rst_fab_n && fab_held_reset && {ahb_hrdata, ahb_hreadyout, ahb_hresp} !== fab_held)
      fail("ahb_hrdata, ahb_hreadyout or ahb_hresp changed between rising edges of clk_fab");
  end

  `include "chipkill_slice_queues.svh"
  `include "chipkill_slice_tests.svh"
  `include "chipkill_slice_test_mode.svh"
  `include "chipkill_slice_decoder.svh"
  `include "chipkill_slice_resets.svh"

  // WATCHDOG AND RESULT
  real watchdog_ns = 200000.0;

  task automatic finish_test();
    $display("bench: %0d slots, %0d link flits in, %0d out, %0d errors", slot_total, host_flits,
             egress_flits, errors);
    $display("FIGURE cycles %0d", core_edge);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    #(watchdog_ns);
    fail("watchdog expired");
    finish_test();
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    debug_on = $test$plusargs("debug");
    read_periods();
    note($sformatf("test %s, LANES %0d, core period %0d ps (%0d high), link period %0d ps (%0d high)", test_name,
                   LANES, core_period_ps, core_period_ps / 2, link_period_ps, link_period_ps / 2));
    start_up();
    run_test();
    finish_test();
  end

endmodule
