diff -ruN a/rtl/ahb_registers.sv b/rtl/ahb_registers.sv
--- a/rtl/ahb_registers.sv	2026-12-23 15:55:11.562099438 +0000
+++ b/rtl/ahb_registers.sv	2026-12-23 15:55:11.567003568 +0000
@@ -20,7 +20,8 @@
   output logic         ahb_hreadyout,
   output logic         ahb_hresp,
   output logic         snapshot_req,
-  output logic [1:0]   snapshot_cmd
+  output logic [1:0]   snapshot_cmd,
+  output logic         snapshot_live   // no fabric reset since the command started
 );
 
   localparam int COUNTERS = 10;
@@ -128,15 +129,27 @@
                  && ahb_hwdata[1:0] != 2'b00;
 
   always_ff @(posedge clk) begin
-    if (!rst_n) begin
+    if (!rst_n)
       snapshot_req <= 1'b0;
-      snapshot_cmd <= 2'b00;
-    end else if (copy) begin
+    else if (copy)
       snapshot_req <= 1'b0;
-    end else if (start) begin
+    else if (start)
       snapshot_req <= 1'b1;
+  end
+
+  // The command has no reset, so it holds until the next command starts, through a fabric
+  // reset too. A reset clears snapshot_live instead, which the core side samples through a
+  // synchronizer as it takes the request, so that the command is carried out whole or not at all.
+  always_ff @(posedge clk) begin
+    if (start)
       snapshot_cmd <= ahb_hwdata[1:0];
-    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n)
+      snapshot_live <= 1'b0;
+    else if (start)
+      snapshot_live <= 1'b1;
   end
 
   // COUNTER REGISTERS
diff -ruN a/rtl/chipkill_slice.sv b/rtl/chipkill_slice.sv
--- a/rtl/chipkill_slice.sv	2026-12-23 15:55:11.561386311 +0000
+++ b/rtl/chipkill_slice.sv	2026-12-23 15:55:11.566871420 +0000
@@ -136,6 +136,7 @@
   logic [6:0]   rq_drain_gray;
   logic         link_ready;
   logic         link_open;
+  logic         egress_open;
   logic [7:0]   link_lost_lines;
   logic         core_ready;
   logic [6:0]   egress_lost_lines;
@@ -187,6 +188,7 @@
 
   logic         snapshot_req;
   logic [1:0]   snapshot_cmd;
+  logic         snapshot_live;
   logic         snapshot_ack;
   logic [159:0] snapshot_words;
 
@@ -213,7 +215,8 @@
     .wq_fill_gray      (wq_fill_gray),
     .link_ready        (link_ready),
     .link_lost_lines   (link_lost_lines),
-    .link_open         (link_open)
+    .link_open         (link_open),
+    .egress_open       (egress_open)
   );
 
   link_egress u_link_egress (
@@ -222,6 +225,7 @@
     .scan_en           (scan_en),
     .lnk_out_ready     (lnk_out_ready),
     .link_open         (link_open),
+    .egress_open       (egress_open),
     .rq_fill_gray      (rq_fill_gray),
     .rq_rd_row         (rq_rd_row),
     .rq_rd_poison      (rq_rd_poison),
@@ -370,6 +374,7 @@
     .lost_lines           (lost_lines),
     .snapshot_req         (snapshot_req),
     .snapshot_cmd         (snapshot_cmd),
+    .snapshot_live        (snapshot_live),
     .snapshot_ack         (snapshot_ack),
     .snapshot_words       (snapshot_words)
   );
@@ -394,7 +399,8 @@
     .ahb_hreadyout  (ahb_hreadyout),
     .ahb_hresp      (ahb_hresp),
     .snapshot_req   (snapshot_req),
-    .snapshot_cmd   (snapshot_cmd)
+    .snapshot_cmd   (snapshot_cmd),
+    .snapshot_live  (snapshot_live)
   );
 
 endmodule
diff -ruN a/rtl/error_counters.sv b/rtl/error_counters.sv
--- a/rtl/error_counters.sv	2026-12-23 15:55:11.561216312 +0000
+++ b/rtl/error_counters.sv	2026-12-23 15:55:19.871849634 +0000
@@ -16,6 +16,7 @@
   input  logic [7:0]   lost_lines,
   input  logic         snapshot_req,
   input  logic [1:0]   snapshot_cmd,
+  input  logic         snapshot_live,
   output logic         snapshot_ack,
   output logic [159:0] snapshot_words
 );
@@ -27,6 +28,9 @@
   logic [16:0] sum [COUNTERS];
   logic        request;
   logic        take;
+  logic        live;
+  logic [1:0]  taken;
+  logic        carry;
   logic        snapshot_clk;
   logic        count_enable;
   logic        count_clk;
@@ -44,8 +48,13 @@
   assign increment[9] = lost_lines_valid ? lost_lines : 8'd0;
 
   // HANDSHAKE
-  // The command is held by the fabric side while the request is high, so it is
-  // sampled only once the synchronized request is seen.
+  // The request is taken and acknowledged at one edge. At that edge a synchronizer samples
+  // whether a fabric reset has cancelled the command, and the command is carried out two edges
+  // later, from its output, so it is carried out whole or not at all. The fabric side holds the
+  // command bits until the next command, so they are stable there.
+  // A command whose acknowledge has risen is carried out even if the core registers take the
+  // reset at the next edge: the live synchronizer and the second stage of taken have no reset,
+  // and the copy is then made of the cleared counters.
   sync_cell #(.WIDTH(1)) u_request_sync (
     .clk   (clk),
     .rst_n (rst_n),
@@ -53,26 +62,41 @@
     .q     (request)
   );
 
+  sync_cell #(.WIDTH(1)) u_live_sync (
+    .clk   (clk),
+    .rst_n (1'b1),
+    .d     (snapshot_live),
+    .q     (live)
+  );
+
   assign take = request && !snapshot_ack;
 
   always_ff @(posedge clk) begin
-    if (!rst_n)
+    taken[1] <= taken[0];
+    if (!rst_n) begin
+      taken[0]     <= 1'b0;
       snapshot_ack <= 1'b0;
-    else
+    end else begin
+      taken[0]     <= take;
       snapshot_ack <= request;
+    end
   end
 
+  // While taken[1] is high, the live synchronizer's output is what its first stage sampled at
+  // the take.
+  assign carry = taken[1] && live;
+
   // COUNTERS
-  // A clear keeps the events of its own cycle, which belong after the snapshot.
+  // A clear keeps the events of its own edge, which belong after the snapshot.
   always_comb begin
     for (int i = 0; i < COUNTERS; i++)
       sum[i] = 17'(count[i]) + 17'(increment[i]);
   end
 
   // With no event and no command a counter keeps its value, saturated or not. The gate opens on
-  // every command taken, snapshot or clear, so that no fabric register reaches its enable.
+  // every command carried out, snapshot or clear, so that no fabric register reaches its enable.
   always_comb begin
-    count_enable = !rst_n || take;
+    count_enable = !rst_n || carry;
     for (int i = 0; i < COUNTERS; i++)
       count_enable |= increment[i] != 8'd0;
   end
@@ -88,7 +112,7 @@
     for (int i = 0; i < COUNTERS; i++) begin
       if (!rst_n)
         count[i] <= '0;
-      else if (take && snapshot_cmd[1])
+      else if (carry && snapshot_cmd[1])
         count[i] <= 16'(increment[i]);
       else if (sum[i][16])
         count[i] <= 16'hFFFF;
@@ -100,7 +124,7 @@
   // SNAPSHOT WORDS
   clock_gate u_snapshot_gate (
     .clk         (clk),
-    .enable      (take && snapshot_cmd[0]),
+    .enable      (carry && snapshot_cmd[0]),
     .test_enable (scan_en),
     .gated_clk   (snapshot_clk)
   );
diff -ruN a/rtl/link_egress.sv b/rtl/link_egress.sv
--- a/rtl/link_egress.sv	2026-12-23 15:55:11.561624487 +0000
+++ b/rtl/link_egress.sv	2026-12-23 15:55:11.565483677 +0000
@@ -5,6 +5,7 @@
   input  logic         scan_en,
   input  logic         lnk_out_ready,
   input  logic         link_open,
+  input  logic         egress_open,  // the link side is open in the next cycle
   input  logic [6:0]   rq_fill_gray,
   input  logic [255:0] rq_rd_row,
   input  logic         rq_rd_poison,
@@ -63,16 +64,18 @@
   assign from_skid  = out_free && (skid_count != 2'd0);
   assign to_skid    = fetch_valid && !(out_free && (skid_count == 2'd0));
   assign occupancy  = 3'(lnk_out_valid) + 3'(skid_count) + 3'(rq_rd_en) + 3'(fetch_valid);
-  assign read_issue = link_open && (read_half || read_line != fill_line) && (depart ? occupancy < 3'd4 : occupancy < 3'd3);
+  assign read_issue = egress_open && (read_half || read_line != fill_line) && (depart ? occupancy < 3'd4 : occupancy < 3'd3);
 
-  // After a close the flit on the port stays until it transfers. A line whose first flit
-  // has gone out is then finished with a poisoned all-zero second flit.
+  // The egress closes at the edge at which the link side leaves OPEN. From that edge the
+  // flit on the port stays until it transfers, and a line whose first flit has gone out is
+  // finished with a poisoned all-zero second flit. So the last flit loaded while open was
+  // read a cycle before that edge, before any edge at which a core reset clears the rows.
   assign started_after = depart ? !lnk_out_last : line_started;
-  assign completion    = !link_open && out_free && started_after;
+  assign completion    = !egress_open && out_free && started_after;
 
   // Only the completion flit loads while closed, so the data select never waits on ready.
   always_comb begin
-    if (!link_open) begin
+    if (!egress_open) begin
       next_data   = '0;
       next_poison = 1'b1;
       next_last   = 1'b1;
@@ -85,7 +88,7 @@
     end
   end
 
-  assign out_load = completion || (link_open && out_free && (skid_count != 2'd0 || fetch_valid));
+  assign out_load = completion || (egress_open && out_free && (skid_count != 2'd0 || fetch_valid));
 
   // OUTPUT REGISTER
   clock_gate u_out_gate (
@@ -141,7 +144,7 @@
     skid_second <= {rq_rd_row, rq_rd_poison, fetch_last};
 
   always_ff @(posedge clk) begin
-    if (!rst_n || !link_open)
+    if (!rst_n || !egress_open)
       skid_count <= '0;
     else
       skid_count <= skid_count - 2'(from_skid) + 2'(to_skid);
diff -ruN a/rtl/link_ingress.sv b/rtl/link_ingress.sv
--- a/rtl/link_ingress.sv	2026-12-23 15:55:11.561673610 +0000
+++ b/rtl/link_ingress.sv	2026-12-23 15:55:11.566279510 +0000
@@ -21,7 +21,8 @@
   output logic [6:0]   wq_fill_gray,
   output logic         link_ready,
   output logic [7:0]   link_lost_lines,
-  output logic         link_open
+  output logic         link_open,
+  output logic         egress_open
 );
 
   typedef enum logic [1:0] {
@@ -107,6 +108,10 @@
 
   assign link_ready = link_open;
 
+  // The egress acts on a close at the edge at which the link side leaves OPEN, where
+  // lnk_out_flush rises, so it follows the state of the next cycle.
+  assign egress_open = link_open && state_next == OPEN;
+
   // FLIT REGISTER
   // Parity is formed ahead of the register so that the queue pins load straight from flops.
   assign flit_take = lnk_in_valid && lnk_in_ready;
@@ -195,12 +200,24 @@
   assign held_at_close = fill_line - head_line;
 
   // Counted only when the queues were open, and held until the next close so that the
-  // core side reads a stable value once it sees link_ready rise.
+  // core side reads a stable value once it sees link_ready rise. The count has no reset, so
+  // a link reset never changes it while the core side may be taking it. A link reset drops
+  // the count instead: lost_kept falls, and the count is cleared where the link side next
+  // leaves CLOSED, at least 32 link cycles after link_ready fell.
+  logic lost_kept;
+
   always_ff @(posedge clk) begin
     if (!rst_n)
-      link_lost_lines <= '0;
+      lost_kept <= 1'b0;
     else if (state == CLOSING && egress_idle)
+      lost_kept <= 1'b1;
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst_n && state == CLOSING && egress_idle)
       link_lost_lines <= 8'(held_at_close) + 8'(egress_lost_lines);
+    else if (rst_n && !lost_kept && state == CLOSED && state_next == RELEASE)
+      link_lost_lines <= '0;
   end
 
   // GRAY POINTER CHECK
diff -ruN a/rtl/slice_control.sv b/rtl/slice_control.sv
--- a/rtl/slice_control.sv	2026-12-23 15:55:11.561875208 +0000
+++ b/rtl/slice_control.sv	2026-12-23 15:55:11.566418620 +0000
@@ -144,8 +144,10 @@
     timer_next = timer;
     if (state == STATE_WAIT) begin
       timer_next = timer + 5'd1;
+      // The port opens only while the link side is out of reset. Otherwise the core side
+      // drains first, so that core_ready never rises while it still sees a link reset.
       if (timer == RESET_WAIT) begin
-        state_next = STATE_RUN;
+        state_next = link_up ? STATE_RUN : STATE_DRAIN;
       end
     end else if (state == STATE_RUN) begin
       if (!link_up) begin
@@ -236,20 +238,24 @@
       slot_kind <= '0;
       slot_sub <= 1'b0;
       slot_line <= '0;
-      wr_slot <= '0;
-      rmw_slot <= '0;
     end else begin
       slot_valid <= take;
       slot_kind <= sch_kind;
       slot_sub <= sch_sub;
       slot_line <= sch_line;
-      wr_slot[0] <= take & sch_kind == KIND_WRITE & ~sch_sub;
-      wr_slot[1] <= take & sch_kind == KIND_WRITE & sch_sub;
-      rmw_slot[0] <= take & sch_kind == KIND_RMW & ~sch_sub;
-      rmw_slot[1] <= take & sch_kind == KIND_RMW & sch_sub;
     end
   end
 
+  // No reset: a write or read-modify-write slot that transfers at the edge at which the core
+  // registers take the reset still reaches the DFI write schedule and gets its write cycles.
+  // The ready bits are low from that edge, so these bits are clear through the rest of the reset.
+  always_ff @(posedge clk) begin
+    wr_slot[0] <= take & sch_kind == KIND_WRITE & ~sch_sub;
+    wr_slot[1] <= take & sch_kind == KIND_WRITE & sch_sub;
+    rmw_slot[0] <= take & sch_kind == KIND_RMW & ~sch_sub;
+    rmw_slot[1] <= take & sch_kind == KIND_RMW & sch_sub;
+  end
+
   // LINE CHECKS
   logic [6:0]  wq_head;
   logic [63:0] wq_claim;
