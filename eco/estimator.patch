Estimator ECO: the burst fit of the specification's Burst gain after the ECO, on a second CORDIC that also gives the magnitude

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
@@ -20,49 +21,27 @@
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
+    reg signed [23:0] x;
+    reg signed [23:0] y;
 
-    // Shifted vector, folded to the right half-plane
-    wire signed [45:0] shifted_i = vector_i >>> shift;
-    wire signed [45:0] shifted_q = vector_q >>> shift;
-    wire signed [22:0] low_i = shifted_i[22:0];
-    wire signed [22:0] low_q = shifted_q[22:0];
-    wire               left = vector_i[45];
+    // Vector folded to the right half-plane
+    wire               left = vector_i[22];
+    wire signed [23:0] wide_i = vector_i;
+    wire signed [23:0] wide_q = vector_q;
 
     // Two rotations, i = 2 * pair and i + 1
-    wire [2:0]         pair = phase[2:0] - 3'd2;
+    wire [2:0]         pair = phase[2:0] - 3'd1;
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
@@ -72,7 +51,7 @@
             phase <= 4'd0;
         end else if (start) begin
             phase <= 4'd1;
-        end else if (phase == 4'd9) begin
+        end else if (phase == 4'd8) begin
             phase <= 4'd0;
         end else if (phase != 4'd0) begin
             phase <= phase + 4'd1;
@@ -81,11 +60,8 @@
 
     always @(posedge clk) begin
         if (start) begin
-            shift <= start_shift;
-        end
-        if (phase == 4'd1) begin
-            x <= left ? -low_i : low_i;
-            y <= left ? -low_q : low_q;
+            x <= left ? -wide_i : wide_i;
+            y <= left ? -wide_q : wide_q;
             angle <= left ? 16'sh8000 : 16'sh0000;
         end else if (phase != 4'd0) begin
             x <= second_x;
@@ -94,4 +70,7 @@
         end
     end
 
+    // Half sums of at most 101 gains of 16 bits keep x below 2^23
+    assign magnitude = x[22:0];
+
 endmodule
--- a/rtl/kmud_estimator.v
+++ b/rtl/kmud_estimator.v
@@ -4,8 +4,10 @@
 // last group. One gain datapath serves both users: it reads a closed segment's sums part by part (both users
 // on two multipliers at three lanes, where segments close every 2.67 clocks, or one part a clock on a single
 // multiplier at one and two lanes), and a close that finds it busy waits in the open sums. After the last gain
-// one fixed schedule fits user 0 and then user 1 on one multiplier, one CORDIC, a divider for the count
-// reciprocals and a divider for the centre distance, and ends 35 clocks after the last gain.
+// one fixed schedule fits both users, user 0 first, on one multiplier, two CORDICs (one per burst half), a
+// divider for the count reciprocals and a divider for the centre distance, and ends 35 clocks after the last
+// gain. The fit turns each half's gain sum into a magnitude and an angle, and places the halves' restored
+// magnitude on the phase at the centroid.
 module kmud_estimator #(
     parameter LANES = 2
 ) (
@@ -42,13 +44,16 @@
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
 
     // Pass and fit sequencing on the free clock
     reg       busy;
@@ -418,11 +423,12 @@
     assign fit_start = entry_valid & entry_final & entry_user;
 
     // Fit schedule (step: action), user 0 first:
-    //   0-7, 9-16: products of W for user 0, then user 1
-    //   0, 4, 8, 12: count reciprocals of the halves; 16, 23: of the whole burst
-    //   4, 8, 12, 16: half index sums times those reciprocals on gain lane 0, summed into the distance
-    //   10, 19: CORDIC starts;  11, 20: offset divisions
-    //   20-24: offset, centroid, mean gain and reference phase of user 0;  27-32: the same for user 1
+    //   0, 4, 12, 16: count reciprocals of the halves; 8, 20: of the whole burst, user 0's held at 12
+    //   4, 8, 16, 20: half index sums times those reciprocals on gain lane 0, summed into the distance
+    //   0, 9: CORDIC starts on the halves' gain sums;  9, 18: their results taken
+    //   11, 23: offset divisions
+    //   10-21: scaled magnitude, share, magnitude, centroid, centre phase, offset, mean gain and reference
+    //          phase of user 0;  20-32: the same for user 1
     wire [6:0]  count_0_user0 = count_0[6:0];
     wire [6:0]  count_1_user0 = count_1[6:0];
     wire [6:0]  count_0_user1 = count_0[13:7];
@@ -432,74 +438,78 @@
 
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
+    reg  [3:0]  mul_kind;
     reg  [2:0]  mul_a_select;
     reg  [2:0]  mul_b_select;
-    reg  [2:0]  wide_part;
 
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
+    localparam A_TOTAL = 3'd0;
+    localparam A_SCALED = 3'd1;
+    localparam A_COUNT_1 = 3'd2;
+    localparam A_SHARE = 3'd3;
+    localparam A_MAGNITUDE = 3'd4;
+    localparam A_CENTROID = 3'd5;
+    localparam A_SPAN = 3'd6;
+    localparam A_DPHI = 3'd7;
+    localparam B_RESTORE = 3'd0;
+    localparam B_RECIPROCAL = 3'd1;
+    localparam B_HELD = 3'd2;
     localparam B_ANGLE = 3'd3;
-    localparam B_NBAR = 3'd4;
+    localparam B_COSINE = 3'd4;
+    localparam B_SINE = 3'd5;
+    localparam B_NBAR = 3'd6;
 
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
+    reg  [3:0] next_mul_kind;
     reg  [2:0] next_mul_a_select;
     reg  [2:0] next_mul_b_select;
 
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
                 end
                 6'd4: begin
                     next_count_start = 1'b1;
@@ -512,82 +522,122 @@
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
+                    next_mul_kind = KIND_NBAR;
+                    next_mul_a_select = A_CENTROID;
+                    next_mul_b_select = B_HELD;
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
+                    next_mul_a_select = A_MAGNITUDE;
+                    next_mul_b_select = B_COSINE;
                 end
-                6'd22: begin
+                6'd19: begin
                     next_mul_user = 1'b0;
-                    next_mul_kind = KIND_GBAR_I;
-                    next_mul_a_select = A_GAIN_I;
-                    next_mul_b_select = B_RECIPROCAL;
+                    next_mul_kind = KIND_GBAR_Q;
+                    next_mul_a_select = A_MAGNITUDE;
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
+                end
+                6'd23: begin
+                    next_span_start = 1'b1;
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
@@ -597,9 +647,15 @@
                 end
                 6'd30: begin
                     next_mul_user = 1'b1;
+                    next_mul_kind = KIND_GBAR_I;
+                    next_mul_a_select = A_MAGNITUDE;
+                    next_mul_b_select = B_COSINE;
+                end
+                6'd31: begin
+                    next_mul_user = 1'b1;
                     next_mul_kind = KIND_GBAR_Q;
-                    next_mul_a_select = A_GAIN_Q;
-                    next_mul_b_select = B_RECIPROCAL;
+                    next_mul_a_select = A_MAGNITUDE;
+                    next_mul_b_select = B_SINE;
                 end
                 6'd32: begin
                     next_mul_user = 1'b1;
@@ -616,17 +672,21 @@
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
@@ -637,10 +697,11 @@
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
@@ -663,7 +724,10 @@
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
@@ -675,6 +739,12 @@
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
@@ -717,51 +787,119 @@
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
+    // Turn between the halves, the angle that the centre phase starts from, and the halved magnitude sum.
+    // A half without a usable segment gives no turn and leaves the other half's angle.
+    wire [6:0]  vector_count_0 = vector_user ? count_0_user1 : count_0_user0;
+    wire [6:0]  vector_count_1 = vector_user ? count_1_user1 : count_1_user0;
+    wire        both_halves = (vector_count_0 != 7'd0) && (vector_count_1 != 7'd0);
+    wire [23:0] magnitude_total = {1'b0, half_magnitude_0} + {1'b0, half_magnitude_1};
+
+    reg  signed [15:0] angle_difference;
+    reg  signed [15:0] centre_base;
+    reg         [22:0] magnitude_sum;
+
+    always @(posedge gated_clk) begin
+        if (vector_take) begin
+            angle_difference <= both_halves ? half_angle_1 - half_angle_0 : 16'sd0;
+            centre_base <= (vector_count_0 != 7'd0) ? half_angle_0 : half_angle_1;
+            magnitude_sum <= magnitude_total[23:1];
+        end
+    end
+
+    // round(2^17 / (K * sinc(i / 128))) for i = 0 to 64, K the gain of 16 CORDIC steps, entry 0 the least
+    // significant, taken at the turn rounded to 1/128
+    localparam [1104:0] RESTORE = {
+        17'd125026,
+        17'd123109, 17'd121265, 17'd119489, 17'd117779, 17'd116131, 17'd114544, 17'd113015, 17'd111541,
+        17'd110120, 17'd108750, 17'd107428, 17'd106154, 17'd104926, 17'd103741, 17'd102598, 17'd101495,
+        17'd100432, 17'd99406,  17'd98417,  17'd97464,  17'd96544,  17'd95657,  17'd94803,  17'd93979,
+        17'd93186,  17'd92422,  17'd91686,  17'd90978,  17'd90297,  17'd89641,  17'd89012,  17'd88407,
+        17'd87826,  17'd87268,  17'd86734,  17'd86222,  17'd85732,  17'd85264,  17'd84817,  17'd84390,
+        17'd83984,  17'd83597,  17'd83230,  17'd82883,  17'd82554,  17'd82243,  17'd81951,  17'd81677,
+        17'd81421,  17'd81182,  17'd80961,  17'd80756,  17'd80569,  17'd80399,  17'd80245,  17'd80108,
+        17'd79987,  17'd79882,  17'd79794,  17'd79722,  17'd79666,  17'd79626,  17'd79602,  17'd79594
+    };
+
+    // The index reaches 64 only at a turn of 0.5, so its top bit alone selects the last entry
+    wire [15:0] angle_size = angle_difference[15] ? -angle_difference : angle_difference;
+    wire [16:0] restore_rounded = {1'b0, angle_size} + 17'd256;
+    wire [6:0]  restore_index = restore_rounded[15:9];
+    wire [16:0] restore_entry = restore_index[6] ? RESTORE[17 * 64 +: 17] : RESTORE[17 * restore_index[5:0] +: 17];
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
+    wire        [6:0]  fit_count_1 = mul_user ? count_1_user1 : count_1_user0;
     wire        [14:0] index_total = mul_user ? index_sum_0[25:13] + index_sum_1[27:14] :
                                                 index_sum_0[12:0] + index_sum_1[13:0];
     wire        [7:0]  count_total = mul_user ? count_user1 : count_user0;
     wire        [18:0] centroid_sum = {index_total, 4'd0} + {count_total, 3'd0} - count_total;
-    wire signed [22:0] sum_0_part = wide_part[1] ? sum_0_q : sum_0_i;
 
     reg  signed [23:0] select_a;
     reg  signed [17:0] select_b;
+    reg         [22:0] scaled_value;
+    reg         [16:0] share_value;
+    reg         [16:0] magnitude_value;
     reg  signed [23:0] dphi_value;
     reg         [11:0] nbar2_value;
 
     always @(*) begin
         case (mul_a_select)
-            A_GAIN_1_I: select_a = sum_1_i;
-            A_GAIN_1_Q: select_a = sum_1_q;
-            A_GAIN_I: select_a = sum_0_i + sum_1_i;
-            A_GAIN_Q: select_a = sum_0_q + sum_1_q;
+            A_TOTAL: select_a = {1'b0, magnitude_sum};
+            A_SCALED: select_a = {1'b0, scaled_value};
+            A_COUNT_1: select_a = {17'd0, fit_count_1};
+            A_SHARE: select_a = {7'd0, share_value};
+            A_MAGNITUDE: select_a = {7'd0, magnitude_value};
             A_CENTROID: select_a = {5'd0, centroid_sum};
             A_SPAN: select_a = {3'd0, span_reciprocal[20:0]};
             default: select_a = dphi_value;
         endcase
         case (mul_b_select)
-            B_LOW: select_b = {1'b0, sum_0_part[16:0]};
-            B_HIGH: select_b = $signed(sum_0_part[22:17]);
+            B_RESTORE: select_b = {1'b0, restore_entry};
             B_RECIPROCAL: select_b = {1'b0, count_reciprocal};
-            B_ANGLE: select_b = angle;
+            B_HELD: select_b = {1'b0, held_reciprocal};
+            B_ANGLE: select_b = angle_difference;
+            B_COSINE: select_b = centre_cosine;
+            B_SINE: select_b = centre_sine;
             default: select_b = {6'd0, nbar2_value};
         endcase
     end
@@ -770,16 +908,14 @@
         assert (!reset_n || !(mul_kind == KIND_DPHI && offset_valid[mul_user] && span_reciprocal[24:21] != 4'd0));
     end
 
-    // Fit multiplier: operands, product, then accumulation or rounding
+    // Fit multiplier: operands, product, then rounding
     reg signed [23:0] mul_a;
     reg signed [17:0] mul_b;
     reg signed [41:0] mul_product;
-    reg [2:0]         operand_kind;
+    reg [3:0]         operand_kind;
     reg               operand_fit_user;
-    reg [2:0]         operand_part;
-    reg [2:0]         result_kind;
+    reg [3:0]         result_kind;
     reg               result_user;
-    reg [2:0]         result_part;
 
     always @(posedge gated_clk or negedge reset_n) begin
         if (!reset_n) begin
@@ -795,40 +931,37 @@
         mul_a <= select_a;
         mul_b <= select_b;
         operand_fit_user <= mul_user;
-        operand_part <= wide_part;
         mul_product <= mul_a * mul_b;
         result_user <= operand_fit_user;
-        result_part <= operand_part;
-    end
-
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
     end
 
     // Rounded results. Saturation of the mean gain is decided on the product itself.
-    wire        [16:0] mean_gain = mul_product[31:15] + 17'd1;
+    wire        [23:0] scaled_rounded = mul_product[39:16] + 24'd1;
+    wire        [17:0] magnitude_rounded = mul_product[31:14] + 18'd1;
+    wire        [16:0] centre_offset = mul_product[31:15] + 17'd1;
+    wire        [15:0] centre_phase = centre_base + centre_offset[16:1];
+    wire        [15:0] centre_rounded = centre_phase + 16'd32;
+    wire        [16:0] mean_gain = mul_product[29:13] + 17'd1;
     wire        [12:0] centroid_rounded = mul_product[27:15] + 13'd1;
     wire        [24:0] dphi_rounded = mul_product[38:14] + 25'd1;
-    wire               mean_high = mul_product >= 42'sd2147450880;
-    wire               mean_low = mul_product < -42'sd2147450880;
+    wire               mean_high = mul_product >= 42'sd536862720;
+    wire               mean_low = mul_product < -42'sd536862720;
     wire signed [15:0] mean_gain_saturated = mean_high ? 16'sd32767 : mean_low ? -16'sd32767 : mean_gain[16:1];
     wire signed [23:0] dphi_result = offset_valid[result_user] ? dphi_rounded[24:1] : 24'sd0;
 
     always @(posedge gated_clk) begin
+        if (result_kind == KIND_SCALED) begin
+            scaled_value <= scaled_rounded[23:1];
+        end
+        if (result_kind == KIND_SHARE) begin
+            share_value <= mul_product[16:0];
+        end
+        if (result_kind == KIND_MAGNITUDE) begin
+            magnitude_value <= magnitude_rounded[17:1];
+        end
+        if (result_kind == KIND_CENTRE) begin
+            centre_index <= centre_rounded[15:6];
+        end
         if (result_kind == KIND_DPHI) begin
             dphi_value <= dphi_result;
         end
