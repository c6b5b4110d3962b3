--- a/rtl/culiacan_mf.v
+++ b/rtl/culiacan_mf.v
@@ -172,6 +172,7 @@
   wire [7:0]  lkp_lane;
   wire [35:0] lkp_bucket;
   wire [15:0] lkp_tag;
+  wire [1:0]  lkp_lost;
 
   mf_crossbar u_crossbar (
     .clk        (clk),
@@ -191,7 +192,8 @@
     .lkp_valid  (lkp_valid),
     .lkp_lane   (lkp_lane),
     .lkp_bucket (lkp_bucket),
-    .lkp_tag    (lkp_tag)
+    .lkp_tag    (lkp_tag),
+    .lkp_lost   (lkp_lost)
   );
 
   // Banks
@@ -420,6 +422,7 @@
   wire [1:0]  sensor_sel;
   wire        sensor_new;
   wire [31:0] block_count;
+  wire [31:0] skip_count;
 
   // Last-beat handshake, registered beside the east port so that
   // m_seq_ready does not have to cross the die to the block counter
@@ -443,11 +446,13 @@
     .sticky_clear (sticky_clear),
     .sensor_read  (sensor_read),
     .last_beat_out (last_beat_out),
+    .lookups_lost (lkp_lost),
     .droop_sticky (droop_sticky),
     .sensor_data  (sensor_data),
     .sensor_sel   (sensor_sel),
     .sensor_new   (sensor_new),
-    .block_count  (block_count)
+    .block_count  (block_count),
+    .skip_count   (skip_count)
   );
 
   mf_axil_regs u_axil_regs (
@@ -478,6 +483,7 @@
     .sensor_sel     (sensor_sel),
     .sensor_new     (sensor_new),
     .block_count    (block_count),
+    .skip_count     (skip_count),
     .ctrl_sns_en    (ctrl_sns_en),
     .ctrl_sns_sel   (ctrl_sns_sel),
     .ctrl_sns_thr   (ctrl_sns_thr),
--- a/rtl/mf_axil_regs.v
+++ b/rtl/mf_axil_regs.v
@@ -37,6 +37,7 @@
   input  wire [1:0]  sensor_sel,
   input  wire        sensor_new,
   input  wire [31:0] block_count,
+  input  wire [31:0] skip_count,
 
   output reg         ctrl_sns_en,
   output reg  [1:0]  ctrl_sns_sel,
@@ -45,13 +46,14 @@
   output reg         sensor_read
 );
 
-  localparam [31:0] ID_VALUE = 32'h4D46_0001;
+  localparam [31:0] ID_VALUE = 32'h4D46_0002;
   localparam [9:0]  ID_INDEX = 10'd0;
   localparam [9:0]  CTRL_INDEX = 10'd1;
   localparam [9:0]  STATUS_INDEX = 10'd2;
   localparam [9:0]  SENSOR_INDEX = 10'd3;
   localparam [9:0]  BLOCKS_INDEX = 10'd4;
   localparam [9:0]  SCRATCH_INDEX = 10'd5;
+  localparam [9:0]  SKIPS_INDEX = 10'd6;
 
   // Write channel
   reg        write_ready;
@@ -75,7 +77,7 @@
       write_ready <= write_request & !write_ready & !s_axil_bvalid;
       if (write_accept) begin
         s_axil_bvalid <= 1'b1;
-        write_error <= (write_index > SCRATCH_INDEX);
+        write_error <= (write_index > SKIPS_INDEX);
       end else if (s_axil_bready) begin
         s_axil_bvalid <= 1'b0;
       end
@@ -131,6 +133,7 @@
       SENSOR_INDEX:  read_value = {15'd0, sensor_new, 2'd0, sensor_sel, 2'd0, sensor_data};
       BLOCKS_INDEX:  read_value = block_count;
       SCRATCH_INDEX: read_value = scratch;
+      SKIPS_INDEX:   read_value = skip_count;
       default:       read_value = 32'd0;
     endcase
   end
@@ -145,7 +148,7 @@
       read_ready <= s_axil_arvalid & !read_ready & !s_axil_rvalid;
       if (read_accept) begin
         s_axil_rvalid <= 1'b1;
-        read_error <= (read_index > SCRATCH_INDEX);
+        read_error <= (read_index > SKIPS_INDEX);
       end else if (s_axil_rready) begin
         s_axil_rvalid <= 1'b0;
       end
--- a/rtl/mf_crossbar.v
+++ b/rtl/mf_crossbar.v
@@ -1,5 +1,6 @@
 // Bank crossbar: the lowest valid position of a group that maps to a bank
-// wins it, and the others of that bank are skipped
+// wins it, and the others of that bank are skipped. The number of skipped
+// lookups of each group is registered for the SKIPS counter.
 module mf_crossbar (
   input  wire        clk,
   input  wire        rst_n,
@@ -20,7 +21,8 @@
   output reg  [3:0]  lkp_valid,
   output reg  [7:0]  lkp_lane,
   output reg  [35:0] lkp_bucket,
-  output reg  [15:0] lkp_tag
+  output reg  [15:0] lkp_tag,
+  output reg  [1:0]  lkp_lost
 );
 
   // In a block's last group only the first position has a lookup
@@ -51,6 +53,19 @@
     end
   end
 
+  // Lost lookups. Each bank with a request has one winner, so a full group
+  // loses four lookups less one for each bank that it asks for. The count of
+  // banks is taken modulo 4, since all four asked for means no loss.
+  reg [1:0] bank_count;
+
+  always @(*) begin
+    bank_count = 2'd0;
+    for (bank = 0; bank < 4; bank = bank + 1)
+      bank_count = bank_count + {1'b0, request[bank] != 4'd0};
+  end
+
+  wire [1:0] lost_count = 2'd0 - bank_count;
+
   integer k;
 
   always @(posedge clk) begin
@@ -58,11 +73,13 @@
       lkp_slot <= 1'b0;
       lkp_start <= 1'b0;
       lkp_valid <= 4'd0;
+      lkp_lost <= 2'd0;
     end else begin
       lkp_slot <= key_valid;
       lkp_start <= key_valid & key_start;
       for (k = 0; k < 4; k = k + 1)
         lkp_valid[k] <= key_valid & (request[k] != 4'd0);
+      lkp_lost <= (key_valid & key_full) ? lost_count : 2'd0;
     end
   end
 
--- a/rtl/mf_top_status.v
+++ b/rtl/mf_top_status.v
@@ -1,7 +1,7 @@
-// Status, sensor sample and block count registers, held in clk for the
-// register block. A clear from axil_clk arrives as a register that is high
-// for one axil_clk cycle, so it takes effect at the first clk edge that sees
-// it, and a set at that edge or the one before wins.
+// Status, sensor sample, block count and skip count registers, held in clk
+// for the register block. A clear from axil_clk arrives as a register that
+// is high for one axil_clk cycle, so it takes effect at the first clk edge
+// that sees it, and a set at that edge or the one before wins.
 module mf_top_status (
   input  wire        clk,
   input  wire        rst_n,
@@ -16,12 +16,14 @@
   input  wire        sensor_read,
 
   input  wire        last_beat_out,
+  input  wire [1:0]  lookups_lost,
 
   output reg         droop_sticky,
   output reg  [9:0]  sensor_data,
   output reg  [1:0]  sensor_sel,
   output reg         sensor_new,
-  output reg  [31:0] block_count
+  output reg  [31:0] block_count,
+  output reg  [31:0] skip_count
 );
 
   // Clears from axil_clk, once per request
@@ -93,4 +95,12 @@
     end
   end
 
+  // Lookups that lost bank arbitration, one crossbar cycle after the loss
+  always @(posedge clk) begin
+    if (!rst_n)
+      skip_count <= 32'd0;
+    else
+      skip_count <= skip_count + {30'd0, lookups_lost};
+  end
+
 endmodule
