diff -ru a/model/README.rst b/model/README.rst
--- a/model/README.rst	2026-12-25 04:10:05.792783154 +0000
+++ b/model/README.rst	2026-12-25 04:10:19.863765218 +0000
@@ -14,6 +14,15 @@
 what the SKIPS register adds for that block, whatever the timing, since a
 block's last group never loses one.
 
+A small register view gives what software reads after a number of lost
+lookups since ``rst_n``: ID is ``0x4D460003`` (revision 3), SKIPS is that
+number modulo 2^32, and STATUS.skips_wrapped is set once the number has
+passed 2^32 - 1 (``skips_wrapped``). The view has no cycles either. Given the
+count at which the last W1C of the bit took effect, it reports whether the
+count has passed a multiple of 2^32 since. For example, 2^32 + 2 lost
+lookups read as SKIPS 2 with the bit set, and a W1C at 2^32 + 1 leaves it
+clear until the count passes 2^33 - 1.
+
 The same file holds a decoder. It rebuilds each block from the beats with the
 Zstandard repeat-offset rules and stops at the first illegal beat or record:
 an empty beat, non-zero unused literal bytes, a literal length that does not
@@ -23,8 +32,8 @@
 Running it
 ----------
 
-To print the beats of any file, cut into 4 KB blocks, and then the number of
-lookups that lost bank arbitration::
+To print the beats of any file, cut into 4 KB blocks, then the number of
+lookups that lost bank arbitration and the register view after them::
 
     python3 model/mf_model.py FILE
 
diff -ru a/model/mf_model.py b/model/mf_model.py
--- a/model/mf_model.py	2026-12-25 04:10:05.792680221 +0000
+++ b/model/mf_model.py	2026-12-25 04:10:19.863329391 +0000
@@ -314,6 +314,25 @@
     return sum(BlockModel(block).lost)
 
 
+# Register view
+
+ID_VALUE = 0x4D460003
+SKIPS_MODULUS = 1 << 32
+
+
+def skips_register(lost):
+    """SKIPS after the given number of lost lookups since reset."""
+    return lost % SKIPS_MODULUS
+
+
+def skips_wrapped(lost, lost_at_clear=0):
+    """STATUS.skips_wrapped after the given number of lost lookups since
+    reset. lost_at_clear is the count just before the clk edge at which the
+    last W1C of the bit took effect (0 for none), so a wrap at that very edge
+    still sets the bit."""
+    return int(lost // SKIPS_MODULUS > lost_at_clear // SKIPS_MODULUS)
+
+
 # Decoder and record checks
 
 def resolve_offset(code, literal_length, history):
@@ -437,7 +456,10 @@
         if beat.rec_valid:
             line += " LL=%d ML=%d OF=%d" % record
         print(line)
-    print("lost lookups %d" % sum(sum(item.lost) for item in found))
+    lost = sum(sum(item.lost) for item in found)
+    print("lost lookups %d" % lost)
+    print("ID %08x, SKIPS %08x, STATUS.skips_wrapped %d"
+          % (ID_VALUE, skips_register(lost), skips_wrapped(lost)))
     return 0
 
 
diff -ru a/tb/culiacan_mf_tb.sv b/tb/culiacan_mf_tb.sv
--- a/tb/culiacan_mf_tb.sv	2026-12-25 04:10:05.789561953 +0000
+++ b/tb/culiacan_mf_tb.sv	2026-12-25 04:10:05.805191185 +0000
@@ -49,7 +49,7 @@
   localparam logic [11:0] ADDR_BLOCKS = 12'h010;
   localparam logic [11:0] ADDR_SCRATCH = 12'h014;
   localparam logic [11:0] ADDR_SKIPS = 12'h018;
-  localparam logic [31:0] ID_VALUE = 32'h4d46_0002;
+  localparam logic [31:0] ID_VALUE = 32'h4d46_0003;
   localparam logic [31:0] CTRL_MASK = 32'h0000_3f07;
   localparam logic [1:0] RESP_OKAY = 2'b00;
   localparam logic [1:0] RESP_SLVERR = 2'b10;
@@ -1897,7 +1897,7 @@
     #(0.5 * period);
     droop_force = 1'b0;
     wait_cycles(10);
-    expect_register(ADDR_STATUS, 32'h0000_0001, 32'h0000_0007);
+    expect_register(ADDR_STATUS, 32'h0000_0001, 32'h0000_000f);
 
     write_ctrl(ctrl_word(1'b1, 2, 0));
     write_scratch(random_word(), 4'hf);
@@ -1979,7 +1979,7 @@
       // Registers after the reset
       pause_traffic();
       if (slot == 0) begin
-        expect_register(ADDR_STATUS, core ? 32'h0 : 32'h1, 32'h0000_0007);
+        expect_register(ADDR_STATUS, core ? 32'h0 : 32'h1, 32'h0000_000f);
         write_register(ADDR_STATUS, 32'h0000_0001);
       end
       if (registers) begin
@@ -2096,7 +2096,7 @@
     wait_stream_done(8000);
     write_register(ADDR_STATUS, 32'h0000_0001);
     read_status(status);
-    if (status[2:0] !== 3'b000)
+    if (status[3:0] !== 4'b0000)
       fail($sformatf("STATUS reads %08h at the end", status));
   endtask
 
@@ -2123,9 +2123,9 @@
     expect_register(12'h003, ID_VALUE);
     write_register(ADDR_ID, 32'h0);
     expect_register(ADDR_ID, ID_VALUE);
-    expect_register(ADDR_STATUS, 32'd0, 32'h0000_0007);
+    expect_register(ADDR_STATUS, 32'd0, 32'h0000_000f);
     write_register(ADDR_STATUS, 32'h0000_0006);
-    expect_register(ADDR_STATUS, 32'd0, 32'h0000_0007);
+    expect_register(ADDR_STATUS, 32'd0, 32'h0000_000f);
     check_blocks_register();
     check_skips_register();
     write_register(ADDR_SKIPS, 32'h0000_0000);
@@ -2479,7 +2479,7 @@
     power_up(block_count - 1, 1'b1);
     powerup_en = 1'b0;
     read_status(status);
-    if (status[2:0] !== 3'b000)
+    if (status[3:0] !== 4'b0000)
       fail($sformatf("STATUS reads %08h after start-up with a power-up alert, expected 0", status));
     wait_stream_done(4000);
 
@@ -2521,7 +2521,7 @@
         end
       join
       read_status(status);
-      if (status[2:0] !== 3'b000)
+      if (status[3:0] !== 4'b0000)
         fail($sformatf("STATUS reads %08h after an alert that ended %0d cycles into the start-up",
                        status, 6 + 8 * (i % 3)));
       $display("alert held %0d, ending %0d cycles after the release: beat taken %0d edges after it",
@@ -2550,7 +2550,7 @@
         end
       join
       read_status(status);
-      if (status[2:0] !== 3'b000)
+      if (status[3:0] !== 4'b0000)
         fail($sformatf("STATUS reads %08h after an alert between edges %0d and %0d of the start-up",
                        status, 24 + i, 25 + i));
       $display("alert between edges %0d and %0d after the release: beat taken %0d edges after it",
