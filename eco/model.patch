diff -ruN a/model/chipkill_model_pkg.sv b/model/chipkill_model_pkg.sv
--- a/model/chipkill_model_pkg.sv	2026-12-20 23:12:05.652835782 +0000
+++ b/model/chipkill_model_pkg.sv	2026-12-20 23:12:05.654987461 +0000
@@ -216,4 +216,56 @@
     return dfi_put_codeword(half, j, codeword);
   endfunction
 
+  // AHB-LITE REGISTERS
+  // The word address alone selects a register: ahb_haddr[1:0] and ahb_hsize are ignored.
+  typedef enum bit [2:0] {
+    AHB_UNMAPPED = 3'd0,
+    AHB_ID       = 3'd1,
+    AHB_CONTROL  = 3'd2,
+    AHB_STATUS   = 3'd3,
+    AHB_COUNTER  = 3'd4
+  } ahb_register_e;
+
+  localparam bit [31:0] AHB_ID_VALUE     = 32'h434B_0001;
+  localparam int        AHB_COUNTER_WORD = 16;   // 0x040, the first of ten counters
+  localparam int        AHB_COUNTER_SIZE = 10;
+
+  function automatic ahb_register_e ahb_register(bit [11:0] addr);
+    int word;
+    word = int'(addr[11:2]);
+    if (word == 0) return AHB_ID;
+    if (word == 1) return AHB_CONTROL;
+    if (word == 2) return AHB_STATUS;
+    if (word >= AHB_COUNTER_WORD && word < AHB_COUNTER_WORD + AHB_COUNTER_SIZE) return AHB_COUNTER;
+    return AHB_UNMAPPED;
+  endfunction
+
+  // Counter of a counter register, or -1
+  function automatic int ahb_counter_index(bit [11:0] addr);
+    return (ahb_register(addr) == AHB_COUNTER) ? int'(addr[11:2]) - AHB_COUNTER_WORD : -1;
+  endfunction
+
+  // Release 1.1: a transfer that no register serves is disallowed and gets the ERROR response.
+  // ID, STATUS and the counters are read-only, CONTROL is write-only, and every other word of
+  // the 4 KB window holds no register. A write of CONTROL while STATUS.BUSY is set is allowed.
+  function automatic bit ahb_allowed(bit [11:0] addr, bit write);
+    case (ahb_register(addr))
+      AHB_ID, AHB_STATUS, AHB_COUNTER: return !write;
+      AHB_CONTROL:                     return write;
+      default:                         return 1'b0;
+    endcase
+  endfunction
+
+  // Read data of a read transfer: ID's constant, STATUS's two bits, a counter register's 16
+  // bits, and zero for a disallowed read
+  function automatic bit [31:0] ahb_read_value(bit [11:0] addr, bit busy, bit lanes8,
+                                               bit [15:0] counter_register);
+    if (!ahb_allowed(addr, 1'b0)) return '0;
+    case (ahb_register(addr))
+      AHB_ID:     return AHB_ID_VALUE;
+      AHB_STATUS: return {30'b0, lanes8, busy};
+      default:    return {16'b0, counter_register};
+    endcase
+  endfunction
+
 endpackage
