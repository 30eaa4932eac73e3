// The slot manager, feeder and estimator with the top's track grants, every other input free
module track_grant #(
    parameter LANES = 1,
    parameter USER = 1
) (
    input  wire                clk,
    input  wire                reset_n,
    input  wire                scan_en,

    input  wire                fill_start,
    input  wire                fill_done,
    input  wire                fill_drop,
    input  wire [1:0]          fill_slot,
    input  wire [7:0]          burst_tag,
    input  wire [3:0]          burst_mod,
    input  wire [2:0]          burst_last_iteration,
    input  wire [15:0]         burst_noise,
    input  wire [29:0]         burst_seed,
    input  wire [9:0]          burst_pilot_period,
    input  wire [9:0]          burst_pilot_len,
    input  wire [23:0]         burst_timeout,
    input  wire [15:0]         burst_min_energy,
    input  wire [10:0]         burst_length,
    input  wire                burst_truncated,
    input  wire                llr_credit_return,
    input  wire [3:0]          user_done,

    input  wire [383:0]        sample_rd_data,
    input  wire [511:0]        soft_rd_data,
    input  wire [127:0]        track_rd_data,
    input  wire [72*LANES-1:0] est_z,
    input  wire [26*LANES-1:0] est_q
);

    // Slot manager
    wire        prepare;
    wire        prepare_tracks;
    wire [1:0]  pass_slot;
    wire        pass_set;
    wire        pass_cancel;
    wire [2:0]  pass_iteration;
    wire        pass_final;
    wire [10:0] pass_length;
    wire [7:0]  pass_segments;
    wire [7:0]  pass_tag;
    wire [3:0]  pass_mod;
    wire [15:0] pass_noise;
    wire [29:0] pass_seed;
    wire [9:0]  pass_pilot_period;
    wire [9:0]  pass_pilot_len;
    wire [15:0] pass_min_energy;
    wire        issue_valid;
    wire        issue_first;
    wire        issue_last;
    wire [10:0] issue_group;

    kmud_slot_manager #(
        .LANES (LANES)
    ) u_slot_manager (
        .clk                  (clk),
        .reset_n              (reset_n),
        .fill_start           (fill_start),
        .fill_done            (fill_done),
        .fill_drop            (fill_drop),
        .fill_slot            (fill_slot),
        .burst_tag            (burst_tag),
        .burst_mod            (burst_mod),
        .burst_last_iteration (burst_last_iteration),
        .burst_noise          (burst_noise),
        .burst_seed           (burst_seed),
        .burst_pilot_period   (burst_pilot_period),
        .burst_pilot_len      (burst_pilot_len),
        .burst_timeout        (burst_timeout),
        .burst_min_energy     (burst_min_energy),
        .burst_length         (burst_length),
        .burst_truncated      (burst_truncated),
        .slot_free            (),
        .prepare              (prepare),
        .prepare_tracks       (prepare_tracks),
        .pass_slot            (pass_slot),
        .pass_set             (pass_set),
        .pass_cancel          (pass_cancel),
        .pass_iteration       (pass_iteration),
        .pass_final           (pass_final),
        .pass_length          (pass_length),
        .pass_segments        (pass_segments),
        .pass_tag             (pass_tag),
        .pass_mod             (pass_mod),
        .pass_noise           (pass_noise),
        .pass_seed            (pass_seed),
        .pass_pilot_period    (pass_pilot_period),
        .pass_pilot_len       (pass_pilot_len),
        .pass_min_energy      (pass_min_energy),
        .issue_valid          (issue_valid),
        .issue_first          (issue_first),
        .issue_last           (issue_last),
        .issue_group          (issue_group),
        .llr_credit_return    (llr_credit_return),
        .llr_span             (),
        .set_waiting          (),
        .set_wait_start       (),
        .set_tag              (),
        .set_iter             (),
        .set_length           (),
        .set_mod              (),
        .set_pilot_period     (),
        .set_pilot_len        (),
        .set_b_older          (),
        .user_done            (user_done),
        .done_valid           (),
        .done_set             (),
        .done_tag             (),
        .done_iterations      (),
        .done_timed_out       (),
        .done_truncated       (),
        .done_length          (),
        .done_segments        (),
        .done_clocks          ()
    );

    // Feeder
    wire [1:0]   track_rd_en;
    wire         track_rd_set;
    wire [1:0]   track_wr_req;
    wire [1:0]   track_wr_grant;
    wire [15:0]  track_wr_addr;
    wire [63:0]  track_wr_data;
    wire         track_wr_set;
    wire [127:0] fit_gbar;
    wire [95:0]  fit_dphi;
    wire [95:0]  fit_phiref;
    wire         est_strobe;
    wire         est_first;
    wire         est_last;
    wire [10:0]  est_group;
    wire         est_set;
    wire [10:0]  est_length;
    wire [15:0]  est_min_energy;

    kmud_feeder #(
        .LANES (LANES)
    ) u_feeder (
        .clk               (clk),
        .reset_n           (reset_n),
        .scan_en           (scan_en),
        .prepare           (prepare),
        .prepare_tracks    (prepare_tracks),
        .pass_slot         (pass_slot),
        .pass_set          (pass_set),
        .pass_cancel       (pass_cancel),
        .pass_iteration    (pass_iteration),
        .pass_final        (pass_final),
        .pass_length       (pass_length),
        .pass_segments     (pass_segments),
        .pass_tag          (pass_tag),
        .pass_mod          (pass_mod),
        .pass_noise        (pass_noise),
        .pass_seed         (pass_seed),
        .pass_pilot_period (pass_pilot_period),
        .pass_pilot_len    (pass_pilot_len),
        .pass_min_energy   (pass_min_energy),
        .issue_valid       (issue_valid),
        .issue_first       (issue_first),
        .issue_last        (issue_last),
        .issue_group       (issue_group),
        .sample_rd_en      (),
        .sample_rd_slot    (),
        .sample_rd_addr    (),
        .sample_rd_data    (sample_rd_data),
        .soft_rd_en        (),
        .soft_rd_set       (),
        .soft_rd_addr      (),
        .soft_rd_data      (soft_rd_data),
        .track_rd_en       (track_rd_en),
        .track_rd_set      (track_rd_set),
        .track_rd_addr     (),
        .track_rd_data     (track_rd_data),
        .track_wr_req      (track_wr_req),
        .track_wr_grant    (track_wr_grant),
        .track_wr_addr     (track_wr_addr),
        .track_wr_data     (track_wr_data),
        .track_wr_set      (track_wr_set),
        .fit_gbar          (fit_gbar),
        .fit_dphi          (fit_dphi),
        .fit_phiref        (fit_phiref),
        .coef_zero         (),
        .coef_pos          (),
        .coef_track        (),
        .coef_gbar         (),
        .coef_dphi         (),
        .coef_theta        (),
        .data_sample       (),
        .data_mean         (),
        .data_var          (),
        .ctl_valid         (),
        .ctl_cancel        (),
        .ctl_llr_valid     (),
        .ctl_in_burst      (),
        .ctl_mod           (),
        .ctl_noise         (),
        .est_strobe        (est_strobe),
        .est_first         (est_first),
        .est_last          (est_last),
        .est_group         (est_group),
        .est_set           (est_set),
        .est_length        (est_length),
        .est_min_energy    (est_min_energy),
        .beat_valid        (),
        .beat_first        (),
        .beat_last         (),
        .beat_tag          (),
        .beat_iteration    (),
        .beat_final        (),
        .beat_slot_valid   ()
    );

    // Estimator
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
        .track_wr_req   (track_wr_req),
        .track_wr_addr  (track_wr_addr),
        .track_wr_data  (track_wr_data),
        .track_wr_set   (track_wr_set),
        .track_wr_grant (track_wr_grant),
        .fit_gbar       (fit_gbar),
        .fit_dphi       (fit_dphi),
        .fit_phiref     (fit_phiref),
        .fit_count      (),
        .fit_done       (),
        .fit_done_set   ()
    );

    // Grants as in the top (the make rule checks these two lines against it)
    assign track_wr_grant[0] = ~(track_rd_en[0] & (track_rd_set == track_wr_set));
    assign track_wr_grant[1] = ~(track_rd_en[1] & (track_rd_set == track_wr_set));

`ifdef INDUCTION
    // Invariants for the unbounded proof, tied to the units' registers by the proof script
    track_grant_induction #(
        .LANES (LANES)
    ) u_induction (
        .clk            (clk),
        .reset_n        (reset_n),
        .prepare        (prepare),
        .prepare_tracks (prepare_tracks),
        .pass_slot      (pass_slot),
        .pass_cancel    (pass_cancel),
        .pass_length    (pass_length),
        .pass_segments  (pass_segments),
        .issue_valid    (issue_valid),
        .issue_first    (issue_first),
        .issue_last     (issue_last),
        .issue_group    (issue_group),
        .est_strobe     (est_strobe),
        .est_first      (est_first),
        .est_group      (est_group),
        .est_length     (est_length)
    );
`endif

    // The first step is in reset
    always @(*) if ($initstate) assume (!reset_n);

    // The mutant pops user 1's buffer whenever it holds an entry, so it changes nothing if no entry waits.
    // USER 0 asks the same of user 0, whose writes are refused at two and three lanes.
    always @(*) begin
        if (!$initstate && reset_n) begin
            assert (!track_wr_req[USER] || track_wr_grant[USER]);
        end
    end

    // A write of user 1 in an estimation pass that has read tracks of its set
    reg tracks_read;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            tracks_read <= 1'b0;
        end else if (prepare) begin
            tracks_read <= 1'b0;
        end else if (track_rd_en[1]) begin
            tracks_read <= 1'b1;
        end
    end

    always @(*) begin
        if (!$initstate && reset_n) begin
            cover (tracks_read && !pass_cancel && track_rd_set == track_wr_set && track_wr_req[1] && track_wr_grant[1]);
        end
    end

endmodule
