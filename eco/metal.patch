--- a/rtl/llc_registers.sv
+++ b/rtl/llc_registers.sv
@@ -74,6 +74,8 @@
   logic [31:0] ue_count;
   logic [41:0] error_address;
   logic        error_valid;
+  logic        error_clear;
+  logic        error_keep;
   logic        inject_write;
   logic [31:0] inject_word;
   logic [31:0] read_word;
@@ -162,14 +164,21 @@
     end
   end
 
-  // Log the last line read with an uncorrectable word
+  // Log the first line read with an uncorrectable word since VALID was last cleared
+  // Writing 1 to VALID clears it. A line that arrives in the cycle of the clearing write is logged and leaves VALID
+  // set, because software has not seen it yet.
+  assign error_clear = write_now && write_word == ADDR_ERR_ADDR_HI && access_write_strobe[3] && access_write_data[31];
+  assign error_keep = error_valid && !error_clear;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       error_address <= 42'd0;
       error_valid <= 1'b0;
-    end else if (event_ue) begin
+    end else if (event_ue && !error_keep) begin
       error_address <= error_la;
       error_valid <= 1'b1;
+    end else if (error_clear) begin
+      error_valid <= 1'b0;
     end
   end
 
