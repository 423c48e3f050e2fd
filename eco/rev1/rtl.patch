diff -ru a/rtl/erodium_channel_regs.sv b/rtl/erodium_channel_regs.sv
--- a/rtl/erodium_channel_regs.sv
+++ b/rtl/erodium_channel_regs.sv
@@ -385,13 +385,13 @@
   // The channel's metal revision, set by the metal layers alone
   logic [3:0]  metal_rev;
 
-  erodium_metal_rev #(.WIDTH(4), .VALUE(4'd0)) u_metal_rev (
+  erodium_metal_rev #(.WIDTH(4), .VALUE(4'd1)) u_metal_rev (
     .metal_rev (metal_rev)
   );
 
   always_comb begin
     case (channel_register)
-      CH_INFO    : channel_data = {20'd0, metal_rev, 4'(TONES)};
+      CH_INFO    : channel_data = {20'd0, metal_rev, 4'd0, 4'(TONES)};
       CH_CONTROL : channel_data = {3'd0, result_shift, 3'd0, trace_shift, subwin_len};
       CH_SWEEP   : channel_data = 32'(sweep_mask);
       CH_SETTLE  : channel_data = {16'd0, settle_cycles};
diff -ru a/rtl/erodium_regs.sv b/rtl/erodium_regs.sv
--- a/rtl/erodium_regs.sv
+++ b/rtl/erodium_regs.sv
@@ -87,6 +87,7 @@
   logic                   dac_access;
   logic                   dac_refused;
   logic [3:0]             overflow;
+  logic                   write_refused;
   logic [1:0]             result_select;
   logic [SENSOR_BITS-1:0] stat_select;
   logic [31:0]            top_rdata;
@@ -191,6 +192,17 @@
     end
   end
 
+  // A refused DAC_WRITE is kept for software that masks bus errors. A
+  // refusal wins over a clear in the same cycle, as for the overflow bits.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      write_refused <= 1'b0;
+    end else begin
+      write_refused <= dac_refused |
+                       (write_refused & ~(start_write && word == WORD_STATUS && bus_wdata[4]));
+    end
+  end
+
   assign read_channel    = result_select;
   assign snapshot_sensor = stat_select;
   assign dac_word        = bus_wdata[20:0];
@@ -202,7 +214,7 @@
   // The top's metal revision, set by the metal layers alone
   logic [3:0] metal_rev;
 
-  erodium_metal_rev #(.WIDTH(4), .VALUE(4'd0)) u_metal_rev (
+  erodium_metal_rev #(.WIDTH(4), .VALUE(4'd1)) u_metal_rev (
     .metal_rev (metal_rev)
   );
 
@@ -211,7 +223,7 @@
     case (word)
       WORD_ID:             top_rdata = ID_VALUE;
       WORD_CONTROL:        top_rdata = {22'd0, stats_enable, result_enable, 4'd0, channel_enable};
-      WORD_STATUS:         top_rdata = {28'd0, overflow};
+      WORD_STATUS:         top_rdata = {27'd0, write_refused, overflow};
       WORD_DAC_STATUS:     top_rdata = {21'd0, dac_level, 4'd0, dac_pending};
       WORD_REVISION:       top_rdata = {28'd0, metal_rev};
       WORD_RESULT_SELECT:  top_rdata = {30'd0, result_select};
