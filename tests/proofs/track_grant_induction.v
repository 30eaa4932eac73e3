// Invariants that make the track grant check inductive. The ports named after a unit are left open in the
// harness and tied to that unit's registers by track_grant_probes.ys after flattening.
module track_grant_induction #(
    parameter LANES = 1
) (
    input  wire        clk,
    input  wire        reset_n,

    input  wire        prepare,
    input  wire        prepare_tracks,
    input  wire [1:0]  pass_slot,
    input  wire        pass_cancel,
    input  wire [10:0] pass_length,
    input  wire [7:0]  pass_segments,
    input  wire        issue_valid,
    input  wire        issue_first,
    input  wire        issue_last,
    input  wire [10:0] issue_group,
    input  wire        est_strobe,
    input  wire        est_first,
    input  wire [10:0] est_group,
    input  wire [10:0] est_length,

    input  wire [2:0]  manager_phase,
    input  wire [5:0]  manager_countdown,
    input  wire [10:0] manager_next_position,
    input  wire [10:0] manager_next_group,
    input  wire        manager_next_ends,
    input  wire        manager_pass_active,
    input  wire [8:0]  manager_slot_state,
    input  wire [32:0] manager_slot_length,
    input  wire [23:0] manager_slot_segments,
    input  wire [8:0]  manager_older,

    input  wire        feeder_track_on,
    input  wire        feeder_fetch_rd,
    input  wire        feeder_fetch_valid_1,
    input  wire        feeder_fetch_valid_2,
    input  wire [7:0]  feeder_fetch_next,
    input  wire [7:0]  feeder_landed,
    input  wire [7:0]  feeder_formed,
    input  wire [7:0]  feeder_segment_p,
    input  wire [10:0] feeder_position_p,
    input  wire        feeder_valid_p,
    input  wire        feeder_valid_a,
    input  wire        feeder_valid_b,
    input  wire        feeder_valid_c,
    input  wire        feeder_cancel_p,
    input  wire        feeder_cancel_a,
    input  wire        feeder_cancel_b,
    input  wire        feeder_cancel_c,
    input  wire [7:2]  feeder_est_valid,

    input  wire        estimator_busy,
    input  wire        estimator_fitting,
    input  wire [5:0]  estimator_fit_step,
    input  wire [10:0] estimator_position,
    input  wire        estimator_next_boundary,
    input  wire        estimator_next_straddle,
    input  wire [2:0]  estimator_read_slot,
    input  wire        estimator_pending,
    input  wire        estimator_operand_valid,
    input  wire        estimator_product_valid,
    input  wire        estimator_round_valid,
    input  wire [1:0]  estimator_head_valid,
    input  wire [1:0]  estimator_tail_valid
);

    localparam [2:0] FREE = 3'd0;
    localparam [2:0] FILLING = 3'd1;

    localparam [2:0] PHASE_IDLE = 3'd0;
    localparam [2:0] PHASE_PREPARE = 3'd1;
    localparam [2:0] PHASE_ESTIMATE = 3'd2;
    localparam [2:0] PHASE_TURN = 3'd3;
    localparam [2:0] PHASE_CANCEL = 3'd4;

    localparam [10:0] LANE_STEP = LANES;

    function [7:0] segments_of;
        input [10:0] length;
        reg   [11:0] rounded;
        begin
            rounded = {1'b0, length} + 12'd7;
            segments_of = rounded[10:3];
        end
    endfunction

    function [7:0] smaller;
        input [8:0] a;
        input [7:0] b;
        begin
            smaller = (a < {1'b0, b}) ? a[7:0] : b;
        end
    endfunction

    // Previous values and the age of the pass
    reg [7:0] formed_before;
    reg [7:0] segment_before;
    reg [5:0] prepare_age;
    reg       estimator_started;

    // The estimator's position has no reset and holds no meaning before its first group
    initial estimator_started = 1'b0;

    always @(posedge clk) begin
        formed_before <= feeder_formed;
        segment_before <= feeder_segment_p;
        if (prepare) begin
            prepare_age <= 6'd1;
        end else if (prepare_age != 6'd63) begin
            prepare_age <= prepare_age + 6'd1;
        end
        if (est_strobe) begin
            estimator_started <= 1'b1;
        end
    end

    // Records of slots that hold a burst or run the pass
    wire [2:0] records_agree;

    genvar slot;
    generate
        for (slot = 0; slot < 3; slot = slot + 1) begin : g_slot
            wire [2:0] state = manager_slot_state[3*slot +: 3];
            wire       idle = (state == FREE || state == FILLING) && !(manager_pass_active && pass_slot == slot);

            wire [7:0] segments = segments_of(manager_slot_length[11*slot +: 11]);

            assign records_agree[slot] = idle || manager_slot_segments[8*slot +: 8] == segments;
        end
    endgenerate

    // Pass schedule
    wire estimate = manager_phase == PHASE_ESTIMATE;
    wire turn = manager_phase == PHASE_TURN;
    wire [11:0] next_reach = {1'b0, manager_next_position} + {1'b0, LANE_STEP};
    wire [13:0] next_stated = LANES * manager_next_group;
    wire [13:0] last_stated = LANES * (manager_next_group - 11'd2);

    // These hold in reset as well, so that no state kept through a reset escapes them
    always @(*) begin
        if (!$initstate) begin
            assert (manager_phase <= PHASE_CANCEL);
            assert (manager_pass_active == (manager_phase != PHASE_IDLE));
            if (manager_phase == PHASE_IDLE) begin
                assert (!prepare);
            end
            if (manager_phase == PHASE_PREPARE) begin
                assert (manager_countdown <= 6'd6);
                assert (!pass_cancel && prepare_tracks);
                assert (manager_next_group == 11'd0 && manager_next_position == 11'd0);
                assert (manager_next_ends == (LANE_STEP >= pass_length));
                assert (prepare == (manager_countdown == 6'd6));
                assert (!issue_valid);
            end
            if (estimate) begin
                assert (!pass_cancel);
                assert (prepare == (manager_next_group == 11'd1 && !prepare_tracks));
                assert (issue_valid && !issue_last);
                assert (issue_group == manager_next_group - 11'd1);
                assert (issue_first == (manager_next_group == 11'd1));
                assert (manager_next_group != 11'd0);
                assert (next_stated[13:11] == 3'd0 && next_stated[10:0] == manager_next_position);
                assert (manager_next_position < pass_length);
                assert (manager_next_ends == (next_reach >= {1'b0, pass_length}));
            end
            if (turn) begin
                assert (manager_countdown <= 6'd59);
                assert (manager_next_group == 11'd0 && manager_next_position == 11'd0);
                assert (manager_next_ends == (LANE_STEP >= pass_length));
                assert (pass_cancel == (manager_countdown < 6'd7));
                assert (manager_countdown >= 6'd7 || prepare_tracks);
                assert (prepare == (manager_countdown == 6'd6
                                    || (manager_countdown == 6'd59 && issue_first && !prepare_tracks)));
                assert (issue_valid == (manager_countdown == 6'd59));
                assert (!issue_valid || issue_last);
            end
            if (manager_phase == PHASE_CANCEL) begin
                assert (pass_cancel && prepare_tracks && !prepare);
                assert (manager_next_group != 11'd0);
                assert (next_stated[13:11] == 3'd0 && next_stated[10:0] == manager_next_position);
                assert (manager_next_position < pass_length);
                assert (manager_next_ends == (next_reach >= {1'b0, pass_length}));
                assert (!issue_valid || issue_group == manager_next_group - 11'd1);
                assert (!issue_valid || issue_first == (manager_next_group == 11'd1));
                assert (!issue_valid || !issue_last);
            end
            if (manager_phase != PHASE_IDLE) begin
                assert (pass_segments == segments_of(pass_length));
            end
            assert (records_agree == 3'b111);

            // The age order has no two slots older than each other and no cycle
            assert (!(manager_older[1] && manager_older[3]) && !(manager_older[2] && manager_older[6])
                    && !(manager_older[5] && manager_older[7]));
            assert (!(manager_older[1] && manager_older[5] && manager_older[6])
                    && !(manager_older[2] && manager_older[7] && manager_older[3]));
        end
    end

    // Track reads
    wire tracked_estimate = feeder_track_on && !pass_cancel && !prepare;
    wire [8:0] formed_reach = {1'b0, feeder_formed} + 9'd6;
    wire [8:0] segment_reach = {1'b0, feeder_segment_p} + 9'd2;

    always @(*) begin
        if (!$initstate) begin
            if (!prepare) begin
                assert (feeder_track_on == prepare_tracks);
            end
            assert (!feeder_fetch_rd || feeder_track_on);
            assert ({1'b0, feeder_landed} + feeder_fetch_rd + feeder_fetch_valid_1 + feeder_fetch_valid_2
                    == {1'b0, feeder_fetch_next});
            assert (feeder_formed <= feeder_landed);
            assert ({1'b0, feeder_fetch_next} <= formed_reach);
            if (tracked_estimate) begin
                assert ({1'b0, feeder_formed} <= segment_reach);
                assert (feeder_fetch_next <= pass_segments || feeder_fetch_next == 8'd1);
                assert (feeder_formed <= pass_segments);
                if (manager_phase == PHASE_PREPARE) begin
                    assert (feeder_segment_p == 8'd0);
                    assert (prepare_age == 6'd6 - manager_countdown);
                end
                if (estimate && manager_next_group == 11'd1) begin
                    assert (feeder_segment_p == 8'd0);
                    assert (prepare_age == 6'd7);
                end
                if (estimate && manager_next_group != 11'd1) begin
                    assert (last_stated[13:11] == 3'd0 && last_stated[10:0] == feeder_position_p);
                    assert (feeder_segment_p == feeder_position_p[10:3]);
                end
                if (turn && manager_countdown != 6'd59) begin
                    assert (feeder_position_p < pass_length || feeder_position_p == 11'd0);
                    assert ({1'b0, feeder_position_p} + {1'b0, LANE_STEP} >= {1'b0, pass_length});
                    assert (feeder_segment_p == feeder_position_p[10:3]);
                end
                if (turn && manager_countdown == 6'd59 && !issue_first) begin
                    assert (feeder_position_p + LANE_STEP == LANES * issue_group);
                    assert (feeder_segment_p == feeder_position_p[10:3]);
                end
                // Once the first reads are in, the ring is read one segment each time a gain is formed, and
                // a gain is formed each time the issued groups enter a segment
                if (prepare_age >= 6'd9) begin
                    assert (feeder_formed == smaller(segment_reach, pass_segments)
                            || (feeder_formed == feeder_segment_p + 8'd1 && feeder_formed < pass_segments
                                && segment_before == feeder_segment_p - 8'd1));
                    assert (feeder_fetch_next == smaller(formed_reach, pass_segments)
                            || (pass_segments == 8'd0 && feeder_fetch_next == 8'd1)
                            || (feeder_fetch_next == feeder_formed + 8'd5 && feeder_fetch_next < pass_segments
                                && formed_before == feeder_formed - 8'd1));
                end
            end
        end
    end

    // Estimator
    wire [3:0] following_top = {1'b0, estimator_position[2:0]} + LANES - 1;
    wire quiet_pipeline = estimator_read_slot == 3'd0 && !estimator_pending && !estimator_operand_valid
                          && !estimator_product_valid && !estimator_round_valid;
    wire quiet_estimator = quiet_pipeline && estimator_head_valid == 2'b00 && estimator_tail_valid == 2'b00;
    wire quiet = quiet_estimator && feeder_est_valid == 6'd0 && !(feeder_valid_p && !feeder_cancel_p)
                 && !(feeder_valid_a && !feeder_cancel_a) && !(feeder_valid_b && !feeder_cancel_b)
                 && !(feeder_valid_c && !feeder_cancel_c);
    wire [13:0] est_stated = LANES * est_group;

    always @(*) begin
        if (!$initstate) begin
            // Segment boundaries
            if (est_strobe && !est_first) begin
                assert (estimator_position == est_stated[10:0]);
            end
            if (estimator_started) begin
                assert (estimator_next_boundary == (following_top >= 4'd7));
                assert (estimator_next_straddle == (following_top > 4'd7));
            end
            if (est_strobe) begin
                assert (est_length == pass_length);
            end
            // Closes, gains and track writes of a pass are over before the turn's middle, and start only
            // after the first group has reached the estimator
            if (manager_phase == PHASE_IDLE || manager_phase == PHASE_PREPARE || manager_phase == PHASE_CANCEL
                || (turn && manager_countdown <= 6'd30)) begin
                assert (quiet);
            end
            if (estimate && manager_next_group <= 11'd10) begin
                assert (quiet_estimator);
            end

            // Write buffers and the fit
            assert (estimator_tail_valid[1] == 1'b0);
            assert ((estimator_tail_valid & ~estimator_head_valid) == 2'b00);
            assert (!estimator_fitting || estimator_busy);
            assert (estimator_busy || (quiet_pipeline && !estimator_fitting));
            if (estimator_fitting) begin
                assert (turn);
                assert (estimator_fit_step <= 6'd34);
                assert ({1'b0, manager_countdown} + {1'b0, estimator_fit_step} >= 7'd37);
                assert (quiet_pipeline);
                assert (!est_strobe);
            end
        end
    end

endmodule
