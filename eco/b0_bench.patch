--- tb/ldpc_tb.sv
+++ tb/ldpc_tb.sv
@@ -1988,7 +1988,8 @@
     wait (test_started);
     if (!(test_name inside {"workload", "early_stop", "registers", "backpressure", "fail", "stress", "reset_dec",
                             "reset_reg", "reset_tx", "reset_all", "reset_both", "framing", "chain", "twin_column",
-                            "core_latency", "input_slice", "register_restart"})) begin
+                            "core_latency", "input_slice", "register_restart", "stress_b0", "age_b0",
+                            "registers_b0"})) begin
       fail($sformatf("unknown test %s", test_name));
       test_done = 1'b1;
     end
@@ -2005,6 +2006,9 @@
       "reset_both": return 40.0;
       "input_slice": return 60.0;
       "register_restart": return 30.0;
+      "stress_b0": return 30.0;
+      "age_b0": return 150.0;
+      "registers_b0": return 250.0;
       default: return 30.0;
     endcase
   endfunction
@@ -2075,4 +2079,6 @@
     $finish;
   end
 
+  `include "b0_runs.svh"
+
 endmodule
