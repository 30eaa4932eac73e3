// The estimator with a mutant span divider beside its own, on the same gated clock, reset, start and
// divisor. The fit multiplier reads the quotient only where its A operand select is A_SPAN, so the two
// estimators evolve alike if the two quotients are equal whenever that select is set.
module span_countdown #(
    parameter LANES = 1
) (
    input  wire                clk,
    input  wire                reset_n,
    input  wire                scan_en,
    input  wire [72*LANES-1:0] est_z,
    input  wire [26*LANES-1:0] est_q,
    input  wire                est_strobe,
    input  wire                est_first,
    input  wire                est_last,
    input  wire [10:0]         est_group,
    input  wire                est_set,
    input  wire [10:0]         est_length,
    input  wire [15:0]         est_min_energy,
    input  wire [1:0]          track_wr_grant
);

    kmud_estimator #(
        .LANES (LANES)
    ) u_estimator (
        .clk            (clk),
        .reset_n        (reset_n),
        .scan_en        (scan_en),
        .est_z          (est_z),
        .est_q          (est_q),
        .est_strobe     (est_strobe),
        .est_first      (est_first),
        .est_last       (est_last),
        .est_group      (est_group),
        .est_set        (est_set),
        .est_length     (est_length),
        .est_min_energy (est_min_energy),
        .track_wr_req   (),
        .track_wr_addr  (),
        .track_wr_data  (),
        .track_wr_set   (),
        .track_wr_grant (track_wr_grant),
        .fit_gbar       (),
        .fit_dphi       (),
        .fit_phiref     (),
        .fit_count      (),
        .fit_done       (),
        .fit_done_set   ()
    );

    // Views of the estimator's registers, connected by the proof script after flattening
    wire        gated_clk;
    wire        gate_open;
    wire        busy;
    wire        fitting;
    wire [5:0]  fit_step;
    wire        span_start;
    wire [3:0]  mul_a_select;
    wire [2:0]  read_slot;
    wire        pending;
    wire        operand_valid;
    wire        product_valid;
    wire        round_valid;
    wire [11:0] divisor;

    // Views of both dividers' registers
    wire [4:0]  remaining;
    wire [24:0] quotient;
    wire [12:0] remainder;
    wire [11:0] held_divisor;
    wire [4:0]  mutant_remaining;
    wire [24:0] mutant_quotient;
    wire [12:0] mutant_remainder;
    wire [11:0] mutant_held_divisor;

    (* keep *)
    kmud_divider_mutant #(
        .POWER (24),
        .WIDTH (12)
    ) u_mutant (
        .clk      (gated_clk),
        .reset_n  (reset_n),
        .start    (span_start),
        .divisor  (divisor),
        .quotient (mutant_quotient)
    );

    localparam [3:0] A_SPAN = 4'd6;
    localparam       SLOTS = (LANES == 3) ? 2 : 4;

    wire data_equal = quotient == mutant_quotient && remainder == mutant_remainder
                      && held_divisor == mutant_held_divisor;
    wire span_read = mul_a_select == A_SPAN;

    // The first step is in reset, and both dividers power up alike
    always @(*) begin
        if ($initstate) begin
            assume (!reset_n);
            assume (data_equal);
        end
    end

    // The estimator's own assertion that no strobe comes during a fit, taken as an assumption here. The track
    // grant proof of the patched units shows it for the slot manager's schedule.
    always @(*) begin
        assume (!(fitting && est_strobe));
    end

    always @(*) begin
        assert (!span_read || data_equal);
    end

    // The cover task shows a read in which the mutant holds its countdown, so the assumptions leave reads in
    always @(*) begin
        if (reset_n) begin
            cover (span_read && mutant_remaining != 5'd0);
        end
    end

    // While the original counts down, both shift alike, and the mutant's countdown holds the value that the
    // same start loaded
    always @(*) begin
        if (remaining != 5'd0) begin
            assert (mutant_remaining != 5'd0);
            assert (data_equal);
        end
    end

    // The select is set only at fit steps 17 and 29, or held from there through a reset until the gated
    // clock next ticks
    always @(*) begin
        assert (!span_read || (fitting && (fit_step == 6'd17 || fit_step == 6'd29)) || mutant_remaining == 5'd0);
    end

    // Clocks left until the gain pipeline is empty, with no strobe coming
    wire [3:0] read_left = (read_slot == 3'd0) ? 4'd0 : SLOTS + 1 - read_slot;
    wire [3:0] pending_left = ((read_slot == 3'd0) ? 4'd0 : SLOTS - read_slot) + SLOTS + 4;
    wire [3:0] pipeline_left = pending ? pending_left : (read_slot != 3'd0) ? read_left + 4'd3 :
                               operand_valid ? 4'd3 : product_valid ? 4'd2 : round_valid ? 4'd1 : 4'd0;

    // Fit schedule. The gate is held open from the first strobe of a pass to the end of its fit, and the gain
    // pipeline is empty before the fit ends, so every clock of a fit reaches the divider.
    always @(*) begin
        if (reset_n) begin
            assert (read_slot <= SLOTS);
            assert (!busy || gate_open);
            assert (busy || pipeline_left == 4'd0);
            assert (span_start == (fitting && (fit_step == 6'd11 || fit_step == 6'd23)));
        end
        if (reset_n && fitting) begin
            assert (busy);
            assert (fit_step <= 6'd34);
            assert ({1'b0, fit_step} + {3'd0, pipeline_left} <= 7'd34);
            if (fit_step >= 6'd12 && fit_step <= 6'd16) begin
                assert (remaining == 5'd17 - fit_step[4:0]);
            end
            if (fit_step >= 6'd24 && fit_step <= 6'd28) begin
                assert (remaining == 5'd29 - fit_step[4:0]);
            end
            if (fit_step == 6'd17 || fit_step == 6'd29) begin
                assert (data_equal);
            end
        end
    end

endmodule
