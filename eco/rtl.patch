--- a/rtl/ahb_registers.sv
+++ b/rtl/ahb_registers.sv
@@ -26,6 +26,7 @@
   localparam int COUNTERS = 10;
 
   logic        address_phase;
+  logic        allowed;
   logic        wait_state;
   logic        data_phase;
   logic        write_q;
@@ -81,7 +82,27 @@
       ahb_hrdata <= write_q ? 32'd0 : read_word;
   end
 
-  assign ahb_hresp = 1'b0;
+  // ERROR RESPONSE
+  // Reads of ID, STATUS and the counters and writes of CONTROL are allowed. Any other
+  // transfer is answered ERROR: the flag rises with the wait state and is held through the
+  // second data-phase cycle, in which the next address phase may already be taken.
+  always_comb begin
+    case (ahb_haddr[11:2])
+      10'h000, 10'h002: allowed = !ahb_hwrite;
+      10'h001:          allowed = ahb_hwrite;
+      default:          allowed = !ahb_hwrite && ahb_haddr[11:2] >= 10'h010
+                                  && ahb_haddr[11:2] < 10'h010 + 10'(COUNTERS);
+    endcase
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n)
+      ahb_hresp <= 1'b0;
+    else if (address_phase)
+      ahb_hresp <= !allowed;
+    else if (!wait_state)
+      ahb_hresp <= 1'b0;
+  end
 
   // SNAPSHOT HANDSHAKE
   // After a fabric reset the core may still hold its acknowledge, which keeps BUSY set
