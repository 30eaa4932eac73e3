// Techmap for the proof script: a register on a gated clock becomes a register of the solver's step that
// loads only while the gate's enable, on its clock pin, is high. The asynchronous reset is kept as
// async2sync would model it.
(* techmap_celltype = "$dff" *)
module gated_dff #(
    parameter WIDTH = 1,
    parameter CLK_POLARITY = 1'b1
) (
    input  wire             CLK,
    input  wire [WIDTH-1:0] D,
    output wire [WIDTH-1:0] Q
);

    wire [WIDTH-1:0] next = CLK ? D : Q;

    \$ff #(
        .WIDTH (WIDTH)
    ) _TECHMAP_REPLACE_ (
        .D (next),
        .Q (Q)
    );

endmodule

(* techmap_celltype = "$adff" *)
module gated_adff #(
    parameter WIDTH = 1,
    parameter CLK_POLARITY = 1'b1,
    parameter ARST_POLARITY = 1'b1,
    parameter ARST_VALUE = 0
) (
    input  wire             CLK,
    input  wire             ARST,
    input  wire [WIDTH-1:0] D,
    output wire [WIDTH-1:0] Q
);

    wire             reset = ARST == ARST_POLARITY;
    wire [WIDTH-1:0] held;
    wire [WIDTH-1:0] next = reset ? ARST_VALUE : (CLK ? D : held);

    \$ff #(
        .WIDTH (WIDTH)
    ) _TECHMAP_REPLACE_ (
        .D (next),
        .Q (held)
    );

    assign Q = reset ? ARST_VALUE : held;

endmodule
