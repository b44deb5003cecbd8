diff -ruN a/model/chipkill_model_pkg.sv b/model/chipkill_model_pkg.sv
--- a/model/chipkill_model_pkg.sv
+++ b/model/chipkill_model_pkg.sv
@@ -226,7 +226,7 @@
     AHB_COUNTER  = 3'd4
   } ahb_register_e;
 
-  localparam bit [31:0] AHB_ID_VALUE     = 32'h434B_0001;
+  localparam bit [31:0] AHB_ID_VALUE     = 32'h434B_0002;   // 0x434B_0001 up to release 2.0
   localparam int        AHB_COUNTER_WORD = 16;   // 0x040, the first of ten counters
   localparam int        AHB_COUNTER_SIZE = 10;
 
@@ -247,7 +247,8 @@
 
   // Release 1.1: a transfer that no register serves is disallowed and gets the ERROR response.
   // ID, STATUS and the counters are read-only, CONTROL is write-only, and every other word of
-  // the 4 KB window holds no register. A write of CONTROL while STATUS.BUSY is set is allowed.
+  // the 4 KB window holds no register. This is the rule of the map alone. From release 2.1 a
+  // write of CONTROL also depends on BUSY, which ahb_allowed_busy takes into account.
   function automatic bit ahb_allowed(bit [11:0] addr, bit write);
     case (ahb_register(addr))
       AHB_ID, AHB_STATUS, AHB_COUNTER: return !write;
@@ -256,6 +257,27 @@
     endcase
   endfunction
 
+  // Release 2.1: a write of CONTROL is refused when STATUS.BUSY is set in the cycle of its
+  // address phase, or when a command starts at the edge that takes that address phase. The
+  // data play no part, so a refused write with both command bits zero gets ERROR too.
+  function automatic bit ahb_control_refused(bit busy, bit command_starting);
+    return busy || command_starting;
+  endfunction
+
+  // A transfer whose address phase is taken at an edge with BUSY and a starting command as given
+  function automatic bit ahb_allowed_busy(bit [11:0] addr, bit write, bit busy, bit command_starting);
+    if (write && ahb_register(addr) == AHB_CONTROL) return !ahb_control_refused(busy, command_starting);
+    return ahb_allowed(addr, write);
+  endfunction
+
+  // A write of CONTROL starts a command at the edge that ends its data phase when it was not
+  // refused, bit 0 or bit 1 of its data is set, and BUSY is clear in the last data-phase cycle.
+  // After a fabric reset of the required length the last check never decides, since BUSY can
+  // rise only through a command and none starts inside an allowed write's data phase.
+  function automatic bit ahb_control_starts(bit refused, bit busy_last_cycle, bit [31:0] data);
+    return !refused && !busy_last_cycle && data[1:0] != 2'b00;
+  endfunction
+
   // Read data of a read transfer: ID's constant, STATUS's two bits, a counter register's 16
   // bits, and zero for a disallowed read
   function automatic bit [31:0] ahb_read_value(bit [11:0] addr, bit busy, bit lanes8,
