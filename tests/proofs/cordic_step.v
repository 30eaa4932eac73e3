// The RTL's CORDIC and the mutant from the same registers: every register of the mutant is tied to the RTL
// copy's by the proof script and those are left free. The next values of shift, x, y and angle must be equal,
// which is what lets cordic_reset load the mutant's registers from the RTL copy's next values.
module cordic_step (
    input  wire               clk,
    input  wire               reset_n,
    input  wire               start,
    input  wire signed [45:0] vector_i,
    input  wire signed [45:0] vector_q
);

    (* keep *)
    kmud_cordic u_cordic (
        .clk      (clk),
        .reset_n  (reset_n),
        .start    (start),
        .vector_i (vector_i),
        .vector_q (vector_q),
        .angle    ()
    );

    (* keep *)
    kmud_cordic_mutant u_mutant (
        .clk      (clk),
        .reset_n  (reset_n),
        .start    (start),
        .vector_i (vector_i),
        .vector_q (vector_q),
        .angle    ()
    );

    // Next values, connected by the proof script
    wire [4:0]         shift_next;
    wire signed [22:0] x_next;
    wire signed [22:0] y_next;
    wire signed [15:0] angle_next;
    wire [4:0]         mutant_shift_next;
    wire signed [22:0] mutant_x_next;
    wire signed [22:0] mutant_y_next;
    wire signed [15:0] mutant_angle_next;

    always @(*) begin
        assert (mutant_shift_next == shift_next);
        assert (mutant_x_next == x_next);
        assert (mutant_y_next == y_next);
        assert (mutant_angle_next == angle_next);
    end

endmodule
