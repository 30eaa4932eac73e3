// The kit's latch clock gate for single-clock proofs. GCLK carries the gate's enable level, and the proof
// script turns every register on it into a register of the main clock with that enable. The latch holds
// GATE | SCE from the low phase, and GATE comes from registers of the main clock, so the edge it lets through
// is the edge at which the enable is high.
module sg13g2_slgcp_1 (
    output GCLK,
    input  GATE,
    input  CLK,
    input  SCE
);

    assign GCLK = GATE | SCE;

endmodule
