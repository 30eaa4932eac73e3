// Simulation model of the kit's latch clock gate; the kit's own model needs its timing checks' delayed nets
module sg13g2_slgcp_1 (
    output GCLK,
    input  GATE,
    input  CLK,
    input  SCE
);

    reg enable;

    always @(CLK or GATE or SCE) begin
        if (!CLK)
            enable = GATE | SCE;
    end

    assign GCLK = CLK & enable;

endmodule
