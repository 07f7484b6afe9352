Revision B0 on the frozen RTL, written by make b0-rtl-patch (diff -ruN rtl/ against an edited copy)

--- rtl/core/ldpc_core.v
+++ rtl/core/ldpc_core.v
@@ -37,7 +37,6 @@
 
     // The chains are stitched after placement
     assign scan_out = 4'd0;
-    assign eco_out = 2'd0;
 
     // Reset
     reg reset;
@@ -128,6 +127,19 @@
 
     assign idle = regions_free & loader_idle & unloader_idle & spill_empty;
 
+    // Register the spill stall for the top
+    reg spill_stall;
+
+    always @(posedge clk_dec) begin
+        if (reset) begin
+            spill_stall <= 1'b0;
+        end else begin
+            spill_stall <= spill_block;
+        end
+    end
+
+    assign eco_out = {1'b0, spill_stall};
+
     // Bank pins
     wire [7:0]   bank_enable;
     wire [7:0]   bank_write;
@@ -211,6 +223,7 @@
         .write_address   (write_address),
         .write_data      (write_data),
         .write_next      (out_valid[0]),
+        .write_last      (write_last),
         .unload_request  (unload_request),
         .unload_word     (unload_word),
         .load_request    (load_request),
--- rtl/core/spill_buffer.v
+++ rtl/core/spill_buffer.v
@@ -13,6 +13,7 @@
     input  wire [63:0]  write_address,
     input  wire [511:0] write_data,
     input  wire         write_next,
+    input  wire         write_last,
 
     // Unloader and loader
     input  wire         unload_request,
@@ -65,7 +66,6 @@
         end
     end
 
-    assign spill_block = write_next & second_next;
     assign spill_empty = ~first_full;
 
     // Spill register loads
@@ -77,6 +77,35 @@
     assign first_from_second = ~read_valid & second_full;
     assign second_load = (read_valid & write_valid & first_full & ~second_full) | (~read_valid & second_full & write_valid);
 
+    // Age the spill registers
+    // An entry is aged at the first layer end that it is held over. Held over a second one, it has waited at
+    // least a full layer: it withholds the next read, and that read-free cycle drains it ahead of the loader.
+    reg  first_age;
+    reg  second_age;
+    wire layer_end;
+    wire first_aged;
+    wire first_age_next;
+    wire second_age_next;
+    wire age_stall;
+
+    assign layer_end = write_valid & write_last;
+    assign first_aged = first_from_second ? second_age : ~first_load & first_age;
+    assign first_age_next = first_from_second ? (second_age | layer_end) : ~first_load & (first_age | layer_end);
+    assign second_age_next = ~second_load & (second_age | layer_end);
+    assign age_stall = first_next & first_aged & layer_end;
+
+    always @(posedge clk) begin
+        if (reset) begin
+            first_age <= 1'b0;
+            second_age <= 1'b0;
+        end else begin
+            first_age <= first_age_next;
+            second_age <= second_age_next;
+        end
+    end
+
+    assign spill_block = (write_next & second_next) | age_stall;
+
     genvar bank;
     generate
         for (bank = 0; bank < 8; bank = bank + 1) begin : g_bank
--- rtl/top/ldpc_top.v
+++ rtl/top/ldpc_top.v
@@ -101,6 +101,7 @@
     wire [31:0]  cfg_wdata;
     wire [3:0]   cfg_ack;
     wire [127:0] cfg_rdata;
+    wire [3:0]   spill_stall;
 
     register_port u_register_port (
         .clk         (clk_reg),
@@ -130,6 +131,7 @@
         .read_data   (file_read_data),
         .queued      (queued),
         .slots_used  (slots_used),
+        .spill_stall (spill_stall),
         .cfg_req     (cfg_req),
         .cfg_we      (cfg_we),
         .cfg_addr    (cfg_addr),
@@ -234,11 +236,13 @@
     wire [255:0] hd_data;
     wire [3:0]   hd_last;
     wire [3:0]   hd_fail;
-    // The revision pins of the cores are left for later changes
+    // Bit 0 of each core's revision pins is its spill stall, the others are left for later changes
     /* verilator lint_off UNUSEDSIGNAL */
     wire [7:0]   eco_out;
     /* verilator lint_on UNUSEDSIGNAL */
 
+    assign spill_stall = {eco_out[6], eco_out[4], eco_out[2], eco_out[0]};
+
     ldpc_core u_core0 (
         .clk_dec   (clk_dec),
         .rst_n     (core_rst_n),
--- rtl/top/register_file.v
+++ rtl/top/register_file.v
@@ -13,6 +13,7 @@
 
     input  wire [3:0]   queued,
     input  wire [4:0]   slots_used,
+    input  wire [3:0]   spill_stall,
 
     output reg  [3:0]   cfg_req,
     output reg          cfg_we,
@@ -31,6 +32,7 @@
     reg  [1:0]  state;
     reg  [1:0]  core;
     reg  [31:0] scratch;
+    reg  [3:0]  spill_seen;
     reg  [5:0]  hold_off;
 
     wire        request_sync;
@@ -75,6 +77,7 @@
             16'h0000: top_value = IDENTITY;
             16'h0001: top_value = {23'd0, slots_used, queued};
             16'h0002: top_value = scratch;
+            16'h0003: top_value = {28'd0, spill_seen};
             default: top_value = 32'd0;
         endcase
     end
@@ -156,4 +159,18 @@
         end
     end
 
+    // Spill stalls of the cores, kept until cleared
+    // A stall in the cycle of a clearing write sets its bit again, so that no stall is lost.
+    wire [3:0] spill_clear;
+
+    assign spill_clear = (start & we & (address == 16'h0003)) ? write_data[3:0] : 4'd0;
+
+    always @(posedge clk) begin
+        if (reset) begin
+            spill_seen <= 4'd0;
+        end else begin
+            spill_seen <= (spill_seen & ~spill_clear) | spill_stall;
+        end
+    end
+
 endmodule
