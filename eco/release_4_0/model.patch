diff -ruN a/model/chipkill_model_pkg.sv b/model/chipkill_model_pkg.sv
--- a/model/chipkill_model_pkg.sv
+++ b/model/chipkill_model_pkg.sv
@@ -1,3 +1,7 @@
+`ifndef CHIPKILL_QUEUE_LINES
+`define CHIPKILL_QUEUE_LINES 128
+`endif
+
 package chipkill_model_pkg;
 
   // STATUS OF A CODEWORD
@@ -226,7 +230,9 @@
     AHB_COUNTER  = 3'd4
   } ahb_register_e;
 
-  localparam bit [31:0] AHB_ID_VALUE     = 32'h434B_0002;   // 0x434B_0001 up to release 2.0
+  // 0x434B_0001 up to release 2.0, 0x434B_0002 from release 2.1 and 0x434B_0003 for the
+  // 128-line queues of release 4.0
+  localparam bit [31:0] AHB_ID_VALUE     = `CHIPKILL_QUEUE_LINES == 128 ? 32'h434B_0003 : 32'h434B_0002;
   localparam int        AHB_COUNTER_WORD = 16;   // 0x040, the first of ten counters
   localparam int        AHB_COUNTER_SIZE = 10;
 
