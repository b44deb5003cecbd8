diff -ruN a/tb/chipkill_power_gate_tb.sv b/tb/chipkill_power_gate_tb.sv
--- a/tb/chipkill_power_gate_tb.sv	2026-12-23 16:25:55.038458588 +0000
+++ b/tb/chipkill_power_gate_tb.sv	2026-12-23 16:25:55.041752978 +0000
@@ -177,7 +177,7 @@
   bind error_counters chipkill_counter_watch u_counter_watch (
     .clk                  (clk),
     .rst_n                (rst_n),
-    .take                 (take),
+    .take                 (carry),   // the edge after the take, which carries the command out
     .snapshot_cmd         (snapshot_cmd),
     .count_corrected0     (count_corrected0),
     .count_corrected1     (count_corrected1),
@@ -255,8 +255,8 @@
     if (gate == ENCODER_GATE)
       return load ? "the merge stage 4 clock ticked at the edge before" : "the merge stage 4 clock was quiet at the edge before";
     if (gate == COUNT_GATE)
-      return load ? "an increment, a command taken or rst_n low before the edge"
-                  : "no increment, no command taken and rst_n high before the edge";
+      return load ? "an increment, a command carried out or rst_n low before the edge"
+                  : "no increment, no command carried out and rst_n high before the edge";
     first_row = 32 * (gate - POISON_GATE);
     if (!UNIT_RULES)
       return "no tick of the read-queue write port at the edge and rst_core_n high for four edges";
diff -ruN a/tb/chipkill_slice_reset_edges.svh b/tb/chipkill_slice_reset_edges.svh
--- a/tb/chipkill_slice_reset_edges.svh	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/chipkill_slice_reset_edges.svh	2026-12-23 16:25:55.042523634 +0000
@@ -0,0 +1,436 @@
+  // PORTS AT THE RESET EDGE
+  // A slot offered in the cycle after the first clk_core edge after rst_core_n falls would
+  // transfer at the edge at which the core registers take the reset.
+  task automatic offer_at_core_reset_edge(bit [1:0] kind, bit sub, int line);
+    slot_t slot;
+    bit ready;
+    int transfer_edge;
+    int offset;
+
+    @(negedge rst_core_n);
+    @(posedge clk_core);
+    #(DRIVE_DELAY * 1.5);
+    slot = make_slot(kind, sub, line, -1);
+    slot.core_resets = core_resets - 1;
+    sch_valid = 1'b1;
+    sch_kind = kind;
+    sch_sub = sub;
+    sch_line = slot.line;
+    @(negedge clk_core);
+    ready = ready_bit(kind, sub);
+
+    @(posedge clk_core);
+    #(DRIVE_DELAY / 2.0);
+    if (!ready) return;
+
+    // The bench's DFI check then expects the slot's poisoned write cycles as well
+    transfer_edge = core_edge;
+    commit_slot(slot, 1'b1);
+    note($sformatf("%s slot on subchannel %0d transferred at core edge %0d, at which the core registers take the reset",
+                   kind == KIND_WRITE ? "write" : "read-modify-write", sub, transfer_edge));
+    offset = kind == KIND_WRITE ? 5 : 22;
+    repeat (offset) @(posedge clk_core);
+    for (int half = 0; half < 2; half++) begin
+      #(DRIVE_DELAY / 2.0);
+      if (dfi_wrdata_en[sub] !== 1'b1 || dfi_wrdata[320*sub +: 320] !== poisoned_zero_half())
+        fail($sformatf("%s slot on subchannel %0d transferred at core edge %0d, at which the core registers take the reset, and got no poisoned write cycle in cycle %0d (dfi_wrdata_en %b): every write or read-modify-write slot that transfers must get its write cycles",
+                       kind == KIND_WRITE ? "write" : "read-modify-write", sub, transfer_edge,
+                       transfer_edge + offset + half, dfi_wrdata_en[sub]));
+      @(posedge clk_core);
+    end
+  endtask
+
+  // One line held in the write queue and the port idle, so that every ready bit is high
+  task automatic hold_one_line(string where);
+    int guard;
+    sch_enable = 1'b0;
+    host_line_limit = 1;
+    host_enable = 1'b1;
+    for (guard = 0; fill_lines <= wq_name_next && guard < 400; guard++) core_cycles(1);
+    host_enable = 1'b0;
+    core_cycles(4);
+    if (fill_lines <= wq_name_next) fail($sformatf("bench: %s: no write line held", where));
+  endtask
+
+  // The 64 credits of the last opening are back before the first drain of a test
+  task automatic settle(string where);
+    int guard;
+    for (guard = 0; credit_pulses < 64 && guard < 400; guard++) link_cycles(1);
+    drain(where);
+  endtask
+
+  task automatic test_reset_slot_edge();
+    bit [1:0] kinds [2] = '{KIND_WRITE, KIND_RMW};
+    string where;
+
+    settle("before the slots at the core reset edge");
+    for (int round = 0; round < 4; round++) begin
+      where = $sformatf("slot at the core reset edge, round %0d", round);
+      hold_one_line(where);
+      @(posedge clk_core);
+      #(DRIVE_DELAY * 2.0);
+      if (!ready_bit(kinds[round % 2], round / 2 == 1))
+        fail($sformatf("bench: %s: the port is not ready for the slot before the reset", where));
+      fork
+        reset_core(40);
+        offer_at_core_reset_edge(kinds[round % 2], round / 2 == 1, wq_name_next & ((1 << $bits(sch_line)) - 1));
+      join
+      wait_port_open(where);
+      core_cycles(30);
+    end
+    sch_enable = 1'b1;
+    traffic(1'b1, 1'b1);
+    core_cycles(200);
+    drain("after the slots at the core reset edge");
+  endtask
+
+  // A write flit and a held egress flit offered with ready high in the cycle after the first
+  // clk_lnk edge after rst_lnk_n falls transfer as the link registers take the reset. The write
+  // flit is dropped with the write queue, and the read flit leaves as offered with its line
+  // counted as lost, which the bench's own checks of the link and the counters follow.
+  task automatic offer_at_link_reset_edge(output bit in_taken, output bit out_taken);
+    @(negedge rst_lnk_n);
+    @(posedge clk_lnk);
+    #(DRIVE_DELAY * 1.5);
+    lnk_in_valid = 1'b1;
+    lnk_in_data = {8{32'hF117_0000 ^ 32'(link_edge)}};
+    lnk_in_be = '1;
+    lnk_out_ready = 1'b1;
+    @(negedge clk_lnk);
+    in_taken = lnk_in_ready === 1'b1;
+    out_taken = lnk_out_valid === 1'b1;
+    @(posedge clk_lnk);
+    if (in_taken) note($sformatf("a write flit transferred on lnk_in at link edge %0d, at which the link registers take the reset", link_edge));
+    if (out_taken) note($sformatf("a flit transferred on lnk_out at link edge %0d, at which the link registers take the reset", link_edge));
+  endtask
+
+  task automatic test_reset_flit_edge();
+    int guard;
+    bit in_taken;
+    bit out_taken;
+
+    settle("before the flits at the link reset edge");
+    for (int round = 0; round < 2; round++) begin
+      // read lines wait at a stopped egress, and the ingress is idle with room
+      egress_ready_percent = 0;
+      traffic(1'b1, 1'b0);
+      sch_reads_left = 6;
+      for (guard = 0; !(reads_completed >= 6 && lnk_out_valid) && guard < 600; guard++) core_cycles(1);
+      core_cycles(20 + 7 * round);
+      if (!lnk_out_valid || !lnk_in_ready)
+        fail($sformatf("bench: round %0d: no flit held on lnk_out, or lnk_in not ready, before the link reset", round));
+      fork
+        reset_link(40);
+        offer_at_link_reset_edge(in_taken, out_taken);
+      join
+      if (!in_taken || !out_taken)
+        fail($sformatf("bench: round %0d: no flit transferred on lnk_in or lnk_out at the link reset edge", round));
+      egress_ready_percent = 100;
+      wait_port_open("flits at the link reset edge");
+      traffic(1'b1, 1'b1);
+      core_cycles(150);
+      drain("after the flits at the link reset edge");
+    end
+  endtask
+
+  // EGRESS AT A CORE RESET
+  // Once the link side closes on a core reset (lnk_out_flush rises), the only flit that may
+  // still be loaded onto the port is the completion of a line whose first flit has gone out.
+  bit           close_watch = 1'b0;
+  bit           close_all_poisoned = 1'b0;   // every read-queue row is poisoned
+  bit           close_seen = 1'b0;
+  bit           close_mid_line = 1'b0;       // a first flit transferred and its second has not
+  bit           close_completed = 1'b0;
+  bit           close_first_at_edge = 1'b0;  // a first flit transferred at the closing edge
+  int           close_edge = -1;
+  int           close_transfers = 0;
+  logic         port_valid = 1'b0;
+  logic         port_ready = 1'b0;
+  logic         port_flush = 1'b1;
+  logic [257:0] port_flit;                   // data, poison, last
+
+  function automatic void check_close();
+    bit moved;
+    bit loaded;
+    if (!close_watch) return;
+
+    moved = port_valid === 1'b1 && port_ready === 1'b1;
+    if (moved) begin
+      close_transfers++;
+      if (close_all_poisoned && port_flit[1] !== 1'b1)
+        fail($sformatf("a flit transferred at link edge %0d with lnk_out_poison low, though every read-queue row is poisoned: lnk_out_poison must be the poison bit of the flit's row",
+                       link_edge));
+      close_mid_line = port_flit[0] !== 1'b1;
+    end
+    if (!close_seen && port_flush === 1'b0 && lnk_out_flush === 1'b1) begin
+      close_seen = 1'b1;
+      close_edge = link_edge;
+      close_first_at_edge = moved && port_flit[0] === 1'b0;
+    end
+    if (!close_seen) return;
+    if (lnk_out_flush === 1'b0) begin
+      close_watch = 1'b0;
+      return;
+    end
+
+    loaded = lnk_out_valid === 1'b1 && (port_valid !== 1'b1 || moved);
+    if (!loaded) return;
+    if (lnk_out_last !== 1'b1 || lnk_out_poison !== 1'b1 || lnk_out_data !== '0)
+      fail($sformatf("link edge %0d (%s) loads %s (lnk_out_poison %b, data %s): once closed, the egress may only complete a started line with an all-zero flit with lnk_out_poison high",
+                     link_edge,
+                     link_edge == close_edge ? "where the link side closes on a core reset and lnk_out_flush rises" :
+                                               $sformatf("%0d edges after the link side closed on a core reset", link_edge - close_edge),
+                     lnk_out_last === 1'b1 ? "a line's own second flit" : "the first flit of a new line",
+                     lnk_out_poison, lnk_out_data === '0 ? "zero" : "not zero"));
+    else if (!close_mid_line)
+      fail($sformatf("link edge %0d loads a completion flit after a core reset with no line started", link_edge));
+    else if (close_completed)
+      fail($sformatf("link edge %0d loads a second completion flit after a core reset", link_edge));
+    else close_completed = 1'b1;
+  endfunction
+
+  initial forever begin
+    @(posedge clk_lnk);
+    #(DRIVE_DELAY / 2.0);
+    check_close();
+    @(negedge clk_lnk);
+    port_valid = lnk_out_valid;
+    port_ready = lnk_out_ready;
+    port_flush = lnk_out_flush;
+    port_flit = {lnk_out_data, lnk_out_poison, lnk_out_last};
+  end
+
+  function automatic void arm_close_watch(bit all_poisoned);
+    close_watch = 1'b1;
+    close_all_poisoned = all_poisoned;
+    close_seen = 1'b0;
+    close_completed = 1'b0;
+    close_first_at_edge = 1'b0;
+    close_mid_line = egress_half;
+    close_transfers = 0;
+  endfunction
+
+  task automatic wait_close_watch(string where);
+    int guard;
+    for (guard = 0; close_watch && guard < 2000; guard++) link_cycles(1);
+    if (close_watch) fail($sformatf("bench: %s: the queues never reopened", where));
+    close_watch = 1'b0;
+    close_all_poisoned = 1'b0;
+  endtask
+
+  // Reads stream to the egress at full rate
+  task automatic stream_reads(string where);
+    int guard;
+    int streak;
+    egress_ready_percent = 100;
+    traffic(1'b1, 1'b0);
+    streak = 0;
+    for (guard = 0; streak < 16 && guard < 2000; guard++) begin
+      @(posedge clk_lnk);
+      #(DRIVE_DELAY * 2.0);
+      streak = (lnk_out_valid && lnk_out_ready) ? streak + 1 : 0;
+    end
+    if (streak < 16) fail($sformatf("bench: %s: the egress does not stream", where));
+  endtask
+
+  // rst_core_n falls in link cycle k while the second flit of a line is on the port, so the
+  // next line's first flit transfers at edge k + 2, where the link side closes.
+  task automatic test_close_mid_line();
+    int guard;
+    string where;
+
+    settle("before the closes in mid-line");
+    for (int round = 0; round < 3; round++) begin
+      where = $sformatf("close in mid-line, round %0d", round);
+      stream_reads(where);
+      core_cycles(17 * round);
+      for (guard = 0; guard < 200; guard++) begin
+        @(posedge clk_lnk);
+        #(DRIVE_DELAY * 2.0);
+        if (lnk_out_valid && lnk_out_last && lnk_out_ready && reads_completed - lines_delivered >= 3) break;
+      end
+      arm_close_watch(1'b0);
+      reset_pin_delay(1'b1, 1'b0, link_period);
+      note($sformatf("%s: rst_core_n falls in link cycle %0d", where, link_edge));
+      reset_core_now(40);
+      wait_close_watch(where);
+      if (!close_first_at_edge)
+        fail($sformatf("bench: %s: no first flit transferred at the closing edge %0d", where, close_edge));
+      wait_port_open(where);
+      settle(where);
+    end
+  endtask
+
+  // Every row is poisoned, and rst_core_n falls just before a clk_core edge that comes
+  // a few picoseconds after a clk_lnk edge, so the core registers take the reset one clk_lnk
+  // edge before the link side closes. The two periods must differ for the edges to drift into
+  // that phase; with equal periods the round runs at whatever phase the clocks have.
+  localparam int POISON_ADDRESSES = 16;
+
+  function automatic void poison_dram();
+    bit [639:0] burst;
+    int key;
+    for (int sub = 0; sub < 2; sub++)
+      for (int addr = 0; addr < POISON_ADDRESSES; addr++) begin
+        key = 4096 * sub + addr;
+        burst = dram_read(key);
+        for (int k = 0; k < 8; k++) begin
+          burst[320*(k/4) +: 320] = corrupt_symbol(burst[320*(k/4) +: 320], k % 4, 1, 8'h21 + 8'(k));
+          burst[320*(k/4) +: 320] = corrupt_symbol(burst[320*(k/4) +: 320], k % 4, 6, 8'h21 + 8'(k));
+        end
+        dram[key] = burst;
+        shadow_valid[key] = 2'b00;
+      end
+  endfunction
+
+  task automatic test_close_poisoned();
+    bit [639:0] saved_dram [int];
+    bit [1:0] saved_known [int];
+    realtime gap;
+    int guard;
+    int key;
+    string where;
+
+    settle("before the closes on poisoned rows");
+    for (int sub = 0; sub < 2; sub++)
+      for (int addr = 0; addr < POISON_ADDRESSES; addr++) begin
+        key = 4096 * sub + addr;
+        if (dram.exists(key)) saved_dram[key] = dram[key];
+        if (shadow_valid.exists(key)) saved_known[key] = shadow_valid[key];
+      end
+    poison_dram();
+    address_range = POISON_ADDRESSES;
+    for (int round = 0; round < 3; round++) begin
+      where = $sformatf("close on poisoned rows, round %0d", round);
+      stream_reads(where);
+      arm_close_watch(1'b1);
+
+      // the clk_lnk edge whose next clk_core edge follows 3 to 8 ps later
+      gap = 0.0;
+      if (link_period_ps != core_period_ps)
+        for (guard = 0; guard < 400; guard++) begin
+          @(posedge clk_lnk);
+          #0.001;
+          gap = core_rise_time + core_period - link_rise_time;
+          if (gap >= core_period) gap -= core_period;
+          if (gap > 0.0025 && gap < 0.0085) break;
+        end
+      if (gap > 0.0025 && gap < 0.0085) begin
+        #0.001;
+        note($sformatf("%s: rst_core_n falls 2 ps after link edge %0d, %0.0f ps before a clk_core edge", where,
+                       link_edge, (gap - 0.002) * 1000.0));
+      end else begin
+        @(posedge clk_lnk);
+        reset_pin_delay(1'b1, 1'b0, link_period);
+      end
+      reset_core_now(40);
+      wait_close_watch(where);
+      if (close_transfers < 4) fail($sformatf("bench: %s: only %0d flits transferred around the close", where, close_transfers));
+      wait_port_open(where);
+      core_cycles(20 * round);
+    end
+    settle("after the closes on poisoned rows");
+    for (int sub = 0; sub < 2; sub++)
+      for (int addr = 0; addr < POISON_ADDRESSES; addr++) begin
+        key = 4096 * sub + addr;
+        if (saved_dram.exists(key)) dram[key] = saved_dram[key];
+        else dram.delete(key);
+        if (saved_known.exists(key)) shadow_valid[key] = saved_known[key];
+        else shadow_valid.delete(key);
+      end
+  endtask
+
+  // FLUSH HANDSHAKE ACROSS OVERLAPPING RESETS
+  // rst_lnk_n falls inside a core reset and rises about 24 core cycles after rst_core_n rose,
+  // the wait of the core side, while the link layer holds its acknowledge high.
+  int flush_falls = 0;
+  int flush_fall_edge = -1;
+  logic flush_before = 1'b1;
+  bit flush_watch = 1'b0;
+
+  initial forever begin
+    @(posedge clk_lnk);
+    #(DRIVE_DELAY / 2.0);
+    if (flush_watch && flush_before === 1'b1 && lnk_out_flush === 1'b0) begin
+      flush_falls++;
+      flush_fall_edge = link_edge;
+    end
+    if (flush_watch && flush_before === 1'b0 && lnk_out_flush === 1'b1 &&
+        !(!rst_core_n && link_edges_after_core_fall == reset_lag()) &&
+        !(!rst_lnk_n && link_edges_after_link_fall == reset_lag()))
+      fail($sformatf("lnk_out_flush rose at link edge %0d with no reset of either domain, having fallen at edge %0d: it must stay high until the queues reopen and rise at no other time",
+                     link_edge, flush_fall_edge));
+    flush_before = lnk_out_flush;
+  end
+
+  // As reset_link, with the acknowledge kept high and the pin released by the caller
+  task automatic assert_link_reset();
+    rst_lnk_n = 1'b0;
+    lnk_in_valid = 1'b0;
+    lnk_out_ready = 1'b0;
+    link_resets++;
+    port_open = 1'b0;
+    link_closing = 1'b1;
+    link_reset_core_edge = core_edge;
+    lost_from_link_pending = 1'b1;
+    delivered_at_link_reset = lines_delivered;
+    egress_half = 1'b0;
+    closing_line = 1'b0;
+    link_layer_clear();
+    note($sformatf("rst_lnk_n low at link edge %0d", link_edge));
+  endtask
+
+  // The instant nearest to the target that is clear of every domain's samples
+  task automatic wait_instant(realtime target);
+    realtime when;
+    for (int step = 0; step <= 400; step++) begin
+      when = target + (step % 2 == 0 ? 1.0 : -1.0) * ((step + 1) / 2) * 0.001;
+      if (when > $realtime && instant_clear(when, 1'b0, 1'b1)) break;
+    end
+    #(when - $realtime);
+  endtask
+
+  task automatic flush_round(int link_fall_cycles, int rise_quarters);
+    realtime core_rise;
+    int guard;
+    string where;
+
+    where = $sformatf("flush with rst_lnk_n %0d core cycles into the core reset, rising %0.2f cycles after it",
+                      link_fall_cycles, rise_quarters / 4.0);
+    flush_ack_held = 1'b1;
+    flush_falls = 0;
+    flush_watch = 1'b1;
+    fork
+      reset_core(40);
+      begin
+        @(negedge rst_core_n);
+        core_cycles(link_fall_cycles);
+        reset_pin_delay(1'b0, 1'b1, core_period);
+        assert_link_reset();
+        @(posedge rst_core_n);
+        core_rise = $realtime;
+        wait_instant(core_rise + rise_quarters * core_period / 4.0);
+        rst_lnk_n = 1'b1;
+      end
+    join
+
+    for (guard = 0; lnk_out_flush !== 1'b0 && guard < 400; guard++) link_cycles(1);
+    if (lnk_out_flush !== 1'b0) fail($sformatf("%s: lnk_out_flush never fell", where));
+    link_cycles(8);
+    #(2 * DRIVE_DELAY);
+    flush_ack_held = 1'b0;
+    lnk_in_flush_ack = 1'b0;
+    wait_port_open(where);
+    core_cycles(40);
+    flush_watch = 1'b0;
+    if (flush_falls != 1)
+      fail($sformatf("%s: lnk_out_flush fell %0d times (once expected)", where, flush_falls));
+  endtask
+
+  task automatic test_flush_sweep();
+    settle("before the flush sweep");
+    for (int step = 0; step <= 32; step++) flush_round(10 + step % 11, 80 + step);
+    traffic(1'b1, 1'b1);
+    core_cycles(200);
+    drain("after the flush sweep");
+  endtask
diff -ruN a/tb/chipkill_slice_snapshot_reset.svh b/tb/chipkill_slice_snapshot_reset.svh
--- a/tb/chipkill_slice_snapshot_reset.svh	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/chipkill_slice_snapshot_reset.svh	2026-12-23 16:25:55.041567199 +0000
@@ -0,0 +1,274 @@
+  // SNAPSHOT ACKNOWLEDGED AS THE CORE RESET IS TAKEN
+  // A command is written at edge W, and T is the third clk_core edge after W, at which the core
+  // side raises its acknowledge. rst_core_n falls so that the core registers take the reset at
+  // T + 1. The copy is made at T + 2 from the cleared counters, and the fabric side loads it
+  // into the counter registers.
+  int        snapshot_before [COUNTERS];   // counter registers before the round's command
+  int        counts_before [COUNTERS];     // counters just before the reset
+  bit [31:0] registers_after [COUNTERS];
+  realtime   round_edge_time [5];          // W, then the four clk_core edges after it
+  int        round_core_edge [5];
+  bit [5:0]  round_ready [5];              // sch_ready_* just after each of those edges
+  int        round_edges_seen = 0;
+  realtime   round_fall_time;
+
+  function automatic string counter_name(int index);
+    case (index)
+      CNT_CORRECTED0:      return "CORRECTED0";
+      CNT_CORRECTED1:      return "CORRECTED1";
+      CNT_UNCORRECTABLE0:  return "UNCORRECTABLE0";
+      CNT_UNCORRECTABLE1:  return "UNCORRECTABLE1";
+      CNT_PARITY:          return "PARITY_ERRORS";
+      CNT_POISONED_WRITES: return "POISONED_WRITES";
+      CNT_POISONED_READS:  return "POISONED_READS";
+      CNT_BAD_SLOTS:       return "BAD_SLOTS";
+      CNT_UNTAGGED:        return "UNTAGGED_BURSTS";
+      default:             return "LOST_LINES";
+    endcase
+  endfunction
+
+  function automatic string command_name(bit [31:0] command);
+    return command[1] ? "SNAPSHOT and CLEAR" : "SNAPSHOT";
+  endfunction
+
+  function automatic int picoseconds(realtime when);
+    return int'(when * 1000.0);
+  endfunction
+
+  // No slot or burst in flight and every port idle, so that nothing counts until traffic resumes
+  task automatic stop_counting(string where);
+    int guard;
+    sch_enable = 1'b0;
+    for (guard = 0; (offer_valid || pending_valid || core_edge <= last_slot_edge + 40 ||
+                     untagged_requests[0] != 0 || untagged_requests[1] != 0 ||
+                     untagged_active[0] || untagged_active[1]) && guard < 3000; guard++)
+      @(posedge clk_core);
+    core_cycles(4);
+    expect_idle(where);
+  endtask
+
+  // COUNTS AROUND AN EARLIER SNAPSHOT
+  task automatic count_after_snapshot(string where, bit clear);
+    bit moved;
+    bit held;
+
+    sch_enable = 1'b1;
+    move_counters();
+    traffic(1'b1, 1'b1);
+    core_cycles(150);
+    drain(where);
+    check_counters(where);
+    if (clear) begin
+      traffic(1'b1, 1'b1);
+      core_cycles(150);
+      drain(where);
+      stop_counting(where);
+      ahb_write(REG_CONTROL, 32'h3);
+      wait_not_busy(where);
+      read_counter_registers(where, expected_count);
+    end
+    for (int i = 0; i < COUNTERS; i++) snapshot_before[i] = expected_count[i];
+    if (clear) for (int i = 0; i < COUNTERS; i++) expected_count[i] = 0;
+
+    traffic(1'b1, 1'b1);
+    core_cycles(150);
+    drain(where);
+    stop_counting(where);
+    moved = 1'b0;
+    held = 1'b0;
+    for (int i = 0; i < COUNTERS; i++) begin
+      counts_before[i] = expected_count[i];
+      if (counts_before[i] != snapshot_before[i]) moved = 1'b1;
+      if (snapshot_before[i] != 0) held = 1'b1;
+    end
+    if (!held) fail($sformatf("bench: %s: the earlier snapshot is zero and cannot be told from the cleared counters", where));
+    if (!moved) fail($sformatf("bench: %s: no counter moved after the earlier snapshot", where));
+  endtask
+
+  // T comes before W + 1, which samples the acknowledge, only when the first clk_core edge after
+  // W is less than this many picoseconds after it
+  function automatic int phase_window();
+    return int'(FAB_PERIOD * 1000.0) - 2 * core_period_ps;
+  endfunction
+
+  // ONE ROUND
+  // The write's edge W is chosen so that the first clk_core edge after it falls between
+  // percent_low and percent_high of the window after it. On test_clk alone every edge is shared.
+  task automatic snapshot_reset_round(int round, bit clear_before, bit [31:0] command, int percent_low,
+                                      int percent_high);
+    string where;
+    int fab_ps;
+    int core_ps;
+    int edge_ps;
+    int start;
+    int phase;
+    int window;
+    int command_edge;
+    int load_edge;
+    int write_id;
+    int status_id [2];
+    bit [31:0] status [2];
+    bit reset_held;
+    bit failed;
+
+    where = $sformatf("snapshot at the core reset, round %0d (%s after %s)", round, command_name(command),
+                      clear_before ? "SNAPSHOT and CLEAR" : "SNAPSHOT");
+    failed_device[0] = 1 + round;
+    failed_device[1] = 7 - round;
+    count_after_snapshot(where, clear_before);
+    failed_device[0] = -1;
+    failed_device[1] = -1;
+
+    // the edge W
+    @(posedge clk_fab);
+    #(DRIVE_DELAY * 2.0);
+    start = fab_edge;
+    command_edge = start + 5;
+    if (!test_clock_only) begin
+      fab_ps = picoseconds(fab_rise_time);
+      core_ps = picoseconds(core_rise_time);
+      for (int k = 5; k < 1200; k++) begin
+        edge_ps = fab_ps + k * int'(FAB_PERIOD * 1000.0);
+        phase = core_ps + ((edge_ps - core_ps) / core_period_ps + 1) * core_period_ps - edge_ps;
+        if (phase >= phase_window() * percent_low / 100 && phase <= phase_window() * percent_high / 100) begin
+          command_edge = start + k;
+          break;
+        end
+      end
+    end
+
+    // On test_clk alone the acknowledge is sampled at W + 4, else at W + 1, and the counter
+    // registers load two edges later
+    load_edge = command_edge + (test_clock_only ? 6 : 3);
+    round_edges_seen = 0;
+    wait_fab_edge(command_edge - 4);
+    write_id = ahb_issue_full(1'b1, REG_CONTROL, command, 3'd2, 2'b10, 1'b0);
+    fork
+      begin
+        wait_fab_edge(command_edge - 1);
+        @(posedge clk_fab);
+        round_edge_time[0] = $realtime;
+        round_core_edge[0] = core_edge;
+        for (int k = 1; k <= 4; k++) begin
+          @(posedge clk_core);
+          if (k == 1 && $realtime == round_edge_time[0]) @(posedge clk_core);
+          round_edge_time[k] = $realtime;
+          round_edges_seen = k;
+          #(DRIVE_DELAY / 2.0);
+          round_core_edge[k] = core_edge;
+          round_ready[k] = ready_bits();
+        end
+      end
+
+      // The pin falls in the cycle that ends at T, and on test_clk alone in the cycle after T
+      begin
+        wait (round_edges_seen == (test_clock_only ? 3 : 2));
+        reset_pin_delay(1'b1, 1'b0, core_period);
+        round_fall_time = $realtime;
+        reset_core_now(40);
+      end
+
+      // STATUS is read on either side of the load, then every counter register
+      begin
+        wait_fab_edge(load_edge - 3);
+        status_id[0] = ahb_issue_full(1'b0, REG_STATUS, '0, 3'd2, 2'b10, 1'b0);
+        wait_fab_edge(load_edge - 1);
+        status_id[1] = ahb_issue_full(1'b0, REG_STATUS, '0, 3'd2, 2'b10, 1'b0);
+        ahb_wait(status_id[1]);
+        reset_held = !rst_core_n;
+        for (int i = 0; i < COUNTERS; i++) ahb_read(REG_COUNTERS + 12'(4 * i), registers_after[i]);
+      end
+    join
+
+    // TIMING REACHED
+    phase = picoseconds(round_edge_time[1] - round_edge_time[0]);
+    note($sformatf("%s: W is fabric edge %0d, and the clk_core edges after it come %0d, %0d, %0d (T) and %0d ps later (core edges %0d to %0d)",
+                   where, command_edge, phase, picoseconds(round_edge_time[2] - round_edge_time[0]),
+                   picoseconds(round_edge_time[3] - round_edge_time[0]),
+                   picoseconds(round_edge_time[4] - round_edge_time[0]), round_core_edge[1], round_core_edge[4]));
+    note($sformatf("%s: rst_core_n fell %0d ps after W, the core registers took the reset at core edge %0d, and sch_ready_* read %b after T and %b after T+1",
+                   where, picoseconds(round_fall_time - round_edge_time[0]), core_reset_edge, round_ready[3],
+                   round_ready[4]));
+    failed = 1'b0;
+    for (int i = 0; i < 2; i++) status[i] = ahb_result.exists(status_id[i]) ? ahb_result[status_id[i]] : 32'hFFFF_FFFF;
+    if (!ahb_taken.exists(write_id) || ahb_taken[write_id] != command_edge - 2 || ahb_response[write_id] != 2'b00) begin
+      fail($sformatf("bench: %s: the write of CONTROL was not taken at W-2 with an OKAY response", where));
+      failed = 1'b1;
+    end
+    for (int i = 0; i < 2; i++)
+      if (!ahb_taken.exists(status_id[i]) || ahb_taken[status_id[i]] != load_edge - 1 + 2 * i) begin
+        fail($sformatf("bench: %s: the STATUS read planned at W+%0d was taken elsewhere", where,
+                       load_edge - 1 + 2 * i - command_edge));
+        failed = 1'b1;
+      end
+    window = phase_window();
+    if (!test_clock_only && (phase <= 0 || phase >= window)) begin
+      fail($sformatf("bench: %s: the first clk_core edge after W came %0d ps after it, outside the %0d ps window",
+                     where, phase, window));
+      failed = 1'b1;
+    end
+    if (test_clock_only ? !(round_fall_time > round_edge_time[3] && round_fall_time < round_edge_time[4]) :
+                          !(round_fall_time > round_edge_time[2] && round_fall_time < round_edge_time[3])) begin
+      fail($sformatf("bench: %s: rst_core_n fell %0d ps after W, outside the cycle %s T", where,
+                     picoseconds(round_fall_time - round_edge_time[0]), test_clock_only ? "after" : "that ends at"));
+      failed = 1'b1;
+    end
+    if (round_ready[3] !== '1 || round_ready[4] !== '0 || core_reset_edge != round_core_edge[4]) begin
+      fail($sformatf("bench: %s: the core registers did not take the reset at T+1 (sch_ready_* %b after T and %b after T+1)",
+                     where, round_ready[3], round_ready[4]));
+      failed = 1'b1;
+    end
+
+    // A fall of BUSY by the second read, with the core side still in reset, shows that the
+    // acknowledge rose at T and was sampled before the reset lowered it
+    if (status[0][0] !== 1'b1 || status[1][0] !== 1'b0 || !reset_held) begin
+      fail($sformatf("bench: %s: STATUS.BUSY read %0d at W+%0d and %0d at W+%0d with rst_core_n %s, set and then clear in the core reset expected",
+                     where, status[0][0], load_edge - 1 - command_edge, status[1][0], load_edge + 1 - command_edge,
+                     reset_held ? "low" : "high again"));
+      failed = 1'b1;
+    end
+
+    // THE CLEARED COUNTERS
+    for (int i = 0; i < COUNTERS; i++)
+      if (!failed && registers_after[i] != 0)
+        fail($sformatf("%s: %s (0x%03h) reads %0d after BUSY fell, 0 expected%s (earlier snapshot %0d, counters %0d before the reset). A command acknowledged at the core edge just before the one at which the core registers take the reset must deliver the cleared counters",
+                       where, counter_name(i), REG_COUNTERS + 4 * i, registers_after[i],
+                       registers_after[i] == 32'(snapshot_before[i]) ? ", so the earlier snapshot was shown again" : "",
+                       snapshot_before[i], counts_before[i]));
+
+    wait_port_open(where);
+    settle(where);
+    check_counters(where);
+  endtask
+
+  task automatic test_snapshot_core_reset();
+    int devices [2];
+    bit noise_before;
+    int percent_low [4] = '{8, 82, 33, 60};
+    int percent_high [4] = '{27, 97, 55, 80};
+
+    devices = failed_device;
+    noise_before = ahb_noise;
+    ahb_noise = 1'b0;
+    settle("before the snapshots at the core reset");
+    wait_not_busy("before the snapshots at the core reset");
+    if (test_clock_only) begin
+      snapshot_reset_round(0, 1'b0, 32'h1, 0, 0);
+      snapshot_reset_round(1, 1'b1, 32'h3, 0, 0);
+    end else if (phase_window() <= 0) begin
+      fail($sformatf("bench: snapshot at the core reset: with clk_core at %0d ps, T never comes before W+1, so the case needs a shorter core period (0.909 ns)",
+                     core_period_ps));
+    end else begin
+      snapshot_reset_round(0, 1'b0, 32'h1, percent_low[0], percent_high[0]);
+      snapshot_reset_round(1, 1'b1, 32'h3, percent_low[1], percent_high[1]);
+      snapshot_reset_round(2, 1'b0, 32'h3, percent_low[2], percent_high[2]);
+      snapshot_reset_round(3, 1'b1, 32'h1, percent_low[3], percent_high[3]);
+    end
+
+    failed_device = devices;
+    ahb_noise = noise_before;
+    traffic(1'b1, 1'b1);
+    core_cycles(200);
+    drain("after the snapshots at the core reset");
+    check_counters("after the snapshots at the core reset");
+  endtask
diff -ruN a/tb/chipkill_slice_tb.sv b/tb/chipkill_slice_tb.sv
--- a/tb/chipkill_slice_tb.sv	2026-12-23 16:25:55.038698418 +0000
+++ b/tb/chipkill_slice_tb.sv	2026-12-23 16:25:55.043296012 +0000
@@ -2337,6 +2337,8 @@
   `include "chipkill_slice_test_mode.svh"
   `include "chipkill_slice_decoder.svh"
   `include "chipkill_slice_resets.svh"
+  `include "chipkill_slice_reset_edges.svh"
+  `include "chipkill_slice_snapshot_reset.svh"
   `include "chipkill_slice_control.svh"
 
   // WATCHDOG AND RESULT
diff -ruN a/tb/chipkill_slice_tests.svh b/tb/chipkill_slice_tests.svh
--- a/tb/chipkill_slice_tests.svh	2026-12-23 16:25:55.039208244 +0000
+++ b/tb/chipkill_slice_tests.svh	2026-12-23 16:25:55.042584909 +0000
@@ -1328,23 +1328,49 @@
     if (mon_error_transfers < 300) fail("bench: too few disallowed transfers");
   endtask
 
-  task automatic run_test();
-    case (test_name)
-      "workload":     test_workload();
-      "devices":      test_devices();
-      "poison":       test_poison();
-      "writes":       test_writes();
-      "reorder":      test_reorder();
-      "backpressure": test_backpressure();
-      "refused":      test_refused();
-      "bad_slots":    test_bad_slots();
-      "reset_core":   test_reset_core();
-      "reset_link":   test_reset_link();
-      "registers":    test_registers();
-      "errors":       test_errors();
-      "parity":       test_parity();
-      "test_mode":    test_test_mode();
-      default:        fail($sformatf("unknown test %s", test_name));
+  task automatic run_named(string name);
+    case (name)
+      "workload":        test_workload();
+      "devices":         test_devices();
+      "poison":          test_poison();
+      "writes":          test_writes();
+      "reorder":         test_reorder();
+      "backpressure":    test_backpressure();
+      "refused":         test_refused();
+      "bad_slots":       test_bad_slots();
+      "reset_core":      test_reset_core();
+      "reset_link":      test_reset_link();
+      "registers":       test_registers();
+      "errors":          test_errors();
+      "parity":          test_parity();
+      "test_mode":       test_test_mode();
+      "reset_slot_edge": test_reset_slot_edge();
+      "reset_flit_edge": test_reset_flit_edge();
+      "close_mid_line":  test_close_mid_line();
+      "close_poisoned":  test_close_poisoned();
+      "flush_sweep":     test_flush_sweep();
+      "snapshot_core_reset": test_snapshot_core_reset();
+      default:           fail($sformatf("unknown test %s", name));
     endcase
+  endtask
+
+  // +then=A,B runs more tests after the first, since the sign-off takes at most twelve runs
+  task automatic run_test();
+    string next;
+    string list;
+    int start;
+
+    run_named(test_name);
     if (test_name != "errors" && $test$plusargs("errors")) test_errors();
+    if (!$value$plusargs("then=%s", list)) return;
+    start = 0;
+    for (int i = 0; i <= list.len(); i++)
+      if (i == list.len() || list[i] == ",") begin
+        next = list.substr(start, i - 1);
+        start = i + 1;
+        if (next.len() == 0) continue;
+        settings_default();
+        note($sformatf("test %s", next));
+        run_named(next);
+      end
   endtask
