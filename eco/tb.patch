diff -ruN a/tb/chipkill_slice_tb.sv b/tb/chipkill_slice_tb.sv
--- a/tb/chipkill_slice_tb.sv
+++ b/tb/chipkill_slice_tb.sv
@@ -1494,14 +1494,22 @@
     bit [11:0] addr;
     bit [31:0] data;
     bit [2:0]  size;
+    bit [1:0]  trans;              // NONSEQ or SEQ
+    bit        late;               // after a transfer of ours, wait for its last cycle
   } ahb_request_t;
 
   int fab_edge = 0;
   ahb_request_t ahb_queue [$];
   bit [31:0] ahb_result [int];
+  bit [1:0]  ahb_response [int];   // ahb_hresp in the second and the first cycle of the data phase
+  ahb_request_t ahb_sent [int];
   int ahb_issued = 0;
   int ahb_completed = 0;
   bit ahb_noise = 1'b0;            // idle transfers, other slaves and their wait states
+  bit ahb_cancel_after_error = 1'b0;  // an ERROR response's first cycle turns our next address phase to IDLE
+  int ahb_cancelled = 0;
+  bit ahb_busy_trans = 1'b0;       // the noise's idle transfers to this slave are BUSY at times
+  bit fab_reset_offers = 1'b0;     // address phases to this slave while rst_fab_n is low
   int ahb_start_edge = 0;          // no address phase before this fabric edge
   bit ahb_checks_on = 1'b0;
 
@@ -1511,16 +1519,28 @@
   bit data_active = 1'b0;          // our data phase is on the bus in this cycle
   ahb_request_t data_request;
   int data_cycle = 0;
+  bit data_first_hresp = 1'b0;
   bit other_data_active = 1'b0;
   bit hready_other = 1'b1;
   bit previous_hready = 1'b1;
+  bit previous_hresp = 1'b0;
   bit [31:0] previous_hrdata = '0;
 
-  // Probe after each release of rst_fab_n: a read of ID in every cycle until one is accepted
+  // Probe after each release of rst_fab_n: one transfer offered in every cycle until one is
+  // accepted, a read of ID unless a test sets another
   bit probe_on = 1'b0;
   bit probe_waited = 1'b0;         // the accepted probe had its wait state
   int probe_release_edge = 0;      // last fabric edge before rst_fab_n rose
   int probe_sample_edge = -1;      // edge that samples the last probe's address phase
+  bit [11:0] probe_addr = REG_ID;
+  bit probe_write = 1'b0;
+  bit [31:0] probe_data = '0;
+  bit [2:0] probe_size = 3'd2;
+  bit probe_first_hresp = 1'b0;
+  int probe_count = 0;             // probes completed
+  int probe_accept_edge = -1;      // edge, after the release, that sampled the accepted probe
+  bit [1:0] probe_response = '0;
+  bit [31:0] probe_rdata = '0;
 
   assign ahb_hready = (data_active || probe_on) ? ahb_hreadyout : hready_other;
 
@@ -1537,13 +1557,20 @@
   // accepted, and one sampled at an earlier edge is not.
   function automatic void probe_step();
     int first_edge;
+    bit [31:0] expected;
     first_edge = probe_release_edge + 4;
     ahb_hsel = 1'b0;
     ahb_htrans = 2'b00;
+    ahb_hwdata = probe_data;
     if (probe_waited) begin
+      probe_response = {ahb_hresp, probe_first_hresp};
+      probe_rdata = ahb_hrdata;
+      probe_count++;
+      expected = ahb_read_value(probe_addr, 1'b0, LANES == 8, '0);
       if (!ahb_hreadyout) fail("more than one wait state on the first transfer after rst_fab_n rose");
-      else if (ahb_hrdata != ID_VALUE)
-        fail($sformatf("ID reads 0x%08h in the first transfer after rst_fab_n rose", ahb_hrdata));
+      else if (!probe_write && ahb_hrdata != expected)
+        fail($sformatf("0x%03h reads 0x%08h in the first transfer after rst_fab_n rose, 0x%08h expected",
+                       probe_addr, ahb_hrdata, expected));
       probe_on = 1'b0;
       ahb_start_edge = fab_edge;
       return;
@@ -1554,6 +1581,8 @@
           fail($sformatf("AHB-Lite transfer accepted at fabric edge %0d after rst_fab_n rose, %0d edge(s) before the synchronizer releases the slave",
                          fab_edge - probe_release_edge, first_edge - fab_edge));
         probe_waited = 1'b1;
+        probe_first_hresp = ahb_hresp;
+        probe_accept_edge = fab_edge - probe_release_edge;
         return;
       end
       if (fab_edge >= first_edge) begin
@@ -1565,22 +1594,27 @@
     end
     ahb_hsel = 1'b1;
     ahb_htrans = 2'b10;
-    ahb_haddr = REG_ID;
-    ahb_hwrite = 1'b0;
-    ahb_hsize = 3'd2;
+    ahb_haddr = probe_addr;
+    ahb_hwrite = probe_write;
+    ahb_hsize = probe_size;
     probe_sample_edge = fab_edge + 1;
   endfunction
 
   function automatic void fab_step();
+    bit hold_off;
+    bit probe_ended;
+    probe_ended = 1'b0;
     if (probe_on && rst_fab_n) begin
       probe_step();
       if (probe_on) return;
+      probe_ended = 1'b1;
     end
 
     // transfers that ended at this edge
     if (previous_hready) begin
       if (data_active) begin
         if (!data_request.write) ahb_result[data_request.id] = previous_hrdata;
+        ahb_response[data_request.id] = {previous_hresp, data_first_hresp};
         ahb_completed = data_request.id + 1;
         data_active = 1'b0;
       end
@@ -1598,13 +1632,13 @@
     end else if (data_active) begin
       data_cycle++;
     end
+    if (data_active && data_cycle == 0) data_first_hresp = ahb_hresp;
 
-    // one wait state on every transfer, always OKAY
+    // one wait state on every transfer; the response itself is checked by the monitor below
     if (ahb_checks_on && rst_fab_n) begin
       if ($isunknown({ahb_hreadyout, ahb_hresp})) fail("unknown value on ahb_hreadyout or ahb_hresp");
       if (data_active && data_cycle == 1 && !data_request.write && $isunknown(ahb_hrdata))
         fail($sformatf("unknown read data from 0x%03h", data_request.addr));
-      if (ahb_hresp) fail("ahb_hresp is not OKAY");
       if (data_active && data_cycle == 0 && ahb_hreadyout)
         fail($sformatf("no wait state on the transfer to 0x%03h", data_request.addr));
       if (data_active && data_cycle == 1 && !ahb_hreadyout)
@@ -1612,27 +1646,44 @@
       if (!data_active && !ahb_hreadyout) fail("ahb_hreadyout low outside a data phase");
     end
 
+    // An ERROR response's first cycle lets the master cancel the address phase that it holds
+    // on the bus: it turns to IDLE in the second cycle and the request is offered again later.
+    hold_off = 1'b0;
+    if (ahb_cancel_after_error && rst_fab_n && addr_active && addr_ours && data_active && data_cycle == 1 &&
+        data_first_hresp) begin
+      ahb_queue.push_front(addr_request);
+      addr_active = 1'b0;
+      hold_off = 1'b1;
+      ahb_cancelled++;
+    end
+    // A late request first appears in the last cycle of our data phase
+    if (!addr_active && ahb_queue.size() > 0 && ahb_queue[0].late && data_active && data_cycle == 0)
+      hold_off = 1'b1;
+
     // next address phase
     if (!addr_active) begin
       ahb_hsel = 1'b0;
       ahb_htrans = 2'b00;
       ahb_haddr = 12'(fab_random(4096));
       ahb_hwrite = 1'(fab_random(2));
-      if (rst_fab_n && fab_edge >= ahb_start_edge && ahb_queue.size() > 0 &&
+      if (rst_fab_n && fab_edge >= ahb_start_edge && ahb_queue.size() > 0 && !hold_off &&
           !(ahb_noise && fab_random(3) == 0)) begin
         addr_request = ahb_queue.pop_front();
         addr_active = 1'b1;
         addr_ours = 1'b1;
         ahb_hsel = 1'b1;
-        ahb_htrans = 2'b10;
+        ahb_htrans = addr_request.trans;
         ahb_haddr = addr_request.addr;
         ahb_hwrite = addr_request.write;
         ahb_hsize = addr_request.size;
-      end else if (ahb_noise && rst_fab_n) begin
+      end else if (!rst_fab_n && fab_reset_offers) begin
+        ahb_hsel = 1'b1;            // offered to a slave in reset: never accepted
+        ahb_htrans = 2'b10;
+      end else if (ahb_noise && rst_fab_n && !hold_off) begin
         case (fab_random(3))
-          0: begin                 // idle transfer to this slave
+          0: begin                 // idle or busy transfer to this slave
             ahb_hsel = 1'b1;
-            ahb_htrans = 2'b00;
+            ahb_htrans = {1'b0, ahb_busy_trans && fab_random(2) == 0};
           end
           1: begin                 // a transfer to another slave
             addr_active = 1'b1;
@@ -1644,8 +1695,10 @@
       end
     end
     ahb_hwdata = (data_active && data_request.write) ? data_request.data : 32'(fab_random(1 << 30)) ^ 32'hDEAD_0000;
+    if (probe_ended && probe_write) ahb_hwdata = probe_data;   // the probe's write data, to the end of its data phase
     hready_other = other_data_active ? (fab_random(3) != 0) : 1'b1;
     previous_hready = data_active ? ahb_hreadyout : hready_other;
+    previous_hresp = ahb_hresp;
     previous_hrdata = ahb_hrdata;
   endfunction
 
@@ -1658,30 +1711,170 @@
     end
   end
 
-  function automatic int ahb_issue(bit write, bit [11:0] addr, bit [31:0] data);
+  // AHB-LITE RESPONSE MONITOR
+  // Watches the bus in the middle of every fabric cycle, from time 0 on, and follows each
+  // transfer that the slave accepts. The model says which transfers are disallowed. In the
+  // data phase of a disallowed transfer ahb_hresp is high in both cycles, with ahb_hreadyout low
+  // in the first and high in the second, and the read data are zero; in every other cycle
+  // ahb_hresp is low. Once rst_fab_n falls, the slave goes on as usual up to the second edge
+  // (the first in the test_mode run), and from that edge on ahb_hreadyout is high and ahb_hresp
+  // low. No transfer is accepted before the fourth edge after rst_fab_n rises.
+  bit mon_reset = 1'b1;            // rst_fab_n was low at the last look
+  bit mon_fall_seen = 1'b0;        // the last reset began with a fall that the monitor saw
+  int mon_reset_cycle = 0;         // cycle in which rst_fab_n last fell
+  bit mon_first_error = 1'b0;      // the last cycle judged was the first cycle of an ERROR response
+  bit mon_second_error = 1'b0;     // the last cycle judged was the second cycle of an ERROR response
+  int mon_cut_first = 0;           // ERROR responses that the reset cut after their first cycle
+  int mon_whole_before_reset = 0;  // ERROR responses that ended whole as the reset took effect
+  int mon_release_edge = 1 << 30;  // last edge before rst_fab_n last rose
+  bit mon_data = 1'b0;             // a data phase of this slave is on the bus
+  int mon_index = 0;               // its cycle
+  bit [11:0] mon_addr;
+  bit mon_write;
+  bit mon_error;
+  int mon_error_transfers = 0;
+  int mon_okay_transfers = 0;
+  int mon_error_cycles = 0;
+
+  function automatic string choose(bit condition, string when_true, string when_false);
+    return condition ? when_true : when_false;
+  endfunction
+
+  function automatic string direction(bit write);
+    return choose(write, "write", "read");
+  endfunction
+
+  function automatic string mon_transfer();
+    return $sformatf("%s of 0x%03h", direction(mon_write), mon_addr);
+  endfunction
+
+  function automatic void monitor_step();
+    bit accept;
+    int reset_lag;
+    reset_lag = test_clock_only ? 1 : 2;
+    if (!rst_fab_n) begin
+      if (!mon_reset) begin
+        mon_reset_cycle = fab_edge;
+        mon_fall_seen = 1'b1;
+      end
+      mon_reset = 1'b1;
+      if (!mon_fall_seen || fab_edge >= mon_reset_cycle + reset_lag) begin
+        if (mon_fall_seen && fab_edge == mon_reset_cycle + reset_lag) begin
+          if (mon_first_error) mon_cut_first++;
+          if (mon_second_error) mon_whole_before_reset++;
+        end
+        mon_data = 1'b0;
+        mon_first_error = 1'b0;
+        mon_second_error = 1'b0;
+        if (fab_edge >= mon_reset_cycle + reset_lag && (ahb_hresp !== 1'b0 || ahb_hreadyout !== 1'b1))
+          fail($sformatf("ahb_hreadyout %b, ahb_hresp %b in fabric cycle %0d after rst_fab_n fell (1 and 0 expected)",
+                         ahb_hreadyout, ahb_hresp, fab_edge - mon_reset_cycle));
+        return;
+      end
+    end else begin
+      if (mon_reset) mon_release_edge = fab_edge;
+      mon_reset = 1'b0;
+      mon_fall_seen = 1'b0;
+    end
+
+    // this cycle, also in the cycles between the fall of rst_fab_n and the edge that resets the slave
+    mon_first_error = mon_data && mon_index == 0 && mon_error;
+    mon_second_error = mon_data && mon_index == 1 && mon_error;
+    if (fab_edge >= mon_reset_cycle + 2 || mon_fall_seen) begin
+      if (mon_data && mon_index == 0) begin
+        if (ahb_hresp !== mon_error || ahb_hreadyout !== 1'b0)
+          fail($sformatf("first data-phase cycle of the %s (%s): ahb_hresp %b, ahb_hreadyout %b, expected %b and 0",
+                         mon_transfer(), choose(mon_error, "disallowed", "allowed"), ahb_hresp, ahb_hreadyout, mon_error));
+      end else if (mon_data && mon_index == 1) begin
+        if (ahb_hresp !== mon_error || ahb_hreadyout !== 1'b1)
+          fail($sformatf("second data-phase cycle of the %s (%s): ahb_hresp %b, ahb_hreadyout %b, expected %b and 1",
+                         mon_transfer(), choose(mon_error, "disallowed", "allowed"), ahb_hresp, ahb_hreadyout, mon_error));
+        if (mon_error && !mon_write && ahb_hrdata !== 32'h0)
+          fail($sformatf("disallowed %s returns 0x%08h, zero expected", mon_transfer(), ahb_hrdata));
+      end else if (ahb_hresp !== 1'b0) begin
+        fail($sformatf("ahb_hresp high in fabric cycle %0d, outside the data phase of a disallowed transfer%s",
+                       fab_edge, mon_data ? $sformatf(" (%0d cycles into the %s)", mon_index, mon_transfer()) : ""));
+      end
+      if (ahb_hresp === 1'b1) mon_error_cycles++;
+    end
+
+    // the next edge
+    // The slave's own wait state holds its data phase, also where the bench has already
+    // abandoned the transfer to a fabric reset.
+    if (mon_data && !(ahb_hready && ahb_hreadyout) && mon_index < 2) begin
+      mon_index++;
+    end else begin
+      accept = ahb_hready && ahb_hsel && ahb_htrans[1] && fab_edge + 1 >= mon_release_edge + 4 &&
+               !(mon_reset && fab_edge + 1 >= mon_reset_cycle + reset_lag);
+      mon_data = accept;
+      mon_index = 0;
+      if (accept) begin
+        mon_addr = ahb_haddr;
+        mon_write = ahb_hwrite;
+        mon_error = !ahb_allowed(ahb_haddr, ahb_hwrite);
+        if (mon_error) mon_error_transfers++;
+        else mon_okay_transfers++;
+      end
+    end
+  endfunction
+
+  initial forever begin
+    @(negedge clk_fab);
+    #(DRIVE_DELAY / 2.0);
+    monitor_step();
+  end
+
+  function automatic int ahb_issue_full(bit write, bit [11:0] addr, bit [31:0] data, bit [2:0] size,
+                                        bit [1:0] trans, bit late);
     ahb_request_t request;
     request.id = ahb_issued++;
     request.write = write;
     request.addr = addr;
     request.data = data;
-    request.size = ahb_noise ? 3'(fab_random(3)) : 3'd2;
+    request.size = size;
+    request.trans = trans;
+    request.late = late;
     ahb_queue.push_back(request);
+    ahb_sent[request.id] = request;
     return request.id;
   endfunction
 
+  function automatic int ahb_issue(bit write, bit [11:0] addr, bit [31:0] data);
+    return ahb_issue_full(write, addr, data, ahb_noise ? 3'(fab_random(3)) : 3'd2, 2'b10, 1'b0);
+  endfunction
+
   task automatic ahb_wait(int id);
     int guard;
     guard = 0;
     while (ahb_completed <= id) begin
       @(posedge clk_fab);
       guard++;
-      if (guard > 200) begin
+      if (guard > 200 + 8 * (id - ahb_completed)) begin
         fail($sformatf("AHB-Lite transfer %0d never completed", id));
         return;
       end
     end
   endtask
 
+  // The response of a transfer of ours: both data-phase cycles ERROR or both OKAY, as the test
+  // states; the model must agree with the test
+  function automatic void expect_response(int id, bit error, string where);
+    string what;
+    if (!ahb_sent.exists(id)) begin
+      fail($sformatf("%s: bench: no transfer %0d", where, id));
+      return;
+    end
+    what = $sformatf("%s of 0x%03h (size %0d)", direction(ahb_sent[id].write), ahb_sent[id].addr,
+                     ahb_sent[id].size);
+    if (ahb_allowed(ahb_sent[id].addr, ahb_sent[id].write) == error)
+      fail($sformatf("%s: bench: the model calls the %s %s", where, what, choose(error, "allowed", "disallowed")));
+    if (!ahb_response.exists(id))
+      fail($sformatf("%s: the %s did not complete", where, what));
+    else if (ahb_response[id] != {error, error})
+      fail($sformatf("%s: the %s got ahb_hresp %b in its first cycle and %b in its second, %s expected",
+                     where, what, ahb_response[id][0], ahb_response[id][1], choose(error, "ERROR", "OKAY")));
+  endfunction
+
   task automatic ahb_read(bit [11:0] addr, output bit [31:0] data);
     int id;
     id = ahb_issue(1'b0, addr, '0);
@@ -2013,7 +2206,27 @@
   task automatic reset_fab(int cycles);
     @(posedge clk_fab);
     #(RESET_DELAY);
+    reset_fab_now(cycles);
+  endtask
+
+  // Assert the fabric reset at once, in the middle of whatever is on the bus; it must not fall
+  // within DRIVE_DELAY of a fabric edge. The transfers in their address or data phase are
+  // abandoned and listed in fab_abandoned.
+  int fab_abandoned [$];
+
+  // Assert the fabric reset while an address phase of ours is on the bus, and keep it there up to
+  // the next edge, at which the slave, not yet in reset, takes it.
+  task automatic reset_fab_behind_address(int cycles);
+    rst_fab_n = 1'b0;
+    @(posedge clk_fab);
+    #(DRIVE_DELAY * 2.0);
+    reset_fab_now(cycles - 1);
+  endtask
+
+  task automatic reset_fab_now(int cycles);
     rst_fab_n = 1'b0;
+    if (data_active) fab_abandoned.push_back(data_request.id);
+    if (addr_active && addr_ours) fab_abandoned.push_back(addr_request.id);
     probe_on = 1'b0;
     addr_active = 1'b0;
     data_active = 1'b0;
diff -ruN a/tb/chipkill_slice_tests.svh b/tb/chipkill_slice_tests.svh
--- a/tb/chipkill_slice_tests.svh
+++ b/tb/chipkill_slice_tests.svh
@@ -719,13 +719,22 @@
     if (value != ID_VALUE) fail($sformatf("ID reads 0x%08h", value));
     ahb_read(REG_STATUS, value);
     if (value != {30'b0, LANES == 8, 1'b0}) fail($sformatf("STATUS reads 0x%08h", value));
+    // release 1.1: unmapped words and writes of read-only registers get the ERROR response
     foreach (unmapped[i]) begin
-      ahb_write(unmapped[i], 32'hFFFF_FFFF);
-      ahb_read(unmapped[i], value);
+      ids[0] = ahb_issue(1'b1, unmapped[i], 32'hFFFF_FFFF);
+      ahb_wait(ids[0]);
+      expect_response(ids[0], 1'b1, "unmapped write");
+      ids[1] = ahb_issue(1'b0, unmapped[i], 0);
+      ahb_wait(ids[1]);
+      expect_response(ids[1], 1'b1, "unmapped read");
+      value = ahb_result[ids[1]];
       if (value != 0) fail($sformatf("unmapped 0x%03h reads 0x%08h", unmapped[i], value));
     end
-    ahb_write(REG_ID, 32'h0);
-    ahb_write(REG_COUNTERS, 32'h1234);
+    ids[0] = ahb_issue(1'b1, REG_ID, 32'h0);
+    ids[1] = ahb_issue(1'b1, REG_COUNTERS, 32'h1234);
+    ahb_wait(ids[1]);
+    expect_response(ids[0], 1'b1, "write of ID");
+    expect_response(ids[1], 1'b1, "write of a counter");
     ahb_read(REG_ID, value);
     if (value != ID_VALUE) fail("a write changed ID");
     ahb_read(REG_COUNTERS, value);
@@ -774,6 +783,8 @@
     ids[1] = ahb_issue(1'b1, REG_CONTROL, 32'h2);
     ahb_wait(ids[1]);
     ahb_noise = 1'b1;
+    expect_response(ids[0], 1'b0, "write of CONTROL");
+    expect_response(ids[1], 1'b0, "write of CONTROL while BUSY");
     wait_not_busy("busy write");
     for (int i = 0; i < COUNTERS; i++) begin
       ahb_read(REG_COUNTERS + 12'(4 * i), value);
@@ -898,6 +909,423 @@
     check_counters("reading back");
   endtask
 
+  // AHB-LITE ERROR RESPONSE (release 1.1)
+  // A transfer that no register serves gets the ERROR response in both cycles of its data
+  // phase, changes no register, starts no command and reads as zero. These are the disallowed
+  // transfers: a read or write of a word that holds no register, a write of ID, STATUS or a
+  // counter, and a read of CONTROL. The monitor checks every cycle's response with the model;
+  // the test states its own expectation of each transfer and checks that the model agrees.
+  typedef struct {
+    int        id;
+    bit        error;              // the ERROR response is expected
+    bit        check_data;         // a read whose data are expected
+    bit [31:0] data;
+  } ahb_expect_t;
+  ahb_expect_t ahb_expects [$];
+
+  // The register map as the specification lists it, for the test's own expectations
+  function automatic bit map_register(bit [11:0] addr);
+    bit [11:0] word;
+    word = {addr[11:2], 2'b00};
+    return word == REG_ID || word == REG_CONTROL || word == REG_STATUS ||
+           (word >= REG_COUNTERS && word < REG_COUNTERS + 4 * COUNTERS);
+  endfunction
+
+  function automatic bit map_disallowed(bit [11:0] addr, bit write);
+    bit [11:0] word;
+    word = {addr[11:2], 2'b00};
+    if (!map_register(addr)) return 1'b1;
+    return (word == REG_CONTROL) ? !write : write;
+  endfunction
+
+  // Queue a transfer and what the test expects of it
+  function automatic void expect_transfer(bit write, bit [11:0] addr, bit [31:0] wdata, bit [2:0] size,
+                                          bit [1:0] trans, bit late, bit error, bit check_data,
+                                          bit [31:0] rdata);
+    ahb_expect_t entry;
+    entry.id = ahb_issue_full(write, addr, wdata, size, trans, late);
+    entry.error = error;
+    entry.check_data = check_data && !write;
+    entry.data = error ? 32'h0 : rdata;
+    ahb_expects.push_back(entry);
+  endfunction
+
+  // Wait for the queued transfers and check each one's response and read data. Transfers that
+  // a fabric reset abandoned are not checked.
+  task automatic check_transfers(string where);
+    bit abandoned;
+    if (ahb_expects.size() == 0) return;
+    ahb_wait(ahb_expects[ahb_expects.size() - 1].id);
+    foreach (ahb_expects[i]) begin
+      abandoned = 1'b0;
+      foreach (fab_abandoned[j]) if (fab_abandoned[j] == ahb_expects[i].id) abandoned = 1'b1;
+      if (abandoned) continue;
+      expect_response(ahb_expects[i].id, ahb_expects[i].error, where);
+      if (ahb_expects[i].check_data && ahb_result.exists(ahb_expects[i].id) &&
+          ahb_result[ahb_expects[i].id] != ahb_expects[i].data)
+        fail($sformatf("%s: read of 0x%03h returns 0x%08h, 0x%08h expected", where,
+                       ahb_sent[ahb_expects[i].id].addr, ahb_result[ahb_expects[i].id], ahb_expects[i].data));
+    end
+    ahb_expects.delete();
+  endtask
+
+  // Every register that can be read, read back: ID, STATUS with BUSY low, and the counter
+  // registers as given
+  task automatic check_register_file(bit [31:0] held [COUNTERS], string where);
+    expect_transfer(1'b0, REG_ID, '0, 3'd2, 2'b10, 1'b0, 1'b0, 1'b1, ID_VALUE);
+    expect_transfer(1'b0, REG_STATUS, '0, 3'd2, 2'b10, 1'b0, 1'b0, 1'b1, {30'b0, LANES == 8, 1'b0});
+    for (int i = 0; i < COUNTERS; i++)
+      expect_transfer(1'b0, REG_COUNTERS + 12'(4 * i), '0, 3'd2, 2'b10, 1'b0, 1'b0, 1'b1, held[i]);
+    expect_transfer(1'b0, REG_CONTROL, '0, 3'd2, 2'b10, 1'b0, 1'b1, 1'b1, '0);
+    check_transfers(where);
+  endtask
+
+  // Wait until a data phase of ours is in the given cycle, of a transfer allowed or not
+  task automatic wait_data_phase(int cycle, bit error, string where);
+    int guard;
+    for (guard = 0; guard < 400; guard++) begin
+      @(posedge clk_fab);
+      #(DRIVE_DELAY * 2.0);
+      if (rst_fab_n && data_active && data_cycle == cycle &&
+          ahb_allowed(data_request.addr, data_request.write) != error) return;
+    end
+    fail($sformatf("%s: bench: no data phase to cut", where));
+  endtask
+
+  // Wait until an address phase of ours is on the bus and the slave takes it at the next edge
+  task automatic wait_address_phase(bit error, string where);
+    for (int guard = 0; guard < 400; guard++) begin
+      @(posedge clk_fab);
+      #(DRIVE_DELAY * 2.0);
+      if (rst_fab_n && addr_active && addr_ours && ahb_hready &&
+          ahb_allowed(addr_request.addr, addr_request.write) != error) return;
+    end
+    fail($sformatf("%s: bench: no address phase to cut", where));
+  endtask
+
+  // Wait for the second cycle of an ERROR response while the next address phase of ours is on
+  // the bus, so that the slave takes it at the next edge
+  task automatic wait_error_with_next(string where);
+    for (int guard = 0; guard < 400; guard++) begin
+      @(posedge clk_fab);
+      #(DRIVE_DELAY * 2.0);
+      if (rst_fab_n && data_active && data_cycle == 1 && !ahb_allowed(data_request.addr, data_request.write) &&
+          addr_active && addr_ours && ahb_hready) return;
+    end
+    fail($sformatf("%s: bench: no second ERROR cycle with an address phase behind it", where));
+  endtask
+
+  // A fabric reset whose first accepted transfer is the given one
+  task automatic reset_with_probe(bit write, bit [11:0] addr, bit [31:0] data, bit [2:0] size,
+                                  bit error, int cycles, string where);
+    int count;
+    int guard;
+    count = probe_count;
+    probe_addr = addr;
+    probe_write = write;
+    probe_data = data;
+    probe_size = size;
+    fab_reset_offers = 1'b1;
+    reset_fab(cycles);
+    fab_reset_offers = 1'b0;
+    for (guard = 0; probe_count == count && guard < 40; guard++) fab_cycles(1);
+    if (probe_count == count) fail($sformatf("%s: the first transfer never completed", where));
+    else begin
+      if (probe_accept_edge != 4)
+        fail($sformatf("%s: the first transfer was accepted at edge %0d after the release, not 4", where,
+                       probe_accept_edge));
+      if (probe_response != {error, error})
+        fail($sformatf("%s: the first transfer got ahb_hresp %b in its first cycle and %b in its second, %s expected",
+                       where, probe_response[0], probe_response[1], choose(error, "ERROR", "OKAY")));
+      if (ahb_allowed(addr, write) == error) fail($sformatf("%s: bench: the model disagrees", where));
+    end
+    probe_addr = REG_ID;
+    probe_write = 1'b0;
+    probe_data = '0;
+    probe_size = 3'd2;
+  endtask
+
+  task automatic test_errors();
+    bit [31:0] status_idle;
+    bit [31:0] status_busy;
+    bit [31:0] held [COUNTERS];
+    bit [31:0] zero [COUNTERS];
+    bit [11:0] registers [$];
+    bit [11:0] words [$];
+    bit [11:0] address;
+    bit [31:0] data_values [5] = '{32'hFFFF_FFFF, 32'h0000_0003, 32'h0000_0001, 32'h0000_0002, 32'hA5A5_5A5A};
+    bit found;
+    bit error;
+    bit write;
+    int changed;
+    int k;
+    int pick;
+    int cut_before;
+
+    status_idle = {30'b0, LANES == 8, 1'b0};
+    status_busy = {30'b0, LANES == 8, 1'b1};
+    registers = '{REG_ID, REG_CONTROL, REG_STATUS};
+    for (int i = 0; i < COUNTERS; i++) registers.push_back(REG_COUNTERS + 12'(4 * i));
+    for (int i = 0; i < COUNTERS; i++) zero[i] = '0;
+
+    // Words that hold no register: one in each gap of the map, the top of the window, and each
+    // word that differs from a register's in one address bit
+    words = '{12'h00C, 12'h010, 12'h03C, 12'h068, 12'h06C, 12'h080, 12'h100, 12'hFFC};
+    foreach (registers[r])
+      for (int b = 2; b < 12; b++) begin
+        address = registers[r] ^ (12'h1 << b);
+        found = map_register(address);
+        foreach (words[w]) if (words[w] == address) found = 1'b1;
+        if (!found) words.push_back(address);
+      end
+
+    // counts in the counter registers, and other counts behind them on the core side, so that a
+    // snapshot or a clear would show
+    failed_device[0] = 2;
+    failed_device[1] = 7;
+    mixed_settings();
+    traffic(1'b1, 1'b1);
+    core_cycles(250);
+    drain("counts");
+    check_counters("counts");
+    for (int i = 0; i < COUNTERS; i++) held[i] = 32'(expected_count[i]);
+    traffic(1'b1, 1'b1);
+    core_cycles(150);
+    drain("more counts");
+    changed = 0;
+    for (int i = 0; i < COUNTERS; i++) if (held[i] != 32'(expected_count[i])) changed++;
+    if (changed < 2) fail($sformatf("bench: only %0d counters moved after the snapshot", changed));
+
+    // 1. Each word that holds no register, written and read, with the low address bits and the
+    // size varied; STATUS is read right behind every write
+    k = 0;
+    foreach (words[w]) begin
+      address = words[w] | 12'(k % 4);
+      expect_transfer(1'b1, address, data_values[k % 5], 3'(k % 8), {1'b1, k[1]}, 1'b0, 1'b1, 1'b0, '0);
+      expect_transfer(1'b0, REG_STATUS, '0, 3'd2, 2'b10, 1'b0, 1'b0, 1'b1, status_idle);
+      expect_transfer(1'b0, words[w] | 12'((k + 1) % 4), '0, 3'((k + 3) % 8), {1'b1, k[2]}, 1'b0, 1'b1, 1'b1, '0);
+      k++;
+      if (w % 16 == 15) check_transfers("words that hold no register");
+    end
+    check_transfers("words that hold no register");
+
+    // 2. A write of ID, STATUS and each counter, which read back unchanged; a read of CONTROL
+    foreach (registers[r]) begin
+      if (registers[r] == REG_CONTROL) continue;
+      expect_transfer(1'b1, registers[r] | 12'(k % 4), data_values[k % 5], 3'(k % 8), 2'b10, 1'b0, 1'b1, 1'b0, '0);
+      expect_transfer(1'b0, REG_STATUS, '0, 3'd2, 2'b10, 1'b0, 1'b0, 1'b1, status_idle);
+      k++;
+    end
+    for (int low = 0; low < 4; low++)
+      for (int size = 0; size < 8; size += 3)
+        expect_transfer(1'b0, REG_CONTROL | 12'(low), '0, 3'(size), {1'b1, low[0]}, 1'b0, 1'b1, 1'b1, '0);
+    check_transfers("writes of read-only registers and reads of CONTROL");
+
+    // allowed reads with the low address bits and the size varied
+    for (int low = 0; low < 4; low++) begin
+      expect_transfer(1'b0, REG_ID | 12'(low), '0, 3'(low), 2'b10, 1'b0, 1'b0, 1'b1, ID_VALUE);
+      expect_transfer(1'b0, REG_STATUS | 12'(low), '0, 3'(7 - low), 2'b11, 1'b0, 1'b0, 1'b1, status_idle);
+      for (int i = low; i < COUNTERS; i += 4)
+        expect_transfer(1'b0, (REG_COUNTERS + 12'(4 * i)) | 12'(low), '0, 3'(low + i), 2'b10, 1'b0, 1'b0, 1'b1,
+                        held[i]);
+    end
+    check_transfers("reads with the low address bits set");
+
+    // every register as it was, and no command started: the core side's counters kept their counts
+    check_register_file(held, "after the disallowed transfers");
+    check_counters("after the disallowed transfers");
+    for (int i = 0; i < COUNTERS; i++) held[i] = 32'(expected_count[i]);
+
+    // 3. An ERROR transfer followed at once by an allowed one and the reverse, with the next
+    // address phase on the bus in both ERROR cycles or in the second alone
+    for (int late = 0; late < 2; late++) begin
+      expect_transfer(1'b0, 12'h00C, '0, 3'd2, 2'b10, 1'b0, 1'b1, 1'b1, '0);
+      expect_transfer(1'b0, REG_ID, '0, 3'd2, 2'b10, late[0], 1'b0, 1'b1, ID_VALUE);
+      expect_transfer(1'b0, REG_COUNTERS + 4 * CNT_CORRECTED0, '0, 3'd2, 2'b11, late[0], 1'b0, 1'b1,
+                      held[CNT_CORRECTED0]);
+      expect_transfer(1'b0, REG_CONTROL, '0, 3'd2, 2'b10, late[0], 1'b1, 1'b1, '0);
+      expect_transfer(1'b1, REG_STATUS, 32'h3, 3'd2, 2'b10, late[0], 1'b1, 1'b0, '0);
+      expect_transfer(1'b0, REG_COUNTERS + 4 * CNT_CORRECTED1, '0, 3'd0, 2'b10, late[0], 1'b0, 1'b1,
+                      held[CNT_CORRECTED1]);
+      expect_transfer(1'b1, REG_COUNTERS + 4 * CNT_LOST_LINES, 32'hFFFF, 3'd1, 2'b10, late[0], 1'b1, 1'b0, '0);
+      expect_transfer(1'b0, REG_COUNTERS + 4 * CNT_LOST_LINES, '0, 3'd2, 2'b10, late[0], 1'b0, 1'b1,
+                      held[CNT_LOST_LINES]);
+      expect_transfer(1'b1, 12'hFFC, 32'h3, 3'd2, 2'b10, late[0], 1'b1, 1'b0, '0);
+      expect_transfer(1'b0, 12'hFFC, '0, 3'd2, 2'b10, late[0], 1'b1, 1'b1, '0);
+      expect_transfer(1'b0, REG_STATUS, '0, 3'd2, 2'b10, late[0], 1'b0, 1'b1, status_idle);
+      check_transfers(late ? "back to back, placed in the second ERROR cycle" : "back to back");
+
+      // an allowed write of CONTROL right behind an ERROR starts its snapshot, and one right
+      // before an ERROR is not disturbed by it: the counter registers take the new counts
+      traffic(1'b1, 1'b1);
+      core_cycles(80);
+      drain("counts before a snapshot between ERROR transfers");
+      expect_transfer(1'b1, 12'h804, 32'h3, 3'd2, 2'b10, 1'b0, 1'b1, 1'b0, '0);
+      expect_transfer(1'b1, REG_CONTROL | 12'h3, 32'h1, 3'd0, 2'b10, late[0], 1'b0, 1'b0, '0);
+      expect_transfer(1'b0, REG_STATUS, '0, 3'd2, 2'b10, 1'b0, 1'b0, 1'b1, status_busy);
+      expect_transfer(1'b1, REG_ID, 32'h2, 3'd2, 2'b10, late[0], 1'b1, 1'b0, '0);
+      expect_transfer(1'b0, REG_CONTROL, '0, 3'd2, 2'b10, late[0], 1'b1, 1'b1, '0);
+      check_transfers("a write of CONTROL between two ERROR transfers");
+      wait_not_busy("a snapshot between two ERROR transfers");
+      for (int i = 0; i < COUNTERS; i++) held[i] = 32'(expected_count[i]);
+      check_register_file(held, "after a snapshot between two ERROR transfers");
+    end
+
+    // 4. A counter read two transfers behind a snapshot command returns the last snapshot: the
+    // core side has copied its counts by then, but the new snapshot reaches the counter
+    // registers only after the acknowledge has crossed back through the synchronizer
+    traffic(1'b1, 1'b1);
+    core_cycles(100);
+    drain("counts before a snapshot");
+    pick = -1;
+    for (int i = COUNTERS - 1; i >= 0; i--) if (held[i] != 32'(expected_count[i])) pick = i;
+    if (pick < 0) fail("bench: no counter moved before the snapshot");
+    else begin
+      expect_transfer(1'b1, REG_CONTROL, 32'h1, 3'd2, 2'b10, 1'b0, 1'b0, 1'b0, '0);
+      expect_transfer(1'b0, REG_STATUS, '0, 3'd2, 2'b10, 1'b0, 1'b0, 1'b1, status_busy);
+      expect_transfer(1'b0, REG_COUNTERS + 12'(4 * pick), '0, 3'd2, 2'b10, 1'b0, 1'b0, 1'b1, held[pick]);
+      check_transfers("a counter read two transfers behind a snapshot command");
+    end
+    wait_not_busy("a snapshot with a counter read behind it");
+    for (int i = 0; i < COUNTERS; i++) held[i] = 32'(expected_count[i]);
+    check_register_file(held, "after a snapshot with a counter read behind it");
+
+    // A write of CONTROL while BUSY is answered OKAY and ignored, and disallowed transfers
+    // while BUSY change nothing
+    traffic(1'b1, 1'b1);
+    core_cycles(100);
+    drain("counts before a busy write");
+    expect_transfer(1'b1, REG_CONTROL, 32'h1, 3'd2, 2'b10, 1'b0, 1'b0, 1'b0, '0);
+    expect_transfer(1'b1, REG_CONTROL, 32'h2, 3'd2, 2'b10, 1'b0, 1'b0, 1'b0, '0);
+    expect_transfer(1'b1, REG_CONTROL, 32'h3, 3'd1, 2'b11, 1'b0, 1'b0, 1'b0, '0);
+    expect_transfer(1'b0, REG_STATUS, '0, 3'd2, 2'b10, 1'b0, 1'b0, 1'b1, status_busy);
+    expect_transfer(1'b1, 12'h044 ^ 12'h400, 32'h3, 3'd2, 2'b10, 1'b0, 1'b1, 1'b0, '0);
+    expect_transfer(1'b0, REG_CONTROL, '0, 3'd2, 2'b10, 1'b0, 1'b1, 1'b1, '0);
+    expect_transfer(1'b1, REG_STATUS, 32'h0, 3'd2, 2'b10, 1'b0, 1'b1, 1'b0, '0);
+    check_transfers("CONTROL written while BUSY");
+    wait_not_busy("CONTROL written while BUSY");
+    for (int i = 0; i < COUNTERS; i++) held[i] = 32'(expected_count[i]);
+    check_register_file(held, "after CONTROL written while BUSY");
+    check_counters("after CONTROL written while BUSY");
+
+    // 5. The master turns its next address phase to IDLE in the first ERROR cycle and offers it
+    // again later; other masters, idle and busy transfers share the bus
+    ahb_noise = 1'b1;
+    ahb_busy_trans = 1'b1;
+    ahb_cancel_after_error = 1'b1;
+    // the rounds go on until one address phase was cancelled, since the other masters' random
+    // transfers can keep ours off the bus in an ERROR response's first cycle
+    for (int round = 0; round < 12 && (round < 3 || ahb_cancelled == 0); round++) begin
+      expect_transfer(1'b0, 12'h068, '0, 3'd2, 2'b10, 1'b0, 1'b1, 1'b1, '0);
+      expect_transfer(1'b1, REG_CONTROL, 32'h1, 3'd2, 2'b10, 1'b0, 1'b0, 1'b0, '0);
+      expect_transfer(1'b0, REG_STATUS, '0, 3'd2, 2'b10, 1'b0, 1'b0, 1'b0, '0);
+      expect_transfer(1'b1, REG_COUNTERS + 4 * CNT_BAD_SLOTS, 32'h2, 3'd2, 2'b10, 1'b0, 1'b1, 1'b0, '0);
+      expect_transfer(1'b0, REG_ID, '0, 3'd2, 2'b11, 1'b0, 1'b0, 1'b1, ID_VALUE);
+      check_transfers("transfers behind a cancelled address phase");
+      wait_not_busy("snapshots behind a cancelled address phase");
+    end
+    if (ahb_cancelled == 0) fail("bench: no address phase was cancelled after an ERROR response");
+    ahb_cancel_after_error = 1'b0;
+
+    // random transfers, allowed and not, as the model sees them
+    for (int i = 0; i < 60; i++) begin
+      pick = int'(fab_random(4));
+      write = 1'(fab_random(2));
+      case (pick)
+        0: address = words[fab_random(words.size())];
+        1: address = registers[fab_random(registers.size())];
+        default: address = 12'(fab_random(4096));
+      endcase
+      if (write && {address[11:2], 2'b00} == REG_CONTROL) write = 1'b0;
+      error = !ahb_allowed(address, write);
+      expect_transfer(write, address, data_values[i % 5], 3'(fab_random(8)), {1'b1, 1'(fab_random(2))},
+                      fab_random(3) == 0, error, 1'b0, '0);
+    end
+    check_transfers("random transfers");
+    check_register_file(held, "after random transfers");
+    ahb_noise = 1'b0;
+    ahb_busy_trans = 1'b0;
+
+    // 6. Fabric resets: a disallowed transfer is the first one accepted after each, while
+    // transfers are offered to the slave throughout the reset
+    reset_with_probe(1'b1, 12'hFFC | 12'h2, 32'h3, 3'd0, 1'b1, 20, "a write of 0xFFC first after the fabric reset");
+    check_register_file(zero, "after a fabric reset");
+    reset_with_probe(1'b0, REG_CONTROL | 12'h3, '0, 3'd0, 1'b1, 12, "a read of CONTROL first after the fabric reset");
+    check_register_file(zero, "after a second fabric reset");
+    reset_with_probe(1'b1, REG_STATUS, 32'h3, 3'd2, 1'b1, 9, "a write of STATUS first after the fabric reset");
+    reset_with_probe(1'b0, REG_STATUS | 12'h1, '0, 3'd1, 1'b0, 9, "a read of STATUS first after the fabric reset");
+    check_register_file(zero, "after a third fabric reset");
+    check_counters("after fabric resets");
+    for (int i = 0; i < COUNTERS; i++) held[i] = 32'(expected_count[i]);
+
+    // 7. Fabric resets in the middle of traffic: in each cycle of an ERROR response and of an
+    // OKAY one, with the transfers behind them carried on after the reset
+    for (int cut = 0; cut < 5; cut++) begin
+      ahb_noise = cut >= 3;
+      for (int i = 0; i < 8; i++) begin
+        expect_transfer(1'b0, REG_ID, '0, 3'd2, 2'b10, 1'b0, 1'b0, 1'b1, ID_VALUE);
+        expect_transfer(1'b0, words[(8 * cut + i) % words.size()], '0, 3'd2, 2'b10, 1'b0, 1'b1, 1'b1, '0);
+        expect_transfer(1'b1, REG_COUNTERS + 12'(4 * i), 32'h3, 3'd2, 2'b10, 1'b0, 1'b1, 1'b0, '0);
+        expect_transfer(1'b0, REG_STATUS, '0, 3'd2, 2'b10, 1'b0, 1'b0, 1'b1, status_idle);
+      end
+      // cut in the first and the second cycle of an ERROR response, and of an OKAY one
+      wait_data_phase(cut % 2, cut != 2 && cut != 3, "fabric reset in traffic");
+      #0.1;
+      reset_fab_now(6 + cut);
+      check_transfers("transfers around a fabric reset");
+    end
+    ahb_noise = 1'b0;
+
+    // 8. A disallowed transfer whose address phase is on the bus as rst_fab_n falls is taken at
+    // the next edge, before the reset reaches the slave, and its ERROR response is cut after the
+    // first cycle. Resets that fall in the first ERROR cycle (cuts 0 and 4 above) leave both
+    // cycles whole, and one in the second cycle (cut 1) ends with the response.
+    for (int round = 0; round < 3; round++) begin
+      expect_transfer(1'b0, REG_ID, '0, 3'd2, 2'b10, 1'b0, 1'b0, 1'b1, ID_VALUE);
+      expect_transfer(round[0], words[(5 * round) % words.size()], 32'h3, 3'd2, 2'b10, 1'b0, 1'b1, 1'b0, '0);
+      expect_transfer(1'b0, REG_STATUS, '0, 3'd2, 2'b10, 1'b0, 1'b0, 1'b1, status_idle);
+      wait_address_phase(1'b1, "fabric reset behind an address phase");
+      #0.1;
+      reset_fab_behind_address(7 + round);
+      check_transfers("a transfer taken as rst_fab_n falls");
+    end
+    if (mon_cut_first < 3 || mon_whole_before_reset < 2)
+      fail($sformatf("bench: %0d ERROR responses cut after the first cycle and %0d whole at a fabric reset",
+                     mon_cut_first, mon_whole_before_reset));
+    if (fab_abandoned.size() == 0) fail("bench: no transfer was abandoned to a fabric reset");
+
+    // 9. A fall of rst_fab_n in the second cycle of an ERROR response with the next transfer's
+    // address phase on the bus. The response ends whole, and the next transfer is taken at the
+    // next edge. Its own ERROR response is cut after the first cycle, and an allowed one ends
+    // as the reset reaches the slave.
+    for (int round = 0; round < 3; round++) begin
+      cut_before = mon_cut_first;
+      expect_transfer(round[0], words[(3 * round + 1) % words.size()], 32'h3, 3'd2, 2'b10, 1'b0, 1'b1, 1'b0, '0);
+      if (round < 2)
+        expect_transfer(!round[0], words[(3 * round + 2) % words.size()], 32'h3, 3'd2, 2'b10, 1'b0, 1'b1, 1'b0, '0);
+      else
+        expect_transfer(1'b0, REG_ID, '0, 3'd2, 2'b10, 1'b0, 1'b0, 1'b1, ID_VALUE);
+      expect_transfer(1'b0, REG_STATUS, '0, 3'd2, 2'b10, 1'b0, 1'b0, 1'b1, status_idle);
+      wait_error_with_next("fabric reset in the second ERROR cycle");
+      #0.1;
+      reset_fab_behind_address(8 + round);
+      check_transfers("a fabric reset in the second ERROR cycle with the next address phase on the bus");
+      if (mon_cut_first != cut_before + (round < 2 ? 1 : 0))
+        fail($sformatf("bench: %0d ERROR responses cut after the first cycle behind a reset in the second ERROR cycle, %0d expected",
+                       mon_cut_first - cut_before, round < 2 ? 1 : 0));
+    end
+    check_register_file(zero, "after fabric resets in traffic");
+
+    // the core side kept its counts through all of it
+    traffic(1'b1, 1'b1);
+    core_cycles(100);
+    drain("after the ERROR responses");
+    check_counters("after the ERROR responses");
+    note($sformatf("AHB-Lite transfers seen by the monitor: %0d allowed, %0d disallowed, %0d ERROR cycles, %0d cancelled, %0d cut by a reset",
+                   mon_okay_transfers, mon_error_transfers, mon_error_cycles, ahb_cancelled, mon_cut_first));
+    if (mon_error_transfers < 300) fail("bench: too few disallowed transfers");
+  endtask
+
   task automatic run_test();
     case (test_name)
       "workload":     test_workload();
@@ -911,8 +1339,10 @@
       "reset_core":   test_reset_core();
       "reset_link":   test_reset_link();
       "registers":    test_registers();
+      "errors":       test_errors();
       "parity":       test_parity();
       "test_mode":    test_test_mode();
       default:        fail($sformatf("unknown test %s", test_name));
     endcase
+    if (test_name != "errors" && $test$plusargs("errors")) test_errors();
   endtask
