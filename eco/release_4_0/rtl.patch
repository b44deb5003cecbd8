diff -ruN a/rtl/ahb_registers.sv b/rtl/ahb_registers.sv
--- a/rtl/ahb_registers.sv	2026-12-23 15:55:24.263923828 +0000
+++ b/rtl/ahb_registers.sv	2026-12-23 15:55:24.272767418 +0000
@@ -68,7 +68,7 @@
   always_comb begin
     read_word = '0;
     case (word_q)
-      10'h000: read_word = 32'h434B_0002;   // release 2.1
+      10'h000: read_word = 32'h434B_0003;   // release 4.0
       10'h002: read_word = {30'd0, LANES8, busy};
       default:
         for (int i = 0; i < COUNTERS; i++)
diff -ruN a/rtl/chipkill_slice.sv b/rtl/chipkill_slice.sv
--- a/rtl/chipkill_slice.sv	2026-12-23 15:55:24.263811908 +0000
+++ b/rtl/chipkill_slice.sv	2026-12-23 15:55:24.273093679 +0000
@@ -42,12 +42,12 @@
   input  logic         sch_valid,
   input  logic         sch_sub,
   input  logic [1:0]   sch_kind,
-  input  logic [5:0]   sch_line,
+  input  logic [6:0]   sch_line,
   output logic [1:0]   sch_ready_rd,
   output logic [1:0]   sch_ready_wr,
   output logic [1:0]   sch_ready_rmw,
-  output logic [6:0]   sch_wq_fill,
-  output logic [6:0]   sch_rq_drain,
+  output logic [7:0]   sch_wq_fill,
+  output logic [7:0]   sch_rq_drain,
 
   input  logic         ahb_hsel,
   input  logic [11:0]  ahb_haddr,
@@ -130,30 +130,30 @@
   assign scan_out = '0;
 
   // UNIT CONNECTIONS
-  logic [6:0]   wq_fill_gray;
-  logic [6:0]   wq_head_gray;
-  logic [6:0]   rq_fill_gray;
-  logic [6:0]   rq_drain_gray;
+  logic [7:0]   wq_fill_gray;
+  logic [7:0]   wq_head_gray;
+  logic [7:0]   rq_fill_gray;
+  logic [7:0]   rq_drain_gray;
   logic         link_ready;
   logic         link_open;
   logic         egress_open;
-  logic [7:0]   link_lost_lines;
+  logic [8:0]   link_lost_lines;
   logic         core_ready;
-  logic [6:0]   egress_lost_lines;
+  logic [7:0]   egress_lost_lines;
   logic         egress_idle;
 
   logic         wq_wr_en;
-  logic [6:0]   wq_wr_addr;
+  logic [7:0]   wq_wr_addr;
   logic [319:0] wq_wr_row;
   logic         wq_rd_en;
-  logic [6:0]   wq_rd_addr;
+  logic [7:0]   wq_rd_addr;
   logic [319:0] wq_rd_row;
   logic         rq_wr_en;
-  logic [6:0]   rq_wr_addr;
+  logic [7:0]   rq_wr_addr;
   logic [255:0] rq_wr_data;
   logic         rq_wr_poison;
   logic         rq_rd_en;
-  logic [6:0]   rq_rd_addr;
+  logic [7:0]   rq_rd_addr;
   logic [255:0] rq_rd_row;
   logic         rq_rd_poison;
 
@@ -184,7 +184,7 @@
   logic         bad_slot;
   logic         untagged_burst;
   logic         lost_lines_valid;
-  logic [7:0]   lost_lines;
+  logic [8:0]   lost_lines;
 
   logic         snapshot_req;
   logic [1:0]   snapshot_cmd;
diff -ruN a/rtl/error_counters.sv b/rtl/error_counters.sv
--- a/rtl/error_counters.sv	2026-12-23 15:55:24.263185083 +0000
+++ b/rtl/error_counters.sv	2026-12-23 15:55:24.273382621 +0000
@@ -13,7 +13,7 @@
   input  logic         bad_slot,
   input  logic         untagged_burst,
   input  logic         lost_lines_valid,
-  input  logic [7:0]   lost_lines,
+  input  logic [8:0]   lost_lines,
   input  logic         snapshot_req,
   input  logic [1:0]   snapshot_cmd,
   input  logic         snapshot_live,
@@ -23,7 +23,7 @@
 
   localparam int COUNTERS = 10;
 
-  logic [7:0]  increment [COUNTERS];
+  logic [8:0]  increment [COUNTERS];
   logic [15:0] count [COUNTERS];
   logic [16:0] sum [COUNTERS];
   logic        request;
@@ -36,16 +36,16 @@
   logic        count_clk;
 
   // EVENTS PER CYCLE
-  assign increment[0] = 8'(count_corrected0);
-  assign increment[1] = 8'(count_corrected1);
-  assign increment[2] = 8'(count_uncorrectable0);
-  assign increment[3] = 8'(count_uncorrectable1);
-  assign increment[4] = 8'(parity_error);
-  assign increment[5] = 8'(poisoned_write);
-  assign increment[6] = 8'(poisoned_read);
-  assign increment[7] = 8'(bad_slot);
-  assign increment[8] = 8'(untagged_burst);
-  assign increment[9] = lost_lines_valid ? lost_lines : 8'd0;
+  assign increment[0] = 9'(count_corrected0);
+  assign increment[1] = 9'(count_corrected1);
+  assign increment[2] = 9'(count_uncorrectable0);
+  assign increment[3] = 9'(count_uncorrectable1);
+  assign increment[4] = 9'(parity_error);
+  assign increment[5] = 9'(poisoned_write);
+  assign increment[6] = 9'(poisoned_read);
+  assign increment[7] = 9'(bad_slot);
+  assign increment[8] = 9'(untagged_burst);
+  assign increment[9] = lost_lines_valid ? lost_lines : 9'd0;
 
   // HANDSHAKE
   // The request is taken and acknowledged at one edge. At that edge a synchronizer samples
@@ -98,7 +98,7 @@
   always_comb begin
     count_enable = !rst_n || carry;
     for (int i = 0; i < COUNTERS; i++)
-      count_enable |= increment[i] != 8'd0;
+      count_enable |= increment[i] != 9'd0;
   end
 
   clock_gate u_count_gate (
diff -ruN a/rtl/link_egress.sv b/rtl/link_egress.sv
--- a/rtl/link_egress.sv	2026-12-23 15:55:24.263020073 +0000
+++ b/rtl/link_egress.sv	2026-12-23 15:55:24.273633212 +0000
@@ -6,7 +6,7 @@
   input  logic         lnk_out_ready,
   input  logic         link_open,
   input  logic         egress_open,  // the link side is open in the next cycle
-  input  logic [6:0]   rq_fill_gray,
+  input  logic [7:0]   rq_fill_gray,
   input  logic [255:0] rq_rd_row,
   input  logic         rq_rd_poison,
   output logic         lnk_out_valid,
@@ -14,17 +14,17 @@
   output logic         lnk_out_poison,
   output logic         lnk_out_last,
   output logic         rq_rd_en,
-  output logic [6:0]   rq_rd_addr,
-  output logic [6:0]   rq_drain_gray,
-  output logic [6:0]   egress_lost_lines,
+  output logic [7:0]   rq_rd_addr,
+  output logic [7:0]   rq_drain_gray,
+  output logic [7:0]   egress_lost_lines,
   output logic         egress_idle
 );
 
-  logic [6:0]   fill_sync;
-  logic [6:0]   fill_line;
-  logic [6:0]   read_line;
+  logic [7:0]   fill_sync;
+  logic [7:0]   fill_line;
+  logic [7:0]   read_line;
   logic         read_half;
-  logic [6:0]   drain_line;
+  logic [7:0]   drain_line;
   logic         fetch_valid;
   logic         fetch_last;
   logic         line_started;
@@ -45,11 +45,11 @@
   logic         started_after;
   logic [1:0]   skid_load;
   logic [1:0]   skid_clk;
-  logic [6:0]   drain_plus;
+  logic [7:0]   drain_plus;
   logic         out_clk;
 
   // FILL POINTER FROM THE CORE
-  sync_cell #(.WIDTH(7)) u_fill_sync (
+  sync_cell #(.WIDTH(8)) u_fill_sync (
     .clk   (clk),
     .rst_n (rst_n),
     .d     (rq_fill_gray),
@@ -162,12 +162,12 @@
       fetch_valid <= rq_rd_en;
       fetch_last  <= rq_rd_addr[0];
       if (read_issue)
-        rq_rd_addr <= {read_line[5:0], read_half};
+        rq_rd_addr <= {read_line[6:0], read_half};
     end
   end
 
   // POINTERS
-  assign drain_plus = drain_line + 7'd1;
+  assign drain_plus = drain_line + 8'd1;
 
   // The pointers are cleared once a close has finished, after the lost lines are taken,
   // so that they are zero when the queues reopen.
@@ -191,14 +191,14 @@
         rq_drain_gray <= '0;
 
       if (link_open) begin
-        for (int i = 0; i < 7; i++)
+        for (int i = 0; i < 8; i++)
           fill_line[i] <= ^(fill_sync >> i);
       end
 
       if (read_issue) begin
         read_half <= !read_half;
         if (read_half)
-          read_line <= read_line + 7'd1;
+          read_line <= read_line + 8'd1;
       end
 
       if (depart && lnk_out_last)
diff -ruN a/rtl/link_ingress.sv b/rtl/link_ingress.sv
--- a/rtl/link_ingress.sv	2026-12-23 15:55:24.263424622 +0000
+++ b/rtl/link_ingress.sv	2026-12-23 15:55:24.273887769 +0000
@@ -9,18 +9,18 @@
   input  logic         lnk_in_flush_ack,
   input  logic         core_rst_n,
   input  logic         core_ready,
-  input  logic [6:0]   wq_head_gray,
-  input  logic [6:0]   egress_lost_lines,
+  input  logic [7:0]   wq_head_gray,
+  input  logic [7:0]   egress_lost_lines,
   input  logic         egress_idle,
   output logic         lnk_in_ready,
   output logic         lnk_in_credit,
   output logic         lnk_out_flush,
   output logic         wq_wr_en,
-  output logic [6:0]   wq_wr_addr,
+  output logic [7:0]   wq_wr_addr,
   output logic [319:0] wq_wr_row,
-  output logic [6:0]   wq_fill_gray,
+  output logic [7:0]   wq_fill_gray,
   output logic         link_ready,
-  output logic [7:0]   link_lost_lines,
+  output logic [8:0]   link_lost_lines,
   output logic         link_open,
   output logic         egress_open
 );
@@ -37,25 +37,25 @@
   logic        flush_ack_q;
   logic        flit_take;
   logic        flit_half;
-  logic [6:0]  fill_line;
-  logic [6:0]  fill_plus;
+  logic [7:0]  fill_line;
+  logic [7:0]  fill_plus;
   logic        line_step;
   logic        step_pending;  // a line completed at the last edge
-  logic [6:0]  write_line;
+  logic [7:0]  write_line;
   logic        half_next;
-  logic [6:0]  head_line;
-  logic [6:0]  credit_line;
-  logic [6:0]  held_lines;
+  logic [7:0]  head_line;
+  logic [7:0]  credit_line;
+  logic [7:0]  held_lines;
   logic        room_now;
   logic        room_after_step;
   logic        room;
   logic        gated_clk;
-  logic [6:0]  head_sync;
+  logic [7:0]  head_sync;
   logic        core_ready_sync;
   logic        core_closed;
 
   // SYNCHRONIZERS
-  sync_cell #(.WIDTH(7)) u_head_sync (
+  sync_cell #(.WIDTH(8)) u_head_sync (
     .clk   (clk),
     .rst_n (rst_n),
     .d     (wq_head_gray),
@@ -129,7 +129,7 @@
       wq_wr_row[256 + b]  <= lnk_in_be[b];
       wq_wr_row[288 + b]  <= ^{lnk_in_data[8*b +: 8], lnk_in_be[b]};
     end
-    wq_wr_addr <= {write_line[5:0], flit_half};
+    wq_wr_addr <= {write_line[6:0], flit_half};
   end
 
   // FILL AND HEAD POINTERS
@@ -138,11 +138,11 @@
   // pending line.
   assign line_step       = flit_take && flit_half;
   assign half_next       = flit_take ? !flit_half : flit_half;
-  assign fill_plus       = fill_line + 7'd1;
+  assign fill_plus       = fill_line + 8'd1;
   assign write_line      = step_pending ? fill_plus : fill_line;
   assign held_lines      = write_line - head_line;
-  assign room_now        = held_lines < 7'd64;
-  assign room_after_step = held_lines < 7'd63;
+  assign room_now        = held_lines < 8'd128;
+  assign room_after_step = held_lines < 8'd127;
   assign room            = line_step ? room_after_step : room_now;
 
   always_ff @(posedge clk) begin
@@ -178,15 +178,15 @@
         if (step_pending)
           fill_line <= fill_plus;
         if (state == OPEN) begin
-          for (int i = 0; i < 7; i++)
+          for (int i = 0; i < 8; i++)
             head_line[i] <= ^(head_sync >> i);
         end
       end
 
-      // Credits chase the head, 64 lines ahead of it.
+      // Credits chase the head, 128 lines ahead of it.
       lnk_in_credit <= 1'b0;
-      if (state == OPEN && state_next == OPEN && credit_line != head_line + 7'd64) begin
-        credit_line   <= credit_line + 7'd1;
+      if (state == OPEN && state_next == OPEN && credit_line != head_line + 8'd128) begin
+        credit_line   <= credit_line + 8'd1;
         lnk_in_credit <= 1'b1;
       end
 
@@ -195,8 +195,8 @@
   end
 
   // LOST LINES
-  // The difference is taken in the pointers' own width, since the pointers wrap at 128.
-  logic [6:0] held_at_close;
+  // The difference is taken in the pointers' own width, since the pointers wrap at 256.
+  logic [7:0] held_at_close;
   assign held_at_close = fill_line - head_line;
 
   // Counted only when the queues were open, and held until the next close so that the
@@ -215,7 +215,7 @@
 
   always_ff @(posedge clk) begin
     if (rst_n && state == CLOSING && egress_idle)
-      link_lost_lines <= 8'(held_at_close) + 8'(egress_lost_lines);
+      link_lost_lines <= 9'(held_at_close) + 9'(egress_lost_lines);
     else if (rst_n && !lost_kept && state == CLOSED && state_next == RELEASE)
       link_lost_lines <= '0;
   end
diff -ruN a/rtl/read_queue.sv b/rtl/read_queue.sv
--- a/rtl/read_queue.sv	2026-12-23 15:55:24.263535780 +0000
+++ b/rtl/read_queue.sv	2026-12-23 15:55:24.274174647 +0000
@@ -1,22 +1,23 @@
-// Read queue: 128 rows of corrected data in four memories, with a poison bit per row.
+// Read queue: 256 rows of corrected data in four memories, with a poison bit per row.
 module read_queue (
   input  logic         wr_clk,
   input  logic         rd_clk,
   input  logic         wr_rst_n,
   input  logic         scan_en,
   input  logic         wr_en,
-  input  logic [6:0]   wr_addr,
+  input  logic [7:0]   wr_addr,
   input  logic [255:0] wr_row,
   input  logic         wr_poison,
   input  logic         rd_en,
-  input  logic [6:0]   rd_addr,
+  input  logic [7:0]   rd_addr,
   output logic [255:0] rd_row,
   output logic         rd_poison
 );
 
   logic         wr_gated_clk;
   logic         rd_gated_clk;
-  logic [127:0] poison;
+  logic         poison_read_clk;
+  logic [255:0] poison;
 
   // PORT CLOCK GATES
   clock_gate u_wr_gate (
@@ -35,7 +36,7 @@
 
   // MEMORIES
   for (genvar i = 0; i < 4; i++) begin : g_ram
-    ram_1w1r_128x64 u_ram (
+    ram_1w1r_256x64 u_ram (
       .wr_clk  (wr_gated_clk),
       .wr_en   (wr_en),
       .wr_addr (wr_addr),
@@ -50,13 +51,13 @@
   // POISON BITS
   // Each group of 32 rows has a gate of its own, which also opens while the write side is in
   // reset, since the bits have a synchronous reset.
-  for (genvar group = 0; group < 4; group++) begin : g_poison
+  for (genvar group = 0; group < 8; group++) begin : g_poison
     logic [31:0] bits_q;
     logic        poison_clk;
 
     clock_gate u_poison_gate (
       .clk         (wr_clk),
-      .enable      (!wr_rst_n || wr_en && wr_addr[6:5] == 2'(group)),
+      .enable      (!wr_rst_n || wr_en && wr_addr[7:5] == 3'(group)),
       .test_enable (scan_en),
       .gated_clk   (poison_clk)
     );
@@ -64,15 +65,25 @@
     always_ff @(posedge poison_clk) begin
       if (!wr_rst_n)
         bits_q <= '0;
-      else if (wr_en && wr_addr[6:5] == 2'(group))
+      else if (wr_en && wr_addr[7:5] == 3'(group))
         bits_q[wr_addr[4:0]] <= wr_poison;
     end
 
     assign poison[32*group +: 32] = bits_q;
   end
 
+  // POISON READ
   // Read on the link clock, like the memory row, once the fill pointer covering it has crossed.
-  always_ff @(posedge rd_gated_clk)
+  // The register has a gate of its own, with the memories' read enable, so that it can hang on
+  // the link register tree rather than on the memories' early branch.
+  clock_gate u_poison_read_gate (
+    .clk         (rd_clk),
+    .enable      (rd_en),
+    .test_enable (scan_en),
+    .gated_clk   (poison_read_clk)
+  );
+
+  always_ff @(posedge poison_read_clk)
     rd_poison <= poison[rd_addr];
 
 endmodule
diff -ruN a/rtl/slice_control.sv b/rtl/slice_control.sv
--- a/rtl/slice_control.sv	2026-12-23 15:55:24.263478883 +0000
+++ b/rtl/slice_control.sv	2026-12-23 15:55:24.274445455 +0000
@@ -9,12 +9,12 @@
   input  logic         sch_valid,
   input  logic         sch_sub,
   input  logic [1:0]   sch_kind,
-  input  logic [5:0]   sch_line,
+  input  logic [6:0]   sch_line,
   output logic [1:0]   sch_ready_rd,
   output logic [1:0]   sch_ready_wr,
   output logic [1:0]   sch_ready_rmw,
-  output logic [6:0]   sch_wq_fill,
-  output logic [6:0]   sch_rq_drain,
+  output logic [7:0]   sch_wq_fill,
+  output logic [7:0]   sch_rq_drain,
 
   input  logic         lnk_rst_n,
   input  logic [1:0]   s0_valid,
@@ -23,10 +23,10 @@
   input  logic [1:0]   s3_half,
   input  logic [511:0] s3_data,
   input  logic [7:0]   s3_uncorrectable,
-  input  logic [6:0]   wq_fill_gray,
-  input  logic [6:0]   rq_drain_gray,
+  input  logic [7:0]   wq_fill_gray,
+  input  logic [7:0]   rq_drain_gray,
   input  logic         link_ready,
-  input  logic [7:0]   link_lost_lines,
+  input  logic [8:0]   link_lost_lines,
 
   output logic [1:0]   wr_slot,
   output logic [1:0]   rmw_slot,
@@ -35,20 +35,20 @@
   output logic         m_half,
   output logic [1:0]   m_kind,
   output logic         wq_rd_en,
-  output logic [6:0]   wq_rd_addr,
+  output logic [7:0]   wq_rd_addr,
   output logic         rq_wr_en,
-  output logic [6:0]   rq_wr_addr,
+  output logic [7:0]   rq_wr_addr,
   output logic [255:0] rq_wr_data,
   output logic         rq_wr_poison,
-  output logic [6:0]   wq_head_gray,
-  output logic [6:0]   rq_fill_gray,
+  output logic [7:0]   wq_head_gray,
+  output logic [7:0]   rq_fill_gray,
   output logic         core_ready,
 
   output logic         bad_slot,
   output logic         untagged_burst,
   output logic         poisoned_read,
   output logic         lost_lines_valid,
-  output logic [7:0]   lost_lines
+  output logic [8:0]   lost_lines
 );
 
   localparam logic [1:0] KIND_READ = 2'd0;
@@ -68,24 +68,29 @@
     STATE_DRAIN = 2'd3
   } state_t;
 
-  function automatic logic [6:0] gray_to_binary(input logic [6:0] gray);
-    logic [6:0] binary;
-    binary[6] = gray[6];
-    for (int i = 5; i >= 0; i--) begin
+  function automatic logic [7:0] gray_to_binary(input logic [7:0] gray);
+    logic [7:0] binary;
+    binary[7] = gray[7];
+    for (int i = 6; i >= 0; i--) begin
       binary[i] = binary[i+1] ^ gray[i];
     end
     return binary;
   endfunction
 
-  function automatic logic [6:0] binary_to_gray(input logic [6:0] binary);
+  function automatic logic [7:0] binary_to_gray(input logic [7:0] binary);
     return binary ^ (binary >> 1);
   endfunction
 
+  // One-hot bit of a line within its group, or none
+  function automatic logic [31:0] line_mask(input logic hit, input logic [4:0] line);
+    return {32{hit}} & (32'd1 << line);
+  endfunction
+
   // CROSSINGS FROM THE LINK SIDE
   logic       link_up;
   logic       link_ready_seen;
-  logic [6:0] wq_fill_sync;
-  logic [6:0] rq_drain_sync;
+  logic [7:0] wq_fill_sync;
+  logic [7:0] rq_drain_sync;
 
   sync_cell #(.WIDTH(1)) u_link_reset_sync (
     .clk   (clk),
@@ -101,14 +106,14 @@
     .q     (link_ready_seen)
   );
 
-  sync_cell #(.WIDTH(7)) u_wq_fill_sync (
+  sync_cell #(.WIDTH(8)) u_wq_fill_sync (
     .clk   (clk),
     .rst_n (rst_n),
     .d     (wq_fill_gray),
     .q     (wq_fill_sync)
   );
 
-  sync_cell #(.WIDTH(7)) u_rq_drain_sync (
+  sync_cell #(.WIDTH(8)) u_rq_drain_sync (
     .clk   (clk),
     .rst_n (rst_n),
     .d     (rq_drain_gray),
@@ -177,10 +182,10 @@
   // The raw link reset freezes these at once, ahead of the link's cleared pointers, and the
   // copies are kept in Gray code so that a late enable can only pick one of two valid values.
   logic       track;
-  logic [6:0] wq_fill_gray_seen;
-  logic [6:0] rq_drain_gray_seen;
-  logic [6:0] wq_fill;
-  logic [6:0] rq_drain;
+  logic [7:0] wq_fill_gray_seen;
+  logic [7:0] rq_drain_gray_seen;
+  logic [7:0] wq_fill;
+  logic [7:0] rq_drain;
 
   assign track = state == STATE_RUN && lnk_rst_n && link_up;
 
@@ -212,7 +217,7 @@
   logic       slot_valid;
   logic [1:0] slot_kind;
   logic       slot_sub;
-  logic [5:0] slot_line;
+  logic [6:0] slot_line;
 
   assign take = sch_valid
               & ((sch_kind == KIND_READ & sch_ready_rd[sch_sub])
@@ -257,30 +262,28 @@
   end
 
   // LINE CHECKS
-  logic [6:0]  wq_head;
-  logic [63:0] wq_claim;
-  logic [63:0] wq_done;
-  logic [6:0]  rq_fill;
-  logic [63:0] rq_claim;
-  logic [63:0] rq_done;
-  logic [6:0]  rq_claims;     // claimed lines that the fill pointer has not passed, a cycle late
-  logic [5:0]  wq_offset;
-  logic [6:0]  wq_filled;
-  logic        wq_held;
-  logic [5:0]  rq_offset;
-  logic [6:0]  rq_room;
-  logic        rq_free;
-  logic        slot_read;
-  logic        line_ok;
-  logic        wq_claim_set;
-  logic        rq_claim_set;
+  logic [7:0]   wq_head;
+  logic [127:0] wq_claim;
+  logic [7:0]   rq_fill;
+  logic [127:0] rq_claim;
+  logic [7:0]   rq_claims;    // claimed lines that the fill pointer has not passed, a cycle late
+  logic [6:0]   wq_offset;
+  logic [7:0]   wq_filled;
+  logic         wq_held;
+  logic [6:0]   rq_offset;
+  logic [7:0]   rq_room;
+  logic         rq_free;
+  logic         slot_read;
+  logic         line_ok;
+  logic         wq_claim_set;
+  logic         rq_claim_set;
 
-  assign wq_offset = slot_line - wq_head[5:0];
+  assign wq_offset = slot_line - wq_head[6:0];
   assign wq_filled = wq_fill - wq_head;
   assign wq_held = {1'b0, wq_offset} < wq_filled && !wq_claim[slot_line];
 
-  assign rq_offset = slot_line - rq_fill[5:0];
-  assign rq_room = 7'd64 - (rq_fill - rq_drain);
+  assign rq_offset = slot_line - rq_fill[6:0];
+  assign rq_room = 8'd128 - (rq_fill - rq_drain);
   assign rq_free = {1'b0, rq_offset} < rq_room && !rq_claim[slot_line];
 
   assign slot_read = slot_kind == KIND_READ;
@@ -301,7 +304,7 @@
   logic [1:0] tag_push;
   logic [1:0] tag_pop;
   logic [1:0] tag_empty;
-  logic [7:0] tag_head [2];
+  logic [8:0] tag_head [2];
   logic [1:0] burst_start;
   logic [1:0] untagged;
   logic       untagged_pending;
@@ -313,7 +316,7 @@
     assign tag_pop[s] = burst_start[s] & ~tag_empty[s];
     assign untagged[s] = burst_start[s] & tag_empty[s];
 
-    tag_queue u_tag_queue (
+    tag_queue #(.WIDTH(9)) u_tag_queue (
       .clk      (clk),
       .rst_n    (rst_n),
       .scan_en  (scan_en),
@@ -345,12 +348,12 @@
   logic [1:0] burst_half;
   logic [1:0] burst_tagged;
   logic [1:0] burst_rmw;
-  logic [5:0] burst_line [2];
+  logic [6:0] burst_line [2];
   logic [1:0] burst_ok;
   logic [1:0] fill_valid2;
-  logic [5:0] fill_line2 [2];
+  logic [6:0] fill_line2 [2];
   logic [1:0] fill_valid3;
-  logic [5:0] fill_line3 [2];
+  logic [6:0] fill_line3 [2];
 
   for (genvar s = 0; s < 2; s++) begin : g_burst
     always_ff @(posedge clk) begin
@@ -375,8 +378,8 @@
         end
         // An untagged burst keeps the old fields, since the empty queue's head is stale.
         if (burst_start[s] && !tag_empty[s]) begin
-          burst_rmw[s] <= tag_head[s][7];
-          burst_line[s] <= tag_head[s][6:1];
+          burst_rmw[s] <= tag_head[s][8];
+          burst_line[s] <= tag_head[s][7:1];
           burst_ok[s] <= tag_head[s][0];
         end
         fill_valid2[s] <= burst_valid[s] & burst_tagged[s] & ~burst_rmw[s] & burst_ok[s];
@@ -392,13 +395,13 @@
   // arrive off their slots, a second row or a read-modify-write wins over a new write.
   logic       row1_valid;
   logic       row1_sub;
-  logic [5:0] row1_line;
+  logic [6:0] row1_line;
   logic       row1_ok;
   logic [1:0] rmw_issue;
   logic       issue;
   logic       issue_sub;
   logic       issue_half;
-  logic [5:0] issue_line;
+  logic [6:0] issue_line;
   logic       issue_ok;
   logic       issue_rmw;
   logic       wq_line_read;
@@ -460,8 +463,11 @@
     end
   end
 
-  // A line is done once the read of its second row is issued.
-  assign wq_line_read = issue & issue_ok & issue_half;
+  // A line is done once the read of its second row is issued. A new slot reads only its first
+  // row, which keeps its line check off this path.
+  assign wq_line_read = row1_valid ? row1_ok
+                      : rmw_issue[0] ? burst_half[0] & burst_ok[0]
+                      : rmw_issue[1] & burst_half[1] & burst_ok[1];
 
   // READ-QUEUE WRITE PORT
   // The decoder's stage 3 is written straight through, so the memory samples it at the next edge.
@@ -488,75 +494,132 @@
   end
 
   // WRITE-QUEUE HEAD
-  logic [6:0]  wq_head_next;
-  logic [63:0] wq_release;
-  logic [63:0] wq_claim_mask;
-  logic [63:0] wq_done_mask;
-
-  assign wq_step = wq_done[wq_head[5:0]];
-  assign wq_head_next = wq_head + {6'd0, wq_step};
-  assign wq_release = {63'd0, wq_step} << wq_head[5:0];
-  assign wq_claim_mask = {63'd0, wq_claim_set} << slot_line;
-  assign wq_done_mask = {63'd0, wq_line_read} << issue_line;
+  // The step comes late out of the done select, so it only picks the incremented pointer and
+  // its Gray code, which are formed ahead of it.
+  logic [3:0] wq_release_hit;
+  logic [7:0] wq_head_plus;
+
+  assign wq_step = |wq_release_hit;
+  assign wq_head_plus = wq_head + 8'd1;
 
   always_ff @(posedge clk) begin
     if (!rst_n || clear) begin
       wq_head <= '0;
       wq_head_gray <= '0;
-      wq_claim <= '0;
-      wq_done <= '0;
-    end else begin
-      wq_head <= wq_head_next;
-      wq_head_gray <= binary_to_gray(wq_head_next);
-      wq_claim <= (wq_claim & ~wq_release) | wq_claim_mask;
-      wq_done <= (wq_done & ~wq_release) | wq_done_mask;
+    end else if (wq_step) begin
+      wq_head <= wq_head_plus;
+      wq_head_gray <= binary_to_gray(wq_head_plus);
+    end
+  end
+
+  // WRITE-QUEUE MAPS
+  // Each group of 32 lines has its own gate, opened when a line of the group is claimed, done
+  // or released, and while the maps are reset or cleared. A done bit at the head clears itself
+  // and its claim.
+  for (genvar group = 0; group < 4; group++) begin : g_wq_map
+    logic [31:0] claim_q;
+    logic [31:0] done_q;
+    logic [31:0] head_mask;
+    logic        claim_hit;
+    logic        done_hit;
+    logic        map_clk;
+
+    assign head_mask = line_mask(wq_head[6:5] == 2'(group), wq_head[4:0]);
+    assign wq_release_hit[group] = |(done_q & head_mask);
+    assign claim_hit = wq_claim_set && slot_line[6:5] == 2'(group);
+    assign done_hit = wq_line_read && issue_line[6:5] == 2'(group);
+
+    clock_gate u_map_gate (
+      .clk         (clk),
+      .enable      (!rst_n || clear || claim_hit || done_hit || wq_release_hit[group]),
+      .test_enable (scan_en),
+      .gated_clk   (map_clk)
+    );
+
+    always_ff @(posedge map_clk) begin
+      if (!rst_n || clear) begin
+        claim_q <= '0;
+        done_q <= '0;
+      end else begin
+        claim_q <= (claim_q & ~(done_q & head_mask)) | line_mask(claim_hit, slot_line[4:0]);
+        done_q <= (done_q & ~head_mask) | line_mask(done_hit, issue_line[4:0]);
+      end
     end
+
+    assign wq_claim[32*group +: 32] = claim_q;
   end
 
   // READ-QUEUE FILL POINTER
-  logic        rq_step;
-  logic [6:0]  rq_fill_next;
-  logic [63:0] rq_release;
-  logic [63:0] rq_claim_mask;
-  logic [63:0] rq_done_mask;
-  logic        rq_claimed;
-  logic        rq_stepped;
-
-  assign rq_step = rq_done[rq_fill[5:0]];
-  assign rq_fill_next = rq_fill + {6'd0, rq_step};
-  assign rq_release = {63'd0, rq_step} << rq_fill[5:0];
-  assign rq_claim_mask = {63'd0, rq_claim_set} << slot_line;
-  assign rq_done_mask = {63'd0, rq_line_written} << rq_wr_addr[6:1];
+  logic       rq_step;
+  logic [3:0] rq_release_hit;
+  logic [7:0] rq_fill_plus;
+  logic       rq_claimed;
+  logic       rq_stepped;
+
+  assign rq_step = |rq_release_hit;
+  assign rq_fill_plus = rq_fill + 8'd1;
 
   always_ff @(posedge clk) begin
     if (!rst_n || clear) begin
       rq_fill <= '0;
       rq_fill_gray <= '0;
-      rq_claim <= '0;
-      rq_done <= '0;
       rq_claims <= '0;
       rq_claimed <= 1'b0;
       rq_stepped <= 1'b0;
     end else begin
-      rq_fill <= rq_fill_next;
-      rq_fill_gray <= binary_to_gray(rq_fill_next);
-      rq_claim <= (rq_claim & ~rq_release) | rq_claim_mask;
-      rq_done <= (rq_done & ~rq_release) | rq_done_mask;
+      if (rq_step) begin
+        rq_fill <= rq_fill_plus;
+        rq_fill_gray <= binary_to_gray(rq_fill_plus);
+      end
       rq_claimed <= rq_claim_set;
       rq_stepped <= rq_step;
       if (rq_claimed && !rq_stepped) begin
-        rq_claims <= rq_claims + 7'd1;
+        rq_claims <= rq_claims + 8'd1;
       end else if (rq_stepped && !rq_claimed) begin
-        rq_claims <= rq_claims - 7'd1;
+        rq_claims <= rq_claims - 8'd1;
       end
     end
   end
 
+  // READ-QUEUE MAPS
+  for (genvar group = 0; group < 4; group++) begin : g_rq_map
+    logic [31:0] claim_q;
+    logic [31:0] done_q;
+    logic [31:0] fill_mask;
+    logic        claim_hit;
+    logic        done_hit;
+    logic        map_clk;
+
+    assign fill_mask = line_mask(rq_fill[6:5] == 2'(group), rq_fill[4:0]);
+    assign rq_release_hit[group] = |(done_q & fill_mask);
+    assign claim_hit = rq_claim_set && slot_line[6:5] == 2'(group);
+    assign done_hit = rq_line_written && rq_wr_addr[7:6] == 2'(group);
+
+    clock_gate u_map_gate (
+      .clk         (clk),
+      .enable      (!rst_n || clear || claim_hit || done_hit || rq_release_hit[group]),
+      .test_enable (scan_en),
+      .gated_clk   (map_clk)
+    );
+
+    always_ff @(posedge map_clk) begin
+      if (!rst_n || clear) begin
+        claim_q <= '0;
+        done_q <= '0;
+      end else begin
+        claim_q <= (claim_q & ~(done_q & fill_mask)) | line_mask(claim_hit, slot_line[4:0]);
+        done_q <= (done_q & ~fill_mask) | line_mask(done_hit, rq_wr_addr[5:1]);
+      end
+    end
+
+    assign rq_claim[32*group +: 32] = claim_q;
+  end
+
   // LOST LINES
   // The core's own count covers write lines filled but not released and read lines claimed or
   // filled but not drained. The link side's count is added when its ready is seen to rise.
-  logic [6:0] wq_lost;
-  logic [7:0] rq_lost;
+  logic [7:0] wq_lost;
+  logic [8:0] rq_lost;
   logic       link_ready_last;
   logic       link_rise;
 
@@ -574,7 +637,7 @@
       rq_lost <= {1'b0, rq_fill - rq_drain} + {1'b0, rq_claims};
       link_ready_last <= link_ready_seen;
       lost_lines_valid <= clear | link_rise;
-      lost_lines <= (({1'b0, wq_lost} + rq_lost) & {8{clear}}) + (link_lost_lines & {8{link_rise}});
+      lost_lines <= (({1'b0, wq_lost} + rq_lost) & {9{clear}}) + (link_lost_lines & {9{link_rise}});
     end
   end
 
diff -ruN a/rtl/write_queue.sv b/rtl/write_queue.sv
--- a/rtl/write_queue.sv	2026-12-23 15:55:24.263766353 +0000
+++ b/rtl/write_queue.sv	2026-12-23 15:55:24.274869581 +0000
@@ -1,13 +1,13 @@
-// Write queue: 128 rows of data, byte enables and parity across five memories.
+// Write queue: 256 rows of data, byte enables and parity across five memories.
 module write_queue (
   input  logic         wr_clk,
   input  logic         rd_clk,
   input  logic         scan_en,
   input  logic         wr_en,
-  input  logic [6:0]   wr_addr,
+  input  logic [7:0]   wr_addr,
   input  logic [319:0] wr_row,
   input  logic         rd_en,
-  input  logic [6:0]   rd_addr,
+  input  logic [7:0]   rd_addr,
   output logic [319:0] rd_row
 );
 
@@ -31,7 +31,7 @@
 
   // MEMORIES
   for (genvar i = 0; i < 5; i++) begin : g_ram
-    ram_1w1r_128x64 u_ram (
+    ram_1w1r_256x64 u_ram (
       .wr_clk  (wr_gated_clk),
       .wr_en   (wr_en),
       .wr_addr (wr_addr),
