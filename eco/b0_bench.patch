--- tb/ldpc_tb.sv
+++ tb/ldpc_tb.sv
@@ -1974,7 +1974,8 @@
     wait (test_started);
     if (!(test_name inside {"workload", "early_stop", "registers", "backpressure", "fail", "stress", "reset_dec",
                             "reset_reg", "reset_tx", "reset_all", "reset_both", "framing", "chain", "twin_column",
-                            "core_latency", "input_slice", "register_restart"})) begin
+                            "core_latency", "input_slice", "register_restart", "stress_b0", "age_b0",
+                            "registers_b0"})) begin
       fail($sformatf("unknown test %s", test_name));
       test_done = 1'b1;
     end
@@ -1990,6 +1991,9 @@
       "reset_both": return 40.0;
       "input_slice": return 60.0;
       "register_restart": return 30.0;
+      "stress_b0": return 30.0;
+      "age_b0": return 150.0;
+      "registers_b0": return 250.0;
       default: return 30.0;
     endcase
   endfunction
@@ -2060,4 +2064,6 @@
     $finish;
   end
 
+  `include "b0_runs.svh"
+
 endmodule
