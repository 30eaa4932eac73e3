// Angle of a complex value by a vectoring CORDIC, in units of 2^16 a turn
//
// A start takes the vector, which must hold through the next clock. The start clock finds the shift that
// brings both parts within 21 bits, the next clock shifts them and folds the left half-plane onto the right,
// and eight more make two rotations each. The angle is final at the ninth edge after the start and holds
// until the clock after the next start, which may come in the last rotation clock.
module kmud_cordic (
    input  wire               clk,
    input  wire               reset_n,
    input  wire               start,
    input  wire signed [45:0] vector_i,
    input  wire signed [45:0] vector_q,
    output reg  signed [15:0] angle
);

    // round(65536 * atan(2^-i) / 2pi) for i = 0 to 15, entry 0 the least significant
    localparam [223:0] ARCTANGENT = {
        14'd0,    14'd1,    14'd1,    14'd3,    14'd5,    14'd10,   14'd20,   14'd41,
        14'd81,   14'd163,  14'd326,  14'd651,  14'd1297, 14'd2555, 14'd4836, 14'd8192
    };

    reg        [3:0]  phase;
    reg        [4:0]  shift;
    reg signed [22:0] x;
    reg signed [22:0] y;

    // Normalising shift
    wire [45:0] magnitude_i = vector_i[45] ? -vector_i : vector_i;
    wire [45:0] magnitude_q = vector_q[45] ? -vector_q : vector_q;
    wire [45:0] magnitude_any = magnitude_i | magnitude_q;
    reg  [5:0]  bit_length;
    integer     bit_index;

    always @(*) begin
        bit_length = 6'd0;
        for (bit_index = 0; bit_index < 46; bit_index = bit_index + 1) begin
            if (magnitude_any[bit_index]) begin
                bit_length = bit_index[5:0] + 6'd1;
            end
        end
    end

    wire [5:0] excess = bit_length - 6'd20;
    wire [4:0] start_shift = (bit_length > 6'd20) ? excess[4:0] : 5'd0;

    // Shifted vector, folded to the right half-plane
    wire signed [45:0] shifted_i = vector_i >>> shift;
    wire signed [45:0] shifted_q = vector_q >>> shift;
    wire signed [22:0] low_i = shifted_i[22:0];
    wire signed [22:0] low_q = shifted_q[22:0];
    wire               left = vector_i[45];

    // Two rotations, i = 2 * pair and i + 1
    wire [2:0]         pair = phase[2:0] - 3'd2;
    wire [3:0]         first_step = {pair, 1'b0};
    wire [3:0]         second_step = {pair, 1'b1};
    wire               first_down = ~y[22];
    wire signed [22:0] first_x = first_down ? x + (y >>> first_step) : x - (y >>> first_step);
    wire signed [22:0] first_y = first_down ? y - (x >>> first_step) : y + (x >>> first_step);
    wire [15:0]        first_angle = {2'b00, ARCTANGENT[14 * first_step +: 14]};
    wire signed [15:0] first_z = first_down ? angle + first_angle : angle - first_angle;
    wire               second_down = ~first_y[22];
    wire signed [22:0] second_x = second_down ? first_x + (first_y >>> second_step) :
                                                first_x - (first_y >>> second_step);
    wire signed [22:0] second_y = second_down ? first_y - (first_x >>> second_step) :
                                                first_y + (first_x >>> second_step);
    wire [15:0]        second_angle = {2'b00, ARCTANGENT[14 * second_step +: 14]};
    wire signed [15:0] second_z = second_down ? first_z + second_angle : first_z - second_angle;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            phase <= 4'd0;
        end else if (start) begin
            phase <= 4'd1;
        end else if (phase == 4'd9) begin
            phase <= 4'd0;
        end else if (phase != 4'd0) begin
            phase <= phase + 4'd1;
        end
    end

    always @(posedge clk) begin
        if (start) begin
            shift <= start_shift;
        end
        if (phase == 4'd1) begin
            x <= left ? -low_i : low_i;
            y <= left ? -low_q : low_q;
            angle <= left ? 16'sh8000 : 16'sh0000;
        end else if (phase != 4'd0) begin
            x <= second_x;
            y <= second_y;
            angle <= second_z;
        end
    end

endmodule
