--- a/tb/ptu_tb.sv
+++ b/tb/ptu_tb.sv
@@ -78,6 +78,7 @@
 
   int    errors = 0;
   string test_name = "";
+  string cases_folder = "tests/cases";
   int    max_latency = -1;
 
   task automatic finish_bench();
@@ -368,13 +369,14 @@
       image_valid[line] = 0;
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
+    void'($value$plusargs("cases=%s", cases_folder));
     trace_dump = $test$plusargs("trace_dump");
     if ($value$plusargs("seed=%d", seed))
       void'($urandom(seed));
     wait (clock_running);
     power_on_reset();
     case (test_name)
-      "workload", "checks", "grants", "trigger", "overflow", "sparse", "registers":
+      "workload", "checks", "grants", "trigger", "overflow", "sparse", "registers", "ack_check":
         run_script(test_name);
       "reset_core":
         run_reset_core();
--- a/tb/ptu_tb_script.svh
+++ b/tb/ptu_tb_script.svh
@@ -59,7 +59,7 @@
     if (!lines_loaded) begin
       for (int line = 0; line < 2048; line++)
         expected_lines[line] = {8{32'hDEADBEEF}};
-      $readmemh({"tests/cases/", test_name, "_lines.hex"}, expected_lines);
+      $readmemh({cases_folder, "/", test_name, "_lines.hex"}, expected_lines);
       if (expected_lines[0] == {8{32'hDEADBEEF}} || expected_lines[2047] == {8{32'hDEADBEEF}})
         fail("expected lines file did not load");
       lines_loaded = 1;
@@ -70,7 +70,7 @@
     if (!images_loaded) begin
       for (int line = 0; line < IMAGE_LINES; line++)
         expected_images[line] = {8{32'hDEADBEEF}};
-      $readmemh({"tests/cases/", test_name, "_images.hex"}, expected_images);
+      $readmemh({cases_folder, "/", test_name, "_images.hex"}, expected_images);
       images_loaded = 1;
     end
   endtask
@@ -118,7 +118,7 @@
     logic [31:0] data;
     for (int entry = 0; entry < 256; entry++)
       default_table[entry] = {2{32'hDEADBEEF}};
-    $readmemh("tests/cases/default_rules.hex", default_table);
+    $readmemh({cases_folder, "/default_rules.hex"}, default_table);
     if (default_table[0] == {2{32'hDEADBEEF}} || default_table[255] == {2{32'hDEADBEEF}})
       fail("default rule table did not load");
     for (int port = 0; port < 4; port++) begin
@@ -200,8 +200,8 @@
       script[index] = {4{32'hDEADBEEF}};
     for (int index = 0; index < TRAFFIC_ROWS; index++)
       traffic[index] = {15{32'hDEADBEEF}};
-    $readmemh({"tests/cases/", name, "_script.hex"}, script);
-    $readmemh({"tests/cases/", name, "_traffic.hex"}, traffic);
+    $readmemh({cases_folder, "/", name, "_script.hex"}, script);
+    $readmemh({cases_folder, "/", name, "_traffic.hex"}, traffic);
     if (script[0] == {4{32'hDEADBEEF}} || traffic[0] == {15{32'hDEADBEEF}}) begin
       fail("script or traffic file did not load");
       return;
--- a/tb/ptu_tb_reset.svh
+++ b/tb/ptu_tb_reset.svh
@@ -5,7 +5,7 @@
 
   localparam logic [15:0] REG_POST = 16'h0020;
   localparam logic [31:0] POST_RESET = 32'h0000_0200;
-  localparam logic [31:0] PTU_ID = 32'h5054_5501;
+  localparam logic [31:0] PTU_ID = 32'h5054_5502;
   localparam logic [7:0] VIOLATION_INDEX = 8'h7E;
   localparam logic [7:0] GRANT_INDEX = 8'h12;
   localparam logic [7:0] VIOLATION_CAUSE = 8'h5A;
--- a/design.json
+++ b/design.json
@@ -32,6 +32,7 @@
     "plusargs": [
       "+test=workload",
       "+test=registers",
+      "+test=ack_check",
       "+test=checks",
       "+test=grants",
       "+test=trigger",
