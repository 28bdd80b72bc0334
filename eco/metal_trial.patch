The metal-only ECO's trial sets REVISION to 0x0000_0AC8, a value that no release carries.
The bench's register model, the reference model and the register-port case's expected stream follow it, and the bench reads its cases from the patched copy in build/eco/src.

diff -ruN a/model/lsm_ref.py b/model/lsm_ref.py
--- a/model/lsm_ref.py	2026-12-23 04:05:26.060933270 +0000
+++ b/model/lsm_ref.py	2026-12-23 04:05:26.294629802 +0000
@@ -12,8 +12,8 @@
 CORRECTION_COUNT_ADDR = 0x10
 ERROR_INJECT_ADDR = 0x14
 REVISION_ADDR = 0x18
-# Release 1.9, major number in bits 15:8 and minor in bits 7:0
-REVISION = 0x0109
+# The metal-only ECO's trial, a value that no release carries
+REVISION = 0x0AC8
 INJECT_RESET = (127 << 9) | (127 << 2)
 # req_ready first rises in cycle m + 4 when rst_n rises in the middle of cycle m
 RELEASE_CYCLES = 4
diff -ruN a/rtl/top/lsm_reg_port.sv b/rtl/top/lsm_reg_port.sv
--- a/rtl/top/lsm_reg_port.sv	2026-12-23 04:05:26.074476706 +0000
+++ b/rtl/top/lsm_reg_port.sv	2026-12-23 04:05:26.294840437 +0000
@@ -40,8 +40,9 @@
   localparam logic [7:0] ADDR_ERROR_INJECT = 8'h14;
   localparam logic [7:0] ADDR_REVISION = 8'h18;
 
-  // Release that last changed the logic, major in [15:8] and minor in [7:0]
-  localparam logic [15:0] REVISION = 16'h0109;
+  // Value of the metal-only ECO's trial, which no release carries, so that a
+  // die or netlist that reads it is known to be the trial's
+  localparam logic [15:0] REVISION = 16'h0AC8;
 
   logic            request_valid;
   logic            request_write;
diff -ruN a/tb/lsm_tb.sv b/tb/lsm_tb.sv
--- a/tb/lsm_tb.sv	2026-12-23 04:05:26.087890008 +0000
+++ b/tb/lsm_tb.sv	2026-12-23 04:05:26.295382744 +0000
@@ -1721,8 +1721,9 @@
     if ($value$plusargs("period_ns=%f", period_ns)) begin
     end
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
-    // Sign-off runs the bench from the project's root
-    if (!$value$plusargs("case_dir=%s", case_dir)) case_dir = "tests/cases";
+    // Sign-off runs the bench from the project's root, so the cases are
+    // taken from the patched copy there unless a run names another folder.
+    if (!$value$plusargs("case_dir=%s", case_dir)) case_dir = "build/eco/src/tests/cases";
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
     trace = $test$plusargs("trace");
 
diff -ruN a/tb/lsm_tb_pkg.sv b/tb/lsm_tb_pkg.sv
--- a/tb/lsm_tb_pkg.sv	2026-12-23 04:05:26.101783761 +0000
+++ b/tb/lsm_tb_pkg.sv	2026-12-23 04:05:26.295057975 +0000
@@ -14,7 +14,7 @@
   localparam int REG_NONE = 7;
 
   localparam logic [31:0] INJECT_RESET = (32'd127 << 9) | (32'd127 << 2);
-  localparam logic [31:0] REVISION = 32'h0000_0109;
+  localparam logic [31:0] REVISION = 32'h0000_0AC8;
 
   // req_ready first rises in cycle m + 4 when rst_n rises in the middle of cycle m
   localparam int RELEASE_CYCLES = 4;
diff -ruN a/tests/cases/register_port.expected b/tests/cases/register_port.expected
--- a/tests/cases/register_port.expected	2026-12-23 04:05:26.115650292 +0000
+++ b/tests/cases/register_port.expected	2026-12-23 04:05:26.295600052 +0000
@@ -6,7 +6,7 @@
 5 reg 00000000
 6 reg 00000000
 7 reg 0000fffc
-8 reg 00000109
+8 reg 00000ac8
 9 reg 00000000
 10 reg 00000000
 11 reg 00000000
@@ -18,7 +18,7 @@
 17 reg 00000000
 18 reg 00000000
 19 reg 00000000
-20 reg 00000109
+20 reg 00000ac8
 21 reg 00000000
 22 reg 00000000
 23 reg 00000000
