diff -ruN a/tb/chipkill_gate_tb.sv b/tb/chipkill_gate_tb.sv
--- a/tb/chipkill_gate_tb.sv
+++ b/tb/chipkill_gate_tb.sv
@@ -182,7 +182,8 @@
   end
 
   // SNAPSHOT WINDOWS
-  // Each CONTROL write with SNAPSHOT set lets each of the two gates tick once before its deadline.
+  // Each CONTROL write with SNAPSHOT set that is answered OKAY lets each of the two gates tick
+  // once before its deadline.
   // The counter registers load at most snapshot_load_last fabric edges after the data phase, and
   // their gate is given two edges more.
   real snapshot_deadlines [$];
@@ -438,8 +439,9 @@
     in_reset = fab_reset_history[4:1] != 4'b1111;
     judging = u_bench.dfi_checks_on;
 
-    // a CONTROL write with SNAPSHOT set takes effect at the edge that ends its data phase
-    if (n == control_data_cycle && u_bench.rst_fab_n && u_bench.ahb_hwdata[0]) begin
+    // a CONTROL write with SNAPSHOT set takes effect at the edge that ends its data phase, unless
+    // it was refused: from release 2.1 a write answered ERROR must leave both gates quiet
+    if (n == control_data_cycle && u_bench.rst_fab_n && u_bench.ahb_hwdata[0] && u_bench.ahb_hresp === 1'b0) begin
       snapshot_deadlines.push_back($realtime + 0.5 * fab_period + 6.0 * u_bench.core_period);
       counter_deadlines.push_back($realtime + (u_bench.snapshot_load_last + 2.5) * fab_period);
     end
diff -ruN a/tb/chipkill_slice_control.svh b/tb/chipkill_slice_control.svh
--- /dev/null
+++ b/tb/chipkill_slice_control.svh
@@ -0,0 +1,492 @@
+  // CONTROL WHILE BUSY (RELEASE 2.1)
+  // clk_core comes back to the same phase against clk_fab after phase_period fabric edges, and a
+  // command written at that phase then runs its handshake at exactly the same edges. Reference
+  // rounds find the edges at which the counter registers load and BUSY falls, and the rounds at
+  // the same phase after them place writes of CONTROL at chosen edges around those. Every read
+  // of such a round must return what the reference rounds returned at its edge, because a
+  // refused write changes nothing.
+  int phase_period = 1;          // fabric edges after which clk_core has the same phase again
+  int phase_offset = 0;
+  int round_command;             // edge W at which the round's first write starts its command
+  int round_load;                // edges from W to the load of the counter registers
+  int round_fall;                // edges from W to the fall of BUSY
+  bit [31:0] round_first;        // data of the round's first write, taken at W - 2
+  bit [31:0] round_old;          // the counter register before and after the round's snapshot
+  bit [31:0] round_new;
+  int round_writes [$];          // edges from W of the round's other writes of CONTROL
+  bit [31:0] round_data [$];
+  int rounds_run = 0;
+  int rounds_refused = 0;
+  int rounds_allowed = 0;
+  int rounds_reads = 0;
+
+  typedef struct {
+    int        offset;           // edge that takes the address phase, counted from W
+    bit        write;
+    bit [11:0] addr;
+    bit [31:0] data;
+    int        id;
+  } timed_transfer_t;
+  timed_transfer_t timed [$];
+
+  localparam bit [11:0] ROUND_COUNTER = REG_COUNTERS + 4 * CNT_CORRECTED0;
+  localparam int FAB_PERIOD_PS = int'(FAB_PERIOD * 1000.0);
+
+  function automatic int common_divisor(int a, int b);
+    int rest;
+    while (b != 0) begin
+      rest = a % b;
+      a = b;
+      b = rest;
+    end
+    return a;
+  endfunction
+
+  function automatic string edge_name(int offset);
+    return offset < 0 ? $sformatf("W-%0d", -offset) : $sformatf("W+%0d", offset);
+  endfunction
+
+  // How far clk_core is, k fabric edges on, from half a core period off its present phase
+  function automatic int half_period_distance(int k);
+    int shift;
+    shift = (k * FAB_PERIOD_PS) % core_period_ps - core_period_ps / 2;
+    return shift < 0 ? -shift : shift;
+  endfunction
+
+  function automatic int aligned_edge(int earliest, bit aligned);
+    if (!aligned) return earliest;
+    return earliest + ((phase_offset - earliest) % phase_period + phase_period) % phase_period;
+  endfunction
+
+  // Returns just after the bench has driven the bus for the cycle that begins at the edge
+  task automatic wait_fab_edge(int target);
+    #(DRIVE_DELAY * 2.0);
+    while (fab_edge < target) begin
+      @(posedge clk_fab);
+      #(DRIVE_DELAY * 2.0);
+    end
+  endtask
+
+  // ROUNDS
+  function automatic void clear_writes();
+    round_writes.delete();
+    round_data.delete();
+  endfunction
+
+  // Writes are added in the order of their edges
+  function automatic void add_write(int offset, bit [31:0] data);
+    round_writes.push_back(offset);
+    round_data.push_back(data);
+  endfunction
+
+  // The first write of CONTROL, then reads of addr at every other edge from W + parity up to
+  // W + last, with the writes of round_writes in place of some of them
+  function automatic void plan_round(bit [31:0] first, int parity, bit [11:0] addr, int last);
+    timed_transfer_t entry;
+    int next;
+    timed.delete();
+    round_first = first;
+    entry.offset = -2;
+    entry.write = 1'b1;
+    entry.addr = REG_CONTROL;
+    entry.data = first;
+    entry.id = -1;
+    timed.push_back(entry);
+    next = 0;
+    for (int offset = parity; offset <= last; offset += 2) begin
+      entry.offset = offset;
+      entry.write = next < round_writes.size() && round_writes[next] == offset;
+      entry.addr = entry.write ? REG_CONTROL : addr;
+      entry.data = entry.write ? round_data[next] : '0;
+      if (entry.write) next++;
+      timed.push_back(entry);
+    end
+    if (next != round_writes.size()) fail("bench: a write of the round is off the round's edges");
+  endfunction
+
+  // Each transfer is queued two edges before the edge that is to take it, when the bus is free
+  task automatic run_round(string where, bit aligned);
+    int start;
+    start = aligned_edge(fab_edge + 6, aligned);
+    round_command = start + 2;
+    foreach (timed[i]) begin
+      wait_fab_edge(round_command + timed[i].offset - 2);
+      if (fab_edge != round_command + timed[i].offset - 2)
+        fail($sformatf("%s: bench: late for the transfer at %s", where, edge_name(timed[i].offset)));
+      timed[i].id = ahb_issue_full(timed[i].write, timed[i].addr, timed[i].data, 3'd2, 2'b10, 1'b0);
+    end
+    ahb_wait(timed[timed.size() - 1].id);
+    foreach (timed[i])
+      if (!ahb_taken.exists(timed[i].id) || ahb_taken[timed[i].id] != round_command + timed[i].offset)
+        fail($sformatf("%s: bench: the transfer planned at %s was taken elsewhere", where, edge_name(timed[i].offset)));
+  endtask
+
+  // BUSY in cycle x for the round's first command and for a command that a later write starts
+  // at edge second, or -1 where the reference rounds do not tell
+  function automatic int round_busy(int x, int second);
+    if (second >= 0 && x >= second) return (x < second + busy_fall_first) ? 1 : -1;
+    if (round_first[1:0] == 2'b00) return 0;
+    return (x >= round_command && x < round_command + round_fall) ? 1 : 0;
+  endfunction
+
+  // Every write of CONTROL gets the response that the model gives for BUSY as the reference
+  // rounds found it. Every STATUS read shows BUSY and every counter read shows the snapshot as
+  // they were at the same edge of the reference rounds.
+  function automatic void check_round(string where);
+    int second;
+    int a;
+    int busy;
+    bit starting;
+    bit refused;
+    bit [31:0] value;
+    bit [31:0] expected;
+    second = -1;
+    foreach (timed[i]) begin
+      a = round_command + timed[i].offset;
+      if (timed[i].write) begin
+        starting = (i > 0 && round_first[1:0] != 2'b00 && a == round_command) || a == second;
+        refused = ahb_control_refused(round_busy(a - 1, second) == 1, starting);
+        if (i > 0 && refused) rounds_refused++;
+        else if (i > 0) rounds_allowed++;
+        expect_response(timed[i].id, refused, $sformatf("%s, write of 0x%08h at %s", where, timed[i].data,
+                                                        edge_name(timed[i].offset)));
+        if (i > 0 && ahb_control_starts(refused, round_busy(a + 1, second) == 1, timed[i].data)) second = a + 2;
+        continue;
+      end
+      if (!ahb_result.exists(timed[i].id)) begin
+        fail($sformatf("%s: the read at %s did not complete", where, edge_name(timed[i].offset)));
+        continue;
+      end
+      value = ahb_result[timed[i].id];
+      rounds_reads++;
+      if (timed[i].addr == REG_STATUS) begin
+        busy = round_busy(a, second);
+        if (busy >= 0 && value != {30'b0, LANES == 8, busy[0]})
+          fail($sformatf("%s: STATUS read at %s returns 0x%08h, BUSY %0d expected as in the reference rounds",
+                         where, edge_name(timed[i].offset), value, busy));
+      end else if (second < 0 || a < second) begin
+        expected = (round_first[0] && timed[i].offset >= round_load) ? round_new : round_old;
+        if (value != expected)
+          fail($sformatf("%s: counter read at %s returns %0d, %0d expected as in the reference rounds",
+                         where, edge_name(timed[i].offset), value, expected));
+      end
+    end
+  endfunction
+
+  task automatic control_round(string where, bit [31:0] first, int parity, bit [11:0] addr, int last);
+    rounds_run++;
+    plan_round(first, parity, addr, last);
+    run_round(where, 1'b1);
+    check_round(where);
+    wait_not_busy(where);
+  endtask
+
+  // New counts on the core side, and no slot left to change them, so that the next snapshot
+  // moves the counter register that the rounds read
+  task automatic fresh_counts(string where);
+    int guard;
+    traffic(1'b1, 1'b1);
+    core_cycles(120);
+    drain(where);
+    sch_enable = 1'b0;
+    for (guard = 0; (offer_valid || pending_valid || core_edge <= last_slot_edge + 40 ||
+                     untagged_requests[0] != 0 || untagged_requests[1] != 0 ||
+                     untagged_active[0] || untagged_active[1]) && guard < 3000; guard++)
+      @(posedge clk_core);
+    ahb_read(ROUND_COUNTER, round_old);
+    round_new = 32'(expected_count[CNT_CORRECTED0]);
+    if (round_old == round_new) fail($sformatf("%s: bench: the counts did not move", where));
+  endtask
+
+  // The first edge from W, in steps of two from W + parity, at which BUSY reads clear or the
+  // counter register reads the new snapshot
+  task automatic reference_round(bit [11:0] addr, int parity, output int change);
+    bit [31:0] value;
+    bit moved;
+    clear_writes();
+    plan_round(32'h1, parity, addr, busy_fall_last + 4);
+    run_round("reference round", 1'b1);
+    change = -1;
+    foreach (timed[i]) begin
+      if (timed[i].write) continue;
+      value = ahb_result.exists(timed[i].id) ? ahb_result[timed[i].id] : 32'hFFFF_FFFF;
+      if (addr == REG_STATUS) moved = value == {30'b0, LANES == 8, 1'b0};
+      else begin
+        moved = value == round_new;
+        if (!moved && value != round_old)
+          fail($sformatf("reference round: counter read at %s returns %0d, neither %0d nor %0d", edge_name(timed[i].offset),
+                         value, round_old, round_new));
+      end
+      if (moved && change < 0) change = timed[i].offset;
+      if (!moved && change >= 0)
+        fail($sformatf("reference round: 0x%03h at %s reads 0x%08h again after the change", addr, edge_name(timed[i].offset), value));
+    end
+    if (change < 0) fail($sformatf("reference round: 0x%03h never changed", addr));
+    wait_not_busy("reference round");
+  endtask
+
+  task automatic measure_phase();
+    int first;
+    int second;
+    fresh_counts("counts for the first reference round");
+    reference_round(ROUND_COUNTER, 0, first);
+    fresh_counts("counts for the second reference round");
+    reference_round(ROUND_COUNTER, 1, second);
+    round_load = first < second ? first : second;
+    if (first - second != 1 && second - first != 1)
+      fail($sformatf("bench: reference rounds put the counter load at W+%0d and W+%0d", first, second));
+    reference_round(REG_STATUS, 0, first);
+    reference_round(REG_STATUS, 1, second);
+    round_fall = first < second ? first : second;
+    if (first - second != 1 && second - first != 1)
+      fail($sformatf("bench: reference rounds put the fall of BUSY at W+%0d and W+%0d", first, second));
+    if (round_load < snapshot_load_first || round_load > snapshot_load_last ||
+        round_fall < busy_fall_first || round_fall > busy_fall_last)
+      fail($sformatf("the counter registers load at W+%0d and BUSY falls at W+%0d, outside W+%0d to W+%0d and W+%0d to W+%0d",
+                     round_load, round_fall, snapshot_load_first, snapshot_load_last, busy_fall_first, busy_fall_last));
+    note($sformatf("phase %0d of %0d: the counter registers load at W+%0d and BUSY falls at W+%0d", phase_offset,
+                   phase_period, round_load, round_fall));
+  endtask
+
+  // CASES AT ONE PHASE
+  // Writes of CONTROL at every other edge from W + parity, each refused up to the first one
+  // taken after BUSY has fallen. That one is allowed with the data given, and then come a
+  // STATUS read and a snapshot command, as long as neither has started a command.
+  task automatic chain_round(int parity, bit [31:0] allowed_data);
+    bit [31:0] refused_data [4] = '{32'h1, 32'h0, 32'h3, 32'hFFFF_FFFE};
+    int offset;
+    int count;
+    clear_writes();
+    count = 0;
+    for (offset = parity; offset <= round_fall; offset += 2) add_write(offset, refused_data[count++ % 4]);
+    add_write(offset, allowed_data);
+    if (allowed_data[1:0] == 2'b00) begin
+      offset += 4;
+      add_write(offset, 32'h1);
+    end
+    control_round($sformatf("writes of CONTROL at every other edge from W+%0d", parity), 32'h1, parity, REG_STATUS,
+                  offset + 2);
+  endtask
+
+  // Refused writes between counter reads, where the two reads around the load edge stay reads.
+  // A refused write without SNAPSHOT must not keep the counter registers from loading either.
+  task automatic counter_round(int parity);
+    bit [31:0] refused_data [3] = '{32'h2, 32'h0, 32'h3};
+    int below;                    // the last edge of the round's parity before the load
+    int count;
+    below = parity;
+    while (below + 2 < round_load) below += 2;
+    fresh_counts("counts for a round of counter reads");
+    clear_writes();
+    count = 0;
+    for (int offset = parity; offset <= round_fall; offset += 2)
+      if (offset != below && offset != below + 2) add_write(offset, refused_data[count++ % 3]);
+    control_round($sformatf("refused writes between counter reads from W+%0d", parity), 32'h1, parity, ROUND_COUNTER,
+                  busy_fall_last + 4);
+  endtask
+
+  task automatic phase_cases();
+    int f;
+    int last;
+    f = round_fall;
+    last = busy_fall_last + 4;
+
+    // BUSY set in the address phase and falling at a + 1, then at a + 2: refused, and the STATUS
+    // read right behind shows BUSY clear
+    clear_writes();
+    add_write(f - 1, 32'h3);
+    control_round("a write of CONTROL with BUSY falling at a + 1", 32'h1, (f - 1) % 2, REG_STATUS, last);
+    clear_writes();
+    add_write(f - 2, 32'h3);
+    control_round("a write of CONTROL with BUSY falling at a + 2", 32'h1, f % 2, REG_STATUS, last);
+
+    // refused whatever its data, and the read right behind still shows BUSY set
+    clear_writes();
+    add_write(f - 3, 32'h0);
+    control_round("a write of CONTROL with zero data while BUSY", 32'h1, (f - 3) % 2, REG_STATUS, last);
+
+    // taken at the edge at which BUSY falls: refused, while the next write two edges later is
+    // allowed and starts its command, and the read right behind that one shows BUSY set
+    clear_writes();
+    add_write(f, 32'h3);
+    add_write(f + 2, 32'h1);
+    control_round("a write of CONTROL at the fall of BUSY", 32'h1, f % 2, REG_STATUS, f + 4);
+
+    // taken at the edge at which BUSY falls, with a STATUS read right behind it
+    clear_writes();
+    add_write(f, 32'h1);
+    control_round("a STATUS read behind a write of CONTROL at the fall of BUSY", 32'h1, f % 2, REG_STATUS, last);
+
+    // back to back from the first write on, refused until BUSY has fallen
+    chain_round(0, 32'h0);
+    chain_round(1, 32'h1);
+
+    // the counter registers load at the same edge, whatever the refused writes
+    counter_round(0);
+    counter_round(1);
+  endtask
+
+  // FABRIC RESET AROUND A REFUSED WRITE
+  // rst_fab_n falls in cycle a - 1, a or a + 1 (cut 0, 1 or 2) of a write of CONTROL taken at
+  // edge a, which BUSY refuses. The slave goes on as usual up to the second edge after the
+  // fall, the first in test mode. The write is taken at W + 4 behind a snapshot command, or
+  // right behind a clear command that starts at a. The fabric side abandons that clear, and the
+  // core side carries it out if it takes the request, at the third core edge after a, no later
+  // than the edge at which the reset takes the slave and clears the command bits. The first
+  // transfer after the reset reads STATUS.
+  task automatic refused_write_reset(int cut, bit behind);
+    string where;
+    int start;
+    int a;
+    int fall;
+    int lag;
+    int count;
+    int guard;
+    bit refused;
+    bit started;
+    bit carried;
+    realtime command_time;
+    realtime taken_time;
+    realtime reset_time;
+    bit [1:0] seen [4];           // {ahb_hresp, ahb_hreadyout} in cycles a to a + 3
+    bit [1:0] expected;
+    where = {"a fabric reset falling in cycle ", cut == 0 ? "a - 1" : cut == 1 ? "a" : "a + 1",
+             behind ? " of a write refused right behind a clear command" : " of a write refused while BUSY"};
+    if (behind) fresh_counts(where);
+    if (busy_fall_first < 5) fail("bench: BUSY may fall before the refused write");
+
+    // a clear taken at a - 2, or a snapshot taken at a - 6, then the refused write
+    start = fab_edge + 6;
+    a = start + (behind ? 2 : 6);
+    fall = a + cut - 1;
+    lag = test_clock_only ? 1 : 2;
+    refused = ahb_control_refused(!behind, behind);   // BUSY set in cycle a - 1, or the clear starting at a
+    started = a < fall + lag;
+    wait_fab_edge(start - 2);
+    void'(ahb_issue_full(1'b1, REG_CONTROL, behind ? 32'h2 : 32'h1, 3'd2, 2'b10, 1'b0));
+    wait_fab_edge(a - 2);
+    if (fab_edge != a - 2) fail($sformatf("%s: bench: late for the refused write", where));
+    void'(ahb_issue_full(1'b1, REG_CONTROL, 32'h3, 3'd2, 2'b10, 1'b0));
+    count = probe_count;
+    probe_addr = REG_STATUS;
+    fab_reset_offers = 1'b1;
+    fork
+      begin
+        wait_fab_edge(fall);
+        if (cut == 0) reset_fab_behind_address(34);
+        else reset_fab_now(34);
+      end
+      for (int c = 0; c < 4; c++) begin
+        wait_fab_edge(a + c);
+        seen[c] = {ahb_hresp, ahb_hreadyout};
+      end
+
+      // A core edge at the same time as edge a samples the request from before it
+      begin
+        repeat (2) @(posedge clk_fab);
+        command_time = $realtime;
+        fork
+          begin
+            @(posedge clk_core);
+            if ($realtime == command_time) @(posedge clk_core);
+            repeat (2) @(posedge clk_core);
+            taken_time = $realtime;
+          end
+          begin
+            repeat (fall + lag - a) @(posedge clk_fab);
+            reset_time = $realtime;
+          end
+        join
+      end
+    join
+    fab_reset_offers = 1'b0;
+
+    // ERROR in both cycles of the data phase while the slave runs, then ahb_hreadyout high
+    for (int c = 0; c < 4; c++) begin
+      expected = 2'b01;
+      if (started && a + c < fall + lag && c < 2) expected = {refused, c == 1};
+      if (seen[c] != expected)
+        fail($sformatf("%s: ahb_hresp %b and ahb_hreadyout %b in cycle a+%0d, %b and %b expected", where,
+                       seen[c][1], seen[c][0], c, expected[1], expected[0]));
+    end
+
+    // the request and BUSY are clear
+    for (guard = 0; probe_count == count && guard < 60; guard++) fab_cycles(1);
+    if (probe_count == count) fail($sformatf("%s: the first transfer never completed", where));
+    else if (probe_response != 2'b00 || probe_rdata != {30'b0, LANES == 8, 1'b0})
+      fail($sformatf("%s: the first STATUS read after the reset got ahb_hresp %b and 0x%08h", where,
+                     probe_response, probe_rdata));
+    probe_addr = REG_ID;
+    wait_not_busy(where);
+
+    // the clear is carried out or not, and the refused write added nothing
+    if (behind) begin
+      carried = started && taken_time <= reset_time;
+      note($sformatf("%s: the clear %s, the core side took its request %0.3f ns after edge a and the reset took the slave %0.3f ns after it",
+                     where, carried ? "must be carried out" : "was not started or was taken too late", taken_time - command_time,
+                     reset_time - command_time));
+      if (carried) for (int i = 0; i < COUNTERS; i++) expected_count[i] = 0;
+      check_counters(where);
+    end
+  endtask
+
+  task automatic refused_write_resets();
+    for (int cut = 0; cut < 3; cut++) refused_write_reset(cut, 1'b0);
+    for (int cut = 0; cut < 2; cut++) refused_write_reset(cut, 1'b1);
+  endtask
+
+  // CONTROL WHILE BUSY
+  task automatic test_control_busy();
+    int devices [2];
+    int best;
+    bit [31:0] value;
+    bit enable_before;
+    bit noise_before;
+
+    // the ID of release 2.1
+    ahb_read(REG_ID, value);
+    if (value != 32'h434B_0002) fail($sformatf("ID reads 0x%08h, 0x434B_0002 expected from release 2.1", value));
+    if (AHB_ID_VALUE != 32'h434B_0002 || ID_VALUE != AHB_ID_VALUE) fail("bench: the model's ID is not release 2.1's");
+
+    devices = failed_device;
+    enable_before = sch_enable;
+    noise_before = ahb_noise;
+    failed_device[0] = 3;
+    failed_device[1] = 6;
+    mixed_settings();
+    ahb_noise = 1'b0;
+    wait_not_busy("before the writes of CONTROL while BUSY");
+
+    // the rounds at a first phase, then at one about half a core period away
+    phase_period = test_clock_only ? 1 : core_period_ps / common_divisor(core_period_ps, FAB_PERIOD_PS);
+    best = 0;
+    for (int k = 1; k < phase_period; k++)
+      if (half_period_distance(k) < half_period_distance(best)) best = k;
+    for (int round = 0; round < 2; round++) begin
+      phase_offset = round == 0 ? 0 : best;
+      if (round == 1 && best == 0) break;
+      measure_phase();
+      phase_cases();
+    end
+
+    // both command bits zero in the first write: it starts nothing and the next one is allowed
+    clear_writes();
+    add_write(0, 32'h1);
+    control_round("a write of CONTROL behind one with zero data", 32'h0, 0, REG_STATUS, 2);
+    clear_writes();
+    add_write(2, 32'h1);
+    control_round("a STATUS read behind a write of CONTROL with zero data", 32'hFFFF_FFFC, 0, REG_STATUS, 4);
+
+    refused_write_resets();
+
+    // the core side kept its counts: no refused write cleared them
+    drain("after the writes of CONTROL while BUSY");
+    check_counters("after the writes of CONTROL while BUSY");
+    note($sformatf("writes of CONTROL while BUSY: %0d rounds, %0d writes refused and %0d allowed after the first, %0d reads compared",
+                   rounds_run, rounds_refused, rounds_allowed, rounds_reads));
+    note($sformatf("writes of CONTROL judged from their own response, where BUSY could be either: %0d", mon_open_transfers));
+    if (rounds_refused < 12 || rounds_reads < 30) fail("bench: too few writes of CONTROL while BUSY");
+    failed_device = devices;
+    sch_enable = enable_before;
+    ahb_noise = noise_before;
+  endtask
diff -ruN a/tb/chipkill_slice_decoder.svh b/tb/chipkill_slice_decoder.svh
--- a/tb/chipkill_slice_decoder.svh
+++ b/tb/chipkill_slice_decoder.svh
@@ -177,6 +177,12 @@
   bit [9:0] watch_word;
   int       watch_taken;                // edge that took its address phase
   int       watch_cycle;
+  int       watch_busy;                 // for a write of CONTROL: BUSY in its address phase, -1 for either
+  bit       watch_starting;             // a command starts at the edge that took it
+
+  bit       fab_low = 1'b1;             // rst_fab_n was low at the last step
+  bit       fab_fall_seen = 1'b0;
+  int       fab_fall_cycle = 0;         // cycle in which rst_fab_n last fell
 
   bit       busy_running = 1'b0;
   bit       busy_core_hold = 1'b0;      // a command written in a core reset waits for the core side
@@ -195,6 +201,8 @@
   int       busy_accepted = 0;
   int       busy_clears = 0;
   int       busy_ignored = 0;
+  int       busy_refused = 0;           // writes of CONTROL answered ERROR because of BUSY
+  int       busy_learned = 0;           // of which BUSY was learned from the response
   int       busy_reads [3] = '{0, 0, 0};   // reads that must see BUSY clear, set, and either
   bit [31:0] busy_offsets = '0;         // STATUS reads by cycles after W
 
@@ -237,22 +245,27 @@
     return -1;
   endfunction
 
-  // The command is decided in the last cycle of the write's data phase
-  function automatic void control_written(int last_cycle, bit [1:0] command);
+  // From release 2.1 a write of CONTROL is refused at its address phase when BUSY is set or a
+  // command starts at the edge that takes it. A write that is not refused starts its command
+  // in the last cycle of its data phase, where BUSY is checked again.
+  function automatic void control_written(int last_cycle, bit [1:0] command, bit refused);
     int expected;
-    if (command == 2'b00) return;
-    expected = busy_expected(last_cycle);
-    if (expected == 1) begin
-      busy_ignored++;
+    if (refused) begin
+      busy_refused++;
       return;
     end
-    if (expected < 0) begin
+    expected = busy_expected(last_cycle);
+    if (expected < 0 && command != 2'b00) begin
       if (!busy_unknown) note("a CONTROL write fell where BUSY may or may not be set: its command is not followed");
       busy_unknown = 1'b1;
       if (last_cycle + 1 + busy_fall_last > busy_unknown_until) busy_unknown_until = last_cycle + 1 + busy_fall_last;
       for (int i = 0; i < COUNTERS; i++) counter_known[i] = 1'b0;
       return;
     end
+    if (!ahb_control_starts(refused, expected == 1, {30'b0, command})) begin
+      if (command != 2'b00) busy_ignored++;
+      return;
+    end
     busy_accepted++;
     if (command[1]) busy_clears++;
     busy_running = 1'b1;
@@ -269,6 +282,25 @@
     end
   endfunction
 
+  // A write of CONTROL taken at edge a where BUSY could be either in cycle a - 1: the response
+  // tells, and the window of the fall narrows as it does for a STATUS read. An allowed write
+  // means that no command was in progress, also where a core reset had left BUSY unjudged.
+  function automatic void control_answered(int a, bit refused);
+    busy_learned++;
+    if (busy_unknown) begin
+      if (refused) return;
+      busy_unknown = 1'b0;
+      busy_running = 1'b0;
+      busy_core_wait = 1'b0;
+      busy_core_hold = 1'b0;
+      counter_old_before = 0;
+      counter_new_from = 0;
+    end else if (busy_running) begin
+      if (refused && a > busy_set_before) busy_set_before = a;
+      if (!refused && a - 1 < busy_clear_from) busy_clear_from = a - 1;
+    end
+  endfunction
+
   // A STATUS read returns BUSY as it is in the first cycle of its data phase
   function automatic void status_read(int sampled, bit seen);
     int expected;
@@ -323,7 +355,8 @@
   function automatic void transfer_done(int last_cycle);
     int index;
     if (watch_write) begin
-      if (watch_word == REG_CONTROL[11:2]) control_written(last_cycle, ahb_hwdata[1:0]);
+      if (watch_word == REG_CONTROL[11:2])
+        control_written(last_cycle, ahb_hwdata[1:0], ahb_control_refused(watch_busy == 1, watch_starting));
       return;
     end
     if (watch_word == REG_STATUS[11:2]) status_read(watch_taken, ahb_hrdata[0]);
@@ -332,11 +365,25 @@
   endfunction
 
   // Inputs and outputs are both settled at the falling edge. A transfer that gets no wait state
-  // was not taken, because the slave was still in reset.
+  // was not taken, because the slave was still in reset. The slave goes on as usual up to the
+  // second edge after rst_fab_n falls (the first in test mode), so the handshake is followed up
+  // to there. A transfer abandoned by the bench still ends with the slave's own wait state.
   function automatic void handshake_step();
-    if (!rst_fab_n) begin
-      handshake_reset();
-      return;
+    if (rst_fab_n) begin
+      fab_low = 1'b0;
+      fab_fall_seen = 1'b0;
+    end else begin
+      if (!fab_low) begin
+        fab_fall_seen = 1'b1;
+        fab_fall_cycle = fab_edge;
+      end
+      fab_low = 1'b1;
+      if (!fab_fall_seen || fab_edge + 1 >= fab_fall_cycle + (test_clock_only ? 1 : 2)) begin
+        handshake_reset();
+        control_busy = 0;
+        control_starting = 1'b0;
+        return;
+      end
     end
     // A command written while the core side is in reset waits for it with BUSY set, and then
     // runs from step 2 on the cleared counters. A core reset that meets a command in progress
@@ -355,18 +402,30 @@
     end
     if (watch_active) begin
       if (watch_cycle == 0 && ahb_hreadyout) watch_active = 1'b0;
-      else if (ahb_hready) begin
-        transfer_done(fab_edge);
-        watch_active = 1'b0;
+      else begin
+        if (watch_cycle == 0 && watch_write && watch_word == REG_CONTROL[11:2] && watch_busy < 0 && !watch_starting) begin
+          watch_busy = ahb_hresp === 1'b1;
+          control_answered(watch_taken, watch_busy == 1);
+        end
+        if (ahb_hreadyout) begin
+          transfer_done(fab_edge);
+          watch_active = 1'b0;
+        end
       end
       watch_cycle++;
     end
+
+    // BUSY for a write of CONTROL on the bus, after any command that starts at the next edge
+    control_starting = busy_running && !busy_unknown && busy_command_edge == fab_edge + 1;
+    control_busy = control_starting ? 0 : busy_expected(fab_edge);
     if (ahb_hsel && ahb_hready && ahb_htrans[1]) begin
       watch_active = 1'b1;
       watch_write = ahb_hwrite;
       watch_word = ahb_haddr[11:2];
       watch_taken = fab_edge + 1;
       watch_cycle = 0;
+      watch_busy = control_busy;
+      watch_starting = control_starting;
     end
   endfunction
 
@@ -454,9 +513,9 @@
     check_counters("reads around clears");
     note($sformatf("STATUS reads: %0d must show BUSY clear, %0d set, %0d either; cycles after a command %b",
                    busy_reads[0], busy_reads[1], busy_reads[2], busy_offsets));
-    note($sformatf("commands: %0d accepted, %0d clears, %0d ignored while BUSY", busy_accepted, busy_clears,
-                   busy_ignored));
-    if (!busy_offsets[0] || busy_ignored == 0)
-      fail("bench: no STATUS read right behind a command, or no command ignored while BUSY");
+    note($sformatf("commands: %0d accepted, %0d clears, %0d writes refused while BUSY, %0d of them learned, %0d ignored",
+                   busy_accepted, busy_clears, busy_refused, busy_learned, busy_ignored));
+    if (!busy_offsets[0] || busy_refused == 0)
+      fail("bench: no STATUS read right behind a command, or no write refused while BUSY");
     failed_device = devices;
   endtask
diff -ruN a/tb/chipkill_slice_tb.sv b/tb/chipkill_slice_tb.sv
--- a/tb/chipkill_slice_tb.sv
+++ b/tb/chipkill_slice_tb.sv
@@ -1512,6 +1512,16 @@
   bit fab_reset_offers = 1'b0;     // address phases to this slave while rst_fab_n is low
   int ahb_start_edge = 0;          // no address phase before this fabric edge
   bit ahb_checks_on = 1'b0;
+  int ahb_taken [int];             // fabric edge that took the address phase
+
+  // BUSY for a write of CONTROL whose address phase is on the bus, as the handshake monitor
+  // knows it: 1 set, 0 clear, -1 either, in the cycle of the address phase. The handshake
+  // monitor also says whether a command starts at the edge that takes it. Both are kept for
+  // each write of CONTROL of ours.
+  int control_busy = 0;
+  bit control_starting = 1'b0;
+  int ahb_control_busy [int];
+  bit ahb_control_starting [int];
 
   bit addr_active = 1'b0;          // an address phase is on the bus in this cycle
   bit addr_ours = 1'b0;
@@ -1624,6 +1634,11 @@
           data_active = 1'b1;
           data_request = addr_request;
           data_cycle = 0;
+          ahb_taken[addr_request.id] = fab_edge;
+          if (addr_request.write && ahb_register(addr_request.addr) == AHB_CONTROL) begin
+            ahb_control_busy[addr_request.id] = control_busy;
+            ahb_control_starting[addr_request.id] = control_starting;
+          end
         end else begin
           other_data_active = 1'b1;
         end
@@ -1732,9 +1747,11 @@
   bit [11:0] mon_addr;
   bit mon_write;
   bit mon_error;
+  bit mon_open;                    // a write of CONTROL at an edge where BUSY may be either
   int mon_error_transfers = 0;
   int mon_okay_transfers = 0;
   int mon_error_cycles = 0;
+  int mon_open_transfers = 0;
 
   function automatic string choose(bit condition, string when_true, string when_false);
     return condition ? when_true : when_false;
@@ -1777,6 +1794,16 @@
       mon_fall_seen = 1'b0;
     end
 
+    // A write of CONTROL taken where the model allows BUSY either way may get either response,
+    // as long as both cycles agree. The handshake monitor learns BUSY from it.
+    if (mon_data && mon_index == 0 && mon_open) begin
+      if ($isunknown(ahb_hresp)) fail($sformatf("unknown ahb_hresp in the first data-phase cycle of the %s", mon_transfer()));
+      mon_error = ahb_hresp === 1'b1;
+      mon_open = 1'b0;
+      if (mon_error) mon_error_transfers++;
+      else mon_okay_transfers++;
+    end
+
     // this cycle, also in the cycles between the fall of rst_fab_n and the edge that resets the slave
     mon_first_error = mon_data && mon_index == 0 && mon_error;
     mon_second_error = mon_data && mon_index == 1 && mon_error;
@@ -1811,8 +1838,10 @@
       if (accept) begin
         mon_addr = ahb_haddr;
         mon_write = ahb_hwrite;
-        mon_error = !ahb_allowed(ahb_haddr, ahb_hwrite);
-        if (mon_error) mon_error_transfers++;
+        mon_error = !ahb_allowed_busy(ahb_haddr, ahb_hwrite, control_busy == 1, control_starting);
+        mon_open = ahb_hwrite && ahb_register(ahb_haddr) == AHB_CONTROL && control_busy < 0 && !control_starting;
+        if (mon_open) mon_open_transfers++;
+        else if (mon_error) mon_error_transfers++;
         else mon_okay_transfers++;
       end
     end
@@ -1857,16 +1886,29 @@
   endtask
 
   // The response of a transfer of ours: both data-phase cycles ERROR or both OKAY, as the test
-  // states; the model must agree with the test
+  // states; the model must agree with the test. For a write of CONTROL the model takes BUSY as
+  // the handshake monitor knew it at the address phase, and where BUSY could be either the test
+  // alone decides.
   function automatic void expect_response(int id, bit error, string where);
     string what;
+    bit known;
+    bit busy;
+    bit starting;
     if (!ahb_sent.exists(id)) begin
       fail($sformatf("%s: bench: no transfer %0d", where, id));
       return;
     end
     what = $sformatf("%s of 0x%03h (size %0d)", direction(ahb_sent[id].write), ahb_sent[id].addr,
                      ahb_sent[id].size);
-    if (ahb_allowed(ahb_sent[id].addr, ahb_sent[id].write) == error)
+    known = 1'b1;
+    busy = 1'b0;
+    starting = 1'b0;
+    if (ahb_control_busy.exists(id)) begin
+      starting = ahb_control_starting[id];
+      busy = ahb_control_busy[id] == 1;
+      known = ahb_control_busy[id] >= 0 || starting;
+    end
+    if (known && ahb_allowed_busy(ahb_sent[id].addr, ahb_sent[id].write, busy, starting) == error)
       fail($sformatf("%s: bench: the model calls the %s %s", where, what, choose(error, "allowed", "disallowed")));
     if (!ahb_response.exists(id))
       fail($sformatf("%s: the %s did not complete", where, what));
@@ -2295,6 +2337,7 @@
   `include "chipkill_slice_test_mode.svh"
   `include "chipkill_slice_decoder.svh"
   `include "chipkill_slice_resets.svh"
+  `include "chipkill_slice_control.svh"
 
   // WATCHDOG AND RESULT
   real watchdog_ns = 200000.0;
diff -ruN a/tb/chipkill_slice_test_mode.svh b/tb/chipkill_slice_test_mode.svh
--- a/tb/chipkill_slice_test_mode.svh
+++ b/tb/chipkill_slice_test_mode.svh
@@ -123,4 +123,9 @@
     core_cycles(200);
     drain("resets in test mode");
     check_counters("resets in test mode");
+
+    // release 2.1: fabric resets around a write of CONTROL that BUSY refuses
+    refused_write_resets();
+    drain("fabric resets around a refused write in test mode");
+    check_counters("fabric resets around a refused write in test mode");
   endtask
diff -ruN a/tb/chipkill_slice_tests.svh b/tb/chipkill_slice_tests.svh
--- a/tb/chipkill_slice_tests.svh
+++ b/tb/chipkill_slice_tests.svh
@@ -763,7 +763,7 @@
     for (int i = 0; i < COUNTERS; i++) expected_count[i] = 0;
     check_counters("after a clear");
 
-    // snapshot and clear together, then CONTROL written while BUSY is ignored
+    // snapshot and clear together, then CONTROL written while BUSY, which is refused
     traffic(1'b1, 1'b1);
     core_cycles(300);
     drain("more counts");
@@ -777,14 +777,15 @@
     traffic(1'b1, 1'b1);
     core_cycles(300);
     drain("counts before a busy write");
-    // the second write must follow the first while BUSY is set, so no other master comes between
+    // The second write must follow the first right away, so no other master comes between. It
+    // is taken at the edge at which the first one's command starts, which refuses it.
     ahb_noise = 1'b0;
     ids[0] = ahb_issue(1'b1, REG_CONTROL, 32'h1);
     ids[1] = ahb_issue(1'b1, REG_CONTROL, 32'h2);
     ahb_wait(ids[1]);
     ahb_noise = 1'b1;
     expect_response(ids[0], 1'b0, "write of CONTROL");
-    expect_response(ids[1], 1'b0, "write of CONTROL while BUSY");
+    expect_response(ids[1], 1'b1, "write of CONTROL while BUSY");
     wait_not_busy("busy write");
     for (int i = 0; i < COUNTERS; i++) begin
       ahb_read(REG_COUNTERS + 12'(4 * i), value);
@@ -848,6 +849,7 @@
     core_cycles(200);
     drain("after a clear cut by the fabric reset");
     check_counters("after a clear cut by the fabric reset");
+    test_control_busy();
   endtask
 
   // PARITY ERRORS IN STORED WRITE-QUEUE ROWS
@@ -1190,14 +1192,14 @@
     for (int i = 0; i < COUNTERS; i++) held[i] = 32'(expected_count[i]);
     check_register_file(held, "after a snapshot with a counter read behind it");
 
-    // A write of CONTROL while BUSY is answered OKAY and ignored, and disallowed transfers
-    // while BUSY change nothing
+    // From release 2.1 a write of CONTROL while BUSY gets ERROR and is ignored, and disallowed
+    // transfers while BUSY change nothing
     traffic(1'b1, 1'b1);
     core_cycles(100);
     drain("counts before a busy write");
     expect_transfer(1'b1, REG_CONTROL, 32'h1, 3'd2, 2'b10, 1'b0, 1'b0, 1'b0, '0);
-    expect_transfer(1'b1, REG_CONTROL, 32'h2, 3'd2, 2'b10, 1'b0, 1'b0, 1'b0, '0);
-    expect_transfer(1'b1, REG_CONTROL, 32'h3, 3'd1, 2'b11, 1'b0, 1'b0, 1'b0, '0);
+    expect_transfer(1'b1, REG_CONTROL, 32'h2, 3'd2, 2'b10, 1'b0, 1'b1, 1'b0, '0);
+    expect_transfer(1'b1, REG_CONTROL, 32'h3, 3'd1, 2'b11, 1'b0, 1'b1, 1'b0, '0);
     expect_transfer(1'b0, REG_STATUS, '0, 3'd2, 2'b10, 1'b0, 1'b0, 1'b1, status_busy);
     expect_transfer(1'b1, 12'h044 ^ 12'h400, 32'h3, 3'd2, 2'b10, 1'b0, 1'b1, 1'b0, '0);
     expect_transfer(1'b0, REG_CONTROL, '0, 3'd2, 2'b10, 1'b0, 1'b1, 1'b1, '0);
diff -ruN a/tb/chipkill_tb_pkg.sv b/tb/chipkill_tb_pkg.sv
--- a/tb/chipkill_tb_pkg.sv
+++ b/tb/chipkill_tb_pkg.sv
@@ -24,7 +24,7 @@
   localparam bit [11:0] REG_CONTROL  = 12'h004;
   localparam bit [11:0] REG_STATUS   = 12'h008;
   localparam bit [11:0] REG_COUNTERS = 12'h040;
-  localparam bit [31:0] ID_VALUE     = 32'h434B_0001;
+  localparam bit [31:0] ID_VALUE     = 32'h434B_0002;   // 0x434B_0001 up to release 2.0
 
   // A line as the host link sends it
   typedef struct packed {
