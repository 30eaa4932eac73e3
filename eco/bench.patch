Estimator ECO: the testbench checks the ECO's expectations (the _eco files of each case) and runs the offsets case, whose bursts each have a zero-offset twin; it counts the bit errors of both and prints the largest rise of the bursts drawn at random, pooled

--- a/tb/kangri_mud_tb.sv
+++ b/tb/kangri_mud_tb.sv
@@ -242,6 +242,18 @@
     longint record_clocks [MAX_RECORDS];
     int burst_record [MAX_BURSTS];
 
+    // Sent bits of a case with zero-offset twins, and the hard decisions of each burst's last pass
+    logic [31:0] bit_lines [0:MAX_WORDS - 1];
+    bit bits_loaded = 0;
+    int burst_bits_line [MAX_BURSTS];
+    int burst_twin [MAX_BURSTS];
+    int burst_data [MAX_BURSTS];
+    bit burst_judged [MAX_BURSTS][2];
+    bit burst_pooled [MAX_BURSTS];
+    int burst_width [MAX_BURSTS][2];
+    int burst_errors [MAX_BURSTS][2];
+    int burst_decided [MAX_BURSTS];
+
     function automatic int groups_of(input int length);
         return (length + lanes - 1) / lanes;
     endfunction
@@ -288,9 +300,9 @@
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
@@ -306,9 +318,9 @@
 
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
@@ -467,6 +479,162 @@
                  burst_total, packet_total, beat_total, lanes, record_total);
     endtask
 
+    function automatic int width_of(input logic [1:0] modulation);
+        if (modulation == 2'd1)
+            return 3;
+        if (modulation == 2'd2)
+            return 4;
+        return 2;
+    endfunction
+
+    // bits.hex: per burst a line {1, data symbols, pooled, 0, users judged, tag, twin's tag}, then one line per data
+    // symbol
+    // with user 1's bits in 7:4 and user 0's in 3:0
+    task automatic load_bits();
+        string path;
+        int line;
+
+        path = $sformatf("tests/cases/%s/bits.hex", case_of(test_name));
+        need_file(path);
+        for (int i = 0; i < MAX_WORDS; i++)
+            bit_lines[i] = '1;
+        $readmemh(path, bit_lines);
+        for (int b = 0; b < MAX_BURSTS; b++) begin
+            burst_bits_line[b] = -1;
+            burst_twin[b] = -1;
+            burst_decided[b] = 0;
+            for (int u = 0; u < 2; u++)
+                burst_errors[b][u] = 0;
+        end
+
+        line = 0;
+        while (bit_lines[line] !== '1) begin
+            logic [31:0] head;
+            logic [35:0] word0;
+            int b;
+            int twin;
+            head = bit_lines[line];
+            if ($isunknown(head) || !head[31])
+                fail($sformatf("bits.hex line %0d is no burst's first line", line));
+            b = tag_burst[head[15:8]];
+            twin = tag_burst[head[7:0]];
+            if (b < 0 || twin < 0)
+                fail($sformatf("bits.hex line %0d names tag %0d or %0d of no burst", line, head[15:8], head[7:0]));
+            if (burst_bits_line[b] >= 0)
+                fail($sformatf("bits.hex holds tag %0d twice", head[15:8]));
+            word0 = stream_words[burst_first[b]];
+            burst_bits_line[b] = line + 1;
+            burst_twin[b] = twin;
+            burst_data[b] = head[30:20];
+            burst_pooled[b] = head[19];
+            for (int u = 0; u < 2; u++) begin
+                burst_judged[b][u] = head[16 + u];
+                burst_width[b][u] = width_of(word0[8 + 2 * u +: 2]);
+            end
+            if (line + 1 + burst_data[b] >= MAX_WORDS)
+                fail("bits.hex exceeds the bench's capacity");
+            for (int i = line + 1; i <= line + burst_data[b]; i++)
+                if ($isunknown(bit_lines[i]) || bit_lines[i][31:8] != 0)
+                    fail($sformatf("bits.hex line %0d is missing or malformed", i));
+            line += burst_data[b] + 1;
+        end
+
+        // Every burst has its bits, and a twin sends the same symbols at zero offset
+        for (int b = 0; b < burst_total; b++) begin
+            int twin;
+            twin = burst_twin[b];
+            if (burst_bits_line[b] < 0)
+                fail($sformatf("bits.hex has no bits for tag %0d", burst_tag[b]));
+            if (burst_twin[twin] != twin || burst_data[twin] != burst_data[b]
+                || burst_width[twin][0] != burst_width[b][0] || burst_width[twin][1] != burst_width[b][1])
+                fail($sformatf("tag %0d and its twin tag %0d differ in form", burst_tag[b], burst_tag[twin]));
+        end
+        bits_loaded = 1;
+        $display("bits.hex: %0d lines for %0d bursts", line, burst_total);
+    endtask
+
+    // Hard decisions of one beat of a last pass. A zero LLR counts as bit 0.
+    task automatic count_errors(input int p, input logic [127:0] data, input logic [14:0] user);
+        int b;
+        b = packet_burst[p];
+        for (int j = 0; j < lanes; j++)
+            if (user[12 + j]) begin
+                logic [31:0] sent;
+                if (burst_decided[b] >= burst_data[b])
+                    fail($sformatf("tag %0d sends more data symbols than bits.hex holds", burst_tag[b]));
+                sent = bit_lines[burst_bits_line[b] + burst_decided[b]];
+                for (int u = 0; u < 2; u++)
+                    for (int k = 0; k < burst_width[b][u]; k++)
+                        if (data[40 * j + 20 * u + 5 * k + 4] != sent[4 * u + k])
+                            burst_errors[b][u]++;
+                burst_decided[b]++;
+            end
+    endtask
+
+    // Error counts of every burst against its twin. The figure is the largest rise of a judged user's error rate
+    // over the pooled bursts, which the case drew at random with three iterations, as the criterion takes them.
+    task automatic report_offsets();
+        int pooled_errors [2];
+        int pooled_twin_errors [2];
+        int pooled_bits [2];
+        int worst;
+        int judged_pairs;
+        worst = 0;
+        judged_pairs = 0;
+        for (int u = 0; u < 2; u++) begin
+            pooled_errors[u] = 0;
+            pooled_twin_errors[u] = 0;
+            pooled_bits[u] = 0;
+        end
+        for (int b = 0; b < burst_total; b++)
+            if (burst_decided[b] != burst_data[b])
+                fail($sformatf("tag %0d decided %0d data symbols in its last pass, bits.hex holds %0d",
+                               burst_tag[b], burst_decided[b], burst_data[b]));
+        for (int b = 0; b < burst_total; b++) begin
+            int twin;
+            string line;
+            twin = burst_twin[b];
+            if (twin == b)
+                continue;
+            line = $sformatf("offset errors tag %0d (twin %0d%s):", burst_tag[b], burst_tag[twin],
+                             burst_pooled[b] ? ", pooled" : "");
+            for (int u = 0; u < 2; u++) begin
+                int bits;
+                int rise;
+                bits = burst_data[b] * burst_width[b][u];
+                if (!burst_judged[b][u] || bits == 0) begin
+                    line = {line, $sformatf(" user %0d not judged;", u)};
+                    continue;
+                end
+                rise = 0;
+                if (burst_errors[b][u] > burst_errors[twin][u])
+                    rise = (1000 * (burst_errors[b][u] - burst_errors[twin][u]) + bits - 1) / bits;
+                if (burst_pooled[b]) begin
+                    judged_pairs++;
+                    pooled_errors[u] += burst_errors[b][u];
+                    pooled_twin_errors[u] += burst_errors[twin][u];
+                    pooled_bits[u] += bits;
+                end
+                line = {line, $sformatf(" user %0d %0d of %0d bits, twin %0d, rise %0d per mille;", u,
+                                        burst_errors[b][u], bits, burst_errors[twin][u], rise)};
+            end
+            $display("%s", line);
+        end
+        if (judged_pairs == 0)
+            fail("no judged user in any pooled burst with a twin");
+        for (int u = 0; u < 2; u++) begin
+            int rise;
+            rise = 0;
+            if (pooled_errors[u] > pooled_twin_errors[u])
+                rise = (1000 * (pooled_errors[u] - pooled_twin_errors[u]) + pooled_bits[u] - 1) / pooled_bits[u];
+            if (rise > worst)
+                worst = rise;
+            $display("offset errors pooled: user %0d %0d of %0d bits, twin %0d, rise %0d per mille", u,
+                     pooled_errors[u], pooled_bits[u], pooled_twin_errors[u], rise);
+        end
+        $display("FIGURE offset_rise_permille %0d", worst);
+    endtask
+
     function automatic int find_packet(input int tag, input int iteration);
         for (int p = 0; p < packet_total; p++)
             if (packet_tag[p] == tag && packet_iteration[p] == iteration)
@@ -973,6 +1141,8 @@
         if (got != expected)
             fail($sformatf("LLR beat %0d of tag %0d iteration %0d differs:%s", sink_beat, packet_tag[p],
                            packet_iteration[p], beat_difference(got, expected, sink_beat)));
+        if (bits_loaded && packet_final[p])
+            count_errors(p, llr_tdata, llr_tuser);
 
         if (sink_job >= 0)
             for (int j = 0; j < lanes; j++)
@@ -2542,6 +2712,11 @@
             end
             "backpressure": run_backpressure();
             "pilots": run_serial();
+            "offsets": begin
+                load_bits();
+                run_serial();
+                report_offsets();
+            end
             "powers": run_stream();
             "extrinsics": run_extrinsics();
             "resets": run_resets();
