--- a/rtl/ahb_registers.sv
+++ b/rtl/ahb_registers.sv
@@ -34,6 +34,7 @@
   logic        ack;
   logic        busy;
   logic        copy;
+  logic        start;
   logic [31:0] read_word;
   logic [15:0] counter [COUNTERS];
   logic        counter_clk;
@@ -66,7 +67,7 @@
   always_comb begin
     read_word = '0;
     case (word_q)
-      10'h000: read_word = 32'h434B_0001;
+      10'h000: read_word = 32'h434B_0002;   // release 2.1
       10'h002: read_word = {30'd0, LANES8, busy};
       default:
         for (int i = 0; i < COUNTERS; i++)
@@ -86,10 +87,13 @@
   // Reads of ID, STATUS and the counters and writes of CONTROL are allowed. Any other
   // transfer is answered ERROR: the flag rises with the wait state and is held through the
   // second data-phase cycle, in which the next address phase may already be taken.
+  // From release 2.1 a CONTROL write is refused when BUSY is set in its address phase's cycle
+  // or a command starts at the edge that takes it, so that ERROR marks exactly the writes
+  // that start no command because of BUSY.
   always_comb begin
     case (ahb_haddr[11:2])
       10'h000, 10'h002: allowed = !ahb_hwrite;
-      10'h001:          allowed = ahb_hwrite;
+      10'h001:          allowed = ahb_hwrite && !busy && !start;
       default:          allowed = !ahb_hwrite && ahb_haddr[11:2] >= 10'h010
                                   && ahb_haddr[11:2] < 10'h010 + 10'(COUNTERS);
     endcase
@@ -117,13 +121,19 @@
   assign busy = snapshot_req || ack;
   assign copy = snapshot_req && ack;
 
+  // A CONTROL write starts its command at the end of its data phase unless it was refused.
+  // BUSY is checked again there, as in release 2.0: it can only have risen since the address
+  // phase if a fabric reset shorter than the required 32 cycles left an acknowledge behind.
+  assign start = data_phase && write_q && word_q == 10'h001 && !ahb_hresp && !busy
+                 && ahb_hwdata[1:0] != 2'b00;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       snapshot_req <= 1'b0;
       snapshot_cmd <= 2'b00;
     end else if (copy) begin
       snapshot_req <= 1'b0;
-    end else if (data_phase && write_q && word_q == 10'h001 && !busy && ahb_hwdata[1:0] != 2'b00) begin
+    end else if (start) begin
       snapshot_req <= 1'b1;
       snapshot_cmd <= ahb_hwdata[1:0];
     end
