  task automatic reset_both(int cycles);
    @(posedge clk_core);
    reset_pin_delay(1'b1, 1'b1, core_period);
    rst_core_n = 1'b0;
    rst_lnk_n = 1'b0;
    core_resets++;
    link_resets++;
    core_reset_edge = core_edge + 2;
    sch_valid = 1'b0;
    offer_valid = 1'b0;
    pending_valid = 1'b0;
    lnk_in_valid = 1'b0;
    lnk_out_ready = 1'b0;
    port_open = 1'b0;
    link_closing = 1'b0;
    flush_ack_raised = 1'b0;
    lost_from_link_pending = 1'b0;
    link_seen_core_resets = core_resets;
    for (int i = 0; i < COUNTERS; i++) expected_count[i] = 0;
    rmw_watch.delete();
    lnk_in_flush_ack = 1'b0;
    flush_seen = 1'b0;
    egress_half = 1'b0;
    closing_line = 1'b0;
    link_layer_clear();
    note("rst_core_n and rst_lnk_n low together");
    fork
      core_cycles(cycles);
      link_cycles(cycles + 1);
    join
    reset_pin_delay(1'b1, 1'b1, link_period);
    rst_core_n = 1'b1;
    rst_lnk_n = 1'b1;
    core_release_edge = core_edge + 1;
  endtask

  task automatic settings_default();
    host_full_percent = 100;
    host_gap_percent = 0;
    host_ignore_credits = 1'b0;
    host_line_limit = -1;
    egress_ready_percent = 100;
    egress_stop_mid_line = 1'b0;
    sch_reverse_pairs = 1'b0;
    sch_window_blind = 1'b0;
    sch_rmw_on_full_percent = 0;
    sch_write_on_partial_percent = 0;
    sch_idle_percent = 0;
    sch_blind_hold = 1'b0;
    sch_reads_left = -1;
    address_range = 128;
    ahb_noise = 1'b0;
    failed_device[0] = -1;
    failed_device[1] = -1;
  endtask

  task automatic mixed_settings();
    host_full_percent = 80;
    sch_rmw_on_full_percent = 5;
    sch_write_on_partial_percent = 10;
  endtask

  // SUSTAINED BALANCED LOAD
  task automatic test_workload();
    real dfi_rate;
    real link_rate;
    int flits;

    mixed_settings();
    traffic(1'b1, 1'b1);
    core_cycles(1200);

    // full lines only, so that both queue ports stay busy every cycle
    settings_default();
    core_cycles(400);
    window_on = 1'b1;
    link_window_on = 1'b1;
    core_cycles(2000);
    window_on = 1'b0;
    link_window_on = 1'b0;

    mixed_settings();
    sch_rmw_on_full_percent = 20;
    core_cycles(800);
    drain("workload");
    check_counters("workload");

    dfi_rate = real'(window_dfi_halves) / 2.0 / real'(window_core_cycles);
    flits = (window_in_flits < window_out_flits) ? window_in_flits : window_out_flits;
    link_rate = real'(flits) / real'(link_window_cycles);
    note($sformatf("window: %0d core cycles, %0d DFI half-lines; %0d link cycles, %0d flits in, %0d out",
                   window_core_cycles, window_dfi_halves, link_window_cycles, window_in_flits,
                   window_out_flits));
    note($sformatf("read-modify-writes: %0d, turnaround %0d to %0d edges", rmw_total, rmw_measured_min,
                   rmw_measured_max));
    $display("FIGURE dfi_lines_per_cycle %0.4f", dfi_rate);
    $display("FIGURE link_flits_per_cycle %0.4f", link_rate);
    $display("FIGURE rmw_cycles %0d", rmw_measured_max);
    if (rmw_measured_max != 6) fail($sformatf("read-modify-write turnaround %0d edges (6 expected)", rmw_measured_max));

    // where the periods differ, the slower clock sets the figures, which are then only reported
    if (core_period_ps == link_period_ps && (dfi_rate < 1.0 || link_rate < 1.0))
      fail($sformatf("%0.4f DFI lines per core cycle and %0.4f link flits per cycle under balanced load, 1.0 expected",
                     dfi_rate, link_rate));
  endtask

  // FAILED DEVICES
  task automatic device_phase(string where, int device0, int device1, bit writes);
    failed_device[0] = device0;
    failed_device[1] = device1;
    mixed_settings();
    sch_rmw_on_full_percent = 30;
    traffic(1'b1, writes);
    core_cycles(700);
    drain(where);
    check_counters(where);
  endtask

  task automatic test_devices();
    int guard;

    device_phase("device 3 failed on subchannel 0", 3, -1, 1'b1);
    device_phase("device 9 failed on subchannel 1", -1, 9, 1'b1);
    device_phase("devices 0 and 7 failed", 0, 7, 1'b1);
    device_phase("devices 8 and 5 failed, reads only", 8, 5, 1'b0);
    if (expected_count[CNT_CORRECTED0] == 0 || expected_count[CNT_CORRECTED1] == 0)
      fail("no codeword was corrected");

    // every device position on both subchannels, read until each codeword position has
    // corrected an error in every bit of it
    settings_default();
    for (int device = 0; device < 10; device++) begin
      failed_device[0] = device;
      failed_device[1] = 9 - device;
      traffic(1'b1, 1'b0);
      for (int batch = 0; batch < 12; batch++) begin
        sch_reads_left = 8;
        for (guard = 0; sch_reads_left > 0 && guard < 500; guard++) core_cycles(1);
        core_cycles(20);
        if (device_covered(1'b0, device) && device_covered(1'b1, 9 - device)) break;
      end
    end

    // The values drawn above depend on how the two clocks interleave, so a value still missing
    // gets more reads through a failed data device
    for (int round = 0; round < 64 && (corrected_values[0][255:1] != '1 || corrected_values[1][255:1] != '1);
         round++) begin
      failed_device[0] = round % 8;
      failed_device[1] = 7 - round % 8;
      sch_reads_left = 8;
      for (guard = 0; sch_reads_left > 0 && guard < 500; guard++) core_cycles(1);
      core_cycles(20);
    end
    drain("every device position");
    check_counters("every device position");

    for (int sub = 0; sub < 2; sub++) begin
      for (int j = 0; j < 4; j++)
        for (int device = 0; device < 8; device++)
          if (corrected_bits[sub][j][device] != 8'hFF)
            fail($sformatf("bench: errors corrected on subchannel %0d, codeword %0d of the half, device %0d cover bits %b only",
                           sub, j, device, corrected_bits[sub][j][device]));
      if (corrected_values[sub][255:1] != '1)
        fail($sformatf("bench: %0d error values never corrected on subchannel %0d",
                       255 - $countones(corrected_values[sub][255:1]), sub));
    end
  endtask

  // TWO-DEVICE ERRORS AND POISONING
  task automatic test_poison();
    host_enable = 1'b1;
    host_full_percent = 0;
    sch_enable = 1'b1;

    // a read: codeword 2 (half 0) and codeword 6 (half 1)
    add_error_read(KIND_READ, 1'b0, 20, 2, 2, 5, 8'h01);
    add_error_read(KIND_READ, 1'b1, 21, 6, 0, 9, 8'h80);
    wait_directed("uncorrectable reads");

    // a read-modify-write: its half is written poisoned
    add_error_read(KIND_RMW, 1'b0, 30, 1, 3, 4, 8'h11);
    add_error_read(KIND_RMW, 1'b1, 31, 7, 1, 8, 8'h42);
    wait_directed("uncorrectable read-modify-writes");
    core_cycles(40);

    // the poisoned lines read back uncorrectable
    add_slot(KIND_READ, 1'b0, -1, 30, 1'b0);
    add_slot(KIND_READ, 1'b1, -1, 31, 1'b0);
    wait_directed("poisoned lines");
    core_cycles(40);

    // and stay poisoned under a failed device, and through another read-modify-write
    failed_device[0] = 6;
    failed_device[1] = 2;
    add_slot(KIND_READ, 1'b0, -1, 30, 1'b0);
    add_slot(KIND_READ, 1'b1, -1, 31, 1'b0);
    add_slot(KIND_RMW, 1'b0, -1, 30, 1'b0);
    add_error_read(KIND_RMW, 1'b1, 40, 4, 6, 7, 8'h09);
    wait_directed("poisoned lines with a failed device");
    core_cycles(40);
    add_slot(KIND_READ, 1'b0, -1, 30, 1'b0);
    add_slot(KIND_READ, 1'b1, -1, 40, 1'b0);
    wait_directed("poisoned lines written again");
    drain("poisoning");
    check_counters("poisoning");
    if (expected_count[CNT_POISONED_READS] < 6 || expected_count[CNT_POISONED_WRITES] < 3)
      fail("poisoning was not exercised");

    // random traffic with errors on top
    mixed_settings();
    traffic(1'b1, 1'b1);
    core_cycles(600);
    drain("poisoning under traffic");
    check_counters("poisoning under traffic");
    two_symbol_errors();
  endtask

  // PARTIAL AND FULL WRITES
  task automatic test_writes();
    address_range = 12;
    host_full_percent = 50;
    sch_rmw_on_full_percent = 30;
    sch_write_on_partial_percent = 30;
    traffic(1'b1, 1'b1);
    core_cycles(1500);
    drain("partial writes");
    check_counters("partial writes");
  endtask

  // LINES NAMED OUT OF ORDER
  task automatic test_reorder();
    sch_reverse_pairs = 1'b1;
    mixed_settings();
    host_gap_percent = 10;
    traffic(1'b1, 1'b1);
    core_cycles(1600);
    egress_ready_percent = 70;
    core_cycles(600);
    drain("reverse pairs");
    check_counters("reverse pairs");
  endtask

  // BACK-PRESSURE
  task automatic test_backpressure();
    int sent;
    int guard;

    // 80 reads with the egress held off: the last 16 find no free line
    egress_ready_percent = 0;
    sch_window_blind = 1'b1;
    traffic(1'b1, 1'b0);
    sch_reads_left = 80;
    for (guard = 0; sch_reads_left > 0 && guard < 1000; guard++) core_cycles(1);
    core_cycles(60);
    if (sch_rq_drain != 0) fail("sch_rq_drain moved while the egress was held off");
    if (egress_flits != 0) fail("egress flits transferred while lnk_out_ready was low");
    if (expected_count[CNT_BAD_SLOTS] != 16)
      fail($sformatf("%0d bad read slots predicted, 16 expected", expected_count[CNT_BAD_SLOTS]));
    sch_window_blind = 1'b0;
    sch_reads_left = 16;
    egress_ready_percent = 100;
    for (guard = 0; sch_reads_left > 0 && guard < 1000; guard++) core_cycles(1);
    drain("80 reads");
    if (lines_delivered != 80) fail($sformatf("%0d read lines delivered, 80 expected", lines_delivered));
    check_counters("80 reads");

    // the write queue full: the 65th line, offered at once without a credit, waits for room
    sch_writes_on = 1'b0;
    host_ignore_credits = 1'b1;
    host_enable = 1'b1;
    for (guard = 0; host_lines_sent < 64 && guard < 1000; guard++) core_cycles(1);
    for (guard = 0; !(in_offer && !in_offer_half) && guard < 200; guard++) link_cycles(1);
    link_cycles(200);
    if (host_lines_sent != 64 || !in_offer || in_offer_half)
      fail($sformatf("write queue full: %0d lines sent", host_lines_sent));
    if (lnk_in_ready) fail("lnk_in_ready high with the write queue full");
    host_enable = 1'b0;
    host_ignore_credits = 1'b0;
    sent = host_flits;
    sch_writes_on = 1'b1;
    for (guard = 0; host_flits <= sent && guard < 400; guard++) link_cycles(1);
    if (host_flits <= sent) fail("the waiting flit did not transfer after lines were released");
    drain("write queue full");

    // every port stalls at random
    mixed_settings();
    egress_ready_percent = 55;
    host_gap_percent = 25;
    sch_blind_hold = 1'b1;
    ahb_noise = 1'b1;
    traffic(1'b1, 1'b1);
    for (int i = 0; i < 12; i++) begin
      bit [31:0] value;
      core_cycles(100);
      ahb_read(REG_ID, value);
      if (value != ID_VALUE) fail($sformatf("ID reads 0x%08h under load", value));
    end
    drain("random stalls");
    check_counters("random stalls");
    if (refused_offers == 0) fail("no offer was refused");
  endtask

  // REFUSED SLOTS
  task automatic test_refused();
    int refused;

    host_enable = 1'b1;
    sch_enable = 1'b1;
    core_cycles(100);

    // read after read: the second read waits one cycle, nothing is lost
    for (int i = 0; i < 4; i++) begin
      refused = refused_offers;
      add_slot(KIND_READ, i[0], -1, -1, 1'b1);
      add_slot(KIND_READ, !i[0], -1, -1, 1'b1);
      add_slot(KIND_READ, i[0], -1, -1, 1'b1);
      wait_directed("read after read");
      if (refused_offers < refused + 2) fail("a read right after a read was not refused");
      core_cycles(5);
    end

    // write after write, read-modify-write after read-modify-write, and writes 16 to 18 cycles
    // after a read-modify-write
    for (int i = 0; i < 4; i++) begin
      add_slot(KIND_WRITE, i[0], -1, -1, 1'b1);
      add_slot(KIND_WRITE, !i[0], -1, -1, 1'b1);
      add_slot(KIND_RMW, i[0], -1, -1, 1'b1);
      add_slot(KIND_RMW, i[0], -1, -1, 1'b1);
      add_slot(KIND_READ, i[0], -1, -1, 1'b1);
      add_slot(KIND_READ, i[0], -1, -1, 1'b1);
      wait_directed("write after write");
      core_cycles(20);
    end

    // slots of kind 3 change nothing
    reserved_offers = 50;
    core_cycles(60);

    // blind offers against a full schedule
    mixed_settings();
    sch_rmw_on_full_percent = 40;
    sch_blind_hold = 1'b1;
    traffic(1'b1, 1'b1);
    core_cycles(1200);
    reserved_offers = 30;
    core_cycles(300);
    drain("refused slots");
    check_counters("refused slots");
  endtask

  // SLOTS ON LINES THE QUEUES DO NOT HOLD, AND BURSTS WITH NO SLOT
  task automatic test_bad_slots();
    int guard;
    int line;

    sch_enable = 1'b1;

    // write and read-modify-write slots on lines never filled
    add_slot(KIND_WRITE, 1'b0, 5, 50, 1'b1);
    add_slot(KIND_RMW, 1'b1, 7, 51, 1'b1);
    wait_directed("slots on empty lines");
    core_cycles(40);

    // one write line named twice, one read line named twice
    host_line_limit = 4;
    host_enable = 1'b1;
    for (guard = 0; fill_lines < 4 && guard < 500; guard++) core_cycles(1);
    add_slot(KIND_WRITE, 1'b0, 0, 52, 1'b0);
    add_slot(KIND_WRITE, 1'b1, 0, 53, 1'b1);
    add_slot(KIND_RMW, 1'b0, 1, 54, 1'b0);
    add_slot(KIND_RMW, 1'b1, 1, 55, 1'b1);
    add_slot(KIND_READ, 1'b0, 0, 50, 1'b0);
    add_slot(KIND_READ, 1'b1, 0, 51, 1'b1);
    add_slot(KIND_READ, 1'b0, 1, 52, 1'b1);
    add_slot(KIND_READ, 1'b1, 1, 53, 1'b1);
    wait_directed("lines named twice");
    core_cycles(40);

    // a write slot offered in the cycle that the line's second flit transfers
    for (int i = 0; i < 3; i++) begin
      host_line_limit = 1;
      host_enable = 1'b1;
      for (guard = 0; !(in_pending && in_offer_half) && guard < 500; guard++) begin
        @(posedge clk_core);
        #(DRIVE_DELAY / 2.0);
      end
      line = host_lines_sent & 63;
      add_slot(KIND_WRITE, i[0], line, 60 + i, 1'b1);
      wait_directed("write slot on the second flit");
      core_cycles(30);
    end
    traffic(1'b1, 1'b0);
    sch_reads_left = 10;
    for (guard = 0; sch_reads_left > 0 && guard < 1000; guard++) core_cycles(1);
    drain("bad slots");
    name_read_lines_twice();
    check_counters("bad slots");

    // read the poisoned zero lines back
    for (int addr = 50; addr < 56; addr++) add_slot(KIND_READ, addr[0], -1, addr, 1'b0);
    wait_directed("poisoned lines");
    drain("poisoned lines");

    // bursts with no slot: clean, corrected and uncorrectable
    core_cycles(30);
    untagged_requests[0] = 3;
    untagged_requests[1] = 2;
    core_cycles(40);
    failed_device[1] = 4;
    untagged_requests[1] = 2;
    core_cycles(40);
    untagged_error_codeword = 5;
    untagged_requests[0] = 2;
    untagged_requests[1] = 1;
    core_cycles(40);
    untagged_error_codeword = -1;
    failed_device[1] = -1;
    if (untagged_requests[0] != 0 || untagged_requests[1] != 0) fail("bench: bursts with no slot not sent");

    reserved_offers = 20;
    core_cycles(40);
    check_counters("bursts with no slot");
    if (expected_count[CNT_BAD_SLOTS] < 9 || expected_count[CNT_UNTAGGED] != 10)
      fail($sformatf("bench: %0d bad slots, %0d bursts with no slot", expected_count[CNT_BAD_SLOTS],
                     expected_count[CNT_UNTAGGED]));

    // A burst with no slot behind each of 33 reads on each subchannel, so that it meets each
    // tag queue empty at every value of its pointers
    for (int round = 0; round < 33; round++) begin
      add_slot(KIND_READ, 1'b0, -1, 70 + round, 1'b0);
      add_slot(KIND_READ, 1'b1, -1, 70 + round, 1'b0);
      wait_directed("reads between bursts with no slot");
      untagged_requests[0] = 1;
      untagged_requests[1] = 1;
      for (guard = 0; (untagged_requests[0] != 0 || untagged_requests[1] != 0) && guard < 200; guard++)
        core_cycles(1);
    end
    core_cycles(40);
    drain("bursts with no slot between reads");
    check_counters("bursts with no slot between reads");
    if (expected_count[CNT_UNTAGGED] != 10 + 66)
      fail($sformatf("bench: %0d bursts with no slot, %0d expected", expected_count[CNT_UNTAGGED], 10 + 66));

    // the queues keep working
    mixed_settings();
    traffic(1'b1, 1'b1);
    core_cycles(500);
    drain("after bad slots");
    check_counters("after bad slots");
  endtask

  // CORE RESET IN MID-TRAFFIC
  int cut_addresses [$];

  // Accesses in the first cycle after a core reset: a read slot and a write flit
  task automatic run_reset_probes();
    directed_t probe;
    probe = '0;
    probe.kind = KIND_READ;
    probe.sub = 1'b1;
    probe.line = 0;
    probe.addr = 3;
    probe.blind = 1'b1;
    probe.error_codeword = -1;
    directed.push_front(probe);
    host_probe = 1'b1;
    wait_port_open("core reset");
    if (core_edge - core_release_edge < 24) fail("scheduler port opened early after the core reset");
    wait_directed("probe after the core reset");
    core_cycles(30);
  endtask

  task automatic test_reset_core();
    bit [31:0] value;
    int guard;
    int kept_before;
    int poisoned_before;

    // 100 lines through each queue, then 40 more held in each, so that both fill pointers have
    // wrapped past 127 and the pointers behind them have not
    mixed_settings();
    traffic(1'b1, 1'b1);
    host_line_limit = 100;
    sch_reads_left = 100;
    for (guard = 0; !(lines_delivered >= 100 && credit_released >= 100) && guard < 3000; guard++) core_cycles(1);
    sch_writes_on = 1'b0;
    egress_ready_percent = 0;
    host_line_limit = 40;
    sch_reads_left = 40;
    for (guard = 0; !(reads_completed >= 140 && host_lines_sent >= 140) && guard < 3000; guard++) core_cycles(1);
    sch_reads_on = 1'b0;
    core_cycles(60);

    // the egress stops inside a line, and writes are in flight
    egress_ready_percent = 100;
    egress_stop_mid_line = 1'b1;
    for (guard = 0; !(egress_half && lnk_out_valid) && guard < 200; guard++) begin
      @(posedge clk_lnk);
      #(DRIVE_DELAY * 2.0);
    end
    sch_writes_on = 1'b1;
    core_cycles(4);
    if (!egress_half) fail("bench: the egress did not stop inside a line");
    if (slot_total == 0 || last_slot_edge < core_edge - 10) fail("bench: no writes in flight");

    // the link side closes while it returns credits, with more lines released
    for (guard = 0; !(credit_streak >= 2 && last_credit_edge == link_edge && released_max - credit_released >= 2) &&
                    guard < 200; guard++) begin
      @(posedge clk_lnk);
      #(DRIVE_DELAY * 2.0);
    end
    if (guard >= 200) fail("bench: no credits returned in a row before the core reset");

    fork
      reset_core(40);
      begin
        wait (flush_seen);
        egress_stop_mid_line = 1'b0;
      end
    join
    run_reset_probes();

    check_counters("core reset");

    // the writes cut by the reset left poisoned lines
    foreach (dram[key])
      if (dram[key][319:0] == poisoned_zero_half() || dram[key][639:320] == poisoned_zero_half())
        cut_addresses.push_back(key);
    if (cut_addresses.size() == 0) fail("bench: no write was cut by the core reset");
    note($sformatf("%0d lines written poisoned by the core reset", cut_addresses.size()));
    sch_enable = 1'b1;
    host_enable = 1'b1;
    foreach (cut_addresses[i]) add_slot(KIND_READ, cut_addresses[i] / 4096, -1, cut_addresses[i] % 4096, 1'b0);
    wait_directed("reads of cut lines");
    traffic(1'b1, 1'b1);
    core_cycles(400);
    drain("after the core reset");
    check_counters("after the core reset");

    // core and link together: nothing is counted
    traffic(1'b1, 1'b1);
    core_cycles(300);
    reset_both(40);
    host_probe = 1'b1;
    wait_port_open("core and link reset");
    traffic(1'b1, 1'b1);
    core_cycles(300);
    drain("after core and link reset");
    check_counters("after core and link reset");

    // A core reset right after the first flit of a line transferred. The second flit is held
    // on the port for a few cycles after the link side closes, and goes out unchanged.
    traffic(1'b1, 1'b1);
    core_cycles(200);
    sch_reads_on = 1'b0;
    egress_ready_percent = 0;
    core_cycles(60);
    egress_ready_percent = 100;
    egress_stop_mid_line = 1'b1;
    for (guard = 0; !(out_pending && !egress_half) && guard < 200; guard++) begin
      @(posedge clk_lnk);
      #(DRIVE_DELAY * 2.0);
    end
    @(posedge clk_lnk);
    kept_before = cut_lines_kept;
    fork
      reset_core(36);
      begin
        wait (flush_seen);
        link_cycles(4);
        egress_stop_mid_line = 1'b0;
      end
    join
    run_reset_probes();
    check_counters("core reset after a first flit");
    drain("after a core reset after a first flit");
    if (cut_lines_kept == kept_before) fail("bench: the line cut after its first flit did not keep its second");

    // A second core reset while the first flit of a line is held on the port, also for a few
    // cycles after the link side closes. The line is completed with a poisoned second flit.
    traffic(1'b1, 1'b1);
    core_cycles(300);
    sch_reads_on = 1'b0;
    egress_stop_line_start = 1'b1;
    core_cycles(60);
    for (guard = 0; !(lnk_out_valid && !egress_half && !out_pending) && guard < 200; guard++) begin
      @(posedge clk_lnk);
      #(DRIVE_DELAY * 2.0);
    end
    if (!lnk_out_valid || egress_half) fail("bench: no first flit held on the port");
    poisoned_before = cut_lines_poisoned;
    fork
      reset_core(33);
      begin
        wait (flush_seen);
        link_cycles(4);
        egress_stop_line_start = 1'b0;
      end
    join
    wait_port_open("second core reset");
    ahb_read(REG_ID, value);
    traffic(1'b1, 1'b1);
    core_cycles(300);
    drain("after the second core reset");
    check_counters("after the second core reset");
    if (cut_lines_poisoned == poisoned_before)
      fail("bench: the line held at its first flit was not completed with a poisoned second flit");
    note($sformatf("lines completed after core resets: %0d with a poisoned second flit, %0d with their own",
                   cut_lines_poisoned, cut_lines_kept));
    if (cut_lines_poisoned == 0) fail("bench: no line was completed with a poisoned second flit");

    // A core reset while the link side returns its 64 credits after the queues reopen, so that
    // the close meets a credit due. No credit comes with it.
    reset_core(33);
    for (guard = 0; credit_pulses < 4 && guard < 400; guard++) begin
      @(posedge clk_lnk);
      #(DRIVE_DELAY * 2.0);
    end
    if (credit_pulses < 4 || credit_pulses > 32) fail("bench: no credits in return after the queues reopened");
    reset_core(33);
    wait_port_open("core reset while credits return");
    check_counters("core reset while credits return");
    core_reset_from_idle();
  endtask

  // LINK RESET IN MID-TRAFFIC
  task automatic test_reset_link();
    mixed_settings();
    traffic(1'b1, 1'b1);
    core_cycles(500);

    // writes slow down and lines stay held; the egress stops; reads keep going
    sch_idle_percent = 60;
    host_enable = 1'b0;
    egress_ready_percent = 0;
    core_cycles(20);
    reset_link(40);
    host_probe = 1'b1;
    egress_ready_percent = 100;
    sch_idle_percent = 0;
    wait_port_open("link reset");
    check_counters("link reset");
    traffic(1'b1, 1'b1);
    core_cycles(500);

    // a link reset in full flow, with the scheduler and the link layer still running
    sch_idle_percent = 30;
    host_enable = 1'b0;
    egress_ready_percent = 0;
    core_cycles(15);
    host_enable = 1'b1;
    reset_link(33);
    host_probe = 1'b1;
    egress_ready_percent = 100;
    sch_idle_percent = 0;
    wait_port_open("second link reset");
    check_counters("second link reset");
    traffic(1'b1, 1'b1);
    core_cycles(400);
    drain("after the link resets");
    check_counters("after the link resets");
    link_reset_from_idle();
  endtask

  // AHB-LITE REGISTERS AND THE FABRIC RESET
  // Counts in every counter but PARITY_ERRORS, which only a stored bit flip can move
  task automatic move_counters();
    int devices [2];
    devices = failed_device;
    drain("before moving the counters");

    // uncorrectable reads and read-modify-writes on both subchannels
    failed_device[0] = -1;
    failed_device[1] = -1;
    host_full_percent = 0;
    host_enable = 1'b1;
    add_error_read(KIND_READ, 1'b0, 20, 1, 0, 4, 8'h21);
    add_error_read(KIND_READ, 1'b1, 21, 6, 3, 8, 8'h0C);
    add_error_read(KIND_RMW, 1'b0, 22, 2, 5, 7, 8'h44);
    add_error_read(KIND_RMW, 1'b1, 23, 5, 2, 9, 8'h90);
    wait_directed("uncorrectable reads");
    drain("uncorrectable reads");

    // a write slot on the line after the last one filled, and bursts with no slot
    add_slot(KIND_WRITE, 1'b0, fill_lines & 63, 24, 1'b1);
    wait_directed("a slot on a line not held");
    core_cycles(40);
    untagged_requests[0] = 1;
    untagged_requests[1] = 1;
    core_cycles(40);
    if (untagged_requests[0] != 0 || untagged_requests[1] != 0) fail("bench: bursts with no slot not sent");

    // lines lost to a link reset
    failed_device = devices;
    mixed_settings();
    traffic(1'b1, 1'b1);
    core_cycles(150);
    sch_idle_percent = 60;
    host_enable = 1'b0;
    egress_ready_percent = 0;
    core_cycles(20);
    reset_link(36);
    host_probe = 1'b1;
    egress_ready_percent = 100;
    sch_idle_percent = 0;
    wait_port_open("link reset");
    drain("link reset");
  endtask

  task automatic test_registers();
    bit [31:0] value;
    bit [31:0] snapshot [COUNTERS];
    bit [11:0] unmapped [6] = '{12'h00C, 12'h03C, 12'h068, 12'h100, 12'h804, 12'hFFC};
    bit cleared;
    bit kept;
    int ids [4];

    ahb_read(REG_ID, value);
    if (value != ID_VALUE) fail($sformatf("ID reads 0x%08h", value));
    ahb_read(REG_STATUS, value);
    if (value != {30'b0, LANES == 8, 1'b0}) fail($sformatf("STATUS reads 0x%08h", value));
    foreach (unmapped[i]) begin
      ahb_write(unmapped[i], 32'hFFFF_FFFF);
      ahb_read(unmapped[i], value);
      if (value != 0) fail($sformatf("unmapped 0x%03h reads 0x%08h", unmapped[i], value));
    end
    ahb_write(REG_ID, 32'h0);
    ahb_write(REG_COUNTERS, 32'h1234);
    ahb_read(REG_ID, value);
    if (value != ID_VALUE) fail("a write changed ID");
    ahb_read(REG_COUNTERS, value);
    if (value != 0) fail("a write changed a counter register");

    // some counts to work with
    failed_device[0] = 1;
    failed_device[1] = 8;
    mixed_settings();
    traffic(1'b1, 1'b1);
    ahb_noise = 1'b1;
    core_cycles(300);
    drain("counts");
    check_counters("counts");
    for (int i = 0; i < COUNTERS; i++) snapshot[i] = 32'(expected_count[i]);

    // a clear, with a counter read while it runs
    ids[0] = ahb_issue(1'b1, REG_CONTROL, 32'h2);
    ids[1] = ahb_issue(1'b0, REG_STATUS, 0);
    ids[2] = ahb_issue(1'b0, REG_COUNTERS + 4 * CNT_CORRECTED0, 0);
    ids[3] = ahb_issue(1'b0, REG_COUNTERS + 4 * CNT_CORRECTED1, 0);
    ahb_wait(ids[3]);
    if (ahb_result[ids[2]] != snapshot[CNT_CORRECTED0] || ahb_result[ids[3]] != snapshot[CNT_CORRECTED1])
      fail("a counter read during a clear did not return the last snapshot");
    wait_not_busy("clear");
    for (int i = 0; i < COUNTERS; i++) expected_count[i] = 0;
    check_counters("after a clear");

    // snapshot and clear together, then CONTROL written while BUSY is ignored
    traffic(1'b1, 1'b1);
    core_cycles(300);
    drain("more counts");
    ahb_write(REG_CONTROL, 32'h3);
    wait_not_busy("snapshot and clear");
    for (int i = 0; i < COUNTERS; i++) begin
      ahb_read(REG_COUNTERS + 12'(4 * i), value);
      if (value != 32'(expected_count[i])) fail($sformatf("snapshot with clear: counter %0d reads %0d, expected %0d", i, value, expected_count[i]));
      expected_count[i] = 0;
    end
    traffic(1'b1, 1'b1);
    core_cycles(300);
    drain("counts before a busy write");
    // the second write must follow the first while BUSY is set, so no other master comes between
    ahb_noise = 1'b0;
    ids[0] = ahb_issue(1'b1, REG_CONTROL, 32'h1);
    ids[1] = ahb_issue(1'b1, REG_CONTROL, 32'h2);
    ahb_wait(ids[1]);
    ahb_noise = 1'b1;
    wait_not_busy("busy write");
    for (int i = 0; i < COUNTERS; i++) begin
      ahb_read(REG_COUNTERS + 12'(4 * i), value);
      if (value != 32'(expected_count[i])) fail($sformatf("snapshot: counter %0d reads %0d, expected %0d", i, value, expected_count[i]));
    end
    check_counters("CONTROL written while BUSY");
    status_around_commands();

    // every counter that the ports can move holds a count in its register
    move_counters();
    check_counters("every counter");
    for (int i = 0; i < COUNTERS; i++)
      if (i != CNT_PARITY && expected_count[i] == 0)
        fail($sformatf("bench: counter at 0x%03h is zero before the fabric reset", REG_COUNTERS + 4 * i));

    // a fabric reset during a snapshot, with accesses right after it. No other master uses the
    // bus here, so that the first transfers are not held up by the bench itself.
    ahb_noise = 1'b0;
    traffic(1'b1, 1'b1);
    core_cycles(100);
    ids[0] = ahb_issue(1'b1, REG_CONTROL, 32'h1);
    ahb_wait(ids[0]);
    reset_fab(40);
    ids[0] = ahb_issue(1'b0, REG_ID, 0);
    ids[1] = ahb_issue(1'b0, REG_STATUS, 0);
    ids[2] = ahb_issue(1'b0, REG_COUNTERS + 4 * CNT_CORRECTED0, 0);
    ahb_wait(ids[2]);
    if (fab_edge > ahb_start_edge + 8) fail("the first transfers after the fabric reset were slow");
    if (ahb_result[ids[0]] != ID_VALUE) fail($sformatf("ID reads 0x%08h right after the fabric reset", ahb_result[ids[0]]));
    if (ahb_result[ids[1]][0]) fail("STATUS.BUSY set right after the fabric reset");
    if (ahb_result[ids[2]] != 0) fail("a counter register kept its value through the fabric reset");
    for (int i = 0; i < COUNTERS; i++) begin
      ahb_read(REG_COUNTERS + 12'(4 * i), value);
      if (value != 0)
        fail($sformatf("counter register at 0x%03h reads %0d after the fabric reset", REG_COUNTERS + 4 * i, value));
    end
    drain("fabric reset");
    check_counters("after the fabric reset");
    fab_reset_from_idle();

    // a fabric reset during a clear
    // a fabric reset during a clear: the clear may or may not reach the core side
    ids[0] = ahb_issue(1'b1, REG_CONTROL, 32'h2);
    ahb_wait(ids[0]);
    reset_fab(33);
    wait_not_busy("fabric reset during a clear");
    fab_cycles(20);
    ahb_write(REG_CONTROL, 32'h1);
    wait_not_busy("snapshot after a cut clear");
    cleared = 1'b1;
    kept = 1'b1;
    for (int i = 0; i < COUNTERS; i++) begin
      ahb_read(REG_COUNTERS + 12'(4 * i), value);
      if (value != 0) cleared = 1'b0;
      if (value != 32'(expected_count[i])) kept = 1'b0;
    end
    if (!cleared && !kept) fail("counters after a clear cut by the fabric reset are neither cleared nor kept");
    note($sformatf("clear cut by the fabric reset: counters %s", cleared ? "cleared" : "kept"));
    if (cleared) for (int i = 0; i < COUNTERS; i++) expected_count[i] = 0;
    traffic(1'b1, 1'b1);
    core_cycles(200);
    drain("after a clear cut by the fabric reset");
    check_counters("after a clear cut by the fabric reset");
  endtask

  // PARITY ERRORS IN STORED WRITE-QUEUE ROWS
  // Needs a bench around this one that flips the bits (the error-injection bench).
  task automatic test_parity();
    int guard;
    int seq;
    bit [1:0] kind;
    host_line_t line;
    string kinds [3] = '{"data", "enable", "parity"};

    sch_enable = 1'b1;
    address_range = 16;
    for (int i = 0; i < 24; i++) begin
      host_full_percent = (i % 3 == 0) ? 0 : 100;
      host_line_limit = 1;
      host_enable = 1'b1;
      seq = host_lines_sent;
      for (guard = 0; fill_lines <= seq && guard < 500; guard++) core_cycles(1);
      host_enable = 1'b0;

      flip_seq = seq;
      flip_half = i % 2;
      flip_kind = (i / 2) % 3;
      flip_bit = (flip_kind == 0) ? int'(test_random(256)) : int'(test_random(32));
      flip_ok = 1'b0;
      flip_request++;
      for (guard = 0; flip_done != flip_request && guard < 100; guard++) core_cycles(1);
      if (!flip_ok) begin
        fail($sformatf("no bit flipped in the %s of write line %0d", kinds[flip_kind], seq));
        continue;
      end
      line = wq_lines[seq];
      line.data[256*flip_half +: 256] ^= flip_data_mask;
      line.enables[32*flip_half +: 32] ^= flip_enable_mask;
      wq_lines[seq] = line;
      wq_parity_error[seq] = 2'b01 << flip_half;

      kind = (i % 4 < 2) ? KIND_WRITE : KIND_RMW;
      add_slot(kind, i[0], seq & 63, int'(test_random(16)), 1'b0);
      wait_directed("slot on a corrupted line");
      core_cycles(30);
      if (i % 6 == 5) begin
        add_slot(KIND_READ, 1'b0, -1, int'(test_random(16)), 1'b0);
        add_slot(KIND_READ, 1'b1, -1, int'(test_random(16)), 1'b0);
        wait_directed("reads after parity errors");
      end
    end
    drain("parity errors");
    check_counters("parity errors");
    if (expected_count[CNT_PARITY] != 24) fail($sformatf("%0d parity errors expected, 24 injected", expected_count[CNT_PARITY]));

    for (int addr = 0; addr < 16; addr++) begin
      add_slot(KIND_READ, addr[0], -1, addr, 1'b0);
      add_slot(KIND_READ, !addr[0], -1, addr, 1'b0);
    end
    wait_directed("reading back");
    drain("reading back");
    check_counters("reading back");
  endtask

  task automatic run_test();
    case (test_name)
      "workload":     test_workload();
      "devices":      test_devices();
      "poison":       test_poison();
      "writes":       test_writes();
      "reorder":      test_reorder();
      "backpressure": test_backpressure();
      "refused":      test_refused();
      "bad_slots":    test_bad_slots();
      "reset_core":   test_reset_core();
      "reset_link":   test_reset_link();
      "registers":    test_registers();
      "parity":       test_parity();
      "test_mode":    test_test_mode();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
  endtask
