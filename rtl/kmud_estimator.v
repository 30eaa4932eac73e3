// Estimator: segment gains and the burst fit of both users
//
// We sum each user's correlations and energies per segment and close a segment on its last symbol or on the
// last group. One gain datapath serves both users: it reads a closed segment's sums part by part (both users
// on two multipliers at three lanes, where segments close every 2.67 clocks, or one part a clock on a single
// multiplier at one and two lanes), and a close that finds it busy waits in the open sums. After the last gain
// one fixed schedule fits user 0 and then user 1 on one multiplier, one CORDIC, a divider for the count
// reciprocals and a divider for the centre distance, and ends 35 clocks after the last gain.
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
    localparam KIND_NONE = 3'd0;
    localparam KIND_WIDE = 3'd1;
    localparam KIND_DPHI = 3'd2;
    localparam KIND_NBAR = 3'd3;
    localparam KIND_GBAR_I = 3'd4;
    localparam KIND_GBAR_Q = 3'd5;
    localparam KIND_PHIREF = 3'd6;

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

    wire         entry_valid;
    wire         entry_user;
    wire         entry_usable;
    wire         entry_final;
    wire [7:0]   entry_index;
    wire [31:0]  entry_gain;
    wire         entry_half = {entry_index, 1'b0} >= {1'b0, segment_count};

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
                .gain_sum_1_q   (gain_sum_1_q[23*user +: 23])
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
    //   0-7, 9-16: products of W for user 0, then user 1
    //   0, 4, 8, 12: count reciprocals of the halves; 16, 23: of the whole burst
    //   4, 8, 12, 16: half index sums times those reciprocals on gain lane 0, summed into the distance
    //   10, 19: CORDIC starts;  11, 20: offset divisions
    //   20-24: offset, centroid, mean gain and reference phase of user 0;  27-32: the same for user 1
    wire [6:0]  count_0_user0 = count_0[6:0];
    wire [6:0]  count_1_user0 = count_1[6:0];
    wire [6:0]  count_0_user1 = count_0[13:7];
    wire [6:0]  count_1_user1 = count_1[13:7];
    wire [7:0]  count_user0 = count_0_user0 + count_1_user0;
    wire [7:0]  count_user1 = count_0_user1 + count_1_user1;

    reg         count_start;
    reg  [2:0]  count_select;
    reg  [1:0]  lane_select;
    reg         span_start;
    reg         span_user;
    reg         cordic_start;
    reg         distance_clear;
    reg         distance_add;
    reg         mul_user;
    reg  [2:0]  mul_kind;
    reg  [2:0]  mul_a_select;
    reg  [2:0]  mul_b_select;
    reg  [2:0]  wide_part;

    // Operand choices
    localparam A_GAIN_1_I = 3'd0;
    localparam A_GAIN_1_Q = 3'd1;
    localparam A_GAIN_I = 3'd2;
    localparam A_GAIN_Q = 3'd3;
    localparam A_CENTROID = 3'd4;
    localparam A_SPAN = 3'd5;
    localparam A_DPHI = 3'd6;
    localparam B_LOW = 3'd0;
    localparam B_HIGH = 3'd1;
    localparam B_RECIPROCAL = 3'd2;
    localparam B_ANGLE = 3'd3;
    localparam B_NBAR = 3'd4;

    // The schedule is decoded a clock ahead, from the step that follows, and registered
    wire       decode_active = fit_start | (fitting & ~fit_end);
    wire [5:0] decode_step = fit_start ? 6'd0 : fit_step + 6'd1;
    wire       decode_wide_user = decode_step >= 6'd9;
    wire [5:0] decode_wide_step = decode_step - (decode_wide_user ? 6'd9 : 6'd0);
    wire [2:0] decode_wide_part = decode_wide_step[2:0];
    wire       decode_wide_issue = decode_active & (decode_step <= 6'd16) & (decode_step != 6'd8);

    reg        next_count_start;
    reg  [2:0] next_count_select;
    reg        next_lane_start;
    reg  [1:0] next_lane_select;
    reg        next_span_start;
    reg        next_cordic_start;
    reg        next_distance_clear;
    reg        next_distance_add;
    reg        next_mul_user;
    reg  [2:0] next_mul_kind;
    reg  [2:0] next_mul_a_select;
    reg  [2:0] next_mul_b_select;

    always @(*) begin
        next_count_start = 1'b0;
        next_count_select = 3'd0;
        next_lane_start = 1'b0;
        next_lane_select = 2'd0;
        next_span_start = 1'b0;
        next_cordic_start = 1'b0;
        next_distance_clear = 1'b0;
        next_distance_add = 1'b0;
        next_mul_user = decode_wide_user;
        next_mul_kind = KIND_NONE;
        next_mul_a_select = (decode_wide_part[2] == decode_wide_part[1]) ? A_GAIN_1_I : A_GAIN_1_Q;
        next_mul_b_select = decode_wide_part[0] ? B_HIGH : B_LOW;
        if (decode_wide_issue) begin
            next_mul_kind = KIND_WIDE;
        end
        if (decode_active) begin
            case (decode_step)
                6'd0: begin
                    next_count_start = 1'b1;
                    next_count_select = 3'd0;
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
                    next_count_select = 3'd2;
                    next_lane_start = 1'b1;
                    next_lane_select = 2'd1;
                end
                6'd10: begin
                    next_distance_add = 1'b1;
                    next_cordic_start = 1'b1;
                end
                6'd11: begin
                    next_span_start = 1'b1;
                end
                6'd12: begin
                    next_count_start = 1'b1;
                    next_count_select = 3'd3;
                    next_lane_start = 1'b1;
                    next_lane_select = 2'd2;
                end
                6'd14: begin
                    next_distance_clear = 1'b1;
                end
                6'd16: begin
                    next_count_start = 1'b1;
                    next_count_select = 3'd4;
                    next_lane_start = 1'b1;
                    next_lane_select = 2'd3;
                end
                6'd18: begin
                    next_distance_add = 1'b1;
                end
                6'd19: begin
                    next_cordic_start = 1'b1;
                end
                6'd20: begin
                    next_span_start = 1'b1;
                    next_mul_user = 1'b0;
                    next_mul_kind = KIND_DPHI;
                    next_mul_a_select = A_SPAN;
                    next_mul_b_select = B_ANGLE;
                end
                6'd21: begin
                    next_mul_user = 1'b0;
                    next_mul_kind = KIND_NBAR;
                    next_mul_a_select = A_CENTROID;
                    next_mul_b_select = B_RECIPROCAL;
                end
                6'd22: begin
                    next_mul_user = 1'b0;
                    next_mul_kind = KIND_GBAR_I;
                    next_mul_a_select = A_GAIN_I;
                    next_mul_b_select = B_RECIPROCAL;
                end
                6'd23: begin
                    next_count_start = 1'b1;
                    next_count_select = 3'd5;
                    next_mul_user = 1'b0;
                    next_mul_kind = KIND_GBAR_Q;
                    next_mul_a_select = A_GAIN_Q;
                    next_mul_b_select = B_RECIPROCAL;
                end
                6'd24: begin
                    next_mul_user = 1'b0;
                    next_mul_kind = KIND_PHIREF;
                    next_mul_a_select = A_DPHI;
                    next_mul_b_select = B_NBAR;
                end
                6'd27: begin
                    next_mul_user = 1'b1;
                    next_mul_kind = KIND_NBAR;
                    next_mul_a_select = A_CENTROID;
                    next_mul_b_select = B_RECIPROCAL;
                end
                6'd28: begin
                    next_mul_user = 1'b1;
                    next_mul_kind = KIND_GBAR_I;
                    next_mul_a_select = A_GAIN_I;
                    next_mul_b_select = B_RECIPROCAL;
                end
                6'd29: begin
                    next_mul_user = 1'b1;
                    next_mul_kind = KIND_DPHI;
                    next_mul_a_select = A_SPAN;
                    next_mul_b_select = B_ANGLE;
                end
                6'd30: begin
                    next_mul_user = 1'b1;
                    next_mul_kind = KIND_GBAR_Q;
                    next_mul_a_select = A_GAIN_Q;
                    next_mul_b_select = B_RECIPROCAL;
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
            lane_start <= 1'b0;
            span_start <= 1'b0;
            cordic_start <= 1'b0;
            distance_clear <= 1'b0;
            distance_add <= 1'b0;
            mul_kind <= KIND_NONE;
        end else begin
            count_start <= next_count_start;
            lane_start <= next_lane_start;
            span_start <= next_span_start;
            cordic_start <= next_cordic_start;
            distance_clear <= next_distance_clear;
            distance_add <= next_distance_add;
            mul_kind <= next_mul_kind;
        end
    end

    always @(posedge gated_clk) begin
        count_select <= next_count_select;
        lane_select <= next_lane_select;
        span_user <= decode_step >= 6'd20;
        mul_user <= next_mul_user;
        mul_a_select <= next_mul_a_select;
        mul_b_select <= next_mul_b_select;
        wide_part <= decode_wide_part;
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

    // Count reciprocals, floor(2^16 / count)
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

    // Angle of W
    reg  signed [45:0] wide_i;
    reg  signed [45:0] wide_q;
    wire signed [15:0] angle;

    kmud_cordic u_cordic (
        .clk      (gated_clk),
        .reset_n  (reset_n),
        .start    (cordic_start),
        .vector_i (wide_i),
        .vector_q (wide_q),
        .angle    (angle)
    );

    // Fit multiplier operands
    wire signed [22:0] sum_0_i = mul_user ? gain_sum_0_i[45:23] : gain_sum_0_i[22:0];
    wire signed [22:0] sum_0_q = mul_user ? gain_sum_0_q[45:23] : gain_sum_0_q[22:0];
    wire signed [22:0] sum_1_i = mul_user ? gain_sum_1_i[45:23] : gain_sum_1_i[22:0];
    wire signed [22:0] sum_1_q = mul_user ? gain_sum_1_q[45:23] : gain_sum_1_q[22:0];
    wire        [14:0] index_total = mul_user ? index_sum_0[25:13] + index_sum_1[27:14] :
                                                index_sum_0[12:0] + index_sum_1[13:0];
    wire        [7:0]  count_total = mul_user ? count_user1 : count_user0;
    wire        [18:0] centroid_sum = {index_total, 4'd0} + {count_total, 3'd0} - count_total;
    wire signed [22:0] sum_0_part = wide_part[1] ? sum_0_q : sum_0_i;

    reg  signed [23:0] select_a;
    reg  signed [17:0] select_b;
    reg  signed [23:0] dphi_value;
    reg         [11:0] nbar2_value;

    always @(*) begin
        case (mul_a_select)
            A_GAIN_1_I: select_a = sum_1_i;
            A_GAIN_1_Q: select_a = sum_1_q;
            A_GAIN_I: select_a = sum_0_i + sum_1_i;
            A_GAIN_Q: select_a = sum_0_q + sum_1_q;
            A_CENTROID: select_a = {5'd0, centroid_sum};
            A_SPAN: select_a = {3'd0, span_reciprocal[20:0]};
            default: select_a = dphi_value;
        endcase
        case (mul_b_select)
            B_LOW: select_b = {1'b0, sum_0_part[16:0]};
            B_HIGH: select_b = $signed(sum_0_part[22:17]);
            B_RECIPROCAL: select_b = {1'b0, count_reciprocal};
            B_ANGLE: select_b = angle;
            default: select_b = {6'd0, nbar2_value};
        endcase
    end

    always @(posedge gated_clk) begin
        assert (!reset_n || !(mul_kind == KIND_DPHI && offset_valid[mul_user] && span_reciprocal[24:21] != 4'd0));
    end

    // Fit multiplier: operands, product, then accumulation or rounding
    reg signed [23:0] mul_a;
    reg signed [17:0] mul_b;
    reg signed [41:0] mul_product;
    reg [2:0]         operand_kind;
    reg               operand_fit_user;
    reg [2:0]         operand_part;
    reg [2:0]         result_kind;
    reg               result_user;
    reg [2:0]         result_part;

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
        operand_part <= wide_part;
        mul_product <= mul_a * mul_b;
        result_user <= operand_fit_user;
        result_part <= operand_part;
    end

    // Accumulation of W. Parts 0 to 3 make W.I and 4 to 7 make W.Q; odd parts use the top bits of the
    // half-0 sum, and parts 6 and 7 are subtracted.
    wire signed [45:0] wide_target = result_part[2] ? wide_q : wide_i;
    wire signed [45:0] wide_base = (result_part[1:0] == 2'd0) ? 46'sd0 : wide_target;
    wire signed [45:0] wide_term = result_part[0] ? $signed({mul_product[28:0], 17'd0}) : mul_product;
    wire signed [45:0] wide_sum = (result_part[2] & result_part[1]) ? wide_base - wide_term :
                                                                     wide_base + wide_term;

    always @(posedge gated_clk) begin
        if (result_kind == KIND_WIDE) begin
            if (result_part[2]) begin
                wide_q <= wide_sum;
            end else begin
                wide_i <= wide_sum;
            end
        end
    end

    // Rounded results. Saturation of the mean gain is decided on the product itself.
    wire        [16:0] mean_gain = mul_product[31:15] + 17'd1;
    wire        [12:0] centroid_rounded = mul_product[27:15] + 13'd1;
    wire        [24:0] dphi_rounded = mul_product[38:14] + 25'd1;
    wire               mean_high = mul_product >= 42'sd2147450880;
    wire               mean_low = mul_product < -42'sd2147450880;
    wire signed [15:0] mean_gain_saturated = mean_high ? 16'sd32767 : mean_low ? -16'sd32767 : mean_gain[16:1];
    wire signed [23:0] dphi_result = offset_valid[result_user] ? dphi_rounded[24:1] : 24'sd0;

    always @(posedge gated_clk) begin
        if (result_kind == KIND_DPHI) begin
            dphi_value <= dphi_result;
        end
        if (result_kind == KIND_NBAR) begin
            nbar2_value <= centroid_rounded[12:1];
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
