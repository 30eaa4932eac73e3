// Two-flop synchroniser for a level or toggle
module kmud_sync #(
    parameter WIDTH = 1
) (
    input  wire             clk,
    input  wire             reset_n,
    input  wire [WIDTH-1:0] in,
    output wire [WIDTH-1:0] out
);

    reg [WIDTH-1:0] stage1;
    reg [WIDTH-1:0] stage2;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            stage1 <= {WIDTH{1'b0}};
            stage2 <= {WIDTH{1'b0}};
        end else begin
            stage1 <= in;
            stage2 <= stage1;
        end
    end

    assign out = stage2;

endmodule
