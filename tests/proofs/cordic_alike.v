// Tells whether the original and the mutant CORDIC have taken the same steps since they last loaded a vector
// together. Both load at phase 1 and rotate at phases 2 to 9, so equal phases at every edge keep their
// registers equal.
module cordic_alike (
    input  wire       clk,
    input  wire [3:0] phase,
    input  wire [3:0] mutant_phase,
    output reg        alike
);

    initial alike = 1'b1;

    always @(posedge clk) begin
        alike <= (phase == 4'd1 && mutant_phase == 4'd1) || (alike && phase == mutant_phase);
    end

endmodule
