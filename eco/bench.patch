Estimator ECO: the testbench checks the ECO's expectations (the _eco files of each case) and runs the offsets case

--- a/tb/kangri_mud_tb.sv
+++ b/tb/kangri_mud_tb.sv
@@ -288,9 +288,9 @@
         lane_folder = $sformatf("%s/lanes%0d", folder, lanes);
         need_file({folder, "/setup.hex"});
         need_file({folder, "/bursts.hex"});
-        need_file({folder, "/expected_rpt.hex"});
-        need_file({lane_folder, "/llr.hex"});
-        need_file({lane_folder, "/count.hex"});
+        need_file({folder, "/expected_rpt_eco.hex"});
+        need_file({lane_folder, "/llr_eco.hex"});
+        need_file({lane_folder, "/count_eco.hex"});
 
         // Fill with codes that no valid line can hold, so that a short file shows
         for (int i = 0; i < 64; i++)
@@ -306,9 +306,9 @@
 
         $readmemh({folder, "/setup.hex"}, setup_fields);
         $readmemh({folder, "/bursts.hex"}, stream_words);
-        $readmemh({folder, "/expected_rpt.hex"}, record_words);
-        $readmemh({lane_folder, "/llr.hex"}, llr_lines);
-        $readmemh({lane_folder, "/count.hex"}, llr_counts);
+        $readmemh({folder, "/expected_rpt_eco.hex"}, record_words);
+        $readmemh({lane_folder, "/llr_eco.hex"}, llr_lines);
+        $readmemh({lane_folder, "/count_eco.hex"}, llr_counts);
 
         for (int i = 0; i < 6; i++)
             if (setup_fields[i] === '1 || $isunknown(setup_fields[i]))
@@ -2542,6 +2542,7 @@
             end
             "backpressure": run_backpressure();
             "pilots": run_serial();
+            "offsets": run_serial();
             "powers": run_stream();
             "extrinsics": run_extrinsics();
             "resets": run_resets();
