// Soft entry (mean I, mean Q, variance) of one symbol from its four extrinsic LLRs, six clocks
//
// The means are formed in sign and magnitude: each is a soft bit times a positive factor below 2^20, so we
// multiply magnitudes and round the magnitude of a negative product with 2^19 - 1 in place of 2^19. That gives
// exactly the floor rounding of the signed formula, and the squares for the variance then take the magnitudes.
module kmud_soft_mapper (
    input  wire        clk,
    input  wire [31:0] llr,
    input  wire [1:0]  modulation,
    output reg  [31:0] entry
);

    // Soft bits
    wire [3:0]  soft_negative;
    wire [43:0] soft_magnitude;

    genvar k;

    generate
        for (k = 0; k < 4; k = k + 1) begin : g_tanh
            kmud_tanh_table u_tanh (
                .level     (llr[8*k +: 8]),
                .negative  (soft_negative[k]),
                .magnitude (soft_magnitude[11*k +: 11])
            );
        end
    endgenerate

    reg [3:0]  negative_0;
    reg [10:0] magnitude_0 [0:3];
    reg [1:0]  modulation_0;

    always @(posedge clk) begin
        negative_0 <= soft_negative;
        magnitude_0[0] <= soft_magnitude[10:0];
        magnitude_0[1] <= soft_magnitude[21:11];
        magnitude_0[2] <= soft_magnitude[32:22];
        magnitude_0[3] <= soft_magnitude[43:33];
        modulation_0 <= modulation;
    end

    // Factors, always positive and below 2^20
    wire is_8psk_0 = modulation_0 == 2'd1;
    wire is_16qam_0 = modulation_0 == 2'd2;

    wire [19:0] psk_offset_0 = magnitude_0[2] * 20'd277;
    wire [19:0] psk_plus_0 = 20'd685056 + psk_offset_0;
    wire [19:0] psk_minus_0 = 20'd685056 - psk_offset_0;

    // 2048 - t of the amplitude bits, 1024 to 3072
    wire [11:0] distance_1_0 = negative_0[1] ? 12'd2048 + magnitude_0[1] : 12'd2048 - magnitude_0[1];
    wire [11:0] distance_3_0 = negative_0[3] ? 12'd2048 + magnitude_0[3] : 12'd2048 - magnitude_0[3];
    wire [19:0] qam_i_0 = distance_1_0 * 20'd324;
    wire [19:0] qam_q_0 = distance_3_0 * 20'd324;

    wire [19:0] psk_i_0 = negative_0[2] ? psk_minus_0 : psk_plus_0;
    wire [19:0] psk_q_0 = negative_0[2] ? psk_plus_0 : psk_minus_0;
    wire [19:0] factor_i_0 = is_8psk_0 ? psk_i_0 : is_16qam_0 ? qam_i_0 : 20'd741376;
    wire [19:0] factor_q_0 = is_8psk_0 ? psk_q_0 : is_16qam_0 ? qam_q_0 : 20'd741376;

    reg [10:0] operand_i_1;
    reg [10:0] operand_q_1;
    reg        negative_i_1;
    reg        negative_q_1;
    reg [19:0] factor_i_1;
    reg [19:0] factor_q_1;
    reg [12:0] distance_sum_1;
    reg        is_16qam_1;

    always @(posedge clk) begin
        operand_i_1 <= magnitude_0[0];
        operand_q_1 <= is_16qam_0 ? magnitude_0[2] : magnitude_0[1];
        negative_i_1 <= negative_0[0];
        negative_q_1 <= is_16qam_0 ? negative_0[2] : negative_0[1];
        factor_i_1 <= factor_i_0;
        factor_q_1 <= factor_q_0;
        distance_sum_1 <= {1'b0, distance_1_0} + {1'b0, distance_3_0};
        is_16qam_1 <= is_16qam_0;
    end

    // Products in two parts of the soft bit; t1 + t3 = 4096 - the distance sum
    wire signed [13:0] amplitude_sum_1 = 14'sd4096 - $signed({1'b0, distance_sum_1});
    wire signed [24:0] energy_step_1 = ($signed({{11{amplitude_sum_1[13]}}, amplitude_sum_1}) * 25'sd205 + 25'sd2048) >>> 12;
    wire signed [24:0] expected_energy_1 = is_16qam_1 ? 25'sd128 - energy_step_1 : 25'sd128;

    reg [24:0] low_i_2;
    reg [25:0] high_i_2;
    reg [24:0] low_q_2;
    reg [25:0] high_q_2;
    reg        negative_i_2;
    reg        negative_q_2;
    reg [7:0]  expected_energy_2;

    always @(posedge clk) begin
        low_i_2 <= operand_i_1[4:0] * factor_i_1;
        high_i_2 <= operand_i_1[10:5] * factor_i_1;
        low_q_2 <= operand_q_1[4:0] * factor_q_1;
        high_q_2 <= operand_q_1[10:5] * factor_q_1;
        negative_i_2 <= negative_i_1;
        negative_q_2 <= negative_q_1;
        expected_energy_2 <= expected_energy_1[7:0];
    end

    // Mean magnitudes, at most 972
    wire [30:0] rounding_i_2 = negative_i_2 ? 31'd524287 : 31'd524288;
    wire [30:0] rounding_q_2 = negative_q_2 ? 31'd524287 : 31'd524288;
    wire [30:0] sum_i_2 = {high_i_2, 5'd0} + {6'd0, low_i_2} + rounding_i_2;
    wire [30:0] sum_q_2 = {high_q_2, 5'd0} + {6'd0, low_q_2} + rounding_q_2;

    reg [9:0] size_i_3;
    reg [9:0] size_q_3;
    reg       negative_i_3;
    reg       negative_q_3;
    reg [7:0] expected_energy_3;

    always @(posedge clk) begin
        size_i_3 <= sum_i_2[29:20];
        size_q_3 <= sum_q_2[29:20];
        negative_i_3 <= negative_i_2;
        negative_q_3 <= negative_q_2;
        expected_energy_3 <= expected_energy_2;
    end

    // Squares and signed means
    reg [19:0] square_i_4;
    reg [19:0] square_q_4;
    reg [11:0] mean_i_4;
    reg [11:0] mean_q_4;
    reg [7:0]  expected_energy_4;

    always @(posedge clk) begin
        square_i_4 <= size_i_3 * size_i_3;
        square_q_4 <= size_q_3 * size_q_3;
        mean_i_4 <= negative_i_3 ? 12'd0 - {2'd0, size_i_3} : {2'd0, size_i_3};
        mean_q_4 <= negative_q_3 ? 12'd0 - {2'd0, size_q_3} : {2'd0, size_q_3};
        expected_energy_4 <= expected_energy_3;
    end

    // Variance; the expected energy stays below 256, so only the floor at 0 can clip
    wire [20:0] mean_energy_4 = {1'b0, square_i_4} + {1'b0, square_q_4};
    wire [8:0]  variance_raw_4 = {1'b0, expected_energy_4} - {1'b0, mean_energy_4[20:13]};
    wire [7:0]  variance_4 = mean_energy_4[20:13] > expected_energy_4 ? 8'd0 : variance_raw_4[7:0];

    always @(posedge clk) begin
        entry <= {variance_4, mean_q_4, mean_i_4};
    end

endmodule
