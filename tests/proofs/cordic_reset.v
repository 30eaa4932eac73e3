// The estimator with the mutant CORDIC beside its own, on the same clock, reset, start and vector. The fit
// multiplier reads the angle only where its operand select is B_ANGLE, so the two estimators evolve alike if the
// two angles are equal whenever that select is set.
module cordic_reset #(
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
    wire               gated_clk;
    wire               cordic_start;
    wire [2:0]         mul_b_select;
    wire               fitting;
    wire [5:0]         fit_step;
    wire               busy;
    wire [2:0]         read_slot;
    wire               pending;
    wire               operand_valid;
    wire               product_valid;
    wire               round_valid;
    wire [3:0]         phase;
    wire [3:0]         mutant_phase;
    wire               alike;

    // Views of both CORDICs' other registers and of the vector
    wire signed [45:0] wide_i;
    wire signed [45:0] wide_q;
    wire [4:0]         shift;
    wire signed [22:0] x;
    wire signed [22:0] y;
    wire signed [15:0] angle;
    wire [4:0]         mutant_shift;
    wire signed [22:0] mutant_x;
    wire signed [22:0] mutant_y;
    wire signed [15:0] mutant_angle;

    // Next values of both CORDICs' registers
    wire [4:0]         shift_next;
    wire signed [22:0] x_next;
    wire signed [22:0] y_next;
    wire signed [15:0] angle_next;
    wire [4:0]         mutant_shift_next;
    wire signed [22:0] mutant_x_next;
    wire signed [22:0] mutant_y_next;
    wire signed [15:0] mutant_angle_next;

    // The proof script makes the mutant's shift, x, y and angle load the RTL copy's next value in a clock where
    // every register of the two copies is equal. The check cordic_step proves that both next values are then
    // equal, so this changes nothing, and the solver need not compare two copies of the rotation logic.
    wire data_equal = shift == mutant_shift && x == mutant_x && y == mutant_y && angle == mutant_angle;
    wire registers_equal = phase == mutant_phase && data_equal;

    (* keep *) wire [4:0]         mutant_shift_load = registers_equal ? shift_next : mutant_shift_next;
    (* keep *) wire signed [22:0] mutant_x_load = registers_equal ? x_next : mutant_x_next;
    (* keep *) wire signed [22:0] mutant_y_load = registers_equal ? y_next : mutant_y_next;
    (* keep *) wire signed [15:0] mutant_angle_load = registers_equal ? angle_next : mutant_angle_next;

    (* keep *)
    kmud_cordic_mutant u_mutant (
        .clk      (gated_clk),
        .reset_n  (reset_n),
        .start    (cordic_start),
        .vector_i (wide_i),
        .vector_q (wide_q),
        .angle    (mutant_angle)
    );

    cordic_alike u_alike (
        .clk          (gated_clk),
        .phase        (phase),
        .mutant_phase (mutant_phase),
        .alike        (alike)
    );

    localparam [2:0] B_ANGLE = 3'd3;

    wire together = alike && phase == mutant_phase;

    // The first step is in reset, and both CORDICs power up alike
    always @(*) begin
        if ($initstate) begin
            assume (!reset_n && phase == mutant_phase);
            assume (data_equal);
        end
    end

    always @(*) begin
        assert (mul_b_select != B_ANGLE || alike);
    end

    // Equal steps keep every register equal, and the angle that the fit reads with them. Both shifts are
    // loaded by the start that comes before phase 1.
    always @(*) begin
        assert (!alike || data_equal);
        assert (phase != 4'd1 || mutant_phase != 4'd1 || shift == mutant_shift);
        assert (mul_b_select != B_ANGLE || angle == mutant_angle);
    end

    // Steps of the fit: the start at step 10 and the load at step 11 bring the two together. The gate is
    // held open from the first sum of a pass to the end of its fit, so gains and fits that run without it
    // come after a fit that went past those steps.
    wire gains_moving = read_slot != 3'd0 || pending || operand_valid || product_valid || round_valid;

    always @(*) begin
        if (reset_n) begin
            assert (busy || !gains_moving || together);
        end
        if (reset_n && fitting) begin
            assert (fit_step <= 6'd34);
            assert (busy || together);
            assert (fit_step != 6'd10 || cordic_start || together);
            assert (fit_step != 6'd11 || together || (phase == 4'd1 && mutant_phase == 4'd1));
            assert (fit_step < 6'd12 || together);
        end
    end

endmodule
