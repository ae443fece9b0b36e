--- a/tb/kazoo_dbl_tb.sv
+++ b/tb/kazoo_dbl_tb.sv
@@ -846,7 +846,8 @@
       fail("no +test=NAME given");
     end
     // The simulator has no X, so a short file is found by loading it over two different fills
-    case_dir = {"tests/cases/", test_name};
+    // The patched copy's cases, written under the build folder from its own model
+    case_dir = {"build/kazoo_dbl_eco1/src/tests/cases/", test_name};
     for (int i = 0; i < SCRIPT_DEPTH; i++) begin
       script_words[i] = '0;
     end
