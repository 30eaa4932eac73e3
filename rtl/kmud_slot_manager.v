// Slot manager: burst states, the two soft and track sets, and the pass schedule.
//
// Each of the three sample slots holds one burst from its header to DONE. When no pass is running, the oldest
// burst that is READY with a set free, or waiting with its extrinsics complete, starts its estimation pass.
// Its cancellation pass always follows, with the first group issued T_TURN clocks after the last estimation
// group, and cancellation groups issue only while fewer groups are in flight than the LLR FIFO has entries.
// A group is issued at edge -3, which gives the feeder a clock for the coefficients and one for the addresses.
module kmud_slot_manager #(
    parameter LANES = 2
) (
    input  wire        clk,
    input  wire        reset_n,

    input  wire        fill_start,
    input  wire        fill_done,
    input  wire        fill_drop,
    input  wire [1:0]  fill_slot,
    input  wire [7:0]  burst_tag,
    input  wire [3:0]  burst_mod,
    input  wire [2:0]  burst_last_iteration,
    input  wire [15:0] burst_noise,
    input  wire [29:0] burst_seed,
    input  wire [9:0]  burst_pilot_period,
    input  wire [9:0]  burst_pilot_len,
    input  wire [23:0] burst_timeout,
    input  wire [15:0] burst_min_energy,
    input  wire [10:0] burst_length,
    input  wire        burst_truncated,
    output wire [2:0]  slot_free,

    output reg         prepare,
    output reg         prepare_tracks,
    output reg  [1:0]  pass_slot,
    output reg         pass_set,
    output reg         pass_cancel,
    output reg  [2:0]  pass_iteration,
    output reg         pass_final,
    output reg  [10:0] pass_length,
    output reg  [7:0]  pass_segments,
    output reg  [7:0]  pass_tag,
    output reg  [3:0]  pass_mod,
    output reg  [15:0] pass_noise,
    output reg  [29:0] pass_seed,
    output reg  [9:0]  pass_pilot_period,
    output reg  [9:0]  pass_pilot_len,
    output reg  [15:0] pass_min_energy,

    output reg         issue_valid,
    output reg         issue_first,
    output reg         issue_last,
    output reg  [10:0] issue_group,

    input  wire        llr_credit_return,
    output reg  [15:0] llr_span,

    output reg  [1:0]  set_waiting,
    output reg  [1:0]  set_wait_start,
    output wire [15:0] set_tag,
    output wire [5:0]  set_iter,
    output wire [21:0] set_length,
    output wire [7:0]  set_mod,
    output wire [19:0] set_pilot_period,
    output wire [19:0] set_pilot_len,
    output wire        set_b_older,
    input  wire [3:0]  user_done,

    output reg  [1:0]  done_valid,
    output reg  [1:0]  done_set,
    output reg  [15:0] done_tag,
    output reg  [7:0]  done_iterations,
    output reg  [1:0]  done_timed_out,
    output reg  [1:0]  done_truncated,
    output reg  [21:0] done_length,
    output reg  [15:0] done_segments,
    output reg  [63:0] done_clocks
);

    localparam [5:0] T_TURN = 6'd60;
    localparam [5:0] PREPARE = 6'd7;
    localparam [4:0] FIFO_ENTRIES = 5'd16;
    localparam [10:0] LANE_STEP = LANES;

    localparam [2:0] FREE      = 3'd0;
    localparam [2:0] FILLING   = 3'd1;
    localparam [2:0] READY     = 3'd2;
    localparam [2:0] ESTIMATE  = 3'd3;
    localparam [2:0] CANCEL    = 3'd4;
    localparam [2:0] WAIT      = 3'd5;

    localparam [2:0] PHASE_IDLE     = 3'd0;
    localparam [2:0] PHASE_PREPARE  = 3'd1;
    localparam [2:0] PHASE_ESTIMATE = 3'd2;
    localparam [2:0] PHASE_TURN     = 3'd3;
    localparam [2:0] PHASE_CANCEL   = 3'd4;

    // Burst records, written when the last sample is in
    reg [7:0]  slot_tag            [0:2];
    reg [3:0]  slot_mod            [0:2];
    reg [2:0]  slot_last_iteration [0:2];
    reg [15:0] slot_noise          [0:2];
    reg [29:0] slot_seed           [0:2];
    reg [9:0]  slot_pilot_period   [0:2];
    reg [9:0]  slot_pilot_len      [0:2];
    reg [23:0] slot_timeout        [0:2];
    reg [15:0] slot_min_energy     [0:2];
    reg [10:0] slot_length         [0:2];
    reg        slot_truncated      [0:2];
    reg [7:0]  slot_segments       [0:2];

    always @(posedge clk) begin
        if (fill_done) begin
            slot_tag[fill_slot] <= burst_tag;
            slot_mod[fill_slot] <= burst_mod;
            slot_last_iteration[fill_slot] <= burst_last_iteration;
            slot_noise[fill_slot] <= burst_noise;
            slot_seed[fill_slot] <= burst_seed;
            slot_pilot_period[fill_slot] <= burst_pilot_period;
            slot_pilot_len[fill_slot] <= burst_pilot_len;
            slot_timeout[fill_slot] <= burst_timeout;
            slot_min_energy[fill_slot] <= burst_min_energy;
            slot_length[fill_slot] <= burst_length;
            slot_truncated[fill_slot] <= burst_truncated;
            slot_segments[fill_slot] <= segments_of(burst_length);
        end
    end

    // Burst and set state
    reg [2:0]  slot_state [0:2];
    reg        slot_set   [0:2];
    reg [2:0]  slot_iter  [0:2];
    reg [31:0] slot_clocks [0:2];
    reg [2:0]  older [0:2];             // older[s][t]: slot s took its header before slot t
    reg [1:0]  set_busy;
    reg [1:0]  set_owner [0:1];
    reg [1:0]  set_user_done [0:1];
    reg [23:0] set_wait_count [0:1];

    assign slot_free[0] = slot_state[0] == FREE;
    assign slot_free[1] = slot_state[1] == FREE;
    assign slot_free[2] = slot_state[2] == FREE;

    wire [1:0] set_complete;
    assign set_complete[0] = &set_user_done[0];
    assign set_complete[1] = &set_user_done[1];

    // Regenerator view of each set
    assign set_tag = {slot_tag[set_owner[1]], slot_tag[set_owner[0]]};
    assign set_iter = {slot_iter[set_owner[1]], slot_iter[set_owner[0]]};
    assign set_length = {slot_length[set_owner[1]], slot_length[set_owner[0]]};
    assign set_mod = {slot_mod[set_owner[1]], slot_mod[set_owner[0]]};
    assign set_pilot_period = {slot_pilot_period[set_owner[1]], slot_pilot_period[set_owner[0]]};
    assign set_pilot_len = {slot_pilot_len[set_owner[1]], slot_pilot_len[set_owner[0]]};
    assign set_b_older = older[set_owner[1]][set_owner[0]];

    // Estimation candidates, oldest first
    reg       pass_active;
    reg [2:0] candidate;
    reg [2:0] pick;
    integer s;
    integer t;

    // A burst whose last sample is being written is a candidate already, so that its first read is at t + 4
    wire [2:0] arriving;
    assign arriving[0] = fill_done && fill_slot == 2'd0;
    assign arriving[1] = fill_done && fill_slot == 2'd1;
    assign arriving[2] = fill_done && fill_slot == 2'd2;

    always @(*) begin
        for (s = 0; s < 3; s = s + 1) begin
            candidate[s] = ((slot_state[s] == READY || arriving[s]) && set_busy != 2'b11)
                         || (slot_state[s] == WAIT && set_complete[slot_set[s]]);
        end
        for (s = 0; s < 3; s = s + 1) begin
            pick[s] = candidate[s];
            for (t = 0; t < 3; t = t + 1) begin
                if (t != s && candidate[t] && older[t][s]) begin
                    pick[s] = 1'b0;
                end
            end
        end
    end

    wire       start = !pass_active && candidate != 3'b000;
    wire [1:0] start_slot = pick[0] ? 2'd0 : (pick[1] ? 2'd1 : 2'd2);
    wire       start_arrival = arriving[start_slot];
    wire       start_new = slot_state[start_slot] == READY || start_arrival;
    wire       start_set = start_new ? set_busy[0] : slot_set[start_slot];
    wire [2:0] start_iter = start_new ? 3'd0 : slot_iter[start_slot] + 3'd1;

    // Burst record of the starting slot, straight from the intake for an arriving burst
    wire [10:0] start_length = start_arrival ? burst_length : slot_length[start_slot];
    wire [2:0]  start_last_iteration = start_arrival ? burst_last_iteration : slot_last_iteration[start_slot];
    wire        start_ends = LANE_STEP >= start_length;
    wire        start_ends_next = {LANE_STEP, 1'b0} >= {1'b0, start_length};

    // Group issue
    reg  [2:0]  phase;
    reg  [5:0]  countdown;
    reg  [10:0] next_position;
    reg  [10:0] next_group;
    reg  [4:0]  in_flight;
    reg  [15:0] pass_timer;

    wire        credit = in_flight < FIFO_ENTRIES;
    wire        issue_estimate = phase == PHASE_ESTIMATE || (phase == PHASE_PREPARE && countdown == 6'd0);
    wire        issue_cancel = (phase == PHASE_CANCEL || (phase == PHASE_TURN && countdown == 6'd0)) && credit;
    wire        issue_now = issue_estimate || issue_cancel;
    reg         next_ends;
    wire        issue_ends = next_ends;
    wire [11:0] position_after = {1'b0, next_position} + {LANE_STEP, 1'b0};
    wire        pass_end = issue_cancel && issue_ends;
    wire        pass_done = pass_end && pass_final;

    // Decoder time-out, counted while the extrinsics are incomplete. The comparison is registered and skips
    // the wait's first clock, so a burst is closed max(DECODER_TIMEOUT, 1) + 2 clocks after its wait began.
    reg [1:0] expired;
    reg [1:0] timed_out;

    always @(*) begin
        for (s = 0; s < 2; s = s + 1) begin
            timed_out[s] = expired[s] && set_waiting[s] && !set_complete[s];
        end
    end

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            expired <= 2'b00;
        end else begin
            for (s = 0; s < 2; s = s + 1) begin
                expired[s] <= set_waiting[s] && !set_wait_start[s] && set_wait_count[s] >= slot_timeout[set_owner[s]];
            end
        end
    end

    // Bursts that end in this clock, at most two because only set holders end
    wire       end_a_valid = pass_done || timed_out != 2'b00;
    wire [1:0] end_a_slot = pass_done ? pass_slot : (timed_out[0] ? set_owner[0] : set_owner[1]);
    wire       end_a_timed_out = !pass_done;
    wire       end_b_valid = pass_done ? timed_out != 2'b00 : timed_out == 2'b11;
    wire [1:0] end_b_slot = (pass_done && timed_out[0]) ? set_owner[0] : set_owner[1];
    wire       end_b_timed_out = 1'b1;
    wire       end_swap = end_b_valid && older[end_b_slot][end_a_slot];

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            for (s = 0; s < 3; s = s + 1) begin
                slot_state[s] <= FREE;
                slot_set[s] <= 1'b0;
                slot_iter[s] <= 3'd0;
                slot_clocks[s] <= 32'd0;
                older[s] <= 3'b000;
            end
            set_busy <= 2'b00;
            set_owner[0] <= 2'd0;
            set_owner[1] <= 2'd0;
            set_user_done[0] <= 2'b00;
            set_user_done[1] <= 2'b00;
            set_wait_count[0] <= 24'd0;
            set_wait_count[1] <= 24'd0;
            set_waiting <= 2'b00;
            set_wait_start <= 2'b00;
            pass_active <= 1'b0;
            prepare <= 1'b0;
            prepare_tracks <= 1'b0;
            pass_slot <= 2'd0;
            pass_set <= 1'b0;
            pass_cancel <= 1'b0;
            pass_iteration <= 3'd0;
            pass_final <= 1'b0;
            phase <= PHASE_IDLE;
            countdown <= 6'd0;
            next_position <= 11'd0;
            next_ends <= 1'b0;
            next_group <= 11'd0;
            in_flight <= 5'd0;
            pass_timer <= 16'd0;
            llr_span <= 16'd0;
            issue_valid <= 1'b0;
            issue_first <= 1'b0;
            issue_last <= 1'b0;
            issue_group <= 11'd0;
            done_valid <= 2'b00;
        end else begin
            prepare <= 1'b0;
            set_wait_start <= 2'b00;
            issue_valid <= 1'b0;
            done_valid <= 2'b00;

            // Clocks since each header
            for (s = 0; s < 3; s = s + 1) begin
                if (slot_state[s] != FREE && slot_clocks[s] != 32'hFFFFFFFF) begin
                    slot_clocks[s] <= slot_clocks[s] + 32'd1;
                end
            end

            // Intake
            if (fill_start) begin
                slot_state[fill_slot] <= FILLING;
                // Counts from the header edge to the edge that registers the report
                slot_clocks[fill_slot] <= 32'd2;
                for (t = 0; t < 3; t = t + 1) begin
                    older[fill_slot][t] <= 1'b0;
                    if (t != fill_slot) begin
                        older[t][fill_slot] <= 1'b1;
                    end
                end
            end
            if (fill_done) begin
                slot_state[fill_slot] <= READY;
            end
            if (fill_drop) begin
                slot_state[fill_slot] <= FREE;
            end

            // Extrinsics and time-out
            for (s = 0; s < 2; s = s + 1) begin
                if (set_waiting[s]) begin
                    set_user_done[s] <= set_user_done[s] | user_done[2*s +: 2];
                    if (!set_complete[s] && set_wait_count[s] != 24'hFFFFFF) begin
                        set_wait_count[s] <= set_wait_count[s] + 24'd1;
                    end
                end
                if (timed_out[s]) begin
                    set_waiting[s] <= 1'b0;
                    set_busy[s] <= 1'b0;
                    slot_state[set_owner[s]] <= FREE;
                end
            end

            // Credit of the LLR FIFO
            in_flight <= in_flight + {4'd0, issue_cancel} - {4'd0, llr_credit_return};

            if (pass_timer != 16'hFFFF) begin
                pass_timer <= pass_timer + 16'd1;
            end

            // Start of an estimation pass
            if (start) begin
                pass_active <= 1'b1;
                slot_state[start_slot] <= ESTIMATE;
                slot_iter[start_slot] <= start_iter;
                slot_set[start_slot] <= start_set;
                set_busy[start_set] <= 1'b1;
                set_owner[start_set] <= start_slot;
                set_waiting[start_set] <= 1'b0;
                pass_slot <= start_slot;
                pass_set <= start_set;
                pass_cancel <= 1'b0;
                pass_iteration <= start_iter;
                pass_final <= start_iter == start_last_iteration;
                prepare <= 1'b1;
                prepare_tracks <= !start_new;

                // A new burst reads no tracks, so its first group issues at once
                if (start_new) begin
                    issue_valid <= 1'b1;
                    issue_first <= 1'b1;
                    issue_last <= start_ends;
                    issue_group <= 11'd0;
                    next_position <= start_ends ? 11'd0 : LANE_STEP;
                    next_ends <= start_ends ? start_ends : start_ends_next;
                    next_group <= start_ends ? 11'd0 : 11'd1;
                    pass_timer <= 16'd1;
                    phase <= start_ends ? PHASE_TURN : PHASE_ESTIMATE;
                    countdown <= T_TURN - 6'd1;
                end else begin
                    next_position <= 11'd0;
                    next_ends <= start_ends;
                    next_group <= 11'd0;
                    phase <= PHASE_PREPARE;
                    countdown <= PREPARE - 6'd1;
                end
            end

            if (phase == PHASE_PREPARE && countdown != 6'd0) begin
                countdown <= countdown - 6'd1;
            end

            // The cancellation pass reads the tracks that this estimation wrote
            if (phase == PHASE_TURN && countdown != 6'd0) begin
                countdown <= countdown - 6'd1;
                if (countdown == PREPARE) begin
                    prepare <= 1'b1;
                    prepare_tracks <= 1'b1;
                    pass_cancel <= 1'b1;
                end
            end

            if (issue_now) begin
                issue_valid <= 1'b1;
                issue_first <= next_position == 11'd0;
                issue_last <= issue_ends;
                issue_group <= next_group;
                next_position <= issue_ends ? 11'd0 : next_position + LANE_STEP;
                next_ends <= issue_ends ? LANE_STEP >= pass_length : position_after >= {1'b0, pass_length};
                next_group <= issue_ends ? 11'd0 : next_group + 11'd1;
                phase <= issue_cancel ? PHASE_CANCEL : PHASE_ESTIMATE;
                if (issue_estimate && next_position == 11'd0) begin
                    pass_timer <= 16'd1;
                end
                if (issue_cancel && next_position == 11'd0) begin
                    slot_state[pass_slot] <= CANCEL;
                end
            end

            // Last estimation group: the turn starts
            if (issue_estimate && issue_ends) begin
                phase <= PHASE_TURN;
                countdown <= T_TURN - 6'd1;
            end

            // Last cancellation group: the burst waits for the decoder or is done
            if (pass_end) begin
                pass_active <= 1'b0;
                phase <= PHASE_IDLE;
                llr_span <= pass_timer;
                if (pass_final) begin
                    slot_state[pass_slot] <= FREE;
                    set_busy[pass_set] <= 1'b0;
                end else begin
                    slot_state[pass_slot] <= WAIT;
                    set_waiting[pass_set] <= 1'b1;
                    set_wait_start[pass_set] <= 1'b1;
                    set_user_done[pass_set] <= 2'b00;
                    set_wait_count[pass_set] <= 24'd0;
                end
            end

            // Records of the bursts that end, the older one first
            if (end_a_valid) begin
                done_valid <= {end_b_valid, 1'b1};
                if (end_swap) begin
                    done_set <= {slot_set[end_a_slot], slot_set[end_b_slot]};
                    done_tag <= {slot_tag[end_a_slot], slot_tag[end_b_slot]};
                    done_iterations <= {1'b0, slot_iter[end_a_slot], 1'b0, slot_iter[end_b_slot]} + 8'h11;
                    done_timed_out <= {end_a_timed_out, end_b_timed_out};
                    done_truncated <= {slot_truncated[end_a_slot], slot_truncated[end_b_slot]};
                    done_length <= {slot_length[end_a_slot], slot_length[end_b_slot]};
                    done_segments <= {slot_segments[end_a_slot], slot_segments[end_b_slot]};
                    done_clocks <= {slot_clocks[end_a_slot], slot_clocks[end_b_slot]};
                end else begin
                    done_set <= {slot_set[end_b_slot], slot_set[end_a_slot]};
                    done_tag <= {slot_tag[end_b_slot], slot_tag[end_a_slot]};
                    done_iterations <= {1'b0, slot_iter[end_b_slot], 1'b0, slot_iter[end_a_slot]} + 8'h11;
                    done_timed_out <= {end_b_timed_out, end_a_timed_out};
                    done_truncated <= {slot_truncated[end_b_slot], slot_truncated[end_a_slot]};
                    done_length <= {slot_length[end_b_slot], slot_length[end_a_slot]};
                    done_segments <= {slot_segments[end_b_slot], slot_segments[end_a_slot]};
                    done_clocks <= {slot_clocks[end_b_slot], slot_clocks[end_a_slot]};
                end
            end
        end
    end

    function [7:0] segments_of;
        input [10:0] length;
        reg   [11:0] rounded;
        begin
            rounded = {1'b0, length} + 12'd7;
            segments_of = rounded[10:3];
        end
    endfunction

    // Pass context, held from the start of a pass to the start of the next
    always @(posedge clk) begin
        if (start && start_arrival) begin
            pass_length <= burst_length;
            pass_segments <= segments_of(burst_length);
            pass_tag <= burst_tag;
            pass_mod <= burst_mod;
            pass_noise <= burst_noise;
            pass_seed <= burst_seed;
            pass_pilot_period <= burst_pilot_period;
            pass_pilot_len <= burst_pilot_len;
            pass_min_energy <= burst_min_energy;
        end else if (start) begin
            pass_length <= slot_length[start_slot];
            pass_segments <= slot_segments[start_slot];
            pass_tag <= slot_tag[start_slot];
            pass_mod <= slot_mod[start_slot];
            pass_noise <= slot_noise[start_slot];
            pass_seed <= slot_seed[start_slot];
            pass_pilot_period <= slot_pilot_period[start_slot];
            pass_pilot_len <= slot_pilot_len[start_slot];
            pass_min_energy <= slot_min_energy[start_slot];
        end
    end

    // Checks of the schedule
    always @(posedge clk) begin
        if (reset_n) begin
            assert (!(issue_cancel && llr_credit_return && in_flight == 5'd0));
            assert (in_flight <= FIFO_ENTRIES);
            assert (!(start && start_new && set_busy == 2'b11));
        end
    end

endmodule
