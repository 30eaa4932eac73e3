// Sequential quotient floor(2^POWER / divisor), four quotient bits a clock
//
// The clock of the start takes the divisor and finds the top five quotient bits, and every later clock four
// more, so the quotient is final POWER / 4 clocks after the start edge and holds until the next start.
// POWER must be a multiple of four. A zero divisor gives a defined but meaningless quotient.
module kmud_divider #(
    parameter POWER = 16,
    parameter WIDTH = 8
) (
    input  wire             clk,
    input  wire             reset_n,
    input  wire             start,
    input  wire [WIDTH-1:0] divisor,
    output reg  [POWER:0]   quotient
);

    reg [WIDTH-1:0] held_divisor;
    reg [WIDTH:0]   remainder;
    reg [4:0]       remaining;

    wire [WIDTH-1:0] active_divisor = start ? divisor : held_divisor;

    // Leading one of the dividend, taken only by a start
    wire             leading_bit = active_divisor <= 1;
    wire [WIDTH:0]   leading_rest = leading_bit ? {{WIDTH{1'b0}}, active_divisor == 0} : {{WIDTH{1'b0}}, 1'b1};

    // Four restoring steps on zero dividend bits
    reg [WIDTH+1:0] trial;
    reg [WIDTH:0]   rest;
    reg [3:0]       bits;
    integer         step;

    always @(*) begin
        rest = start ? leading_rest : remainder;
        bits = 4'd0;
        for (step = 0; step < 4; step = step + 1) begin
            trial = {rest, 1'b0};
            bits = {bits[2:0], trial >= {2'b00, active_divisor}};
            if (bits[0]) begin
                trial = trial - {2'b00, active_divisor};
            end
            rest = trial[WIDTH:0];
        end
    end

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            remaining <= 5'd0;
        end else if (start) begin
            remaining <= POWER / 4 - 1;
        end else if (remaining != 5'd0) begin
            remaining <= remaining - 5'd1;
        end
    end

    always @(posedge clk) begin
        if (start) begin
            held_divisor <= divisor;
            remainder <= rest;
            quotient <= {{(POWER-4){1'b0}}, leading_bit, bits};
        end else if (remaining != 5'd0) begin
            remainder <= rest;
            quotient <= {quotient[POWER-4:0], bits};
        end
    end

endmodule
