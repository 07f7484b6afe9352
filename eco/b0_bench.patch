--- tb/ldpc_tb.sv
+++ tb/ldpc_tb.sv
@@ -1762,7 +1762,8 @@
   initial begin
     wait (test_started);
     if (!(test_name inside {"workload", "early_stop", "registers", "backpressure", "fail", "stress",
-                            "reset_dec", "reset_reg", "reset_tx", "reset_all", "framing", "chain"})) begin
+                            "reset_dec", "reset_reg", "reset_tx", "reset_all", "framing", "chain",
+                            "stress_b0", "registers_b0"})) begin
       fail($sformatf("unknown test %s", test_name));
       test_done = 1'b1;
     end
@@ -1771,6 +1772,8 @@
   initial begin : main
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
     case (test_name)
+      "stress_b0": watchdog_us = 50.0;
+      "registers_b0": watchdog_us = 120.0;
       "workload": watchdog_us = 45.0;
       "framing", "fail": watchdog_us = 60.0;
       "chain": watchdog_us = 45.0;
@@ -1802,4 +1805,6 @@
     $finish;
   end
 
+  `include "b0_runs.svh"
+
 endmodule
