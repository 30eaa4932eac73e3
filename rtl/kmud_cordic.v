// Magnitude and angle of a complex value by a vectoring CORDIC, the angle in units of 2^16 a turn
//
// A start takes the vector and folds the left half-plane onto the right, and eight more clocks make two
// rotations each. Both results are final at the eighth edge after the start edge and hold until the next
// start edge, so a start may come in the clock after the last rotation. The magnitude is the CORDIC's x, about
// 1.6468 times the vector's length.
module kmud_cordic (
    input  wire               clk,
    input  wire               reset_n,
    input  wire               start,
    input  wire signed [22:0] vector_i,
    input  wire signed [22:0] vector_q,
    output reg  signed [15:0] angle,
    output wire        [22:0] magnitude
);

    // round(65536 * atan(2^-i) / 2pi) for i = 0 to 15, entry 0 the least significant
    localparam [223:0] ARCTANGENT = {
        14'd0,    14'd1,    14'd1,    14'd3,    14'd5,    14'd10,   14'd20,   14'd41,
        14'd81,   14'd163,  14'd326,  14'd651,  14'd1297, 14'd2555, 14'd4836, 14'd8192
    };

    reg        [3:0]  phase;
    reg        [2:0]  pair;
    reg signed [23:0] x;
    reg signed [23:0] y;

    // Vector folded to the right half-plane
    wire               left = vector_i[22];
    wire signed [23:0] wide_i = vector_i;
    wire signed [23:0] wide_q = vector_q;

    // Two rotations, i = 2 * pair and i + 1. The pair is counted in its own register, a clock ahead, so
    // that the shifts do not wait for a decode of the phase.
    wire [3:0]         first_step = {pair, 1'b0};
    wire [3:0]         second_step = {pair, 1'b1};
    wire               first_down = ~y[23];
    wire signed [23:0] first_x = first_down ? x + (y >>> first_step) : x - (y >>> first_step);
    wire signed [23:0] first_y = first_down ? y - (x >>> first_step) : y + (x >>> first_step);
    wire [15:0]        first_angle = {2'b00, ARCTANGENT[14 * first_step +: 14]};
    wire signed [15:0] first_z = first_down ? angle + first_angle : angle - first_angle;
    wire               second_down = ~first_y[23];
    wire signed [23:0] second_x = second_down ? first_x + (first_y >>> second_step) :
                                                first_x - (first_y >>> second_step);
    wire signed [23:0] second_y = second_down ? first_y - (first_x >>> second_step) :
                                                first_y + (first_x >>> second_step);
    wire [15:0]        second_angle = {2'b00, ARCTANGENT[14 * second_step +: 14]};
    wire signed [15:0] second_z = second_down ? first_z + second_angle : first_z - second_angle;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            phase <= 4'd0;
        end else if (start) begin
            phase <= 4'd1;
        end else if (phase == 4'd8) begin
            phase <= 4'd0;
        end else if (phase != 4'd0) begin
            phase <= phase + 4'd1;
        end
    end

    always @(posedge clk) begin
        if (start) begin
            pair <= 3'd0;
            x <= left ? -wide_i : wide_i;
            y <= left ? -wide_q : wide_q;
            angle <= left ? 16'sh8000 : 16'sh0000;
        end else if (phase != 4'd0) begin
            pair <= pair + 3'd1;
            x <= second_x;
            y <= second_y;
            angle <= second_z;
        end
    end

    // Half sums of at most 101 gains of 16 bits keep x below 2^23
    assign magnitude = x[22:0];

endmodule
