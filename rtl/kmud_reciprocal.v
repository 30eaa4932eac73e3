// Reciprocal of an unsigned value as a mantissa and an exponent
//
// The value is normalised so that its leading one is the top bit, and the five bits below it index the
// mantissa table. For x >= 1 the reciprocal is about mantissa * 2^-(14 + exponent). Zero gives exponent 0
// and the first entry, and callers never use that result.
module kmud_reciprocal #(
    parameter WIDTH = 22
) (
    input  wire [WIDTH-1:0] value,
    output wire [14:0]      mantissa,
    output reg  [4:0]       exponent
);

    integer bit_index;

    // Leading one
    always @(*) begin
        exponent = 5'd0;
        for (bit_index = 1; bit_index < WIDTH; bit_index = bit_index + 1) begin
            if (value[bit_index]) begin
                exponent = bit_index[4:0];
            end
        end
    end

    wire [WIDTH-1:0] normalised = value << (WIDTH - 1 - exponent);

    kmud_recip_table u_table (
        .index (normalised[WIDTH-2 -: 5]),
        .value (mantissa)
    );

endmodule
