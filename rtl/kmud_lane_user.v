// One user's half of a lane
//
// The half builds its user's coefficient from the track word or the fitted gain, regenerates its user's
// signal for the partner half, and takes the partner's regenerated signal off the sample. The residual is
// then correlated with the soft symbol (estimation) or scaled by the conjugate coefficient, demapped and
// weighted by the inverse of noise plus the partner's leftover interference (cancellation). Register names
// end in the edge at which they are loaded, m1 standing for edge -1.
module kmud_lane_user (
    input  wire        clk,
    input  wire        gated_clk,
    input  wire        reset_n,

    input  wire        coef_zero,
    input  wire [2:0]  coef_pos,
    input  wire [31:0] coef_track,
    input  wire [31:0] coef_gbar,
    input  wire [23:0] coef_dphi,
    input  wire [23:0] coef_theta,

    input  wire [23:0] data_mean,
    input  wire [7:0]  data_var,
    input  wire [1:0]  data_mod,

    input  wire [31:0] sample_4,
    input  wire [4:2]  cancel,
    input  wire [15:0] noise_5,
    input  wire        est_keep_6,
    input  wire        llr_keep_9,

    output reg  [35:0] regenerated_4,
    output reg  [27:0] leftover_5,
    input  wire [35:0] partner_regenerated_4,
    input  wire [27:0] partner_leftover_5,

    output reg  [35:0] est_z,
    output reg  [12:0] est_q,
    output reg  [19:0] llr_field
);

    // Saturation to +-32767
    function signed [15:0] saturate16;
        input signed [17:0] value;
        begin
            if (value > 18'sd32767) begin
                saturate16 = 16'sd32767;
            end else if (value < -18'sd32767) begin
                saturate16 = -16'sd32767;
            end else begin
                saturate16 = value[15:0];
            end
        end
    endfunction

    // Saturation to +-131071
    function signed [17:0] saturate18;
        input signed [24:0] value;
        begin
            if (value > 25'sd131071) begin
                saturate18 = 18'sd131071;
            end else if (value < -25'sd131071) begin
                saturate18 = -18'sd131071;
            end else begin
                saturate18 = value[17:0];
            end
        end
    endfunction

    // Saturation to +-15
    function [4:0] saturate15;
        input signed [21:0] value;
        begin
            if (value > 22'sd15) begin
                saturate15 = 5'd15;
            end else if (value < -22'sd15) begin
                saturate15 = 5'b10001;
            end else begin
                saturate15 = value[4:0];
            end
        end
    endfunction

    // Coefficient phase and table index (edge -1). The ramp dphi (2p - 7) is formed as 2 dphi p plus
    // 2^14 - 7 dphi, where 2^14 is the rounding half of the index added before the halving. The second
    // term needs no position, so the late position bits pass through one sum only.
    wire               reserved = coef_track[15:0] == 16'h8000;
    wire signed [27:0] step = $signed(coef_dphi);
    wire signed [27:0] ramp_base = 28'sd16384 - (step <<< 3) + step;
    wire signed [27:0] ramp_by_two = coef_pos[0] ? (step <<< 1) : 28'sd0;
    wire signed [27:0] ramp_by_four = coef_pos[1] ? (step <<< 2) : 28'sd0;
    wire signed [27:0] ramp_by_eight = coef_pos[2] ? (step <<< 3) : 28'sd0;
    wire signed [27:0] ramp = ramp_base + ramp_by_two + ramp_by_four + ramp_by_eight;
    wire [9:0]         phase_index = coef_theta[23:14] + {9'd0, coef_theta[13]};

    reg        [9:0]  index_m1;
    reg signed [15:0] gain_i_m1;
    reg signed [15:0] gain_q_m1;
    reg               zero_m1;

    always @(posedge clk) begin
        index_m1 <= reserved ? phase_index : ramp[24:15];
        gain_i_m1 <= reserved ? coef_gbar[15:0] : coef_track[15:0];
        gain_q_m1 <= reserved ? coef_gbar[31:16] : coef_track[31:16];
        zero_m1 <= coef_zero;
    end

    // Sine read (edge 0), with the sums that let three products rotate the gain
    wire signed [15:0] cosine;
    wire signed [15:0] sine;

    kmud_sine_table u_sine (
        .index  (index_m1),
        .cosine (cosine),
        .sine   (sine)
    );

    reg signed [15:0] gain_i_0;
    reg signed [15:0] gain_q_0;
    reg signed [16:0] gain_sum_0;
    reg signed [15:0] cosine_0;
    reg signed [15:0] sine_plus_cosine_0;
    reg signed [15:0] sine_minus_cosine_0;
    reg               zero_0;

    // Sine plus or minus cosine stays within 16384 sqrt(2), so 16 bits hold it
    always @(posedge clk) begin
        gain_i_0 <= gain_i_m1;
        gain_q_0 <= gain_q_m1;
        gain_sum_0 <= gain_i_m1 + gain_q_m1;
        cosine_0 <= cosine;
        sine_plus_cosine_0 <= sine + cosine;
        sine_minus_cosine_0 <= sine - cosine;
        zero_0 <= zero_m1;
    end

    // Coefficient products (edge 1). With common = cos (G.I + G.Q), the coefficient is
    // c.I = common - G.Q (sin + cos) and c.Q = common + G.I (sin - cos).
    reg signed [31:0] common_1;
    reg signed [30:0] cross_i_1;
    reg signed [30:0] cross_q_1;
    reg               zero_1;

    always @(posedge clk) begin
        common_1 <= cosine_0 * gain_sum_0;
        cross_i_1 <= gain_q_0 * sine_plus_cosine_0;
        cross_q_1 <= gain_i_0 * sine_minus_cosine_0;
        zero_1 <= zero_0;
    end

    // Coefficient and transport (edge 2)
    wire signed [31:0] rotated_i = common_1 - cross_i_1 + 32'sd8192;
    wire signed [31:0] rotated_q = common_1 + cross_q_1 + 32'sd8192;

    reg signed [15:0] coef_i_2;
    reg signed [15:0] coef_q_2;
    reg signed [11:0] mean_i_2;
    reg signed [11:0] mean_q_2;
    reg        [7:0]  variance_2;
    reg        [1:0]  mod_2;

    always @(posedge gated_clk) begin
        coef_i_2 <= zero_1 ? 16'sd0 : saturate16(rotated_i[31:14]);
        coef_q_2 <= zero_1 ? 16'sd0 : saturate16(rotated_q[31:14]);
        mean_i_2 <= data_mean[11:0];
        mean_q_2 <= data_mean[23:12];
        variance_2 <= data_var;
        mod_2 <= data_mod;
    end

    // Regeneration products and squares of the second operand (edge 3). Three products make c m:
    // with common = m.I (c.I + c.Q), t.I = common - c.Q (m.I + m.Q) and t.Q = common + c.I (m.Q - m.I).
    // The second operand is c_u in cancellation and 2 m_u in estimation, so one pair of squares gives
    // the gain power or four times the symbol energy.
    wire signed [16:0] coef_sum = coef_i_2 + coef_q_2;
    wire signed [12:0] mean_sum = mean_i_2 + mean_q_2;
    wire signed [12:0] mean_difference = mean_q_2 - mean_i_2;
    wire signed [15:0] operand_i = cancel[2] ? coef_i_2 : {{3{mean_i_2[11]}}, mean_i_2, 1'b0};
    wire signed [15:0] operand_q = cancel[2] ? coef_q_2 : {{3{mean_q_2[11]}}, mean_q_2, 1'b0};
    wire signed [31:0] square_i = operand_i * operand_i;
    wire signed [31:0] square_q = operand_q * operand_q;

    reg signed [27:0] regen_common_3;
    reg signed [27:0] regen_cross_i_3;
    reg signed [27:0] regen_cross_q_3;
    reg        [29:0] square_i_3;
    reg        [29:0] square_q_3;
    reg signed [15:0] operand_i_3;
    reg signed [15:0] operand_q_3;
    reg        [7:0]  variance_3;
    reg        [1:0]  mod_3;

    always @(posedge gated_clk) begin
        regen_common_3 <= mean_i_2 * coef_sum;
        regen_cross_i_3 <= coef_q_2 * mean_sum;
        regen_cross_q_3 <= coef_i_2 * mean_difference;
        square_i_3 <= square_i[29:0];
        square_q_3 <= square_q[29:0];
        operand_i_3 <= operand_i;
        operand_q_3 <= operand_q;
        variance_3 <= variance_2;
        mod_3 <= mod_2;
    end

    // Regenerated signal, and gain power or, in estimation, energy (edge 4)
    wire signed [28:0] regen_i = regen_common_3 - regen_cross_i_3;
    wire signed [28:0] regen_q = regen_common_3 + regen_cross_q_3;
    wire        [30:0] square_sum = square_i_3 + square_q_3;
    // A mean of (-2048, -2048) alone reaches 8192, which the 13-bit energy cannot hold
    wire        [12:0] energy = square_sum[25] ? 13'd8191 : square_sum[24:12];

    reg        [19:0] power_4;
    reg signed [15:0] operand_i_4;
    reg signed [15:0] operand_q_4;
    reg        [7:0]  variance_4;
    reg        [1:0]  mod_4;

    always @(posedge gated_clk) begin
        regenerated_4 <= {regen_q[27:10], regen_i[27:10]};
        power_4 <= cancel[3] ? square_sum[30:11] : {7'd0, energy};
        operand_i_4 <= operand_i_3;
        operand_q_4 <= operand_q_3;
        variance_4 <= variance_3;
        mod_4 <= mod_3;
    end

    // Residual, sums for the second products, leftover interference and threshold (edge 5). In estimation
    // the threshold register carries the energy to edge 7 instead.
    wire signed [15:0] sample_i = sample_4[15:0];
    wire signed [15:0] sample_q = sample_4[31:16];
    wire signed [17:0] partner_i = partner_regenerated_4[17:0];
    wire signed [17:0] partner_q = partner_regenerated_4[35:18];
    wire        [29:0] threshold_product = power_4 * 10'd648;
    wire        [19:0] threshold_full = threshold_product[29:10];
    wire        [16:0] threshold_clipped = (threshold_full > 20'd131071) ? 17'd131071 : threshold_full[16:0];

    wire signed [18:0] residual_i = sample_i - partner_i;
    wire signed [18:0] residual_q = sample_q - partner_q;

    reg signed [18:0] residual_i_5;
    reg signed [18:0] residual_q_5;
    reg signed [19:0] residual_sum_5;
    reg signed [15:0] operand_i_5;
    reg signed [16:0] operand_sum_5;
    reg signed [16:0] operand_difference_5;
    reg        [16:0] threshold_5;
    reg        [1:0]  mod_5;

    always @(posedge gated_clk) begin
        residual_i_5 <= residual_i;
        residual_q_5 <= residual_q;
        residual_sum_5 <= residual_i + residual_q;
        operand_i_5 <= operand_i_4;
        operand_sum_5 <= operand_i_4 + operand_q_4;
        operand_difference_5 <= operand_i_4 - operand_q_4;
        leftover_5 <= power_4 * variance_4;
        threshold_5 <= cancel[4] ? threshold_clipped : {4'd0, power_4[12:0]};
        mod_5 <= mod_4;
    end

    // Second products and noise sum (edge 6). Three products make the complex product with the
    // conjugate: common = b.I (e.I + e.Q), then y.I = common - e.Q (b.I - b.Q) and
    // y.Q = common - e.I (b.I + b.Q).
    wire [21:0] noise_sum = {6'd0, noise_5} + {1'b0, partner_leftover_5[27:7]};

    reg signed [34:0] common_6;
    reg signed [34:0] cross_i_6;
    reg signed [34:0] cross_q_6;
    reg        [21:0] sigma2_6;
    reg        [16:0] threshold_6;
    reg        [1:0]  mod_6;

    always @(posedge gated_clk) begin
        common_6 <= operand_i_5 * residual_sum_5;
        cross_i_6 <= residual_i_5 * operand_sum_5;
        cross_q_6 <= residual_q_5 * operand_difference_5;
        sigma2_6 <= (noise_sum == 22'd0) ? 22'd1 : noise_sum;
        threshold_6 <= threshold_5;
        mod_6 <= mod_5;
    end

    // Scaled residual or correlation, and weight (edge 7)
    wire signed [35:0] scaled_i = common_6 - cross_q_6;
    wire signed [35:0] scaled_q = common_6 - cross_i_6;
    wire signed [17:0] response_i = saturate18(scaled_i[35:11]);
    wire signed [17:0] response_q = saturate18(scaled_q[35:11]);
    wire        [14:0] weight_mantissa;
    wire        [4:0]  weight_exponent;

    kmud_reciprocal #(
        .WIDTH (22)
    ) u_weight (
        .value    (sigma2_6),
        .mantissa (weight_mantissa),
        .exponent (weight_exponent)
    );

    reg signed [17:0] response_i_7;
    reg signed [17:0] response_q_7;
    reg        [14:0] mantissa_7;
    reg        [4:0]  exponent_7;
    reg        [16:0] threshold_7;
    reg        [1:0]  mod_7;

    always @(posedge gated_clk or negedge reset_n) begin
        if (!reset_n) begin
            est_z <= 36'd0;
            est_q <= 13'd0;
        end else begin
            est_z <= est_keep_6 ? {response_q, response_i} : 36'd0;
            est_q <= est_keep_6 ? threshold_6[12:0] : 13'd0;
        end
    end

    always @(posedge gated_clk) begin
        response_i_7 <= response_i;
        response_q_7 <= response_q;
        mantissa_7 <= weight_mantissa;
        exponent_7 <= weight_exponent;
        threshold_7 <= threshold_6;
        mod_7 <= mod_6;
    end

    // Demapping metrics (edge 8)
    wire [16:0] magnitude_i = response_i_7[17] ? -response_i_7[16:0] : response_i_7[16:0];
    wire [16:0] magnitude_q = response_q_7[17] ? -response_q_7[16:0] : response_q_7[16:0];

    // QPSK
    wire signed [25:0] qpsk_i = response_i_7 * 9'sd181;
    wire signed [25:0] qpsk_q = response_q_7 * 9'sd181;

    // 8PSK, with C = 473 and S = 196. Since C > S, the larger of P1 and P2 is P1 exactly when I >= |Q|,
    // and the larger of N1 and N2 is N1 exactly when -I >= |Q|. The difference of the maxima is then
    // (C + S) I - (C - S) clip(I, -|Q|, |Q|), which is 2S I plus the positive part of (C - S) (|I| - |Q|)
    // taken with the sign of I. That gap is also the third metric before its shift.
    wire signed [17:0] magnitude_difference = $signed({1'b0, magnitude_i}) - $signed({1'b0, magnitude_q});
    wire signed [26:0] magnitude_gap = magnitude_difference * 10'sd277;
    wire signed [26:0] gap_above = magnitude_gap[26] ? 27'sd0 : magnitude_gap;
    wire signed [26:0] gap_below = magnitude_gap[26] ? magnitude_gap : 27'sd0;
    wire signed [27:0] twice_s_i = response_i_7 * 10'sd392;
    wire signed [27:0] twice_s_q = response_q_7 * 10'sd392;
    wire signed [27:0] psk_i = response_i_7[17] ? twice_s_i - gap_above : twice_s_i + gap_above;
    wire signed [27:0] psk_q = response_q_7[17] ? twice_s_q + gap_below : twice_s_q - gap_below;

    // 16QAM, folded at the gain-scaled threshold. With W = 1295 w and T = 1295 thr, the sign metric is
    // W inside the threshold and 2 W -+ T outside, and the amplitude metric is T - |W|.
    wire signed [17:0] threshold = {1'b0, threshold_7};
    wire signed [29:0] scaled_threshold = threshold * 12'sd1295;
    wire signed [29:0] qam_scaled_i = response_i_7 * 12'sd1295;
    wire signed [29:0] qam_scaled_q = response_q_7 * 12'sd1295;
    wire               outer_i = $signed({1'b0, magnitude_i}) > threshold;
    wire               outer_q = $signed({1'b0, magnitude_q}) > threshold;
    wire signed [30:0] doubled_i = {qam_scaled_i, 1'b0};
    wire signed [30:0] doubled_q = {qam_scaled_q, 1'b0};
    wire signed [30:0] qam_sign_i = !outer_i ? qam_scaled_i :
                                    response_i_7[17] ? doubled_i + scaled_threshold : doubled_i - scaled_threshold;
    wire signed [30:0] qam_sign_q = !outer_q ? qam_scaled_q :
                                    response_q_7[17] ? doubled_q + scaled_threshold : doubled_q - scaled_threshold;
    wire signed [30:0] qam_amplitude_i = response_i_7[17] ? scaled_threshold + qam_scaled_i :
                                                            scaled_threshold - qam_scaled_i;
    wire signed [30:0] qam_amplitude_q = response_q_7[17] ? scaled_threshold + qam_scaled_q :
                                                            scaled_threshold - qam_scaled_q;

    reg signed [19:0] metric_0_8;
    reg signed [19:0] metric_1_8;
    reg signed [19:0] metric_2_8;
    reg signed [19:0] metric_3_8;
    reg        [14:0] mantissa_8;
    reg        [4:0]  exponent_8;

    always @(posedge gated_clk) begin
        case (mod_7)
            2'd1: begin
                metric_0_8 <= psk_i[27:8];
                metric_1_8 <= psk_q[27:8];
                metric_2_8 <= {magnitude_gap[26], magnitude_gap[26:8]};
                metric_3_8 <= 20'sd0;
            end
            2'd2: begin
                metric_0_8 <= qam_sign_i[29:10];
                metric_1_8 <= qam_amplitude_i[29:10];
                metric_2_8 <= qam_sign_q[29:10];
                metric_3_8 <= qam_amplitude_q[29:10];
            end
            default: begin
                metric_0_8 <= qpsk_i[25:6];
                metric_1_8 <= qpsk_q[25:6];
                metric_2_8 <= 20'sd0;
                metric_3_8 <= 20'sd0;
            end
        endcase
        mantissa_8 <= mantissa_7;
        exponent_8 <= exponent_7;
    end

    // Weight products (edge 9). A metric stays below 2^19 and the mantissa at most 2^14, so 34 bits
    // hold the product.
    wire signed [15:0] weight = {1'b0, mantissa_8};

    reg signed [33:0] weighted_0_9;
    reg signed [33:0] weighted_1_9;
    reg signed [33:0] weighted_2_9;
    reg signed [33:0] weighted_3_9;
    reg        [4:0]  exponent_9;

    always @(posedge gated_clk) begin
        weighted_0_9 <= metric_0_8 * weight;
        weighted_1_9 <= metric_1_8 * weight;
        weighted_2_9 <= metric_2_8 * weight;
        weighted_3_9 <= metric_3_8 * weight;
        exponent_9 <= exponent_8;
    end

    // Round and saturate (edge 10). Flooring by 12 + e first and halving with a carry in gives the
    // same result as adding 2^(12 + e) and flooring by 13 + e.
    wire signed [21:0] floored_0 = $signed(weighted_0_9[33:12]) >>> exponent_9;
    wire signed [21:0] floored_1 = $signed(weighted_1_9[33:12]) >>> exponent_9;
    wire signed [21:0] floored_2 = $signed(weighted_2_9[33:12]) >>> exponent_9;
    wire signed [21:0] floored_3 = $signed(weighted_3_9[33:12]) >>> exponent_9;
    wire signed [21:0] rounded_0 = (floored_0 + 22'sd1) >>> 1;
    wire signed [21:0] rounded_1 = (floored_1 + 22'sd1) >>> 1;
    wire signed [21:0] rounded_2 = (floored_2 + 22'sd1) >>> 1;
    wire signed [21:0] rounded_3 = (floored_3 + 22'sd1) >>> 1;

    always @(posedge gated_clk or negedge reset_n) begin
        if (!reset_n) begin
            llr_field <= 20'd0;
        end else if (llr_keep_9) begin
            llr_field <= {saturate15(rounded_3), saturate15(rounded_2), saturate15(rounded_1), saturate15(rounded_0)};
        end else begin
            llr_field <= 20'd0;
        end
    end

endmodule
