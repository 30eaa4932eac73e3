// One 512x64 single-port macro with its read capture bank
module kmud_sram_512x64 (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        rd_en,
    input  wire [8:0]  rd_addr,
    input  wire        wr_en,
    input  wire [8:0]  wr_addr,
    input  wire [63:0] wr_data,
    input  wire [63:0] wr_mask,
    output reg  [63:0] rd_data
);

    wire        access = (rd_en | wr_en) & ~scan_en;
    wire [8:0]  address = wr_en ? wr_addr : rd_addr;
    wire [63:0] macro_data;

    // Single-access rule
    always @(posedge clk) begin
        assert (!(rd_en && wr_en));
    end

    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (access),
        .A_WEN       (wr_en),
        .A_REN       (rd_en),
        .A_ADDR      (address),
        .A_DIN       (wr_data),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_data),
        .A_BM        (wr_mask),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (9'd0),
        .A_BIST_DIN  (64'd0),
        .A_BIST_BM   (64'd0)
    );

    // Capture bank at the macro pins
    always @(posedge clk) begin
        rd_data <= macro_data;
    end

endmodule
