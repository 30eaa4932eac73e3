// Estimator: segment gains and the burst fit of both users
//
// We sum each user's correlations and energies per segment and close a segment on its last symbol or on the
// last group. One gain datapath serves both users: it reads a closed segment's sums part by part (both users
// on two multipliers at three lanes, where segments close every 2.67 clocks, or one part a clock on a single
// multiplier at one and two lanes), and a close that finds it busy waits in the open sums. After the last gain
// one fixed schedule fits both users, user 0 first, on one multiplier, two CORDICs (one per burst half), a
// divider for the count reciprocals and a divider for the centre distance, and ends 35 clocks after the last
// gain. The fit turns each half's gain sum into a magnitude and an angle, unwraps the turn between the halves
// from the inner quarters' sums, and places the halves' restored magnitude on the phase at the centroid. A small
// turn, or halves whose magnitudes are far apart, keep the plain average of the gains instead.
module kmud_estimator #(
    parameter LANES = 2
) (
    input  wire                clk,
    input  wire                reset_n,
    input  wire                scan_en,

    input  wire [72*LANES-1:0] est_z,
    input  wire [26*LANES-1:0] est_q,
    input  wire                est_strobe,
    input  wire                est_first,
    input  wire                est_last,
    input  wire [10:0]         est_group,
    input  wire                est_set,
    input  wire [10:0]         est_length,
    input  wire [15:0]         est_min_energy,

    output wire [1:0]          track_wr_req,
    output wire [15:0]         track_wr_addr,
    output wire [63:0]         track_wr_data,
    output wire                track_wr_set,
    input  wire [1:0]          track_wr_grant,

    output reg  [127:0]        fit_gbar,
    output reg  [95:0]         fit_dphi,
    output reg  [95:0]         fit_phiref,
    output reg  [31:0]         fit_count,
    output reg                 fit_done,
    output reg                 fit_done_set
);

    localparam UNITS = (LANES == 3) ? 2 : 1;
    localparam SLOTS = 4 / UNITS;
    localparam LAST_STEP = 6'd34;

    // Multiplier result kinds
    localparam KIND_NONE = 4'd0;
    localparam KIND_SCALED = 4'd1;
    localparam KIND_SHARE = 4'd2;
    localparam KIND_MAGNITUDE = 4'd3;
    localparam KIND_NBAR = 4'd4;
    localparam KIND_CENTRE = 4'd5;
    localparam KIND_DPHI = 4'd6;
    localparam KIND_GBAR_I = 4'd7;
    localparam KIND_GBAR_Q = 4'd8;
    localparam KIND_PHIREF = 4'd9;
    localparam KIND_CROSS_FIRST = 4'd10;
    localparam KIND_CROSS_SECOND = 4'd11;
    localparam KIND_BALANCE_FIRST = 4'd12;
    localparam KIND_BALANCE_SECOND = 4'd13;

    // Pass and fit sequencing on the free clock
    reg       busy;
    reg       fitting;
    reg [5:0] fit_step;

    wire fit_start;
    wire fit_end = fitting & (fit_step == LAST_STEP);

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            busy <= 1'b0;
            fitting <= 1'b0;
            fit_step <= 6'd0;
            fit_done <= 1'b0;
        end else begin
            if (est_strobe) begin
                busy <= 1'b1;
            end else if (fit_end) begin
                busy <= 1'b0;
            end
            if (fit_start) begin
                fitting <= 1'b1;
                fit_step <= 6'd0;
            end else if (fit_end) begin
                fitting <= 1'b0;
            end else if (fitting) begin
                fit_step <= fit_step + 6'd1;
            end
            fit_done <= fit_end;
        end
    end

    always @(posedge clk) begin
        assert (!reset_n || !(est_strobe && fitting));
    end

    // Clock gate
    wire [1:0] buffer_busy;
    wire       gated_clk;

    kmud_clock_gate u_gate (
        .clk       (clk),
        .enable    (est_strobe | busy | (|buffer_busy)),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
    );

    // Group position and segment boundary
    reg  [10:0] position;
    reg         pass_set;
    reg  [15:0] min_energy;
    reg  [7:0]  segment_count;

    // The split of the next group is kept in registers, so that est_first only selects the first group's
    // constant split and the lane sums do not wait for the position.
    reg  [LANES-1:0] next_in_segment;
    reg              next_boundary;
    reg              next_straddle;

    wire [10:0] group_position = est_first ? 11'd0 : position;
    wire [7:0]  segment = group_position[10:3];
    wire [LANES-1:0] in_segment = est_first ? {LANES{1'b1}} : next_in_segment;
    wire        boundary = est_first ? (LANES > 7) : next_boundary;
    wire        straddle = est_first ? (LANES > 8) : next_straddle;
    wire [7:0]  next_segment = segment + 8'd1;
    wire        trailing = straddle & ({next_segment, 3'd0} < est_length);
    wire [12:0] stated_position = LANES * est_group;
    wire [11:0] rounded_length = est_length + 11'd7;
    wire [10:0] following_position = group_position + LANES;
    wire [3:0]  following_top = {1'b0, following_position[2:0]} + LANES - 1;

    reg  [LANES-1:0] following_in_segment;
    integer          lane;

    always @(*) begin
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            following_in_segment[lane] = ({1'b0, following_position[2:0]} + lane) <= 7;
        end
    end

    always @(posedge gated_clk) begin
        if (est_strobe) begin
            assert (group_position == stated_position[10:0]);
            position <= following_position;
            next_in_segment <= following_in_segment;
            next_boundary <= following_top >= 4'd7;
            next_straddle <= following_top > 4'd7;
            pass_set <= est_set;
            min_energy <= est_min_energy;
            segment_count <= rounded_length[10:3];
        end
    end

    // Segment closes. The gain datapath reads a closed segment in SLOTS clocks, and a segment may close in
    // the last of them. Groups close segments at least that far apart, except at the end of the pass: the
    // last group then keeps its segment open when the datapath is busy, and a trailing segment at three
    // lanes always waits, and either is closed from the open sums once the datapath is free.
    reg  [2:0] read_slot;
    reg        pending;
    reg  [7:0] pending_index;
    reg  [7:0] closed_index;
    reg        closed_final;

    wire free = (read_slot == 3'd0) | (read_slot == SLOTS);
    wire close_group = est_strobe & (est_last ? free : boundary);
    wire close_open = pending & free & ~est_strobe;

    always @(posedge gated_clk or negedge reset_n) begin
        if (!reset_n) begin
            read_slot <= 3'd0;
            pending <= 1'b0;
        end else begin
            if (close_group || close_open) begin
                read_slot <= 3'd1;
            end else if (read_slot == SLOTS) begin
                read_slot <= 3'd0;
            end else if (read_slot != 3'd0) begin
                read_slot <= read_slot + 3'd1;
            end
            if (est_strobe && est_last) begin
                pending <= ~free | trailing;
            end else if (close_open) begin
                pending <= 1'b0;
            end
        end
    end

    always @(posedge gated_clk) begin
        assert (!reset_n || !(est_strobe && !est_last && boundary && !free));
        assert (!reset_n || !(est_strobe && est_last && straddle && !free));
        assert (!reset_n || !(est_strobe && pending));
        if (est_strobe && est_last) begin
            pending_index <= free ? next_segment : segment;
        end
        if (close_group) begin
            closed_index <= segment;
            closed_final <= est_last & ~trailing;
        end else if (close_open) begin
            closed_index <= pending_index;
            closed_final <= 1'b1;
        end
    end

    // Users
    wire [41:0]  closed_i;
    wire [41:0]  closed_q;
    wire [31:0]  closed_energy;
    wire [13:0]  count_0;
    wire [13:0]  count_1;
    wire [25:0]  index_sum_0;
    wire [27:0]  index_sum_1;
    wire [45:0]  gain_sum_0_i;
    wire [45:0]  gain_sum_0_q;
    wire [45:0]  gain_sum_1_i;
    wire [45:0]  gain_sum_1_q;
    wire [1:0]   quarter_seen_a;
    wire [1:0]   quarter_seen_b;
    wire [43:0]  quarter_sum_a_i;
    wire [43:0]  quarter_sum_a_q;
    wire [43:0]  quarter_sum_b_i;
    wire [43:0]  quarter_sum_b_q;

    wire         entry_valid;
    wire         entry_user;
    wire         entry_usable;
    wire         entry_final;
    wire [7:0]   entry_index;
    wire [31:0]  entry_gain;
    wire         entry_half = {entry_index, 1'b0} >= {1'b0, segment_count};
    wire [9:0]   entry_quarter = {entry_index, 2'b00};
    wire [9:0]   three_quarters = {segment_count, 1'b0} + segment_count;
    wire         entry_inner = entry_half ? (entry_quarter < three_quarters) :
                                            (entry_quarter >= {2'b00, segment_count});

    genvar user;
    genvar slot;
    generate
        for (user = 0; user < 2; user = user + 1) begin : g_user
            wire [36*LANES-1:0] lane_z;
            wire [13*LANES-1:0] lane_q;

            for (slot = 0; slot < LANES; slot = slot + 1) begin : g_lane
                assign lane_z[36*slot +: 36] = est_z[72*slot + 36*user +: 36];
                assign lane_q[13*slot +: 13] = est_q[26*slot + 13*user +: 13];
            end

            kmud_estimator_user #(
                .LANES (LANES)
            ) u_user (
                .clk            (gated_clk),
                .reset_n        (reset_n),
                .lane_z         (lane_z),
                .lane_q         (lane_q),
                .in_segment     (in_segment),
                .strobe         (est_strobe),
                .first          (est_first),
                .close_group    (close_group),
                .close_open     (close_open),
                .closed_i       (closed_i[21*user +: 21]),
                .closed_q       (closed_q[21*user +: 21]),
                .closed_energy  (closed_energy[16*user +: 16]),
                .entry_valid    (entry_valid & (entry_user == user)),
                .entry_usable   (entry_usable),
                .entry_half     (entry_half),
                .entry_inner    (entry_inner),
                .entry_index    (entry_index),
                .entry_gain     (entry_gain),
                .track_wr_req   (track_wr_req[user]),
                .track_wr_addr  (track_wr_addr[8*user +: 8]),
                .track_wr_data  (track_wr_data[32*user +: 32]),
                .track_wr_grant (track_wr_grant[user]),
                .count_0        (count_0[7*user +: 7]),
                .count_1        (count_1[7*user +: 7]),
                .index_sum_0    (index_sum_0[13*user +: 13]),
                .index_sum_1    (index_sum_1[14*user +: 14]),
                .gain_sum_0_i   (gain_sum_0_i[23*user +: 23]),
                .gain_sum_0_q   (gain_sum_0_q[23*user +: 23]),
                .gain_sum_1_i   (gain_sum_1_i[23*user +: 23]),
                .gain_sum_1_q   (gain_sum_1_q[23*user +: 23]),
                .quarter_seen_a  (quarter_seen_a[user]),
                .quarter_seen_b  (quarter_seen_b[user]),
                .quarter_sum_a_i (quarter_sum_a_i[22*user +: 22]),
                .quarter_sum_a_q (quarter_sum_a_q[22*user +: 22]),
                .quarter_sum_b_i (quarter_sum_b_i[22*user +: 22]),
                .quarter_sum_b_q (quarter_sum_b_q[22*user +: 22])
            );

            assign buffer_busy[user] = track_wr_req[user];
        end
    endgenerate

    assign track_wr_set = pass_set;

    // Gain read. Part p of a closed segment is user p / 2, I for even p and Q for odd p, and lane c of the
    // datapath takes part SLOT * UNITS + c.
    wire [2:0]  read_index = read_slot - 3'd1;
    wire [1:0]  read_part = read_index[1:0] * UNITS;
    wire [1:0]  last_part = read_part + UNITS - 1;
    wire        read_user = read_part[1];
    wire [15:0] read_energy = closed_energy[16*read_user +: 16];
    wire        read_usable = (read_energy >= min_energy) && (read_energy != 16'd0);
    wire [14:0] read_mantissa;
    wire [4:0]  read_exponent;

    kmud_reciprocal #(
        .WIDTH (16)
    ) u_energy (
        .value    (read_energy),
        .mantissa (read_mantissa),
        .exponent (read_exponent)
    );

    // Fit use of gain lane 0 for the centre distance products
    reg         lane_start;
    reg  [13:0] lane_index_sum;
    wire [16:0] count_reciprocal;

    // Gain operands, products and rounding, one set per multiplier lane
    reg  [14:0]      operand_mantissa;
    reg  [4:0]       operand_exponent;
    reg  [7:0]       operand_index;
    reg              operand_user;
    reg              operand_usable;
    reg              operand_final;
    reg  [3:0]       product_exponent;
    reg  [7:0]       product_index;
    reg              product_user;
    reg              product_usable;
    reg              product_final;
    reg  [7:0]       round_index;
    reg              round_user;
    reg              round_usable;
    reg              round_final;
    reg              operand_valid;
    reg              operand_closing;
    reg              product_valid;
    reg              product_closing;
    reg              round_valid;
    reg              round_closing;

    wire [UNITS*16-1:0] component;
    wire [35:0]         lane_product;

    genvar unit;
    generate
        for (unit = 0; unit < UNITS; unit = unit + 1) begin : g_unit
            wire [1:0]         part = read_part + unit;
            wire signed [20:0] read_value = part[0] ? closed_q[21*part[1] +: 21] : closed_i[21*part[1] +: 21];
            reg  signed [20:0] operand_value;
            reg                operand_comp;
            reg  signed [35:0] product;
            reg                product_comp;
            reg  signed [15:0] gain;

            always @(posedge gated_clk) begin
                if (unit == 0 && lane_start) begin
                    operand_value <= {4'd0, count_reciprocal};
                end else begin
                    operand_value <= read_value;
                end
                operand_comp <= part[0];
                product <= operand_value * $signed({1'b0, operand_mantissa});
                product_comp <= operand_comp;
            end

            // Rounding: floor by 3 + e bits, then halve with a carry in, which equals adding 2^(3 + e) and
            // flooring by 4 + e bits. Saturation is decided on the floored value, so only the low bits wait
            // for the carry.
            wire signed [32:0] scaled = product[35:3];
            wire signed [32:0] floored = scaled >>> product_exponent;
            wire        [16:0] rounded = floored[16:0] + 17'd1;
            wire               high = floored > 33'sd65534;
            wire               low = floored < -33'sd65535;

            always @(posedge gated_clk) begin
                if (!product_usable) begin
                    gain <= product_comp ? 16'sd0 : 16'sh8000;
                end else if (high) begin
                    gain <= 16'sd32767;
                end else if (low) begin
                    gain <= -16'sd32767;
                end else begin
                    gain <= rounded[16:1];
                end
            end

            assign component[16*unit +: 16] = gain;
            if (unit == 0) begin : g_fit_use
                assign lane_product = product;
            end
        end
    endgenerate

    always @(posedge gated_clk or negedge reset_n) begin
        if (!reset_n) begin
            operand_valid <= 1'b0;
            operand_closing <= 1'b0;
            product_valid <= 1'b0;
            product_closing <= 1'b0;
            round_valid <= 1'b0;
            round_closing <= 1'b0;
        end else begin
            operand_valid <= read_slot != 3'd0;
            operand_closing <= last_part[0];
            product_valid <= operand_valid;
            product_closing <= operand_closing;
            round_valid <= product_valid;
            round_closing <= product_closing;
        end
    end

    always @(posedge gated_clk) begin
        operand_mantissa <= lane_start ? {1'b0, lane_index_sum} : read_mantissa;
        operand_exponent <= read_exponent;
        operand_index <= closed_index;
        operand_user <= read_user;
        operand_usable <= read_usable;
        operand_final <= closed_final;
        product_exponent <= operand_exponent[3:0];
        product_index <= operand_index;
        product_user <= operand_user;
        product_usable <= operand_usable;
        product_final <= operand_final;
        round_index <= product_index;
        round_user <= product_user;
        round_usable <= product_usable;
        round_final <= product_final;
    end

    // Gain entries. With one lane the I part comes a clock before the Q part.
    reg [15:0] held_i;

    always @(posedge gated_clk) begin
        held_i <= component[15:0];
    end

    assign entry_valid = round_valid & round_closing;
    assign entry_user = round_user;
    assign entry_usable = round_usable;
    assign entry_final = round_final;
    assign entry_index = round_index;
    assign entry_gain = {component[16*UNITS-1 -: 16], (UNITS == 2) ? component[15:0] : held_i};
    assign fit_start = entry_valid & entry_final & entry_user;

    // Fit schedule (step: action), user 0 first:
    //   0, 4, 12, 16: count reciprocals of the halves; 8, 20: of the whole burst, user 0's held at 12
    //   4, 8, 16, 20: half index sums times those reciprocals on gain lane 0, summed into the distance
    //   0, 9: CORDIC starts on the halves' gain sums;  9, 18: their results taken and the turn unwrapped
    //   0-3: inner quarters' cross products of both users
    //   11, 23: offset divisions
    //   10-21: scaled magnitude, magnitude balance, share, magnitude, centroid, centre phase, offset, mean gain
    //          and reference phase of user 0;  20-32: the same for user 1
    wire [6:0]  count_0_user0 = count_0[6:0];
    wire [6:0]  count_1_user0 = count_1[6:0];
    wire [6:0]  count_0_user1 = count_0[13:7];
    wire [6:0]  count_1_user1 = count_1[13:7];
    wire [7:0]  count_user0 = count_0_user0 + count_1_user0;
    wire [7:0]  count_user1 = count_0_user1 + count_1_user1;

    reg         count_start;
    reg  [2:0]  count_select;
    reg         reciprocal_take;
    reg  [1:0]  lane_select;
    reg         span_start;
    reg         span_user;
    reg         cordic_start;
    reg         cordic_user;
    reg         vector_take;
    reg         vector_user;
    reg         distance_clear;
    reg         distance_add;
    reg         mul_user;
    reg  [3:0]  mul_kind;
    reg  [3:0]  mul_a_select;
    reg  [3:0]  mul_b_select;

    // Operand choices
    localparam A_TOTAL = 4'd0;
    localparam A_SCALED = 4'd1;
    localparam A_COUNT_1 = 4'd2;
    localparam A_SHARE = 4'd3;
    localparam A_MEAN_I = 4'd4;
    localparam A_CENTROID = 4'd5;
    localparam A_SPAN = 4'd6;
    localparam A_DPHI = 4'd7;
    localparam A_MEAN_Q = 4'd8;
    localparam A_QUARTER_I = 4'd9;
    localparam A_QUARTER_Q = 4'd10;
    localparam A_MAGNITUDE_0 = 4'd11;
    localparam A_MAGNITUDE_1 = 4'd12;
    localparam B_RESTORE = 4'd0;
    localparam B_RECIPROCAL = 4'd1;
    localparam B_HELD = 4'd2;
    localparam B_ANGLE = 4'd3;
    localparam B_COSINE = 4'd4;
    localparam B_SINE = 4'd5;
    localparam B_NBAR = 4'd6;
    localparam B_QUARTER_Q = 4'd7;
    localparam B_QUARTER_I = 4'd8;
    localparam B_COUNT_0 = 4'd9;
    localparam B_COUNT_1 = 4'd10;

    // The schedule is decoded a clock ahead, from the step that follows, and registered
    wire       decode_active = fit_start | (fitting & ~fit_end);
    wire [5:0] decode_step = fit_start ? 6'd0 : fit_step + 6'd1;

    reg        next_count_start;
    reg  [2:0] next_count_select;
    reg        next_reciprocal_take;
    reg        next_lane_start;
    reg  [1:0] next_lane_select;
    reg        next_span_start;
    reg        next_cordic_start;
    reg        next_vector_take;
    reg        next_distance_clear;
    reg        next_distance_add;
    reg        next_mul_user;
    reg  [3:0] next_mul_kind;
    reg  [3:0] next_mul_a_select;
    reg  [3:0] next_mul_b_select;

    always @(*) begin
        next_count_start = 1'b0;
        next_count_select = 3'd0;
        next_reciprocal_take = 1'b0;
        next_lane_start = 1'b0;
        next_lane_select = 2'd0;
        next_span_start = 1'b0;
        next_cordic_start = 1'b0;
        next_vector_take = 1'b0;
        next_distance_clear = 1'b0;
        next_distance_add = 1'b0;
        next_mul_user = 1'b0;
        next_mul_kind = KIND_NONE;
        next_mul_a_select = A_TOTAL;
        next_mul_b_select = B_RESTORE;
        if (decode_active) begin
            case (decode_step)
                6'd0: begin
                    next_count_start = 1'b1;
                    next_count_select = 3'd0;
                    next_cordic_start = 1'b1;
                    next_mul_user = 1'b0;
                    next_mul_kind = KIND_CROSS_FIRST;
                    next_mul_a_select = A_QUARTER_I;
                    next_mul_b_select = B_QUARTER_Q;
                end
                6'd1: begin
                    next_mul_user = 1'b0;
                    next_mul_kind = KIND_CROSS_SECOND;
                    next_mul_a_select = A_QUARTER_Q;
                    next_mul_b_select = B_QUARTER_I;
                end
                6'd2: begin
                    next_mul_user = 1'b1;
                    next_mul_kind = KIND_CROSS_FIRST;
                    next_mul_a_select = A_QUARTER_I;
                    next_mul_b_select = B_QUARTER_Q;
                end
                6'd3: begin
                    next_mul_user = 1'b1;
                    next_mul_kind = KIND_CROSS_SECOND;
                    next_mul_a_select = A_QUARTER_Q;
                    next_mul_b_select = B_QUARTER_I;
                end
                6'd4: begin
                    next_count_start = 1'b1;
                    next_count_select = 3'd1;
                    next_lane_start = 1'b1;
                    next_lane_select = 2'd0;
                end
                6'd6: begin
                    next_distance_clear = 1'b1;
                end
                6'd8: begin
                    next_count_start = 1'b1;
                    next_count_select = 3'd4;
                    next_lane_start = 1'b1;
                    next_lane_select = 2'd1;
                end
                6'd9: begin
                    next_cordic_start = 1'b1;
                    next_vector_take = 1'b1;
                end
                6'd10: begin
                    next_distance_add = 1'b1;
                    next_mul_user = 1'b0;
                    next_mul_kind = KIND_SCALED;
                    next_mul_a_select = A_TOTAL;
                    next_mul_b_select = B_RESTORE;
                end
                6'd11: begin
                    next_span_start = 1'b1;
                    next_mul_user = 1'b0;
                    next_mul_kind = KIND_BALANCE_FIRST;
                    next_mul_a_select = A_MAGNITUDE_0;
                    next_mul_b_select = B_COUNT_1;
                end
                6'd12: begin
                    next_count_start = 1'b1;
                    next_count_select = 3'd2;
                    next_reciprocal_take = 1'b1;
                    next_mul_user = 1'b0;
                    next_mul_kind = KIND_SHARE;
                    next_mul_a_select = A_COUNT_1;
                    next_mul_b_select = B_RECIPROCAL;
                end
                6'd13: begin
                    next_mul_user = 1'b0;
                    next_mul_kind = KIND_MAGNITUDE;
                    next_mul_a_select = A_SCALED;
                    next_mul_b_select = B_HELD;
                end
                6'd14: begin
                    next_mul_user = 1'b0;
                    next_mul_kind = KIND_BALANCE_SECOND;
                    next_mul_a_select = A_MAGNITUDE_1;
                    next_mul_b_select = B_COUNT_0;
                end
                6'd15: begin
                    next_mul_user = 1'b0;
                    next_mul_kind = KIND_CENTRE;
                    next_mul_a_select = A_SHARE;
                    next_mul_b_select = B_ANGLE;
                end
                6'd16: begin
                    next_count_start = 1'b1;
                    next_count_select = 3'd3;
                    next_lane_start = 1'b1;
                    next_lane_select = 2'd2;
                    next_mul_user = 1'b0;
                    next_mul_kind = KIND_NBAR;
                    next_mul_a_select = A_CENTROID;
                    next_mul_b_select = B_HELD;
                end
                6'd17: begin
                    next_mul_user = 1'b0;
                    next_mul_kind = KIND_DPHI;
                    next_mul_a_select = A_SPAN;
                    next_mul_b_select = B_ANGLE;
                end
                6'd18: begin
                    next_distance_clear = 1'b1;
                    next_vector_take = 1'b1;
                    next_mul_user = 1'b0;
                    next_mul_kind = KIND_GBAR_I;
                    next_mul_a_select = A_MEAN_I;
                    next_mul_b_select = B_COSINE;
                end
                6'd19: begin
                    next_mul_user = 1'b0;
                    next_mul_kind = KIND_GBAR_Q;
                    next_mul_a_select = A_MEAN_Q;
                    next_mul_b_select = B_SINE;
                end
                6'd20: begin
                    next_count_start = 1'b1;
                    next_count_select = 3'd5;
                    next_lane_start = 1'b1;
                    next_lane_select = 2'd3;
                    next_mul_user = 1'b1;
                    next_mul_kind = KIND_SCALED;
                    next_mul_a_select = A_TOTAL;
                    next_mul_b_select = B_RESTORE;
                end
                6'd21: begin
                    next_mul_user = 1'b0;
                    next_mul_kind = KIND_PHIREF;
                    next_mul_a_select = A_DPHI;
                    next_mul_b_select = B_NBAR;
                end
                6'd22: begin
                    next_distance_add = 1'b1;
                    next_mul_user = 1'b1;
                    next_mul_kind = KIND_BALANCE_FIRST;
                    next_mul_a_select = A_MAGNITUDE_0;
                    next_mul_b_select = B_COUNT_1;
                end
                6'd23: begin
                    next_span_start = 1'b1;
                    next_mul_user = 1'b1;
                    next_mul_kind = KIND_BALANCE_SECOND;
                    next_mul_a_select = A_MAGNITUDE_1;
                    next_mul_b_select = B_COUNT_0;
                end
                6'd24: begin
                    next_mul_user = 1'b1;
                    next_mul_kind = KIND_SHARE;
                    next_mul_a_select = A_COUNT_1;
                    next_mul_b_select = B_RECIPROCAL;
                end
                6'd25: begin
                    next_mul_user = 1'b1;
                    next_mul_kind = KIND_MAGNITUDE;
                    next_mul_a_select = A_SCALED;
                    next_mul_b_select = B_RECIPROCAL;
                end
                6'd26: begin
                    next_mul_user = 1'b1;
                    next_mul_kind = KIND_NBAR;
                    next_mul_a_select = A_CENTROID;
                    next_mul_b_select = B_RECIPROCAL;
                end
                6'd27: begin
                    next_mul_user = 1'b1;
                    next_mul_kind = KIND_CENTRE;
                    next_mul_a_select = A_SHARE;
                    next_mul_b_select = B_ANGLE;
                end
                6'd29: begin
                    next_mul_user = 1'b1;
                    next_mul_kind = KIND_DPHI;
                    next_mul_a_select = A_SPAN;
                    next_mul_b_select = B_ANGLE;
                end
                6'd30: begin
                    next_mul_user = 1'b1;
                    next_mul_kind = KIND_GBAR_I;
                    next_mul_a_select = A_MEAN_I;
                    next_mul_b_select = B_COSINE;
                end
                6'd31: begin
                    next_mul_user = 1'b1;
                    next_mul_kind = KIND_GBAR_Q;
                    next_mul_a_select = A_MEAN_Q;
                    next_mul_b_select = B_SINE;
                end
                6'd32: begin
                    next_mul_user = 1'b1;
                    next_mul_kind = KIND_PHIREF;
                    next_mul_a_select = A_DPHI;
                    next_mul_b_select = B_NBAR;
                end
                default: begin
                end
            endcase
        end
    end

    always @(posedge gated_clk or negedge reset_n) begin
        if (!reset_n) begin
            count_start <= 1'b0;
            reciprocal_take <= 1'b0;
            lane_start <= 1'b0;
            span_start <= 1'b0;
            cordic_start <= 1'b0;
            vector_take <= 1'b0;
            distance_clear <= 1'b0;
            distance_add <= 1'b0;
            mul_kind <= KIND_NONE;
        end else begin
            count_start <= next_count_start;
            reciprocal_take <= next_reciprocal_take;
            lane_start <= next_lane_start;
            span_start <= next_span_start;
            cordic_start <= next_cordic_start;
            vector_take <= next_vector_take;
            distance_clear <= next_distance_clear;
            distance_add <= next_distance_add;
            mul_kind <= next_mul_kind;
        end
    end

    always @(posedge gated_clk) begin
        count_select <= next_count_select;
        lane_select <= next_lane_select;
        span_user <= decode_step >= 6'd20;
        cordic_user <= decode_step >= 6'd9;
        vector_user <= decode_step >= 6'd18;
        mul_user <= next_mul_user;
        mul_a_select <= next_mul_a_select;
        mul_b_select <= next_mul_b_select;
    end

    // Divisors and index sums chosen by the schedule
    reg [7:0]  count_divisor;

    always @(*) begin
        case (count_select)
            3'd0: count_divisor = {1'b0, count_0_user0};
            3'd1: count_divisor = {1'b0, count_1_user0};
            3'd2: count_divisor = {1'b0, count_0_user1};
            3'd3: count_divisor = {1'b0, count_1_user1};
            3'd4: count_divisor = count_user0;
            default: count_divisor = count_user1;
        endcase
        case (lane_select)
            2'd0: lane_index_sum = {1'b0, index_sum_0[12:0]};
            2'd1: lane_index_sum = index_sum_1[13:0];
            2'd2: lane_index_sum = {1'b0, index_sum_0[25:13]};
            default: lane_index_sum = index_sum_1[27:14];
        endcase
    end

    // Count reciprocals, floor(2^16 / count). User 0's burst reciprocal is held, because the halves of user 1
    // take the divider before user 0's products are done.
    reg [16:0] held_reciprocal;

    kmud_divider #(
        .POWER (16),
        .WIDTH (8)
    ) u_count_divider (
        .clk      (gated_clk),
        .reset_n  (reset_n),
        .start    (count_start),
        .divisor  (count_divisor),
        .quotient (count_reciprocal)
    );

    always @(posedge gated_clk) begin
        if (reciprocal_take) begin
            held_reciprocal <= count_reciprocal;
        end
    end

    // Distance of the halves' centres, kept with the rounding term added so that d is its top bits
    reg  signed [31:0] distance;
    wire        [19:0] distance_whole = distance[31:12];

    always @(posedge gated_clk) begin
        if (distance_clear) begin
            distance <= 32'sd2048 - $signed(lane_product[31:0]);
        end else if (distance_add) begin
            distance <= distance + $signed(lane_product[31:0]);
        end
    end

    // Offset reciprocal rs = floor(2^24 / d). Whenever both halves hold a usable segment, d is at least 14
    // and at most 3216, so d fits 12 bits and rs fits 21.
    wire [24:0] span_reciprocal;
    wire [6:0]  span_count_0 = span_user ? count_0_user1 : count_0_user0;
    wire [6:0]  span_count_1 = span_user ? count_1_user1 : count_1_user0;
    reg  [1:0]  offset_valid;

    kmud_divider #(
        .POWER (24),
        .WIDTH (12)
    ) u_span_divider (
        .clk      (gated_clk),
        .reset_n  (reset_n),
        .start    (span_start),
        .divisor  (distance_whole[11:0]),
        .quotient (span_reciprocal)
    );

    wire        offset_usable = (span_count_0 != 7'd0) && (span_count_1 != 7'd0) &&
                                !distance[31] && (distance_whole != 20'd0);

    always @(posedge gated_clk) begin
        if (span_start && !span_user) begin
            offset_valid[0] <= offset_usable;
        end
        if (span_start && span_user) begin
            offset_valid[1] <= offset_usable;
        end
    end

    // Magnitudes and angles of the halves' gain sums, one CORDIC per half
    wire signed [22:0] vector_0_i = cordic_user ? gain_sum_0_i[45:23] : gain_sum_0_i[22:0];
    wire signed [22:0] vector_0_q = cordic_user ? gain_sum_0_q[45:23] : gain_sum_0_q[22:0];
    wire signed [22:0] vector_1_i = cordic_user ? gain_sum_1_i[45:23] : gain_sum_1_i[22:0];
    wire signed [22:0] vector_1_q = cordic_user ? gain_sum_1_q[45:23] : gain_sum_1_q[22:0];
    wire signed [15:0] half_angle_0;
    wire signed [15:0] half_angle_1;
    wire        [22:0] half_magnitude_0;
    wire        [22:0] half_magnitude_1;

    kmud_cordic u_cordic_0 (
        .clk       (gated_clk),
        .reset_n   (reset_n),
        .start     (cordic_start),
        .vector_i  (vector_0_i),
        .vector_q  (vector_0_q),
        .angle     (half_angle_0),
        .magnitude (half_magnitude_0)
    );

    kmud_cordic u_cordic_1 (
        .clk       (gated_clk),
        .reset_n   (reset_n),
        .start     (cordic_start),
        .vector_i  (vector_1_i),
        .vector_q  (vector_1_q),
        .angle     (half_angle_1),
        .magnitude (half_magnitude_1)
    );

    // Turn between the halves, unwrapped where it passes 0.375 turn and the inner quarters turn the other way.
    // Inside 17 bits, adding or taking 2^16 only sets the top bit, so the unwrap copies the wrapped sign's
    // complement there. A half without a usable segment gives no turn and leaves the other half's angle.
    wire [6:0]  vector_count_0 = vector_user ? count_0_user1 : count_0_user0;
    wire [6:0]  vector_count_1 = vector_user ? count_1_user1 : count_1_user0;
    wire        both_halves = (vector_count_0 != 7'd0) && (vector_count_1 != 7'd0);
    wire        both_quarters = quarter_seen_a[vector_user] & quarter_seen_b[vector_user];
    reg         [1:0]  quarter_turn_positive;
    reg         [1:0]  quarter_turn_negative;

    wire signed [15:0] wrapped_turn = half_angle_1 - half_angle_0;
    wire        far_turn = (wrapped_turn >= 16'sd24576) || (wrapped_turn <= -16'sd24576);
    wire        small_turn = (wrapped_turn > -16'sd4096) && (wrapped_turn < 16'sd4096);
    wire        quarters_disagree = wrapped_turn[15] ? quarter_turn_positive[vector_user] :
                                                       quarter_turn_negative[vector_user];
    wire        unwrap = both_halves & both_quarters & far_turn & quarters_disagree;

    reg  signed [16:0] angle_difference;
    reg  signed [15:0] centre_base;
    reg         [22:0] magnitude_0;
    reg         [22:0] magnitude_1;
    reg         [1:0]  plain_mean;

    always @(posedge gated_clk) begin
        if (vector_take) begin
            angle_difference <= both_halves ? {wrapped_turn[15] ^ unwrap, wrapped_turn} : 17'sd0;
            centre_base <= (vector_count_0 != 7'd0) ? half_angle_0 : half_angle_1;
            magnitude_0 <= half_magnitude_0;
            magnitude_1 <= half_magnitude_1;
        end
    end

    // round(2^17 / (K * sinc(i / 128))) for i = 0 to 80, K the gain of 16 CORDIC steps, entry 0 the least
    // significant, taken at the turn rounded to 1/128
    localparam [1457:0] RESTORE = {
        18'd169159,
        18'd165412,  18'd161835,  18'd158417,  18'd155149,  18'd152021,  18'd149027,  18'd146159,  18'd143410,
        18'd140773,  18'd138243,  18'd135815,  18'd133483,  18'd131242,  18'd129088,  18'd127018,  18'd125026,
        18'd123109,  18'd121265,  18'd119489,  18'd117779,  18'd116131,  18'd114544,  18'd113015,  18'd111541,
        18'd110120,  18'd108750,  18'd107428,  18'd106154,  18'd104926,  18'd103741,  18'd102598,  18'd101495,
        18'd100432,  18'd99406,   18'd98417,   18'd97464,   18'd96544,   18'd95657,   18'd94803,   18'd93979,
        18'd93186,   18'd92422,   18'd91686,   18'd90978,   18'd90297,   18'd89641,   18'd89012,   18'd88407,
        18'd87826,   18'd87268,   18'd86734,   18'd86222,   18'd85732,   18'd85264,   18'd84817,   18'd84390,
        18'd83984,   18'd83597,   18'd83230,   18'd82883,   18'd82554,   18'd82243,   18'd81951,   18'd81677,
        18'd81421,   18'd81182,   18'd80961,   18'd80756,   18'd80569,   18'd80399,   18'd80245,   18'd80108,
        18'd79987,   18'd79882,   18'd79794,   18'd79722,   18'd79666,   18'd79626,   18'd79602,   18'd79594
    };

    wire [16:0] angle_size = angle_difference[16] ? -angle_difference : angle_difference;
    wire [16:0] restore_rounded = angle_size + 17'd256;
    wire [6:0]  restore_row = restore_rounded[15:9];
    // The table ends at entry 80, the largest turn of a scaled product (assertion below). The fit multiplier
    // loads this entry between products too, so a larger row is held at 80 rather than read past the end.
    wire [6:0]  restore_index = restore_row > 7'd80 ? 7'd80 : restore_row;
    wire [17:0] restore_entry = RESTORE[18 * restore_index +: 18];

    always @(posedge gated_clk) begin
        assert (!reset_n || !(mul_kind == KIND_SCALED && restore_rounded > 17'd41471));
    end

    // Gain phase at the centroid, kept as its sine table index
    reg  [9:0]         centre_index;
    wire signed [15:0] centre_cosine;
    wire signed [15:0] centre_sine;

    kmud_sine_table u_centre_table (
        .index  (centre_index),
        .cosine (centre_cosine),
        .sine   (centre_sine)
    );

    // Fit multiplier operands
    wire        [6:0]  fit_count_0 = mul_user ? count_0_user1 : count_0_user0;
    wire        [6:0]  fit_count_1 = mul_user ? count_1_user1 : count_1_user0;
    wire        [14:0] index_total = mul_user ? index_sum_0[25:13] + index_sum_1[27:14] :
                                                index_sum_0[12:0] + index_sum_1[13:0];
    wire        [7:0]  count_total = mul_user ? count_user1 : count_user0;
    wire        [18:0] centroid_sum = {index_total, 4'd0} + {count_total, 3'd0} - count_total;
    wire        [23:0] magnitude_total = {1'b0, magnitude_0} + {1'b0, magnitude_1};
    wire signed [22:0] sum_0_i = mul_user ? gain_sum_0_i[45:23] : gain_sum_0_i[22:0];
    wire signed [22:0] sum_0_q = mul_user ? gain_sum_0_q[45:23] : gain_sum_0_q[22:0];
    wire signed [22:0] sum_1_i = mul_user ? gain_sum_1_i[45:23] : gain_sum_1_i[22:0];
    wire signed [22:0] sum_1_q = mul_user ? gain_sum_1_q[45:23] : gain_sum_1_q[22:0];
    wire signed [17:0] quarter_a_i = quarter_sum_a_i[22*mul_user+4 +: 18];
    wire signed [17:0] quarter_a_q = quarter_sum_a_q[22*mul_user+4 +: 18];
    wire signed [17:0] quarter_b_i = quarter_sum_b_i[22*mul_user+4 +: 18];
    wire signed [17:0] quarter_b_q = quarter_sum_b_q[22*mul_user+4 +: 18];
    wire        [16:0] mean_reciprocal = mul_user ? count_reciprocal : held_reciprocal;
    wire               plain = plain_mean[mul_user];

    reg  signed [23:0] select_a;
    reg  signed [18:0] select_b;
    reg         [22:0] scaled_value;
    reg         [16:0] share_value;
    reg         [14:0] magnitude_value;
    reg  signed [23:0] dphi_value;
    reg         [11:0] nbar2_value;

    // Under the guards the mean gain takes the frozen fit's operands. The sine table's values are taken four
    // times, so that both forms round by 2^16.
    always @(*) begin
        case (mul_a_select)
            A_TOTAL: select_a = {1'b0, magnitude_total[23:1]};
            A_SCALED: select_a = {1'b0, scaled_value};
            A_COUNT_1: select_a = {17'd0, fit_count_1};
            A_SHARE: select_a = {7'd0, share_value};
            A_MEAN_I: select_a = plain ? sum_0_i + sum_1_i : $signed({9'd0, magnitude_value});
            A_MEAN_Q: select_a = plain ? sum_0_q + sum_1_q : $signed({9'd0, magnitude_value});
            A_CENTROID: select_a = {5'd0, centroid_sum};
            A_SPAN: select_a = {3'd0, span_reciprocal[20:0]};
            A_QUARTER_I: select_a = quarter_a_i;
            A_QUARTER_Q: select_a = quarter_a_q;
            A_MAGNITUDE_0: select_a = {1'b0, magnitude_0};
            A_MAGNITUDE_1: select_a = {1'b0, magnitude_1};
            default: select_a = dphi_value;
        endcase
        case (mul_b_select)
            B_RESTORE: select_b = {1'b0, restore_entry};
            B_RECIPROCAL: select_b = {2'b0, count_reciprocal};
            B_HELD: select_b = {2'b0, held_reciprocal};
            B_ANGLE: select_b = angle_difference;
            B_COSINE: select_b = plain ? $signed({2'b0, mean_reciprocal}) : $signed({centre_cosine, 2'b00});
            B_SINE: select_b = plain ? $signed({2'b0, mean_reciprocal}) : $signed({centre_sine, 2'b00});
            B_QUARTER_Q: select_b = quarter_b_q;
            B_QUARTER_I: select_b = quarter_b_i;
            B_COUNT_0: select_b = {12'd0, fit_count_0};
            B_COUNT_1: select_b = {12'd0, fit_count_1};
            default: select_b = {7'd0, nbar2_value};
        endcase
    end

    always @(posedge gated_clk) begin
        assert (!reset_n || !(mul_kind == KIND_DPHI && offset_valid[mul_user] && span_reciprocal[24:21] != 4'd0));
    end

    // Fit multiplier: operands, product, then rounding
    reg signed [23:0] mul_a;
    reg signed [18:0] mul_b;
    reg signed [42:0] mul_product;
    reg [3:0]         operand_kind;
    reg               operand_fit_user;
    reg [3:0]         result_kind;
    reg               result_user;

    always @(posedge gated_clk or negedge reset_n) begin
        if (!reset_n) begin
            operand_kind <= KIND_NONE;
            result_kind <= KIND_NONE;
        end else begin
            operand_kind <= mul_kind;
            result_kind <= operand_kind;
        end
    end

    always @(posedge gated_clk) begin
        mul_a <= select_a;
        mul_b <= select_b;
        operand_fit_user <= mul_user;
        mul_product <= mul_a * mul_b;
        result_user <= operand_fit_user;
    end

    // Rounded results. P is held at 2^23 - 1 where it would pass 23 bits, because M clips at 32767 for every
    // P from 2^22 on, and the mean gain saturates on the product itself.
    wire        [23:0] scaled_rounded = mul_product[39:16] + 24'd1;
    wire               scaled_high = mul_product >= 43'sd1099511562240;
    wire        [15:0] magnitude_rounded = mul_product[29:14] + 16'd1;
    wire               magnitude_high = mul_product >= 43'sd1073725440;
    wire        [16:0] centre_offset = mul_product[31:15] + 17'd1;
    wire        [15:0] centre_phase = centre_base + centre_offset[16:1];
    wire        [15:0] centre_rounded = centre_phase + 16'd32;
    wire        [16:0] mean_gain = mul_product[31:15] + 17'd1;
    wire        [12:0] centroid_rounded = mul_product[27:15] + 13'd1;
    wire        [24:0] dphi_rounded = mul_product[38:14] + 25'd1;
    wire               mean_high = mul_product >= 43'sd2147450880;
    wire               mean_low = mul_product < -43'sd2147450880;
    wire signed [15:0] mean_gain_saturated = mean_high ? 16'sd32767 : mean_low ? -16'sd32767 : mean_gain[16:1];
    wire signed [23:0] dphi_result = offset_valid[result_user] ? dphi_rounded[24:1] : 24'sd0;

    // Quarter cross product and magnitude balance, each from two products
    reg signed [35:0] cross_first;
    reg        [29:0] balance_first;

    wire        [29:0] balance_second = mul_product[29:0];
    wire        [6:0]  result_count_0 = result_user ? count_0_user1 : count_0_user0;
    wire        [6:0]  result_count_1 = result_user ? count_1_user1 : count_1_user0;
    wire               apart = (result_count_0 != 7'd0) && (result_count_1 != 7'd0) &&
                               (({balance_first, 1'b0} < {1'b0, balance_second}) ||
                                ({balance_second, 1'b0} < {1'b0, balance_first}));

    always @(posedge gated_clk) begin
        if (result_kind == KIND_CROSS_FIRST) begin
            cross_first <= mul_product[35:0];
        end
        if (result_kind == KIND_BALANCE_FIRST) begin
            balance_first <= mul_product[29:0];
        end
        if (result_kind == KIND_SCALED) begin
            scaled_value <= scaled_high ? 23'h7fffff : scaled_rounded[23:1];
        end
        if (result_kind == KIND_SHARE) begin
            share_value <= mul_product[16:0];
        end
        if (result_kind == KIND_MAGNITUDE) begin
            magnitude_value <= magnitude_high ? 15'd32767 : magnitude_rounded[15:1];
        end
        if (result_kind == KIND_CENTRE) begin
            centre_index <= centre_rounded[15:6];
        end
        if (result_kind == KIND_DPHI) begin
            dphi_value <= dphi_result;
        end
        if (result_kind == KIND_NBAR) begin
            nbar2_value <= centroid_rounded[12:1];
        end
    end

    // Guards, per user: the small turn when the angles are taken, the balance when its second product is done
    integer guarded;

    always @(posedge gated_clk) begin
        for (guarded = 0; guarded < 2; guarded = guarded + 1) begin
            if (result_kind == KIND_CROSS_SECOND && result_user == guarded) begin
                quarter_turn_positive[guarded] <= cross_first > $signed(mul_product[35:0]);
                quarter_turn_negative[guarded] <= cross_first < $signed(mul_product[35:0]);
            end
            if (vector_take && vector_user == guarded) begin
                plain_mean[guarded] <= !both_halves || small_turn;
            end else if (result_kind == KIND_BALANCE_SECOND && result_user == guarded) begin
                plain_mean[guarded] <= plain_mean[guarded] | apart;
            end
        end
    end

    // Fit results, held per set and user. Each field is written through a constant select. Synthesis turns a
    // write through a variable part-select into shifts, and the netlist written from them either sign-extends
    // a signed value over the fields above or drops the write when it is simulated.
    wire [1:0] result_slot = {pass_set, result_user};
    integer    held;

    always @(posedge gated_clk or negedge reset_n) begin
        if (!reset_n) begin
            fit_gbar <= 128'd0;
            fit_dphi <= 96'd0;
            fit_phiref <= 96'd0;
            fit_count <= 32'd0;
            fit_done_set <= 1'b0;
        end else begin
            for (held = 0; held < 2; held = held + 1) begin
                if (fitting && fit_step == 6'd0 && pass_set == held) begin
                    fit_count[16*held +: 16] <= {count_user1, count_user0};
                end
            end
            for (held = 0; held < 4; held = held + 1) begin
                if (result_slot == held) begin
                    case (result_kind)
                        KIND_DPHI: fit_dphi[24*held +: 24] <= dphi_result;
                        KIND_GBAR_I: fit_gbar[32*held +: 16] <= mean_gain_saturated;
                        KIND_GBAR_Q: fit_gbar[32*held + 16 +: 16] <= mean_gain_saturated;
                        KIND_PHIREF: fit_phiref[24*held +: 24] <= mul_product[24:1];
                        default: begin
                        end
                    endcase
                end
            end
            if (fit_end) begin
                fit_done_set <= pass_set;
            end
        end
    end

endmodule
