--- tb/ldpc_tb.sv
+++ tb/ldpc_tb.sv
@@ -1953,7 +1953,7 @@
     wait (test_started);
     if (!(test_name inside {"workload", "early_stop", "registers", "backpressure", "fail", "stress", "reset_dec",
                             "reset_reg", "reset_tx", "reset_all", "reset_both", "framing", "chain", "twin_column",
-                            "core_latency"})) begin
+                            "core_latency", "stress_b0", "age_b0", "registers_b0"})) begin
       fail($sformatf("unknown test %s", test_name));
       test_done = 1'b1;
     end
@@ -1966,6 +1966,9 @@
       "framing", "fail": return 60.0;
       "twin_column", "core_latency": return 40.0;
       "reset_both": return 40.0;
+      "stress_b0": return 30.0;
+      "age_b0": return 150.0;
+      "registers_b0": return 250.0;
       default: return 30.0;
     endcase
   endfunction
@@ -2036,4 +2039,6 @@
     $finish;
   end
 
+  `include "b0_runs.svh"
+
 endmodule
