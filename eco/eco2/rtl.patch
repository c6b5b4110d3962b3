diff -ru a/rtl/culiacan_mf.v b/rtl/culiacan_mf.v
--- a/rtl/culiacan_mf.v	2026-12-25 04:44:26.089575887 +0000
+++ b/rtl/culiacan_mf.v	2026-12-25 04:44:26.103856981 +0000
@@ -419,6 +419,7 @@
 
   // Registers
   wire        sticky_clear;
+  wire        wrap_clear;
   wire        sensor_read;
   wire        droop_sticky;
   wire [9:0]  sensor_data;
@@ -426,6 +427,7 @@
   wire        sensor_new;
   wire [31:0] block_count;
   wire [31:0] skip_count;
+  wire        skips_wrapped;
 
   // Last-beat handshake, registered beside the east port so that
   // m_seq_ready does not have to cross the die to the block counter
@@ -448,6 +450,7 @@
     .sample_data  (sample_data),
     .sample_sel   (sample_sel),
     .sticky_clear (sticky_clear),
+    .wrap_clear   (wrap_clear),
     .sensor_read  (sensor_read),
     .last_beat_out (last_beat_out),
     .lookups_lost (lkp_lost),
@@ -456,7 +459,8 @@
     .sensor_sel   (sensor_sel),
     .sensor_new   (sensor_new),
     .block_count  (block_count),
-    .skip_count   (skip_count)
+    .skip_count   (skip_count),
+    .skips_wrapped (skips_wrapped)
   );
 
   mf_axil_regs u_axil_regs (
@@ -489,10 +493,12 @@
     .sensor_new     (sensor_new),
     .block_count    (block_count),
     .skip_count     (skip_count),
+    .skips_wrapped  (skips_wrapped),
     .ctrl_sns_en    (ctrl_sns_en),
     .ctrl_sns_sel   (ctrl_sns_sel),
     .ctrl_sns_thr   (ctrl_sns_thr),
     .sticky_clear   (sticky_clear),
+    .wrap_clear     (wrap_clear),
     .sensor_read    (sensor_read)
   );
 
diff -ru a/rtl/mf_axil_regs.v b/rtl/mf_axil_regs.v
--- a/rtl/mf_axil_regs.v	2026-12-25 04:44:26.089711722 +0000
+++ b/rtl/mf_axil_regs.v	2026-12-25 04:44:26.104345497 +0000
@@ -39,15 +39,17 @@
   input  wire        sensor_new,
   input  wire [31:0] block_count,
   input  wire [31:0] skip_count,
+  input  wire        skips_wrapped,
 
   output reg         ctrl_sns_en,
   output reg  [1:0]  ctrl_sns_sel,
   output reg  [5:0]  ctrl_sns_thr,
   output reg         sticky_clear,
+  output reg         wrap_clear,
   output reg         sensor_read
 );
 
-  localparam [31:0] ID_VALUE = 32'h4D46_0002;
+  localparam [31:0] ID_VALUE = 32'h4D46_0003;
   localparam [9:0]  ID_INDEX = 10'd0;
   localparam [9:0]  CTRL_INDEX = 10'd1;
   localparam [9:0]  STATUS_INDEX = 10'd2;
@@ -95,6 +97,7 @@
       ctrl_sns_sel <= 2'd0;
       ctrl_sns_thr <= 6'd0;
       sticky_clear <= 1'b0;
+      wrap_clear <= 1'b0;
     end else begin
       if (ctrl_write & s_axil_wstrb[0]) begin
         ctrl_sns_en <= s_axil_wdata[0];
@@ -103,6 +106,7 @@
       if (ctrl_write & s_axil_wstrb[1])
         ctrl_sns_thr <= s_axil_wdata[13:8];
       sticky_clear <= write_accept & (write_index == STATUS_INDEX) & s_axil_wstrb[0] & s_axil_wdata[0];
+      wrap_clear <= write_accept & (write_index == STATUS_INDEX) & s_axil_wstrb[0] & s_axil_wdata[3];
     end
   end
 
@@ -147,7 +151,7 @@
     case (read_index)
       ID_INDEX:      read_value = ID_VALUE;
       CTRL_INDEX:    read_value = {18'd0, ctrl_sns_thr, 5'd0, ctrl_sns_sel, ctrl_sns_en};
-      STATUS_INDEX:  read_value = {29'd0, starting, droop_live, droop_sticky};
+      STATUS_INDEX:  read_value = {28'd0, skips_wrapped, starting, droop_live, droop_sticky};
       SENSOR_INDEX:  read_value = {15'd0, sensor_new, 2'd0, sensor_sel, 2'd0, sensor_data};
       BLOCKS_INDEX:  read_value = block_count;
       SCRATCH_INDEX: read_value = scratch;
diff -ru a/rtl/mf_top_status.v b/rtl/mf_top_status.v
--- a/rtl/mf_top_status.v	2026-12-25 04:44:26.091404537 +0000
+++ b/rtl/mf_top_status.v	2026-12-25 04:44:26.322624258 +0000
@@ -1,7 +1,8 @@
-// Status, sensor sample, block count and skip count registers, held in clk
+// Status, sensor sample, block count, skip count and wrap registers, held in clk
 // for the register block. A clear from axil_clk arrives as a register that
 // is high for one axil_clk cycle, so it takes effect at the first clk edge
-// that sees it, and a set at that edge or the one before wins.
+// that sees it. A droop set at that edge or the one before wins, and a wrap
+// of SKIPS only at that edge.
 module mf_top_status (
   input  wire        clk,
   input  wire        rst_n,
@@ -14,6 +15,7 @@
   input  wire [1:0]  sample_sel,
 
   input  wire        sticky_clear,
+  input  wire        wrap_clear,
   input  wire        sensor_read,
 
   input  wire        last_beat_out,
@@ -24,7 +26,8 @@
   output reg  [1:0]  sensor_sel,
   output reg         sensor_new,
   output reg  [31:0] block_count,
-  output reg  [31:0] skip_count
+  output reg  [31:0] skip_count,
+  output reg         skips_wrapped
 );
 
   // Clears from axil_clk, once per request
@@ -134,11 +137,33 @@
     .gated_clk   (skip_clk)
   );
 
+  wire [32:0] skip_sum = {1'b0, skip_count} + {31'd0, lookups_lost};
+
   always @(posedge skip_clk) begin
     if (!rst_n)
       skip_count <= 32'd0;
     else
-      skip_count <= skip_count + {30'd0, lookups_lost};
+      skip_count <= skip_sum[31:0];
+  end
+
+  // SKIPS wrapped, W1C. The clear arrives as wrap_clear, high for one
+  // axil_clk cycle, and acts once, at the first clk edge that sees it. A
+  // wrap at that edge wins.
+  reg  wrap_clear_seen;
+  wire wrap_clear_now = wrap_clear & !wrap_clear_seen;
+  wire skip_carry = skip_sum[32];
+
+  always @(posedge clk) begin
+    if (!rst_n) begin
+      wrap_clear_seen <= 1'b0;
+      skips_wrapped <= 1'b0;
+    end else begin
+      wrap_clear_seen <= wrap_clear;
+      if (skip_carry)
+        skips_wrapped <= 1'b1;
+      else if (wrap_clear_now)
+        skips_wrapped <= 1'b0;
+    end
   end
 
 endmodule
