--- a/tb/pds_tb.sv
+++ b/tb/pds_tb.sv
@@ -30,7 +30,7 @@
   localparam int MAX_ERRORS = 10;
 
   // The release's own cases, written by its patched generator
-  localparam string CASE_FOLDER = "build/pds_top_eco4/src/tests/cases/";
+  localparam string CASE_FOLDER = "build/pds_top_r15/src/tests/cases/";
 
   // In scan capture the core clock starts only after the resets have
   // been applied and released from their pins
