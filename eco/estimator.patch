Estimator ECO: the burst fit of the specification's Burst gain after the ECO, on a second CORDIC that also gives the magnitude, with the turn unwrapped from the inner quarters, the guards that keep the plain average, and M clipped

--- a/rtl/kmud_cordic.v
+++ b/rtl/kmud_cordic.v
@@ -1,16 +1,17 @@
-// Angle of a complex value by a vectoring CORDIC, in units of 2^16 a turn
+// Magnitude and angle of a complex value by a vectoring CORDIC, the angle in units of 2^16 a turn
 //
-// A start takes the vector, which must hold through the next clock. The start clock finds the shift that
-// brings both parts within 21 bits, the next clock shifts them and folds the left half-plane onto the right,
-// and eight more make two rotations each. The angle is final at the ninth edge after the start and holds
-// until the clock after the next start, which may come in the last rotation clock.
+// A start takes the vector and folds the left half-plane onto the right, and eight more clocks make two
+// rotations each. Both results are final at the eighth edge after the start edge and hold until the next
+// start edge, so a start may come in the clock after the last rotation. The magnitude is the CORDIC's x, about
+// 1.6468 times the vector's length.
 module kmud_cordic (
     input  wire               clk,
     input  wire               reset_n,
     input  wire               start,
-    input  wire signed [45:0] vector_i,
-    input  wire signed [45:0] vector_q,
-    output reg  signed [15:0] angle
+    input  wire signed [22:0] vector_i,
+    input  wire signed [22:0] vector_q,
+    output reg  signed [15:0] angle,
+    output wire        [22:0] magnitude
 );
 
     // round(65536 * atan(2^-i) / 2pi) for i = 0 to 15, entry 0 the least significant
@@ -20,49 +21,28 @@
     };
 
     reg        [3:0]  phase;
-    reg        [4:0]  shift;
-    reg signed [22:0] x;
-    reg signed [22:0] y;
-
-    // Normalising shift
-    wire [45:0] magnitude_i = vector_i[45] ? -vector_i : vector_i;
-    wire [45:0] magnitude_q = vector_q[45] ? -vector_q : vector_q;
-    wire [45:0] magnitude_any = magnitude_i | magnitude_q;
-    reg  [5:0]  bit_length;
-    integer     bit_index;
-
-    always @(*) begin
-        bit_length = 6'd0;
-        for (bit_index = 0; bit_index < 46; bit_index = bit_index + 1) begin
-            if (magnitude_any[bit_index]) begin
-                bit_length = bit_index[5:0] + 6'd1;
-            end
-        end
-    end
-
-    wire [5:0] excess = bit_length - 6'd20;
-    wire [4:0] start_shift = (bit_length > 6'd20) ? excess[4:0] : 5'd0;
+    reg        [2:0]  pair;
+    reg signed [23:0] x;
+    reg signed [23:0] y;
+
+    // Vector folded to the right half-plane
+    wire               left = vector_i[22];
+    wire signed [23:0] wide_i = vector_i;
+    wire signed [23:0] wide_q = vector_q;
 
-    // Shifted vector, folded to the right half-plane
-    wire signed [45:0] shifted_i = vector_i >>> shift;
-    wire signed [45:0] shifted_q = vector_q >>> shift;
-    wire signed [22:0] low_i = shifted_i[22:0];
-    wire signed [22:0] low_q = shifted_q[22:0];
-    wire               left = vector_i[45];
-
-    // Two rotations, i = 2 * pair and i + 1
-    wire [2:0]         pair = phase[2:0] - 3'd2;
+    // Two rotations, i = 2 * pair and i + 1. The pair is counted in its own register, a clock ahead, so
+    // that the shifts do not wait for a decode of the phase.
     wire [3:0]         first_step = {pair, 1'b0};
     wire [3:0]         second_step = {pair, 1'b1};
-    wire               first_down = ~y[22];
-    wire signed [22:0] first_x = first_down ? x + (y >>> first_step) : x - (y >>> first_step);
-    wire signed [22:0] first_y = first_down ? y - (x >>> first_step) : y + (x >>> first_step);
+    wire               first_down = ~y[23];
+    wire signed [23:0] first_x = first_down ? x + (y >>> first_step) : x - (y >>> first_step);
+    wire signed [23:0] first_y = first_down ? y - (x >>> first_step) : y + (x >>> first_step);
     wire [15:0]        first_angle = {2'b00, ARCTANGENT[14 * first_step +: 14]};
     wire signed [15:0] first_z = first_down ? angle + first_angle : angle - first_angle;
-    wire               second_down = ~first_y[22];
-    wire signed [22:0] second_x = second_down ? first_x + (first_y >>> second_step) :
+    wire               second_down = ~first_y[23];
+    wire signed [23:0] second_x = second_down ? first_x + (first_y >>> second_step) :
                                                 first_x - (first_y >>> second_step);
-    wire signed [22:0] second_y = second_down ? first_y - (first_x >>> second_step) :
+    wire signed [23:0] second_y = second_down ? first_y - (first_x >>> second_step) :
                                                 first_y + (first_x >>> second_step);
     wire [15:0]        second_angle = {2'b00, ARCTANGENT[14 * second_step +: 14]};
     wire signed [15:0] second_z = second_down ? first_z + second_angle : first_z - second_angle;
@@ -72,7 +52,7 @@
             phase <= 4'd0;
         end else if (start) begin
             phase <= 4'd1;
-        end else if (phase == 4'd9) begin
+        end else if (phase == 4'd8) begin
             phase <= 4'd0;
         end else if (phase != 4'd0) begin
             phase <= phase + 4'd1;
@@ -81,17 +61,19 @@
 
     always @(posedge clk) begin
         if (start) begin
-            shift <= start_shift;
-        end
-        if (phase == 4'd1) begin
-            x <= left ? -low_i : low_i;
-            y <= left ? -low_q : low_q;
+            pair <= 3'd0;
+            x <= left ? -wide_i : wide_i;
+            y <= left ? -wide_q : wide_q;
             angle <= left ? 16'sh8000 : 16'sh0000;
         end else if (phase != 4'd0) begin
+            pair <= pair + 3'd1;
             x <= second_x;
             y <= second_y;
             angle <= second_z;
         end
     end
 
+    // Half sums of at most 101 gains of 16 bits keep x below 2^23
+    assign magnitude = x[22:0];
+
 endmodule
--- a/rtl/kmud_estimator.v
+++ b/rtl/kmud_estimator.v
@@ -4,8 +4,11 @@
 // last group. One gain datapath serves both users: it reads a closed segment's sums part by part (both users
 // on two multipliers at three lanes, where segments close every 2.67 clocks, or one part a clock on a single
 // multiplier at one and two lanes), and a close that finds it busy waits in the open sums. After the last gain
-// one fixed schedule fits user 0 and then user 1 on one multiplier, one CORDIC, a divider for the count
-// reciprocals and a divider for the centre distance, and ends 35 clocks after the last gain.
+// one fixed schedule fits both users, user 0 first, on one multiplier, two CORDICs (one per burst half), a
+// divider for the count reciprocals and a divider for the centre distance, and ends 35 clocks after the last
+// gain. The fit turns each half's gain sum into a magnitude and an angle, unwraps the turn between the halves
+// from the inner quarters' sums, and places the halves' restored magnitude on the phase at the centroid. A small
+// turn, or halves whose magnitudes are far apart, keep the plain average of the gains instead.
 module kmud_estimator #(
     parameter LANES = 2
 ) (
@@ -42,13 +45,20 @@
     localparam LAST_STEP = 6'd34;
 
     // Multiplier result kinds
-    localparam KIND_NONE = 3'd0;
-    localparam KIND_WIDE = 3'd1;
-    localparam KIND_DPHI = 3'd2;
-    localparam KIND_NBAR = 3'd3;
-    localparam KIND_GBAR_I = 3'd4;
-    localparam KIND_GBAR_Q = 3'd5;
-    localparam KIND_PHIREF = 3'd6;
+    localparam KIND_NONE = 4'd0;
+    localparam KIND_SCALED = 4'd1;
+    localparam KIND_SHARE = 4'd2;
+    localparam KIND_MAGNITUDE = 4'd3;
+    localparam KIND_NBAR = 4'd4;
+    localparam KIND_CENTRE = 4'd5;
+    localparam KIND_DPHI = 4'd6;
+    localparam KIND_GBAR_I = 4'd7;
+    localparam KIND_GBAR_Q = 4'd8;
+    localparam KIND_PHIREF = 4'd9;
+    localparam KIND_CROSS_FIRST = 4'd10;
+    localparam KIND_CROSS_SECOND = 4'd11;
+    localparam KIND_BALANCE_FIRST = 4'd12;
+    localparam KIND_BALANCE_SECOND = 4'd13;
 
     // Pass and fit sequencing on the free clock
     reg       busy;
@@ -205,6 +215,12 @@
     wire [45:0]  gain_sum_0_q;
     wire [45:0]  gain_sum_1_i;
     wire [45:0]  gain_sum_1_q;
+    wire [1:0]   quarter_seen_a;
+    wire [1:0]   quarter_seen_b;
+    wire [43:0]  quarter_sum_a_i;
+    wire [43:0]  quarter_sum_a_q;
+    wire [43:0]  quarter_sum_b_i;
+    wire [43:0]  quarter_sum_b_q;
 
     wire         entry_valid;
     wire         entry_user;
@@ -213,6 +229,10 @@
     wire [7:0]   entry_index;
     wire [31:0]  entry_gain;
     wire         entry_half = {entry_index, 1'b0} >= {1'b0, segment_count};
+    wire [9:0]   entry_quarter = {entry_index, 2'b00};
+    wire [9:0]   three_quarters = {segment_count, 1'b0} + segment_count;
+    wire         entry_inner = entry_half ? (entry_quarter < three_quarters) :
+                                            (entry_quarter >= {2'b00, segment_count});
 
     genvar user;
     genvar slot;
@@ -244,6 +264,7 @@
                 .entry_valid    (entry_valid & (entry_user == user)),
                 .entry_usable   (entry_usable),
                 .entry_half     (entry_half),
+                .entry_inner    (entry_inner),
                 .entry_index    (entry_index),
                 .entry_gain     (entry_gain),
                 .track_wr_req   (track_wr_req[user]),
@@ -257,7 +278,13 @@
                 .gain_sum_0_i   (gain_sum_0_i[23*user +: 23]),
                 .gain_sum_0_q   (gain_sum_0_q[23*user +: 23]),
                 .gain_sum_1_i   (gain_sum_1_i[23*user +: 23]),
-                .gain_sum_1_q   (gain_sum_1_q[23*user +: 23])
+                .gain_sum_1_q   (gain_sum_1_q[23*user +: 23]),
+                .quarter_seen_a  (quarter_seen_a[user]),
+                .quarter_seen_b  (quarter_seen_b[user]),
+                .quarter_sum_a_i (quarter_sum_a_i[22*user +: 22]),
+                .quarter_sum_a_q (quarter_sum_a_q[22*user +: 22]),
+                .quarter_sum_b_i (quarter_sum_b_i[22*user +: 22]),
+                .quarter_sum_b_q (quarter_sum_b_q[22*user +: 22])
             );
 
             assign buffer_busy[user] = track_wr_req[user];
@@ -418,11 +445,13 @@
     assign fit_start = entry_valid & entry_final & entry_user;
 
     // Fit schedule (step: action), user 0 first:
-    //   0-7, 9-16: products of W for user 0, then user 1
-    //   0, 4, 8, 12: count reciprocals of the halves; 16, 23: of the whole burst
-    //   4, 8, 12, 16: half index sums times those reciprocals on gain lane 0, summed into the distance
-    //   10, 19: CORDIC starts;  11, 20: offset divisions
-    //   20-24: offset, centroid, mean gain and reference phase of user 0;  27-32: the same for user 1
+    //   0, 4, 12, 16: count reciprocals of the halves; 8, 20: of the whole burst, user 0's held at 12
+    //   4, 8, 16, 20: half index sums times those reciprocals on gain lane 0, summed into the distance
+    //   0, 9: CORDIC starts on the halves' gain sums;  9, 18: their results taken and the turn unwrapped
+    //   0-3: inner quarters' cross products of both users
+    //   11, 23: offset divisions
+    //   10-21: scaled magnitude, magnitude balance, share, magnitude, centroid, centre phase, offset, mean gain
+    //          and reference phase of user 0;  20-32: the same for user 1
     wire [6:0]  count_0_user0 = count_0[6:0];
     wire [6:0]  count_1_user0 = count_1[6:0];
     wire [6:0]  count_0_user1 = count_0[13:7];
@@ -432,74 +461,109 @@
 
     reg         count_start;
     reg  [2:0]  count_select;
+    reg         reciprocal_take;
     reg  [1:0]  lane_select;
     reg         span_start;
     reg         span_user;
     reg         cordic_start;
+    reg         cordic_user;
+    reg         vector_take;
+    reg         vector_user;
     reg         distance_clear;
     reg         distance_add;
     reg         mul_user;
-    reg  [2:0]  mul_kind;
-    reg  [2:0]  mul_a_select;
-    reg  [2:0]  mul_b_select;
-    reg  [2:0]  wide_part;
+    reg  [3:0]  mul_kind;
+    reg  [3:0]  mul_a_select;
+    reg  [3:0]  mul_b_select;
 
     // Operand choices
-    localparam A_GAIN_1_I = 3'd0;
-    localparam A_GAIN_1_Q = 3'd1;
-    localparam A_GAIN_I = 3'd2;
-    localparam A_GAIN_Q = 3'd3;
-    localparam A_CENTROID = 3'd4;
-    localparam A_SPAN = 3'd5;
-    localparam A_DPHI = 3'd6;
-    localparam B_LOW = 3'd0;
-    localparam B_HIGH = 3'd1;
-    localparam B_RECIPROCAL = 3'd2;
-    localparam B_ANGLE = 3'd3;
-    localparam B_NBAR = 3'd4;
+    localparam A_TOTAL = 4'd0;
+    localparam A_SCALED = 4'd1;
+    localparam A_COUNT_1 = 4'd2;
+    localparam A_SHARE = 4'd3;
+    localparam A_MEAN_I = 4'd4;
+    localparam A_CENTROID = 4'd5;
+    localparam A_SPAN = 4'd6;
+    localparam A_DPHI = 4'd7;
+    localparam A_MEAN_Q = 4'd8;
+    localparam A_QUARTER_I = 4'd9;
+    localparam A_QUARTER_Q = 4'd10;
+    localparam A_MAGNITUDE_0 = 4'd11;
+    localparam A_MAGNITUDE_1 = 4'd12;
+    localparam B_RESTORE = 4'd0;
+    localparam B_RECIPROCAL = 4'd1;
+    localparam B_HELD = 4'd2;
+    localparam B_ANGLE = 4'd3;
+    localparam B_COSINE = 4'd4;
+    localparam B_SINE = 4'd5;
+    localparam B_NBAR = 4'd6;
+    localparam B_QUARTER_Q = 4'd7;
+    localparam B_QUARTER_I = 4'd8;
+    localparam B_COUNT_0 = 4'd9;
+    localparam B_COUNT_1 = 4'd10;
 
     // The schedule is decoded a clock ahead, from the step that follows, and registered
     wire       decode_active = fit_start | (fitting & ~fit_end);
     wire [5:0] decode_step = fit_start ? 6'd0 : fit_step + 6'd1;
-    wire       decode_wide_user = decode_step >= 6'd9;
-    wire [5:0] decode_wide_step = decode_step - (decode_wide_user ? 6'd9 : 6'd0);
-    wire [2:0] decode_wide_part = decode_wide_step[2:0];
-    wire       decode_wide_issue = decode_active & (decode_step <= 6'd16) & (decode_step != 6'd8);
 
     reg        next_count_start;
     reg  [2:0] next_count_select;
+    reg        next_reciprocal_take;
     reg        next_lane_start;
     reg  [1:0] next_lane_select;
     reg        next_span_start;
     reg        next_cordic_start;
+    reg        next_vector_take;
     reg        next_distance_clear;
     reg        next_distance_add;
     reg        next_mul_user;
-    reg  [2:0] next_mul_kind;
-    reg  [2:0] next_mul_a_select;
-    reg  [2:0] next_mul_b_select;
+    reg  [3:0] next_mul_kind;
+    reg  [3:0] next_mul_a_select;
+    reg  [3:0] next_mul_b_select;
 
     always @(*) begin
         next_count_start = 1'b0;
         next_count_select = 3'd0;
+        next_reciprocal_take = 1'b0;
         next_lane_start = 1'b0;
         next_lane_select = 2'd0;
         next_span_start = 1'b0;
         next_cordic_start = 1'b0;
+        next_vector_take = 1'b0;
         next_distance_clear = 1'b0;
         next_distance_add = 1'b0;
-        next_mul_user = decode_wide_user;
+        next_mul_user = 1'b0;
         next_mul_kind = KIND_NONE;
-        next_mul_a_select = (decode_wide_part[2] == decode_wide_part[1]) ? A_GAIN_1_I : A_GAIN_1_Q;
-        next_mul_b_select = decode_wide_part[0] ? B_HIGH : B_LOW;
-        if (decode_wide_issue) begin
-            next_mul_kind = KIND_WIDE;
-        end
+        next_mul_a_select = A_TOTAL;
+        next_mul_b_select = B_RESTORE;
         if (decode_active) begin
             case (decode_step)
                 6'd0: begin
                     next_count_start = 1'b1;
                     next_count_select = 3'd0;
+                    next_cordic_start = 1'b1;
+                    next_mul_user = 1'b0;
+                    next_mul_kind = KIND_CROSS_FIRST;
+                    next_mul_a_select = A_QUARTER_I;
+                    next_mul_b_select = B_QUARTER_Q;
+                end
+                6'd1: begin
+                    next_mul_user = 1'b0;
+                    next_mul_kind = KIND_CROSS_SECOND;
+                    next_mul_a_select = A_QUARTER_Q;
+                    next_mul_b_select = B_QUARTER_I;
+                end
+                6'd2: begin
+                    next_mul_user = 1'b1;
+                    next_mul_kind = KIND_CROSS_FIRST;
+                    next_mul_a_select = A_QUARTER_I;
+                    next_mul_b_select = B_QUARTER_Q;
+                end
+                6'd3: begin
+                    next_mul_user = 1'b1;
+                    next_mul_kind = KIND_CROSS_SECOND;
+                    next_mul_a_select = A_QUARTER_Q;
+                    next_mul_b_select = B_QUARTER_I;
                 end
                 6'd4: begin
                     next_count_start = 1'b1;
@@ -512,82 +576,138 @@
                 end
                 6'd8: begin
                     next_count_start = 1'b1;
-                    next_count_select = 3'd2;
+                    next_count_select = 3'd4;
                     next_lane_start = 1'b1;
                     next_lane_select = 2'd1;
                 end
+                6'd9: begin
+                    next_cordic_start = 1'b1;
+                    next_vector_take = 1'b1;
+                end
                 6'd10: begin
                     next_distance_add = 1'b1;
-                    next_cordic_start = 1'b1;
+                    next_mul_user = 1'b0;
+                    next_mul_kind = KIND_SCALED;
+                    next_mul_a_select = A_TOTAL;
+                    next_mul_b_select = B_RESTORE;
                 end
                 6'd11: begin
                     next_span_start = 1'b1;
+                    next_mul_user = 1'b0;
+                    next_mul_kind = KIND_BALANCE_FIRST;
+                    next_mul_a_select = A_MAGNITUDE_0;
+                    next_mul_b_select = B_COUNT_1;
                 end
                 6'd12: begin
                     next_count_start = 1'b1;
-                    next_count_select = 3'd3;
-                    next_lane_start = 1'b1;
-                    next_lane_select = 2'd2;
+                    next_count_select = 3'd2;
+                    next_reciprocal_take = 1'b1;
+                    next_mul_user = 1'b0;
+                    next_mul_kind = KIND_SHARE;
+                    next_mul_a_select = A_COUNT_1;
+                    next_mul_b_select = B_RECIPROCAL;
+                end
+                6'd13: begin
+                    next_mul_user = 1'b0;
+                    next_mul_kind = KIND_MAGNITUDE;
+                    next_mul_a_select = A_SCALED;
+                    next_mul_b_select = B_HELD;
                 end
                 6'd14: begin
-                    next_distance_clear = 1'b1;
+                    next_mul_user = 1'b0;
+                    next_mul_kind = KIND_BALANCE_SECOND;
+                    next_mul_a_select = A_MAGNITUDE_1;
+                    next_mul_b_select = B_COUNT_0;
+                end
+                6'd15: begin
+                    next_mul_user = 1'b0;
+                    next_mul_kind = KIND_CENTRE;
+                    next_mul_a_select = A_SHARE;
+                    next_mul_b_select = B_ANGLE;
                 end
                 6'd16: begin
                     next_count_start = 1'b1;
-                    next_count_select = 3'd4;
+                    next_count_select = 3'd3;
                     next_lane_start = 1'b1;
-                    next_lane_select = 2'd3;
-                end
-                6'd18: begin
-                    next_distance_add = 1'b1;
-                end
-                6'd19: begin
-                    next_cordic_start = 1'b1;
+                    next_lane_select = 2'd2;
+                    next_mul_user = 1'b0;
+                    next_mul_kind = KIND_NBAR;
+                    next_mul_a_select = A_CENTROID;
+                    next_mul_b_select = B_HELD;
                 end
-                6'd20: begin
-                    next_span_start = 1'b1;
+                6'd17: begin
                     next_mul_user = 1'b0;
                     next_mul_kind = KIND_DPHI;
                     next_mul_a_select = A_SPAN;
                     next_mul_b_select = B_ANGLE;
                 end
-                6'd21: begin
+                6'd18: begin
+                    next_distance_clear = 1'b1;
+                    next_vector_take = 1'b1;
                     next_mul_user = 1'b0;
-                    next_mul_kind = KIND_NBAR;
-                    next_mul_a_select = A_CENTROID;
-                    next_mul_b_select = B_RECIPROCAL;
+                    next_mul_kind = KIND_GBAR_I;
+                    next_mul_a_select = A_MEAN_I;
+                    next_mul_b_select = B_COSINE;
                 end
-                6'd22: begin
+                6'd19: begin
                     next_mul_user = 1'b0;
-                    next_mul_kind = KIND_GBAR_I;
-                    next_mul_a_select = A_GAIN_I;
-                    next_mul_b_select = B_RECIPROCAL;
+                    next_mul_kind = KIND_GBAR_Q;
+                    next_mul_a_select = A_MEAN_Q;
+                    next_mul_b_select = B_SINE;
                 end
-                6'd23: begin
+                6'd20: begin
                     next_count_start = 1'b1;
                     next_count_select = 3'd5;
-                    next_mul_user = 1'b0;
-                    next_mul_kind = KIND_GBAR_Q;
-                    next_mul_a_select = A_GAIN_Q;
-                    next_mul_b_select = B_RECIPROCAL;
+                    next_lane_start = 1'b1;
+                    next_lane_select = 2'd3;
+                    next_mul_user = 1'b1;
+                    next_mul_kind = KIND_SCALED;
+                    next_mul_a_select = A_TOTAL;
+                    next_mul_b_select = B_RESTORE;
                 end
-                6'd24: begin
+                6'd21: begin
                     next_mul_user = 1'b0;
                     next_mul_kind = KIND_PHIREF;
                     next_mul_a_select = A_DPHI;
                     next_mul_b_select = B_NBAR;
                 end
-                6'd27: begin
+                6'd22: begin
+                    next_distance_add = 1'b1;
+                    next_mul_user = 1'b1;
+                    next_mul_kind = KIND_BALANCE_FIRST;
+                    next_mul_a_select = A_MAGNITUDE_0;
+                    next_mul_b_select = B_COUNT_1;
+                end
+                6'd23: begin
+                    next_span_start = 1'b1;
+                    next_mul_user = 1'b1;
+                    next_mul_kind = KIND_BALANCE_SECOND;
+                    next_mul_a_select = A_MAGNITUDE_1;
+                    next_mul_b_select = B_COUNT_0;
+                end
+                6'd24: begin
+                    next_mul_user = 1'b1;
+                    next_mul_kind = KIND_SHARE;
+                    next_mul_a_select = A_COUNT_1;
+                    next_mul_b_select = B_RECIPROCAL;
+                end
+                6'd25: begin
+                    next_mul_user = 1'b1;
+                    next_mul_kind = KIND_MAGNITUDE;
+                    next_mul_a_select = A_SCALED;
+                    next_mul_b_select = B_RECIPROCAL;
+                end
+                6'd26: begin
                     next_mul_user = 1'b1;
                     next_mul_kind = KIND_NBAR;
                     next_mul_a_select = A_CENTROID;
                     next_mul_b_select = B_RECIPROCAL;
                 end
-                6'd28: begin
+                6'd27: begin
                     next_mul_user = 1'b1;
-                    next_mul_kind = KIND_GBAR_I;
-                    next_mul_a_select = A_GAIN_I;
-                    next_mul_b_select = B_RECIPROCAL;
+                    next_mul_kind = KIND_CENTRE;
+                    next_mul_a_select = A_SHARE;
+                    next_mul_b_select = B_ANGLE;
                 end
                 6'd29: begin
                     next_mul_user = 1'b1;
@@ -597,9 +717,15 @@
                 end
                 6'd30: begin
                     next_mul_user = 1'b1;
+                    next_mul_kind = KIND_GBAR_I;
+                    next_mul_a_select = A_MEAN_I;
+                    next_mul_b_select = B_COSINE;
+                end
+                6'd31: begin
+                    next_mul_user = 1'b1;
                     next_mul_kind = KIND_GBAR_Q;
-                    next_mul_a_select = A_GAIN_Q;
-                    next_mul_b_select = B_RECIPROCAL;
+                    next_mul_a_select = A_MEAN_Q;
+                    next_mul_b_select = B_SINE;
                 end
                 6'd32: begin
                     next_mul_user = 1'b1;
@@ -616,17 +742,21 @@
     always @(posedge gated_clk or negedge reset_n) begin
         if (!reset_n) begin
             count_start <= 1'b0;
+            reciprocal_take <= 1'b0;
             lane_start <= 1'b0;
             span_start <= 1'b0;
             cordic_start <= 1'b0;
+            vector_take <= 1'b0;
             distance_clear <= 1'b0;
             distance_add <= 1'b0;
             mul_kind <= KIND_NONE;
         end else begin
             count_start <= next_count_start;
+            reciprocal_take <= next_reciprocal_take;
             lane_start <= next_lane_start;
             span_start <= next_span_start;
             cordic_start <= next_cordic_start;
+            vector_take <= next_vector_take;
             distance_clear <= next_distance_clear;
             distance_add <= next_distance_add;
             mul_kind <= next_mul_kind;
@@ -637,10 +767,11 @@
         count_select <= next_count_select;
         lane_select <= next_lane_select;
         span_user <= decode_step >= 6'd20;
+        cordic_user <= decode_step >= 6'd9;
+        vector_user <= decode_step >= 6'd18;
         mul_user <= next_mul_user;
         mul_a_select <= next_mul_a_select;
         mul_b_select <= next_mul_b_select;
-        wide_part <= decode_wide_part;
     end
 
     // Divisors and index sums chosen by the schedule
@@ -663,7 +794,10 @@
         endcase
     end
 
-    // Count reciprocals, floor(2^16 / count)
+    // Count reciprocals, floor(2^16 / count). User 0's burst reciprocal is held, because the halves of user 1
+    // take the divider before user 0's products are done.
+    reg [16:0] held_reciprocal;
+
     kmud_divider #(
         .POWER (16),
         .WIDTH (8)
@@ -675,6 +809,12 @@
         .quotient (count_reciprocal)
     );
 
+    always @(posedge gated_clk) begin
+        if (reciprocal_take) begin
+            held_reciprocal <= count_reciprocal;
+        end
+    end
+
     // Distance of the halves' centres, kept with the rounding term added so that d is its top bits
     reg  signed [31:0] distance;
     wire        [19:0] distance_whole = distance[31:12];
@@ -717,52 +857,164 @@
         end
     end
 
-    // Angle of W
-    reg  signed [45:0] wide_i;
-    reg  signed [45:0] wide_q;
-    wire signed [15:0] angle;
+    // Magnitudes and angles of the halves' gain sums, one CORDIC per half
+    wire signed [22:0] vector_0_i = cordic_user ? gain_sum_0_i[45:23] : gain_sum_0_i[22:0];
+    wire signed [22:0] vector_0_q = cordic_user ? gain_sum_0_q[45:23] : gain_sum_0_q[22:0];
+    wire signed [22:0] vector_1_i = cordic_user ? gain_sum_1_i[45:23] : gain_sum_1_i[22:0];
+    wire signed [22:0] vector_1_q = cordic_user ? gain_sum_1_q[45:23] : gain_sum_1_q[22:0];
+    wire signed [15:0] half_angle_0;
+    wire signed [15:0] half_angle_1;
+    wire        [22:0] half_magnitude_0;
+    wire        [22:0] half_magnitude_1;
+
+    kmud_cordic u_cordic_0 (
+        .clk       (gated_clk),
+        .reset_n   (reset_n),
+        .start     (cordic_start),
+        .vector_i  (vector_0_i),
+        .vector_q  (vector_0_q),
+        .angle     (half_angle_0),
+        .magnitude (half_magnitude_0)
+    );
 
-    kmud_cordic u_cordic (
-        .clk      (gated_clk),
-        .reset_n  (reset_n),
-        .start    (cordic_start),
-        .vector_i (wide_i),
-        .vector_q (wide_q),
-        .angle    (angle)
+    kmud_cordic u_cordic_1 (
+        .clk       (gated_clk),
+        .reset_n   (reset_n),
+        .start     (cordic_start),
+        .vector_i  (vector_1_i),
+        .vector_q  (vector_1_q),
+        .angle     (half_angle_1),
+        .magnitude (half_magnitude_1)
+    );
+
+    // Turn between the halves, unwrapped where it passes 0.375 turn and the inner quarters turn the other way.
+    // Inside 17 bits, adding or taking 2^16 only sets the top bit, so the unwrap copies the wrapped sign's
+    // complement there. A half without a usable segment gives no turn and leaves the other half's angle.
+    wire [6:0]  vector_count_0 = vector_user ? count_0_user1 : count_0_user0;
+    wire [6:0]  vector_count_1 = vector_user ? count_1_user1 : count_1_user0;
+    wire        both_halves = (vector_count_0 != 7'd0) && (vector_count_1 != 7'd0);
+    wire        both_quarters = quarter_seen_a[vector_user] & quarter_seen_b[vector_user];
+    reg         [1:0]  quarter_turn_positive;
+    reg         [1:0]  quarter_turn_negative;
+
+    wire signed [15:0] wrapped_turn = half_angle_1 - half_angle_0;
+    wire        far_turn = (wrapped_turn >= 16'sd24576) || (wrapped_turn <= -16'sd24576);
+    wire        small_turn = (wrapped_turn > -16'sd4096) && (wrapped_turn < 16'sd4096);
+    wire        quarters_disagree = wrapped_turn[15] ? quarter_turn_positive[vector_user] :
+                                                       quarter_turn_negative[vector_user];
+    wire        unwrap = both_halves & both_quarters & far_turn & quarters_disagree;
+
+    reg  signed [16:0] angle_difference;
+    reg  signed [15:0] centre_base;
+    reg         [22:0] magnitude_0;
+    reg         [22:0] magnitude_1;
+    reg         [1:0]  plain_mean;
+
+    always @(posedge gated_clk) begin
+        if (vector_take) begin
+            angle_difference <= both_halves ? {wrapped_turn[15] ^ unwrap, wrapped_turn} : 17'sd0;
+            centre_base <= (vector_count_0 != 7'd0) ? half_angle_0 : half_angle_1;
+            magnitude_0 <= half_magnitude_0;
+            magnitude_1 <= half_magnitude_1;
+        end
+    end
+
+    // round(2^17 / (K * sinc(i / 128))) for i = 0 to 80, K the gain of 16 CORDIC steps, entry 0 the least
+    // significant, taken at the turn rounded to 1/128
+    localparam [1457:0] RESTORE = {
+        18'd169159,
+        18'd165412,  18'd161835,  18'd158417,  18'd155149,  18'd152021,  18'd149027,  18'd146159,  18'd143410,
+        18'd140773,  18'd138243,  18'd135815,  18'd133483,  18'd131242,  18'd129088,  18'd127018,  18'd125026,
+        18'd123109,  18'd121265,  18'd119489,  18'd117779,  18'd116131,  18'd114544,  18'd113015,  18'd111541,
+        18'd110120,  18'd108750,  18'd107428,  18'd106154,  18'd104926,  18'd103741,  18'd102598,  18'd101495,
+        18'd100432,  18'd99406,   18'd98417,   18'd97464,   18'd96544,   18'd95657,   18'd94803,   18'd93979,
+        18'd93186,   18'd92422,   18'd91686,   18'd90978,   18'd90297,   18'd89641,   18'd89012,   18'd88407,
+        18'd87826,   18'd87268,   18'd86734,   18'd86222,   18'd85732,   18'd85264,   18'd84817,   18'd84390,
+        18'd83984,   18'd83597,   18'd83230,   18'd82883,   18'd82554,   18'd82243,   18'd81951,   18'd81677,
+        18'd81421,   18'd81182,   18'd80961,   18'd80756,   18'd80569,   18'd80399,   18'd80245,   18'd80108,
+        18'd79987,   18'd79882,   18'd79794,   18'd79722,   18'd79666,   18'd79626,   18'd79602,   18'd79594
+    };
+
+    wire [16:0] angle_size = angle_difference[16] ? -angle_difference : angle_difference;
+    wire [16:0] restore_rounded = angle_size + 17'd256;
+    wire [6:0]  restore_row = restore_rounded[15:9];
+    // The table ends at entry 80, the largest turn of a scaled product (assertion below). The fit multiplier
+    // loads this entry between products too, so a larger row is held at 80 rather than read past the end.
+    wire [6:0]  restore_index = restore_row > 7'd80 ? 7'd80 : restore_row;
+    wire [17:0] restore_entry = RESTORE[18 * restore_index +: 18];
+
+    always @(posedge gated_clk) begin
+        assert (!reset_n || !(mul_kind == KIND_SCALED && restore_rounded > 17'd41471));
+    end
+
+    // Gain phase at the centroid, kept as its sine table index
+    reg  [9:0]         centre_index;
+    wire signed [15:0] centre_cosine;
+    wire signed [15:0] centre_sine;
+
+    kmud_sine_table u_centre_table (
+        .index  (centre_index),
+        .cosine (centre_cosine),
+        .sine   (centre_sine)
     );
 
     // Fit multiplier operands
-    wire signed [22:0] sum_0_i = mul_user ? gain_sum_0_i[45:23] : gain_sum_0_i[22:0];
-    wire signed [22:0] sum_0_q = mul_user ? gain_sum_0_q[45:23] : gain_sum_0_q[22:0];
-    wire signed [22:0] sum_1_i = mul_user ? gain_sum_1_i[45:23] : gain_sum_1_i[22:0];
-    wire signed [22:0] sum_1_q = mul_user ? gain_sum_1_q[45:23] : gain_sum_1_q[22:0];
+    wire        [6:0]  fit_count_0 = mul_user ? count_0_user1 : count_0_user0;
+    wire        [6:0]  fit_count_1 = mul_user ? count_1_user1 : count_1_user0;
     wire        [14:0] index_total = mul_user ? index_sum_0[25:13] + index_sum_1[27:14] :
                                                 index_sum_0[12:0] + index_sum_1[13:0];
     wire        [7:0]  count_total = mul_user ? count_user1 : count_user0;
     wire        [18:0] centroid_sum = {index_total, 4'd0} + {count_total, 3'd0} - count_total;
-    wire signed [22:0] sum_0_part = wide_part[1] ? sum_0_q : sum_0_i;
+    wire        [23:0] magnitude_total = {1'b0, magnitude_0} + {1'b0, magnitude_1};
+    wire signed [22:0] sum_0_i = mul_user ? gain_sum_0_i[45:23] : gain_sum_0_i[22:0];
+    wire signed [22:0] sum_0_q = mul_user ? gain_sum_0_q[45:23] : gain_sum_0_q[22:0];
+    wire signed [22:0] sum_1_i = mul_user ? gain_sum_1_i[45:23] : gain_sum_1_i[22:0];
+    wire signed [22:0] sum_1_q = mul_user ? gain_sum_1_q[45:23] : gain_sum_1_q[22:0];
+    wire signed [17:0] quarter_a_i = quarter_sum_a_i[22*mul_user+4 +: 18];
+    wire signed [17:0] quarter_a_q = quarter_sum_a_q[22*mul_user+4 +: 18];
+    wire signed [17:0] quarter_b_i = quarter_sum_b_i[22*mul_user+4 +: 18];
+    wire signed [17:0] quarter_b_q = quarter_sum_b_q[22*mul_user+4 +: 18];
+    wire        [16:0] mean_reciprocal = mul_user ? count_reciprocal : held_reciprocal;
+    wire               plain = plain_mean[mul_user];
 
     reg  signed [23:0] select_a;
-    reg  signed [17:0] select_b;
+    reg  signed [18:0] select_b;
+    reg         [22:0] scaled_value;
+    reg         [16:0] share_value;
+    reg         [14:0] magnitude_value;
     reg  signed [23:0] dphi_value;
     reg         [11:0] nbar2_value;
 
+    // Under the guards the mean gain takes the frozen fit's operands. The sine table's values are taken four
+    // times, so that both forms round by 2^16.
     always @(*) begin
         case (mul_a_select)
-            A_GAIN_1_I: select_a = sum_1_i;
-            A_GAIN_1_Q: select_a = sum_1_q;
-            A_GAIN_I: select_a = sum_0_i + sum_1_i;
-            A_GAIN_Q: select_a = sum_0_q + sum_1_q;
+            A_TOTAL: select_a = {1'b0, magnitude_total[23:1]};
+            A_SCALED: select_a = {1'b0, scaled_value};
+            A_COUNT_1: select_a = {17'd0, fit_count_1};
+            A_SHARE: select_a = {7'd0, share_value};
+            A_MEAN_I: select_a = plain ? sum_0_i + sum_1_i : $signed({9'd0, magnitude_value});
+            A_MEAN_Q: select_a = plain ? sum_0_q + sum_1_q : $signed({9'd0, magnitude_value});
             A_CENTROID: select_a = {5'd0, centroid_sum};
             A_SPAN: select_a = {3'd0, span_reciprocal[20:0]};
+            A_QUARTER_I: select_a = quarter_a_i;
+            A_QUARTER_Q: select_a = quarter_a_q;
+            A_MAGNITUDE_0: select_a = {1'b0, magnitude_0};
+            A_MAGNITUDE_1: select_a = {1'b0, magnitude_1};
             default: select_a = dphi_value;
         endcase
         case (mul_b_select)
-            B_LOW: select_b = {1'b0, sum_0_part[16:0]};
-            B_HIGH: select_b = $signed(sum_0_part[22:17]);
-            B_RECIPROCAL: select_b = {1'b0, count_reciprocal};
-            B_ANGLE: select_b = angle;
-            default: select_b = {6'd0, nbar2_value};
+            B_RESTORE: select_b = {1'b0, restore_entry};
+            B_RECIPROCAL: select_b = {2'b0, count_reciprocal};
+            B_HELD: select_b = {2'b0, held_reciprocal};
+            B_ANGLE: select_b = angle_difference;
+            B_COSINE: select_b = plain ? $signed({2'b0, mean_reciprocal}) : $signed({centre_cosine, 2'b00});
+            B_SINE: select_b = plain ? $signed({2'b0, mean_reciprocal}) : $signed({centre_sine, 2'b00});
+            B_QUARTER_Q: select_b = quarter_b_q;
+            B_QUARTER_I: select_b = quarter_b_i;
+            B_COUNT_0: select_b = {12'd0, fit_count_0};
+            B_COUNT_1: select_b = {12'd0, fit_count_1};
+            default: select_b = {7'd0, nbar2_value};
         endcase
     end
 
@@ -770,16 +1022,14 @@
         assert (!reset_n || !(mul_kind == KIND_DPHI && offset_valid[mul_user] && span_reciprocal[24:21] != 4'd0));
     end
 
-    // Fit multiplier: operands, product, then accumulation or rounding
+    // Fit multiplier: operands, product, then rounding
     reg signed [23:0] mul_a;
-    reg signed [17:0] mul_b;
-    reg signed [41:0] mul_product;
-    reg [2:0]         operand_kind;
+    reg signed [18:0] mul_b;
+    reg signed [42:0] mul_product;
+    reg [3:0]         operand_kind;
     reg               operand_fit_user;
-    reg [2:0]         operand_part;
-    reg [2:0]         result_kind;
+    reg [3:0]         result_kind;
     reg               result_user;
-    reg [2:0]         result_part;
 
     always @(posedge gated_clk or negedge reset_n) begin
         if (!reset_n) begin
@@ -795,40 +1045,57 @@
         mul_a <= select_a;
         mul_b <= select_b;
         operand_fit_user <= mul_user;
-        operand_part <= wide_part;
         mul_product <= mul_a * mul_b;
         result_user <= operand_fit_user;
-        result_part <= operand_part;
     end
 
-    // Accumulation of W. Parts 0 to 3 make W.I and 4 to 7 make W.Q; odd parts use the top bits of the
-    // half-0 sum, and parts 6 and 7 are subtracted.
-    wire signed [45:0] wide_target = result_part[2] ? wide_q : wide_i;
-    wire signed [45:0] wide_base = (result_part[1:0] == 2'd0) ? 46'sd0 : wide_target;
-    wire signed [45:0] wide_term = result_part[0] ? $signed({mul_product[28:0], 17'd0}) : mul_product;
-    wire signed [45:0] wide_sum = (result_part[2] & result_part[1]) ? wide_base - wide_term :
-                                                                     wide_base + wide_term;
-
-    always @(posedge gated_clk) begin
-        if (result_kind == KIND_WIDE) begin
-            if (result_part[2]) begin
-                wide_q <= wide_sum;
-            end else begin
-                wide_i <= wide_sum;
-            end
-        end
-    end
-
-    // Rounded results. Saturation of the mean gain is decided on the product itself.
+    // Rounded results. P is held at 2^23 - 1 where it would pass 23 bits, because M clips at 32767 for every
+    // P from 2^22 on, and the mean gain saturates on the product itself.
+    wire        [23:0] scaled_rounded = mul_product[39:16] + 24'd1;
+    wire               scaled_high = mul_product >= 43'sd1099511562240;
+    wire        [15:0] magnitude_rounded = mul_product[29:14] + 16'd1;
+    wire               magnitude_high = mul_product >= 43'sd1073725440;
+    wire        [16:0] centre_offset = mul_product[31:15] + 17'd1;
+    wire        [15:0] centre_phase = centre_base + centre_offset[16:1];
+    wire        [15:0] centre_rounded = centre_phase + 16'd32;
     wire        [16:0] mean_gain = mul_product[31:15] + 17'd1;
     wire        [12:0] centroid_rounded = mul_product[27:15] + 13'd1;
     wire        [24:0] dphi_rounded = mul_product[38:14] + 25'd1;
-    wire               mean_high = mul_product >= 42'sd2147450880;
-    wire               mean_low = mul_product < -42'sd2147450880;
+    wire               mean_high = mul_product >= 43'sd2147450880;
+    wire               mean_low = mul_product < -43'sd2147450880;
     wire signed [15:0] mean_gain_saturated = mean_high ? 16'sd32767 : mean_low ? -16'sd32767 : mean_gain[16:1];
     wire signed [23:0] dphi_result = offset_valid[result_user] ? dphi_rounded[24:1] : 24'sd0;
 
+    // Quarter cross product and magnitude balance, each from two products
+    reg signed [35:0] cross_first;
+    reg        [29:0] balance_first;
+
+    wire        [29:0] balance_second = mul_product[29:0];
+    wire        [6:0]  result_count_0 = result_user ? count_0_user1 : count_0_user0;
+    wire        [6:0]  result_count_1 = result_user ? count_1_user1 : count_1_user0;
+    wire               apart = (result_count_0 != 7'd0) && (result_count_1 != 7'd0) &&
+                               (({balance_first, 1'b0} < {1'b0, balance_second}) ||
+                                ({balance_second, 1'b0} < {1'b0, balance_first}));
+
     always @(posedge gated_clk) begin
+        if (result_kind == KIND_CROSS_FIRST) begin
+            cross_first <= mul_product[35:0];
+        end
+        if (result_kind == KIND_BALANCE_FIRST) begin
+            balance_first <= mul_product[29:0];
+        end
+        if (result_kind == KIND_SCALED) begin
+            scaled_value <= scaled_high ? 23'h7fffff : scaled_rounded[23:1];
+        end
+        if (result_kind == KIND_SHARE) begin
+            share_value <= mul_product[16:0];
+        end
+        if (result_kind == KIND_MAGNITUDE) begin
+            magnitude_value <= magnitude_high ? 15'd32767 : magnitude_rounded[15:1];
+        end
+        if (result_kind == KIND_CENTRE) begin
+            centre_index <= centre_rounded[15:6];
+        end
         if (result_kind == KIND_DPHI) begin
             dphi_value <= dphi_result;
         end
@@ -837,6 +1104,23 @@
         end
     end
 
+    // Guards, per user: the small turn when the angles are taken, the balance when its second product is done
+    integer guarded;
+
+    always @(posedge gated_clk) begin
+        for (guarded = 0; guarded < 2; guarded = guarded + 1) begin
+            if (result_kind == KIND_CROSS_SECOND && result_user == guarded) begin
+                quarter_turn_positive[guarded] <= cross_first > $signed(mul_product[35:0]);
+                quarter_turn_negative[guarded] <= cross_first < $signed(mul_product[35:0]);
+            end
+            if (vector_take && vector_user == guarded) begin
+                plain_mean[guarded] <= !both_halves || small_turn;
+            end else if (result_kind == KIND_BALANCE_SECOND && result_user == guarded) begin
+                plain_mean[guarded] <= plain_mean[guarded] | apart;
+            end
+        end
+    end
+
     // Fit results, held per set and user. Each field is written through a constant select. Synthesis turns a
     // write through a variable part-select into shifts, and the netlist written from them either sign-extends
     // a signed value over the fields above or drops the write when it is simulated.
--- a/rtl/kmud_estimator_user.v
+++ b/rtl/kmud_estimator_user.v
@@ -3,7 +3,7 @@
 // The lanes' correlations and energies are summed over the open segment. A close moves the sum, or the open
 // sum itself after the last group, into the closed register that the shared gain datapath reads. Finished
 // gains come back as entries, go to the track through a two-entry buffer, and usable ones are summed per
-// burst half for the fit.
+// burst half and per inner quarter for the fit.
 module kmud_estimator_user #(
     parameter LANES = 2
 ) (
@@ -25,6 +25,7 @@
     input  wire                entry_valid,
     input  wire                entry_usable,
     input  wire                entry_half,
+    input  wire                entry_inner,
     input  wire [7:0]          entry_index,
     input  wire [31:0]         entry_gain,
 
@@ -40,7 +41,13 @@
     output reg  signed [22:0]  gain_sum_0_i,
     output reg  signed [22:0]  gain_sum_0_q,
     output reg  signed [22:0]  gain_sum_1_i,
-    output reg  signed [22:0]  gain_sum_1_q
+    output reg  signed [22:0]  gain_sum_1_q,
+    output reg                 quarter_seen_a,
+    output reg                 quarter_seen_b,
+    output reg  signed [21:0]  quarter_sum_a_i,
+    output reg  signed [21:0]  quarter_sum_a_q,
+    output reg  signed [21:0]  quarter_sum_b_i,
+    output reg  signed [21:0]  quarter_sum_b_q
 );
 
     // Lane sums, split at the segment boundary
@@ -181,4 +188,28 @@
         end
     end
 
+    // Inner quarters, A in half 0 and B in half 1, for the unwrap of the turn between the halves
+    wire signed [21:0] quarter_next_i = (entry_half ? quarter_sum_b_i : quarter_sum_a_i) + gain_i;
+    wire signed [21:0] quarter_next_q = (entry_half ? quarter_sum_b_q : quarter_sum_a_q) + gain_q;
+    wire               take_inner = take & entry_inner;
+
+    always @(posedge clk) begin
+        if (strobe && first) begin
+            quarter_seen_a <= 1'b0;
+            quarter_seen_b <= 1'b0;
+            quarter_sum_a_i <= 22'sd0;
+            quarter_sum_a_q <= 22'sd0;
+            quarter_sum_b_i <= 22'sd0;
+            quarter_sum_b_q <= 22'sd0;
+        end else if (take_inner && !entry_half) begin
+            quarter_seen_a <= 1'b1;
+            quarter_sum_a_i <= quarter_next_i;
+            quarter_sum_a_q <= quarter_next_q;
+        end else if (take_inner) begin
+            quarter_seen_b <= 1'b1;
+            quarter_sum_b_i <= quarter_next_i;
+            quarter_sum_b_q <= quarter_next_q;
+        end
+    end
+
 endmodule
