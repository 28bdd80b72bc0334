Release 1.4 adds the read-only register REVISION at 0x18 of the register port, which reads 0x0000_0104.
The bench, the reference model and the register-port case's expected stream follow it, and the bench reads its cases from the patched copy in build/eco/src.

diff -ruN a/model/lsm_ref.py b/model/lsm_ref.py
--- a/model/lsm_ref.py	2026-12-21 13:47:53.778464456 +0000
+++ b/model/lsm_ref.py	2026-12-21 13:48:09.934769139 +0000
@@ -11,6 +11,9 @@
 LAST_MISMATCH_ADDR = 0x0C
 CORRECTION_COUNT_ADDR = 0x10
 ERROR_INJECT_ADDR = 0x14
+REVISION_ADDR = 0x18
+# Release 1.4, major number in bits 15:8 and minor in bits 7:0
+REVISION = 0x0104
 INJECT_RESET = (127 << 9) | (127 << 2)
 # req_ready first rises in cycle m + 4 when rst_n rises in the middle of cycle m
 RELEASE_CYCLES = 4
@@ -139,6 +142,8 @@
             return self.correction_count
         if addr == ERROR_INJECT_ADDR:
             return self.inject
+        if addr == REVISION_ADDR:
+            return REVISION
         return 0
 
     def register_write(self, addr, data):
diff -ruN a/rtl/top/lsm_reg_port.sv b/rtl/top/lsm_reg_port.sv
--- a/rtl/top/lsm_reg_port.sv	2026-12-21 13:47:53.776748105 +0000
+++ b/rtl/top/lsm_reg_port.sv	2026-12-21 13:47:57.627527618 +0000
@@ -38,6 +38,11 @@
   localparam logic [7:0] ADDR_LAST_MISMATCH = 8'h0C;
   localparam logic [7:0] ADDR_CORRECTION_COUNT = 8'h10;
   localparam logic [7:0] ADDR_ERROR_INJECT = 8'h14;
+  localparam logic [7:0] ADDR_REVISION = 8'h18;
+
+  // Release that last changed the logic, major in [15:8] and minor in [7:0].
+  // Raise it with every release that changes what the block does.
+  localparam logic [31:0] REVISION = 32'h0000_0104;
 
   logic            request_valid;
   logic            request_write;
@@ -233,6 +238,7 @@
       ADDR_LAST_MISMATCH: read_data = {mismatch_valid, 18'd0, mismatch_pair, mismatch_addr};
       ADDR_CORRECTION_COUNT: read_data = {16'd0, correction_count};
       ADDR_ERROR_INJECT: read_data = {15'd0, inject_armed, inject_pos1, inject_pos0, inject_bank};
+      ADDR_REVISION: read_data = REVISION;
       default: read_data = '0;
     endcase
   end
diff -ruN a/tb/lsm_tb.sv b/tb/lsm_tb.sv
--- a/tb/lsm_tb.sv	2026-12-21 13:47:53.777301613 +0000
+++ b/tb/lsm_tb.sv	2026-12-21 13:48:20.451920299 +0000
@@ -10,6 +10,7 @@
 
   real period_ns;
   string test_name;
+  string case_dir;
   int seed;
   bit trace;
 
@@ -1044,6 +1045,11 @@
     reg_write(8'h10, 32'h0);
     reg_write(8'h04, 32'h0);
     for (int a = 0; a < 8'h18; a += 4) reg_read(8'(a));
+
+    // REVISION after a write to it, then every address one bit away
+    reg_write(8'h18, 32'hFFFF_FFFF);
+    reg_read(8'h18);
+    for (int b = 0; b < 8; b++) reg_read(8'h18 ^ 8'(1 << b));
     wait_quiet();
 
     // limits 0, 1 and 15
@@ -1356,6 +1362,7 @@
       void'(issue(0, 12'd256, 2'b00, '0));
       void'(issue(1, 12'd257, 2'b11, pattern(257, r)));
       reg_read(8'h00);
+      reg_read(8'h18);
       wait_quiet();
       read_back(256, 96);
       for (int a = 256; a < 256 + 96; a++)
@@ -1470,9 +1477,9 @@
     int fd;
     string line;
     string words[$];
-    fd = $fopen({"tests/cases/", name, ".case"}, "r");
+    fd = $fopen({case_dir, "/", name, ".case"}, "r");
     if (fd == 0) begin
-      fail($sformatf("cannot open tests/cases/%s.case", name));
+      fail($sformatf("cannot open %s/%s.case", case_dir, name));
       return 0;
     end
     for (int p = 0; p < 2; p++) case_queue[p].delete();
@@ -1518,9 +1525,9 @@
     end
     $fclose(fd);
 
-    fd = $fopen({"tests/cases/", name, ".expected"}, "r");
+    fd = $fopen({case_dir, "/", name, ".expected"}, "r");
     if (fd == 0) begin
-      fail($sformatf("cannot open tests/cases/%s.expected", name));
+      fail($sformatf("cannot open %s/%s.expected", case_dir, name));
       return 0;
     end
     expected.delete();
@@ -1596,9 +1603,9 @@
     string line;
     string words[$];
     int count;
-    fd = $fopen("tests/cases/index", "r");
+    fd = $fopen({case_dir, "/index"}, "r");
     if (fd == 0) begin
-      fail("cannot open tests/cases/index");
+      fail($sformatf("cannot open %s/index", case_dir));
       return;
     end
     count = 0;
@@ -1609,7 +1616,7 @@
       count++;
     end
     $fclose(fd);
-    if (count == 0) fail("no case in tests/cases/index");
+    if (count == 0) fail($sformatf("no case in %s/index", case_dir));
   endtask
 
   // Main
@@ -1619,6 +1626,9 @@
     if ($value$plusargs("period_ns=%f", period_ns)) begin
     end
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
+    // Sign-off runs the bench from the project's root, so the cases are
+    // taken from the patched copy there unless a run names another folder.
+    if (!$value$plusargs("case_dir=%s", case_dir)) case_dir = "build/eco/src/tests/cases";
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
     trace = $test$plusargs("trace");
 
diff -ruN a/tb/lsm_tb_pkg.sv b/tb/lsm_tb_pkg.sv
--- a/tb/lsm_tb_pkg.sv	2026-12-21 13:47:53.777425446 +0000
+++ b/tb/lsm_tb_pkg.sv	2026-12-21 13:47:57.628315467 +0000
@@ -10,9 +10,11 @@
   localparam int REG_LAST_MISMATCH = 3;
   localparam int REG_CORRECTION_COUNT = 4;
   localparam int REG_ERROR_INJECT = 5;
-  localparam int REG_NONE = 6;
+  localparam int REG_REVISION = 6;
+  localparam int REG_NONE = 7;
 
   localparam logic [31:0] INJECT_RESET = (32'd127 << 9) | (32'd127 << 2);
+  localparam logic [31:0] REVISION = 32'h0000_0104;
 
   // req_ready first rises in cycle m + 4 when rst_n rises in the middle of cycle m
   localparam int RELEASE_CYCLES = 4;
@@ -49,6 +51,7 @@
       8'h0C: return REG_LAST_MISMATCH;
       8'h10: return REG_CORRECTION_COUNT;
       8'h14: return REG_ERROR_INJECT;
+      8'h18: return REG_REVISION;
       default: return REG_NONE;
     endcase
   endfunction
@@ -335,6 +338,7 @@
         REG_LAST_MISMATCH: return last_mismatch;
         REG_CORRECTION_COUNT: return 32'(correction_count);
         REG_ERROR_INJECT: return inject;
+        REG_REVISION: return REVISION;
         default: return '0;
       endcase
     endfunction
diff -ruN a/tests/cases/register_port.expected b/tests/cases/register_port.expected
--- a/tests/cases/register_port.expected	2026-12-21 13:47:53.782053562 +0000
+++ b/tests/cases/register_port.expected	2026-12-21 13:48:10.130581927 +0000
@@ -6,7 +6,7 @@
 5 reg 00000000
 6 reg 00000000
 7 reg 0000fffc
-8 reg 00000000
+8 reg 00000104
 9 reg 00000000
 10 reg 00000000
 11 reg 00000000
@@ -18,7 +18,7 @@
 17 reg 00000000
 18 reg 00000000
 19 reg 00000000
-20 reg 00000000
+20 reg 00000104
 21 reg 00000000
 22 reg 00000000
 23 reg 00000000
