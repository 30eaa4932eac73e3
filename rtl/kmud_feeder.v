// Memory feeder: turns each issued group into macro reads and the lanes' inputs.
//
// A group arrives from the slot manager at edge -3. At edge -2 we register each lane's coefficient inputs with
// the group's positions, pilots and PRBS states, and at edge -1 the sample and soft read addresses. Track words
// are read ahead of the groups into a ring, and a smoother forms each segment's weighted gain once, keeping
// the current and the next segment's. The read data are selected and the pilots substituted between the
// capture banks (edge 1) and the lanes' transport register (edge 2), and the estimator's and the LLR beat's
// control follow the group to edges 7 and 10.
module kmud_feeder #(
    parameter LANES = 2
) (
    input  wire                clk,
    input  wire                reset_n,
    input  wire                scan_en,

    input  wire                prepare,
    input  wire                prepare_tracks,
    input  wire [1:0]          pass_slot,
    input  wire                pass_set,
    input  wire                pass_cancel,
    input  wire [2:0]          pass_iteration,
    input  wire                pass_final,
    input  wire [10:0]         pass_length,
    input  wire [7:0]          pass_segments,
    input  wire [7:0]          pass_tag,
    input  wire [3:0]          pass_mod,
    input  wire [15:0]         pass_noise,
    input  wire [29:0]         pass_seed,
    input  wire [9:0]          pass_pilot_period,
    input  wire [9:0]          pass_pilot_len,
    input  wire [15:0]         pass_min_energy,

    input  wire                issue_valid,
    input  wire                issue_first,
    input  wire                issue_last,
    input  wire [10:0]         issue_group,

    output reg  [1:0]          sample_rd_en,
    output reg  [1:0]          sample_rd_slot,
    output reg  [17:0]         sample_rd_addr,
    input  wire [383:0]        sample_rd_data,

    output reg  [3:0]          soft_rd_en,
    output reg                 soft_rd_set,
    output reg  [17:0]         soft_rd_addr,
    input  wire [511:0]        soft_rd_data,

    output reg  [1:0]          track_rd_en,
    output wire                track_rd_set,
    output reg  [7:0]          track_rd_addr,
    input  wire [127:0]        track_rd_data,

    input  wire [1:0]          track_wr_req,
    input  wire [1:0]          track_wr_grant,
    input  wire [15:0]         track_wr_addr,
    input  wire [63:0]         track_wr_data,
    input  wire                track_wr_set,

    input  wire [127:0]        fit_gbar,
    input  wire [95:0]         fit_dphi,
    input  wire [95:0]         fit_phiref,

    output reg                 coef_zero,
    output reg  [LANES*3-1:0]  coef_pos,
    output reg  [LANES*64-1:0] coef_track,
    output reg  [63:0]         coef_gbar,
    output reg  [47:0]         coef_dphi,
    output reg  [LANES*48-1:0] coef_theta,

    output reg  [LANES*32-1:0] data_sample,
    output reg  [LANES*48-1:0] data_mean,
    output reg  [LANES*16-1:0] data_var,

    output wire                ctl_valid,
    output wire                ctl_cancel,
    output wire [LANES-1:0]    ctl_llr_valid,
    output wire [LANES-1:0]    ctl_in_burst,
    output wire [3:0]          ctl_mod,
    output wire [15:0]         ctl_noise,

    output wire                est_strobe,
    output wire                est_first,
    output wire                est_last,
    output wire [10:0]         est_group,
    output wire                est_set,
    output reg  [10:0]         est_length,
    output reg  [15:0]         est_min_energy,

    output wire                beat_valid,
    output wire                beat_first,
    output wire                beat_last,
    output reg  [7:0]          beat_tag,
    output reg  [2:0]          beat_iteration,
    output reg                 beat_final,
    output wire [LANES-1:0]    beat_slot_valid
);

    localparam [10:0] LANE_STEP = LANES;
    localparam [11:0] PILOT_PLUS = 12'h2D4;
    localparam [11:0] PILOT_MINUS = 12'hD2C;
    localparam [15:0] RESERVED = 16'h8000;

    integer j;
    integer x;
    integer i;

    // Group state, edges -2, -1, 0 and 1
    reg             first_p;
    reg             last_p;
    reg  [10:0]     group_p;
    reg             cancel_p;
    reg             first_iteration_p;
    reg  [1:0]      slot_p;
    reg             set_p;
    reg  [3:0]      mod_p;
    reg  [15:0]     noise_p;
    reg  [LANES-1:0] in_burst_p;
    reg  [LANES-1:0] pilot_p;

    reg             first_a;
    reg             last_a;
    reg  [10:0]     group_a;
    reg             cancel_a;
    reg             first_iteration_a;
    reg  [1:0]      slot_a;
    reg             set_a;
    reg  [3:0]      mod_a;
    reg  [15:0]     noise_a;
    reg  [LANES-1:0] in_burst_a;
    reg  [LANES-1:0] pilot_a;
    reg  [LANES-1:0] parity_a;
    reg  [LANES-1:0] half_a;
    reg  [LANES*4-1:0] pilot_bits_a;

    reg             first_b;
    reg             last_b;
    reg  [10:0]     group_b;
    reg             cancel_b;
    reg             first_iteration_b;
    reg  [1:0]      slot_b;
    reg             set_b;
    reg  [3:0]      mod_b;
    reg  [15:0]     noise_b;
    reg  [LANES-1:0] in_burst_b;
    reg  [LANES-1:0] pilot_b;
    reg  [LANES-1:0] parity_b;
    reg  [LANES-1:0] half_b;
    reg  [LANES*4-1:0] pilot_bits_b;

    reg             first_c;
    reg             last_c;
    reg  [10:0]     group_c;
    reg             cancel_c;
    reg             first_iteration_c;
    reg  [1:0]      slot_c;
    reg             set_c;
    reg  [3:0]      mod_c;
    reg  [15:0]     noise_c;
    reg  [LANES-1:0] in_burst_c;
    reg  [LANES-1:0] pilot_c;
    reg  [LANES-1:0] parity_c;
    reg  [LANES-1:0] half_c;
    reg  [LANES*4-1:0] pilot_bits_c;

    // Valid groups in each stage, on the free clock
    reg        valid_p;
    reg        valid_a;
    reg        valid_b;
    reg        valid_c;
    reg [7:2]  est_valid;
    reg [10:2] beat_valid_pipe;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            valid_p <= 1'b0;
            valid_a <= 1'b0;
            valid_b <= 1'b0;
            valid_c <= 1'b0;
            est_valid <= 6'd0;
            beat_valid_pipe <= 9'd0;
        end else begin
            valid_p <= issue_valid;
            valid_a <= valid_p;
            valid_b <= valid_a;
            valid_c <= valid_b;
            est_valid <= {est_valid[6:2], valid_c & ~cancel_c};
            beat_valid_pipe <= {beat_valid_pipe[9:2], valid_c & cancel_c};
        end
    end

    wire busy = prepare | issue_valid | valid_p | valid_a | valid_b | valid_c | (|est_valid) | (|beat_valid_pipe);
    wire gated_clk;

    kmud_clock_gate u_gate (
        .clk       (clk),
        .enable    (busy),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
    );

    // Pass-wide terms of the issued group
    wire        first_iteration = pass_iteration == 3'd0;
    wire        zero_coefficients = first_iteration & ~pass_cancel;
    wire [63:0] set_gbar = pass_set ? fit_gbar[127:64] : fit_gbar[63:0];
    wire [47:0] set_dphi = pass_set ? fit_dphi[95:48] : fit_dphi[47:0];
    wire [47:0] set_phiref = pass_set ? fit_phiref[95:48] : fit_phiref[47:0];
    wire [9:0]  pilot_step = mod_small(LANES, pass_pilot_period);

    // Per-lane accumulators, holding the last issued group. The pilot phase is kept one position ahead, so
    // that the pilot decision of a group is a single comparison.
    reg [LANES*11-1:0] position_p;
    reg [LANES*10-1:0] pilot_phase_next;
    reg [LANES*30-1:0] prbs_p;

    // Issue stage: the next value of each accumulator
    reg [LANES*11-1:0] position_i;
    reg [LANES*10-1:0] pilot_phase_i;
    reg [LANES*10-1:0] pilot_phase_after;
    reg [LANES*30-1:0] prbs_i;
    reg [LANES-1:0]    in_burst_i;
    reg [LANES-1:0]    pilot_i;
    reg [10:0]         wrapped;

    always @(*) begin
        for (j = 0; j < LANES; j = j + 1) begin
            position_i[11*j +: 11] = issue_first ? j : position_p[11*j +: 11] + LANE_STEP;
            in_burst_i[j] = position_i[11*j +: 11] < pass_length;

            pilot_phase_i[10*j +: 10] = issue_first ? mod_small(j, pass_pilot_period) : pilot_phase_next[10*j +: 10];
            pilot_i[j] = pilot_phase_i[10*j +: 10] < pass_pilot_len;
            wrapped = {1'b0, pilot_phase_i[10*j +: 10]} + {1'b0, pilot_step};
            if (wrapped >= {1'b0, pass_pilot_period}) begin
                wrapped = wrapped - {1'b0, pass_pilot_period};
            end
            pilot_phase_after[10*j +: 10] = wrapped[9:0];

            for (x = 0; x < 2; x = x + 1) begin
                prbs_i[30*j + 15*x +: 15] = issue_first ? prbs_advance(prbs_start(pass_seed[15*x +: 15]), 2*j)
                                                        : prbs_advance(prbs_p[30*j + 15*x +: 15], 2*LANES);
            end
        end
    end

    // Coefficient phase. Each accumulator keeps the next group's phase as a low half, a high half and the
    // carry between them that the high half has not taken yet, so every add in it is 12 bits wide. Only the
    // first group's phase is formed whole from the fit values, because they may settle just before it.
    reg [LANES*24-1:0] theta_low;
    reg [LANES*24-1:0] theta_high;
    reg [LANES*4-1:0]  theta_carry;
    reg [47:0]         theta_step;
    reg [LANES*48-1:0] theta_first;
    reg [LANES*28-1:0] second_low;
    reg [LANES*24-1:0] second_high;
    reg [LANES*48-1:0] theta_resolved;
    reg [47:0]         step_now;
    reg [2:0]          second_factor;
    reg [23:0]         term_1;
    reg [23:0]         term_2;
    reg [23:0]         term_4;
    reg [23:0]         phiref_inverse;

    always @(*) begin
        for (x = 0; x < 2; x = x + 1) begin
            step_now[24*x +: 24] = times_small(set_dphi[24*x +: 24], LANES);
        end
        for (j = 0; j < LANES; j = j + 1) begin
            for (x = 0; x < 2; x = x + 1) begin
                theta_first[48*j + 24*x +: 24] = times_small(set_dphi[24*x +: 24], j) - set_phiref[24*x +: 24];

                // Second group's phase in halves, the low half's carry left for later
                second_factor = j + LANES;
                term_1 = second_factor[0] ? set_dphi[24*x +: 24] : 24'd0;
                term_2 = second_factor[1] ? {set_dphi[24*x +: 23], 1'b0} : 24'd0;
                term_4 = second_factor[2] ? {set_dphi[24*x +: 22], 2'b00} : 24'd0;
                phiref_inverse = ~set_phiref[24*x +: 24];
                second_low[28*j + 14*x +: 14] = {2'b00, term_1[11:0]} + {2'b00, term_2[11:0]} + {2'b00, term_4[11:0]}
                                              + {2'b00, phiref_inverse[11:0]} + 14'd1;
                second_high[24*j + 12*x +: 12] = term_1[23:12] + term_2[23:12] + term_4[23:12] + phiref_inverse[23:12];

                theta_resolved[48*j + 24*x +: 24] = {theta_high[24*j + 12*x +: 12] + {10'd0, theta_carry[4*j + 2*x +: 2]},
                                                     theta_low[24*j + 12*x +: 12]};
            end
        end
    end

    always @(posedge gated_clk) begin
        if (issue_valid) begin
            if (issue_first) begin
                theta_step <= step_now;
            end
            for (j = 0; j < LANES; j = j + 1) begin
                for (x = 0; x < 2; x = x + 1) begin
                    if (issue_first) begin
                        theta_low[24*j + 12*x +: 12] <= second_low[28*j + 14*x +: 12];
                        theta_high[24*j + 12*x +: 12] <= second_high[24*j + 12*x +: 12];
                        theta_carry[4*j + 2*x +: 2] <= second_low[28*j + 14*x + 12 +: 2];
                    end else begin
                        {theta_carry[4*j + 2*x +: 2], theta_low[24*j + 12*x +: 12]} <= {2'b00, theta_low[24*j + 12*x +: 12]}
                                                                                    + {2'b00, theta_step[24*x +: 12]};
                        theta_high[24*j + 12*x +: 12] <= theta_high[24*j + 12*x +: 12] + theta_step[24*x + 12 +: 12]
                                                       + {10'd0, theta_carry[4*j + 2*x +: 2]};
                    end
                end
            end
        end
    end

    // Track ring: segment k of user x in entry 8x + (k mod 8). The ring is read up to six segments beyond the
    // next gain to be smoothed, one word a segment and user.
    reg        track_on;
    reg        track_snoop;
    reg        fetch_rd;
    reg [7:0]  fetch_next;
    reg [7:0]  landed;
    reg        fetch_valid_1;
    reg        fetch_valid_2;
    reg [2:0]  fetch_entry_1;
    reg [2:0]  fetch_entry_2;
    reg [31:0] ring [0:15];
    reg [15:0] snooped;

    // Smoothed gains: segment k of user x in entry 2x + (k mod 2), the current and the next segment
    reg [7:0]  formed;
    reg [7:0]  segment_p;
    reg [31:0] smoothed [0:3];

    wire [8:0] fetch_limit = {1'b0, formed} + 9'd6;
    wire       fetch_issue = track_on && !prepare && fetch_next < pass_segments && {1'b0, fetch_next} < fetch_limit;
    wire [8:0] formed_window = {1'b0, formed} + 9'd3;
    wire       window_landed = {1'b0, landed} >= formed_window || landed == pass_segments;
    wire [8:0] form_limit = {1'b0, segment_p} + 9'd2;
    wire       form = track_on && !prepare && formed < pass_segments && {1'b0, formed} < form_limit && window_landed;

    assign track_rd_set = pass_set;

    always @(*) begin
        track_rd_en = {fetch_rd, fetch_rd};
    end

    // A late estimator write to a word that has already been read replaces the ring entry. Only the
    // cancellation pass takes them, because an estimation pass must see the previous gains.
    reg [1:0] snoop_hit;

    always @(*) begin
        for (x = 0; x < 2; x = x + 1) begin
            snoop_hit[x] = track_snoop && track_wr_req[x] && track_wr_grant[x] && track_wr_set == pass_set
                        && track_wr_addr[8*x +: 8] < fetch_next
                        && {1'b0, track_wr_addr[8*x +: 8]} + 9'd8 > {1'b0, fetch_next};
        end
    end

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            track_on <= 1'b0;
            track_snoop <= 1'b0;
            fetch_rd <= 1'b0;
            track_rd_addr <= 8'd0;
            fetch_next <= 8'd0;
            landed <= 8'd0;
            fetch_valid_1 <= 1'b0;
            fetch_valid_2 <= 1'b0;
            fetch_entry_1 <= 3'd0;
            fetch_entry_2 <= 3'd0;
            snooped <= 16'd0;
            for (i = 0; i < 16; i = i + 1) begin
                ring[i] <= 32'd0;
            end
        end else begin
            fetch_entry_1 <= track_rd_addr[2:0];
            fetch_entry_2 <= fetch_entry_1;

            if (prepare) begin
                track_on <= prepare_tracks;
                track_snoop <= pass_cancel;
                fetch_rd <= prepare_tracks;
                track_rd_addr <= 8'd0;
                fetch_next <= {7'd0, prepare_tracks};
                landed <= 8'd0;
                fetch_valid_1 <= 1'b0;
                fetch_valid_2 <= 1'b0;
                snooped <= 16'd0;
            end else begin
                fetch_rd <= fetch_issue;
                fetch_valid_1 <= fetch_rd;
                fetch_valid_2 <= fetch_valid_1;
                if (fetch_issue) begin
                    track_rd_addr <= fetch_next;
                    fetch_next <= fetch_next + 8'd1;
                    snooped[fetch_next[2:0]] <= 1'b0;
                    snooped[8 + fetch_next[2:0]] <= 1'b0;
                end
                if (fetch_valid_2) begin
                    landed <= landed + 8'd1;
                    for (x = 0; x < 2; x = x + 1) begin
                        if (!snooped[8*x + fetch_entry_2]) begin
                            ring[8*x + fetch_entry_2] <= track_rd_data[(2*pass_set + x)*32 +: 32];
                        end
                    end
                end
                for (x = 0; x < 2; x = x + 1) begin
                    if (snoop_hit[x]) begin
                        ring[8*x + track_wr_addr[8*x +: 3]] <= track_wr_data[32*x +: 32];
                        snooped[8*x + track_wr_addr[8*x +: 3]] <= 1'b1;
                    end
                end
            end
        end
    end

    // Smoother: taps k-2 to k+2 of the next segment k, a reserved or missing neighbour counting as word k
    reg [31:0]        own_word [0:1];
    reg [31:0]        tap_word [0:9];
    reg [18:0]        sum_i [0:1];
    reg [18:0]        sum_q [0:1];
    reg [31:0]        smooth_word [0:1];
    reg [8:0]         tap_segment;

    always @(*) begin
        for (x = 0; x < 2; x = x + 1) begin
            own_word[x] = ring[8*x + formed[2:0]];
            for (i = 0; i < 5; i = i + 1) begin
                tap_segment = {1'b0, formed} + i[8:0] - 9'd2;
                tap_word[5*x + i] = ring[8*x + tap_segment[2:0]];
                if (tap_segment[8] || tap_segment[7:0] >= pass_segments || tap_word[5*x + i][15:0] == RESERVED) begin
                    tap_word[5*x + i] = own_word[x];
                end
            end
            sum_i[x] = once(tap_word[5*x][15:0]) + twice(tap_word[5*x + 1][15:0]) + twice(tap_word[5*x + 2][15:0])
                     + twice(tap_word[5*x + 3][15:0]) + once(tap_word[5*x + 4][15:0]) + 19'd4;
            sum_q[x] = once(tap_word[5*x][31:16]) + twice(tap_word[5*x + 1][31:16]) + twice(tap_word[5*x + 2][31:16])
                     + twice(tap_word[5*x + 3][31:16]) + once(tap_word[5*x + 4][31:16]) + 19'd4;
            smooth_word[x] = (own_word[x][15:0] == RESERVED) ? own_word[x] : {sum_q[x][18:3], sum_i[x][18:3]};
        end
    end

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            formed <= 8'd0;
            for (i = 0; i < 4; i = i + 1) begin
                smoothed[i] <= 32'd0;
            end
        end else if (prepare) begin
            formed <= 8'd0;
        end else if (form) begin
            formed <= formed + 8'd1;
            for (x = 0; x < 2; x = x + 1) begin
                smoothed[2*x + formed[0]] <= smooth_word[x];
            end
        end
    end

    // Coefficient inputs and accumulators, edge -2
    reg [LANES*64-1:0] track_i;

    always @(*) begin
        for (j = 0; j < LANES; j = j + 1) begin
            for (x = 0; x < 2; x = x + 1) begin
                track_i[64*j + 32*x +: 32] = (in_burst_i[j] && !zero_coefficients) ? smoothed[2*x + position_i[11*j + 3]]
                                                                                   : 32'd0;
            end
        end
    end

    always @(posedge gated_clk or negedge reset_n) begin
        if (!reset_n) begin
            coef_zero <= 1'b0;
            coef_pos <= {LANES*3{1'b0}};
            coef_track <= {LANES*64{1'b0}};
            coef_gbar <= 64'd0;
            coef_dphi <= 48'd0;
            coef_theta <= {LANES*48{1'b0}};
            position_p <= {LANES*11{1'b0}};
            pilot_phase_next <= {LANES*10{1'b0}};
            prbs_p <= {LANES*30{1'b0}};
            segment_p <= 8'd0;
        end else begin
            if (prepare) begin
                segment_p <= 8'd0;
            end
            if (issue_valid) begin
                coef_zero <= zero_coefficients;
                coef_gbar <= set_gbar;
                coef_dphi <= set_dphi;
                coef_theta <= issue_first ? theta_first : theta_resolved;
                coef_track <= track_i;
                position_p <= position_i;
                pilot_phase_next <= pilot_phase_after;
                prbs_p <= prbs_i;
                segment_p <= position_i[10:3];
                for (j = 0; j < LANES; j = j + 1) begin
                    coef_pos[3*j +: 3] <= position_i[11*j +: 3];
                end
            end
        end
    end

    // Every lane's smoothed gain is formed and still held when its group takes it
    always @(posedge clk) begin
        if (reset_n && issue_valid && !zero_coefficients) begin
            for (j = 0; j < LANES; j = j + 1) begin
                if (in_burst_i[j]) begin
                    assert (position_i[11*j + 3 +: 8] < formed);
                    assert ({1'b0, position_i[11*j + 3 +: 8]} + 9'd2 >= {1'b0, formed});
                end
            end
        end
    end

    // A track word is read before the estimator rewrites it, and a late write never meets a smoothed gain
    always @(posedge clk) begin
        if (reset_n && track_on && !prepare) begin
            for (x = 0; x < 2; x = x + 1) begin
                if (track_wr_req[x] && track_wr_grant[x] && track_wr_set == pass_set) begin
                    assert (track_snoop || track_wr_addr[8*x +: 8] < fetch_next);
                    assert (!track_snoop || formed == 8'd0 || track_wr_addr[8*x +: 8] > formed + 8'd1);
                end
            end
        end
    end

    // Read addresses and enables, edge -1
    wire [9:0] word_low = position_p[10:1];
    wire [9:0] word_high = word_low + 10'd1;
    reg  [1:0] sample_need;
    reg  [1:0] soft_need;

    always @(*) begin
        sample_need = 2'b00;
        soft_need = 2'b00;
        for (j = 0; j < LANES; j = j + 1) begin
            sample_need[position_p[11*j + 1]] = sample_need[position_p[11*j + 1]] | in_burst_p[j];
            soft_need[position_p[11*j + 1]] = soft_need[position_p[11*j + 1]] | (in_burst_p[j] & ~pilot_p[j]);
        end
    end

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            sample_rd_en <= 2'b00;
            sample_rd_slot <= 2'd0;
            sample_rd_addr <= 18'd0;
            soft_rd_en <= 4'b0000;
            soft_rd_set <= 1'b0;
            soft_rd_addr <= 18'd0;
        end else begin
            sample_rd_en <= valid_p ? sample_need : 2'b00;
            soft_rd_en <= (valid_p && !first_iteration_p) ? {soft_need, soft_need} : 4'b0000;
            if (valid_p) begin
                sample_rd_slot <= slot_p;
                soft_rd_set <= set_p;
                sample_rd_addr[8:0] <= word_low[0] ? word_high[9:1] : word_low[9:1];
                sample_rd_addr[17:9] <= word_low[0] ? word_low[9:1] : word_high[9:1];
                soft_rd_addr[8:0] <= word_low[0] ? word_high[9:1] : word_low[9:1];
                soft_rd_addr[17:9] <= word_low[0] ? word_low[9:1] : word_high[9:1];
            end
        end
    end

    // Pilot bits 2n and 2n + 1 of each user, from the state at position n
    reg  [LANES*4-1:0] pilot_bits_p;

    always @(*) begin
        for (j = 0; j < LANES; j = j + 1) begin
            for (x = 0; x < 2; x = x + 1) begin
                pilot_bits_p[4*j + 2*x] = prbs_p[30*j + 15*x + 14] ^ prbs_p[30*j + 15*x + 13];
                pilot_bits_p[4*j + 2*x + 1] = prbs_p[30*j + 15*x + 13] ^ prbs_p[30*j + 15*x + 12];
            end
        end
    end

    always @(posedge gated_clk or negedge reset_n) begin
        if (!reset_n) begin
            first_p <= 1'b0;
            last_p <= 1'b0;
            group_p <= 11'd0;
            cancel_p <= 1'b0;
            first_iteration_p <= 1'b0;
            slot_p <= 2'd0;
            set_p <= 1'b0;
            mod_p <= 4'd0;
            noise_p <= 16'd0;
            in_burst_p <= {LANES{1'b0}};
            pilot_p <= {LANES{1'b0}};
            first_a <= 1'b0;
            last_a <= 1'b0;
            group_a <= 11'd0;
            cancel_a <= 1'b0;
            first_iteration_a <= 1'b0;
            slot_a <= 2'd0;
            set_a <= 1'b0;
            mod_a <= 4'd0;
            noise_a <= 16'd0;
            in_burst_a <= {LANES{1'b0}};
            pilot_a <= {LANES{1'b0}};
            parity_a <= {LANES{1'b0}};
            half_a <= {LANES{1'b0}};
            pilot_bits_a <= {LANES*4{1'b0}};
            first_b <= 1'b0;
            last_b <= 1'b0;
            group_b <= 11'd0;
            cancel_b <= 1'b0;
            first_iteration_b <= 1'b0;
            slot_b <= 2'd0;
            set_b <= 1'b0;
            mod_b <= 4'd0;
            noise_b <= 16'd0;
            in_burst_b <= {LANES{1'b0}};
            pilot_b <= {LANES{1'b0}};
            parity_b <= {LANES{1'b0}};
            half_b <= {LANES{1'b0}};
            pilot_bits_b <= {LANES*4{1'b0}};
            first_c <= 1'b0;
            last_c <= 1'b0;
            group_c <= 11'd0;
            cancel_c <= 1'b0;
            first_iteration_c <= 1'b0;
            slot_c <= 2'd0;
            set_c <= 1'b0;
            mod_c <= 4'd0;
            noise_c <= 16'd0;
            in_burst_c <= {LANES{1'b0}};
            pilot_c <= {LANES{1'b0}};
            parity_c <= {LANES{1'b0}};
            half_c <= {LANES{1'b0}};
            pilot_bits_c <= {LANES*4{1'b0}};
        end else begin
            first_p <= issue_first;
            last_p <= issue_last;
            group_p <= issue_group;
            cancel_p <= pass_cancel;
            first_iteration_p <= first_iteration;
            slot_p <= pass_slot;
            set_p <= pass_set;
            mod_p <= pass_mod;
            noise_p <= pass_noise;
            in_burst_p <= issue_valid ? in_burst_i : {LANES{1'b0}};
            pilot_p <= pilot_i;

            first_a <= first_p;
            last_a <= last_p;
            group_a <= group_p;
            cancel_a <= cancel_p;
            first_iteration_a <= first_iteration_p;
            slot_a <= slot_p;
            set_a <= set_p;
            mod_a <= mod_p;
            noise_a <= noise_p;
            in_burst_a <= in_burst_p;
            pilot_a <= pilot_p;
            pilot_bits_a <= pilot_bits_p;
            for (j = 0; j < LANES; j = j + 1) begin
                parity_a[j] <= position_p[11*j + 1];
                half_a[j] <= position_p[11*j];
            end

            first_b <= first_a;
            last_b <= last_a;
            group_b <= group_a;
            cancel_b <= cancel_a;
            first_iteration_b <= first_iteration_a;
            slot_b <= slot_a;
            set_b <= set_a;
            mod_b <= mod_a;
            noise_b <= noise_a;
            in_burst_b <= in_burst_a;
            pilot_b <= pilot_a;
            parity_b <= parity_a;
            half_b <= half_a;
            pilot_bits_b <= pilot_bits_a;

            first_c <= first_b;
            last_c <= last_b;
            group_c <= group_b;
            cancel_c <= cancel_b;
            first_iteration_c <= first_iteration_b;
            slot_c <= slot_b;
            set_c <= set_b;
            mod_c <= mod_b;
            noise_c <= noise_b;
            in_burst_c <= in_burst_b;
            pilot_c <= pilot_b;
            parity_c <= parity_b;
            half_c <= half_b;
            pilot_bits_c <= pilot_bits_b;
        end
    end

    // Lane control, edge 1
    assign ctl_valid = valid_c;
    assign ctl_cancel = cancel_c;
    assign ctl_llr_valid = in_burst_c & ~pilot_c;
    assign ctl_in_burst = in_burst_c;
    assign ctl_mod = mod_c;
    assign ctl_noise = noise_c;

    // Selection and substitution between the capture banks and the lanes' transport register
    reg [63:0] sample_word;
    reg [63:0] soft_word;
    reg [31:0] soft_entry;

    always @(*) begin
        for (j = 0; j < LANES; j = j + 1) begin
            sample_word = sample_rd_data[(2*slot_c + parity_c[j])*64 +: 64];
            data_sample[32*j +: 32] = !in_burst_c[j] ? 32'd0 : (half_c[j] ? sample_word[63:32] : sample_word[31:0]);
            for (x = 0; x < 2; x = x + 1) begin
                soft_word = soft_rd_data[(4*set_c + 2*x + parity_c[j])*64 +: 64];
                soft_entry = half_c[j] ? soft_word[63:32] : soft_word[31:0];
                if (!in_burst_c[j]) begin
                    data_mean[48*j + 24*x +: 24] = 24'd0;
                    data_var[16*j + 8*x +: 8] = 8'd0;
                end else if (pilot_c[j]) begin
                    data_mean[48*j + 24*x +: 24] = {pilot_bits_c[4*j + 2*x + 1] ? PILOT_MINUS : PILOT_PLUS,
                                                    pilot_bits_c[4*j + 2*x] ? PILOT_MINUS : PILOT_PLUS};
                    data_var[16*j + 8*x +: 8] = 8'd0;
                end else if (first_iteration_c) begin
                    data_mean[48*j + 24*x +: 24] = 24'd0;
                    data_var[16*j + 8*x +: 8] = 8'd128;
                end else begin
                    data_mean[48*j + 24*x +: 24] = soft_entry[23:0];
                    data_var[16*j + 8*x +: 8] = soft_entry[31:24];
                end
            end
        end
    end

    // Estimator control to edge 7, beat control to edge 10
    reg [7:2]       est_first_pipe;
    reg [7:2]       est_last_pipe;
    reg [7:2]       est_set_pipe;
    reg [10:0]      est_group_pipe [2:7];
    reg [10:2]      beat_first_pipe;
    reg [10:2]      beat_last_pipe;
    reg [LANES-1:0] beat_slot_pipe [2:10];
    integer e;

    always @(posedge gated_clk) begin
        est_first_pipe <= {est_first_pipe[6:2], first_c};
        est_last_pipe <= {est_last_pipe[6:2], last_c};
        est_set_pipe <= {est_set_pipe[6:2], set_c};
        est_group_pipe[2] <= group_c;
        for (e = 3; e <= 7; e = e + 1) begin
            est_group_pipe[e] <= est_group_pipe[e - 1];
        end
        beat_first_pipe <= {beat_first_pipe[9:2], first_c};
        beat_last_pipe <= {beat_last_pipe[9:2], last_c};
        beat_slot_pipe[2] <= in_burst_c & ~pilot_c;
        for (e = 3; e <= 10; e = e + 1) begin
            beat_slot_pipe[e] <= beat_slot_pipe[e - 1];
        end

        // Burst values of the pass, taken with its first group
        if (est_valid[6] && est_first_pipe[6]) begin
            est_length <= pass_length;
            est_min_energy <= pass_min_energy;
        end
        if (issue_valid && issue_first && pass_cancel) begin
            beat_tag <= pass_tag;
            beat_iteration <= pass_iteration;
            beat_final <= pass_final;
        end
    end

    assign est_strobe = est_valid[7];
    assign est_first = est_first_pipe[7];
    assign est_last = est_last_pipe[7];
    assign est_group = est_group_pipe[7];
    assign est_set = est_set_pipe[7];

    assign beat_valid = beat_valid_pipe[10];
    assign beat_first = beat_first_pipe[10];
    assign beat_last = beat_last_pipe[10];
    assign beat_slot_valid = beat_slot_pipe[10];

    function [9:0] mod_small;
        input [1:0] value;
        input [9:0] period;
        reg   [9:0] rest;
        integer     i;
        begin
            rest = {8'd0, value};
            for (i = 0; i < 3; i = i + 1) begin
                if (rest >= period) begin
                    rest = rest - period;
                end
            end
            mod_small = rest;
        end
    endfunction

    function [23:0] times_small;
        input [23:0] value;
        input [2:0]  factor;
        begin
            times_small = (factor[0] ? value : 24'd0) + (factor[1] ? {value[22:0], 1'b0} : 24'd0)
                        + (factor[2] ? {value[21:0], 2'b00} : 24'd0);
        end
    endfunction

    // Smoothing taps, sign-extended to the 19 bits that hold the weighted sum
    function [18:0] once;
        input [15:0] value;
        begin
            once = {{3{value[15]}}, value};
        end
    endfunction

    function [18:0] twice;
        input [15:0] value;
        begin
            twice = {{2{value[15]}}, value, 1'b0};
        end
    endfunction

    // A seed of 0 starts the sequence from 1
    function [14:0] prbs_start;
        input [14:0] seed;
        begin
            prbs_start = (seed == 15'd0) ? 15'd1 : seed;
        end
    endfunction

    function [14:0] prbs_advance;
        input [14:0] state;
        input [3:0]  steps;
        reg   [14:0] s;
        integer      i;
        begin
            s = state;
            for (i = 0; i < 6; i = i + 1) begin
                if (i < steps) begin
                    s = {s[13:0], s[14] ^ s[13]};
                end
            end
            prbs_advance = s;
        end
    endfunction

endmodule
