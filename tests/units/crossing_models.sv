// Far ends of the crossings around one unit

// Reset asserted at once and released at the second rising edge of its clock
module reset_release (
    input  logic clk,
    input  logic reset_in_n,
    output logic reset_out_n
);

    logic stage;

    always @(posedge clk or negedge reset_in_n) begin
        if (!reset_in_n) begin
            stage <= 1'b0;
            reset_out_n <= 1'b0;
        end else begin
            stage <= 1'b1;
            reset_out_n <= stage;
        end
    end

endmodule

// Receiving end of a request toggle: two synchroniser stages, two more clocks of wait, then the arrival, which
// takes the held data and toggles the acknowledge
module toggle_receiver (
    input  logic clk,
    input  logic reset_n,
    input  logic request_toggle,
    output logic arrival,
    output logic ack_toggle
);

    logic [1:0] sync;
    logic [1:0] delay;
    logic       seen;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            sync <= 2'b00;
            delay <= 2'b00;
            seen <= 1'b0;
            ack_toggle <= 1'b0;
        end else begin
            sync <= {sync[0], request_toggle};
            delay <= {delay[0], sync[1]};
            seen <= delay[1];
            if (arrival) begin
                ack_toggle <= ~ack_toggle;
            end
        end
    end

    assign arrival = delay[1] ^ seen;

endmodule
