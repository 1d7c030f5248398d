# ----------------------------------------------------------------------------
# 04_bench_case_folder.patch  Case folder of the benches as a plusarg
# ----------------------------------------------------------------------------
--- a/tb/largs_idwt_tb.sv
+++ b/tb/largs_idwt_tb.sv
@@ -217,9 +217,12 @@
   int unsigned stream_words  = 0;
   int unsigned quad_total    = 0;
 
+  // Case folder, relative to the folder that the bench runs in
+  string case_folder = "tests/cases";
+
   task automatic load_case(input string name);
     string folder;
-    folder = {"tests/cases/", name, "/"};
+    folder = {case_folder, "/", name, "/"};
 
     // Parameters
     for (int index = 0; index < 16; index++)
@@ -261,7 +264,7 @@
   task automatic load_steps(input string name);
     for (int index = 0; index < 40; index++)
       step_values[index] = 32'hFFFF_FFFF;
-    $readmemh({"tests/cases/", name, "/steps.hex"}, step_values);
+    $readmemh({case_folder, "/", name, "/steps.hex"}, step_values);
     for (int index = 0; index < 40; index++) begin
       if (step_values[index] > 32'hFFFF)
         fail({"case ", name, ": steps.hex is missing, short or out of range"});
@@ -960,7 +963,7 @@
       fail("case errors: params.hex gives no stops");
     for (int index = 0; index < 16; index++)
       stops[index] = '1;
-    $readmemh("tests/cases/errors/stops.hex", stops);
+    $readmemh({case_folder, "/errors/stops.hex"}, stops);
     flags = 32'd0;
     for (int index = 0; index < stop_count; index++) begin
       if (stops[index] === '1)
@@ -2207,6 +2210,8 @@
     $timeformat(-9, 3, " ns", 14);
     if (!$value$plusargs("test=%s", test_name))
       test_name = "small";
+    if (!$value$plusargs("cases=%s", case_folder))
+      case_folder = "tests/cases";
     if ($value$plusargs("seed=%d", seed))
       random_state = 32'h1234_5678 ^ (seed * 32'h9E37_79B9);
     if (random_state == 32'd0)
--- a/tb/idwt_plane_tb.sv
+++ b/tb/idwt_plane_tb.sv
@@ -140,9 +140,12 @@
   int unsigned stream_words = 0;
   int unsigned quad_total   = 0;
 
+  // Case folder, relative to the folder that the bench runs in
+  string case_folder = "tests/cases";
+
   task automatic load_case(input string name);
     string folder;
-    folder = {"tests/cases/", name, "/"};
+    folder = {case_folder, "/", name, "/"};
     for (int index = 0; index < 8; index++)
       params[index] = 32'd0;
     $readmemh({folder, "params.hex"}, params);
@@ -422,6 +425,8 @@
     $timeformat(-9, 3, " ns", 14);
     if (!$value$plusargs("case=%s", case_name))
       case_name = "small";
+    if (!$value$plusargs("cases=%s", case_folder))
+      case_folder = "tests/cases";
     if (!$value$plusargs("plane=%d", plane_number))
       plane_number = 0;
     if ($value$plusargs("seed=%d", seed)) begin
