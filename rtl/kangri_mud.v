// Kangri-MUD top: units, memories, reset synchronisers and the crossings between clk and hclk
module kangri_mud #(
    parameter LANES = 1
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         hclk,
    input  wire         hresetn,

    input  wire [31:0]  smp_tdata,
    input  wire         smp_tuser,
    input  wire         smp_tvalid,
    input  wire         smp_tlast,
    output wire         smp_tready,

    output wire [127:0] llr_tdata,
    output wire [14:0]  llr_tuser,
    output wire         llr_tvalid,
    output wire         llr_tlast,
    input  wire         llr_tready,

    input  wire [127:0] ext_tdata,
    input  wire [13:0]  ext_tuser,
    input  wire         ext_tvalid,
    input  wire         ext_tlast,
    output wire         ext_tready,

    input  wire         ahb_hsel,
    input  wire [11:0]  ahb_haddr,
    input  wire [1:0]   ahb_htrans,
    input  wire         ahb_hwrite,
    input  wire [2:0]   ahb_hsize,
    input  wire [31:0]  ahb_hwdata,
    input  wire         ahb_hready,
    output wire [31:0]  ahb_hrdata,
    output wire         ahb_hreadyout,
    output wire         ahb_hresp,
    output wire         ahb_irq,

    output wire         rpt_valid,
    output wire         rpt_last,
    output wire [31:0]  rpt_data,

    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [11:0]  scan_in,
    output wire [11:0]  scan_out
);

    // Chains are stitched after synthesis
    assign scan_out = 12'd0;

    // Resets.
    // The toggles on each side take a reset that either reset port asserts, so that both ends of every
    // handshake are held together. The detector's own logic takes rst_n alone and the registers hresetn alone,
    // and each unit reads the link reset as data only through a copy settled in its own clock.
    wire reset_n;
    wire host_reset_n;
    wire link_reset_n;
    wire detector_reset_hclk_n;
    wire link_reset_hclk_n;
    wire either_reset_n = rst_n & hresetn;

    kmud_reset_sync u_reset_sync (
        .clk         (clk),
        .reset_in_n  (rst_n),
        .test_mode   (test_mode),
        .reset_out_n (reset_n)
    );

    kmud_reset_sync u_host_reset_sync (
        .clk         (clk),
        .reset_in_n  (hresetn),
        .test_mode   (test_mode),
        .reset_out_n (host_reset_n)
    );

    kmud_reset_sync u_link_reset_sync (
        .clk         (clk),
        .reset_in_n  (either_reset_n),
        .test_mode   (test_mode),
        .reset_out_n (link_reset_n)
    );

    kmud_reset_sync u_detector_reset_hclk_sync (
        .clk         (hclk),
        .reset_in_n  (rst_n),
        .test_mode   (test_mode),
        .reset_out_n (detector_reset_hclk_n)
    );

    kmud_reset_sync u_link_reset_hclk_sync (
        .clk         (hclk),
        .reset_in_n  (either_reset_n),
        .test_mode   (test_mode),
        .reset_out_n (link_reset_hclk_n)
    );

    // Crossings
    wire         config_toggle;
    wire [59:0]  config_data;
    wire         config_ack_toggle;
    wire         report_toggle;
    wire [255:0] report_data;
    wire         report_ack_toggle;
    wire         status_toggle;
    wire [111:0] status_data;
    wire         status_ack_toggle;

    // Intake
    wire [2:0]   slot_free;
    wire         sample_wr_en;
    wire [1:0]   sample_wr_slot;
    wire         sample_wr_macro;
    wire [8:0]   sample_wr_addr;
    wire [63:0]  sample_wr_data;
    wire [63:0]  sample_wr_mask;
    wire         fill_start;
    wire         fill_done;
    wire         fill_drop;
    wire [1:0]   fill_slot;
    wire [7:0]   burst_tag;
    wire [3:0]   burst_mod;
    wire [2:0]   burst_last_iteration;
    wire [15:0]  burst_noise;
    wire [29:0]  burst_seed;
    wire [9:0]   burst_pilot_period;
    wire [9:0]   burst_pilot_len;
    wire [23:0]  burst_timeout;
    wire [15:0]  burst_min_energy;
    wire [10:0]  burst_length;
    wire         burst_truncated;
    wire [2:0]   dropped_words;

    kmud_intake u_intake (
        .clk                  (clk),
        .reset_n              (reset_n),
        .link_reset_n         (link_reset_n),
        .host_reset_n         (host_reset_n),
        .smp_tdata            (smp_tdata),
        .smp_tuser            (smp_tuser),
        .smp_tvalid           (smp_tvalid),
        .smp_tlast            (smp_tlast),
        .smp_tready           (smp_tready),
        .config_toggle        (config_toggle),
        .config_data          (config_data),
        .config_ack_toggle    (config_ack_toggle),
        .slot_free            (slot_free),
        .sample_wr_en         (sample_wr_en),
        .sample_wr_slot       (sample_wr_slot),
        .sample_wr_macro      (sample_wr_macro),
        .sample_wr_addr       (sample_wr_addr),
        .sample_wr_data       (sample_wr_data),
        .sample_wr_mask       (sample_wr_mask),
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
        .dropped_words        (dropped_words)
    );

    // Slot manager
    wire         prepare;
    wire         prepare_tracks;
    wire [1:0]   pass_slot;
    wire         pass_set;
    wire         pass_cancel;
    wire [2:0]   pass_iteration;
    wire         pass_final;
    wire [10:0]  pass_length;
    wire [7:0]   pass_segments;
    wire [7:0]   pass_tag;
    wire [3:0]   pass_mod;
    wire [15:0]  pass_noise;
    wire [29:0]  pass_seed;
    wire [9:0]   pass_pilot_period;
    wire [9:0]   pass_pilot_len;
    wire [15:0]  pass_min_energy;
    wire         issue_valid;
    wire         issue_first;
    wire         issue_last;
    wire [10:0]  issue_group;
    wire         llr_credit_return;
    wire [15:0]  llr_span;
    wire [1:0]   set_waiting;
    wire [1:0]   set_wait_start;
    wire [15:0]  set_tag;
    wire [5:0]   set_iter;
    wire [21:0]  set_length;
    wire [7:0]   set_mod;
    wire [19:0]  set_pilot_period;
    wire [19:0]  set_pilot_len;
    wire         set_b_older;
    wire [3:0]   user_done;
    wire [1:0]   done_valid;
    wire [1:0]   done_set;
    wire [15:0]  done_tag;
    wire [7:0]   done_iterations;
    wire [1:0]   done_timed_out;
    wire [1:0]   done_truncated;
    wire [21:0]  done_length;
    wire [15:0]  done_segments;
    wire [63:0]  done_clocks;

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
        .slot_free            (slot_free),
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
        .llr_span             (llr_span),
        .set_waiting          (set_waiting),
        .set_wait_start       (set_wait_start),
        .set_tag              (set_tag),
        .set_iter             (set_iter),
        .set_length           (set_length),
        .set_mod              (set_mod),
        .set_pilot_period     (set_pilot_period),
        .set_pilot_len        (set_pilot_len),
        .set_b_older          (set_b_older),
        .user_done            (user_done),
        .done_valid           (done_valid),
        .done_set             (done_set),
        .done_tag             (done_tag),
        .done_iterations      (done_iterations),
        .done_timed_out       (done_timed_out),
        .done_truncated       (done_truncated),
        .done_length          (done_length),
        .done_segments        (done_segments),
        .done_clocks          (done_clocks)
    );

    // Feeder
    wire [1:0]         sample_rd_en;
    wire [1:0]         sample_rd_slot;
    wire [17:0]        sample_rd_addr;
    wire [383:0]       sample_rd_data;
    wire [3:0]         soft_rd_en;
    wire               soft_rd_set;
    wire [17:0]        soft_rd_addr;
    wire [511:0]       soft_rd_data;
    wire [1:0]         track_rd_en;
    wire               track_rd_set;
    wire [7:0]         track_rd_addr;
    wire [127:0]       track_rd_data;
    wire [1:0]         track_wr_req;
    wire [1:0]         track_wr_grant;
    wire [15:0]        track_wr_addr;
    wire [63:0]        track_wr_data;
    wire               track_wr_set;
    wire [127:0]       fit_gbar;
    wire [95:0]        fit_dphi;
    wire [95:0]        fit_phiref;
    wire [31:0]        fit_count;
    wire               fit_done;
    wire               fit_done_set;
    wire               coef_zero;
    wire [LANES*3-1:0] coef_pos;
    wire [LANES*64-1:0] coef_track;
    wire [63:0]        coef_gbar;
    wire [47:0]        coef_dphi;
    wire [LANES*48-1:0] coef_theta;
    wire [LANES*32-1:0] data_sample;
    wire [LANES*48-1:0] data_mean;
    wire [LANES*16-1:0] data_var;
    wire               ctl_valid;
    wire               ctl_cancel;
    wire [LANES-1:0]   ctl_llr_valid;
    wire [LANES-1:0]   ctl_in_burst;
    wire [3:0]         ctl_mod;
    wire [15:0]        ctl_noise;
    wire               est_strobe;
    wire               est_first;
    wire               est_last;
    wire [10:0]        est_group;
    wire               est_set;
    wire [10:0]        est_length;
    wire [15:0]        est_min_energy;
    wire               beat_valid;
    wire               beat_first;
    wire               beat_last;
    wire [7:0]         beat_tag;
    wire [2:0]         beat_iteration;
    wire               beat_final;
    wire [LANES-1:0]   beat_slot_valid;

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
        .sample_rd_en      (sample_rd_en),
        .sample_rd_slot    (sample_rd_slot),
        .sample_rd_addr    (sample_rd_addr),
        .sample_rd_data    (sample_rd_data),
        .soft_rd_en        (soft_rd_en),
        .soft_rd_set       (soft_rd_set),
        .soft_rd_addr      (soft_rd_addr),
        .soft_rd_data      (soft_rd_data),
        .track_rd_en       (track_rd_en),
        .track_rd_set      (track_rd_set),
        .track_rd_addr     (track_rd_addr),
        .track_rd_data     (track_rd_data),
        .track_wr_req      (track_wr_req),
        .track_wr_grant    (track_wr_grant),
        .track_wr_addr     (track_wr_addr),
        .track_wr_data     (track_wr_data),
        .track_wr_set      (track_wr_set),
        .fit_gbar          (fit_gbar),
        .fit_dphi          (fit_dphi),
        .fit_phiref        (fit_phiref),
        .coef_zero         (coef_zero),
        .coef_pos          (coef_pos),
        .coef_track        (coef_track),
        .coef_gbar         (coef_gbar),
        .coef_dphi         (coef_dphi),
        .coef_theta        (coef_theta),
        .data_sample       (data_sample),
        .data_mean         (data_mean),
        .data_var          (data_var),
        .ctl_valid         (ctl_valid),
        .ctl_cancel        (ctl_cancel),
        .ctl_llr_valid     (ctl_llr_valid),
        .ctl_in_burst      (ctl_in_burst),
        .ctl_mod           (ctl_mod),
        .ctl_noise         (ctl_noise),
        .est_strobe        (est_strobe),
        .est_first         (est_first),
        .est_last          (est_last),
        .est_group         (est_group),
        .est_set           (est_set),
        .est_length        (est_length),
        .est_min_energy    (est_min_energy),
        .beat_valid        (beat_valid),
        .beat_first        (beat_first),
        .beat_last         (beat_last),
        .beat_tag          (beat_tag),
        .beat_iteration    (beat_iteration),
        .beat_final        (beat_final),
        .beat_slot_valid   (beat_slot_valid)
    );

    // Lanes
    wire [LANES*72-1:0] est_z;
    wire [LANES*26-1:0] est_q;
    wire [LANES*40-1:0] llr_field;

    kmud_lane u_lane_0 (
        .clk           (clk),
        .reset_n       (reset_n),
        .scan_en       (scan_en),
        .coef_zero     (coef_zero),
        .coef_pos      (coef_pos[2:0]),
        .coef_track    (coef_track[63:0]),
        .coef_gbar     (coef_gbar),
        .coef_dphi     (coef_dphi),
        .coef_theta    (coef_theta[47:0]),
        .data_sample   (data_sample[31:0]),
        .data_mean     (data_mean[47:0]),
        .data_var      (data_var[15:0]),
        .ctl_valid     (ctl_valid),
        .ctl_cancel    (ctl_cancel),
        .ctl_llr_valid (ctl_llr_valid[0]),
        .ctl_in_burst  (ctl_in_burst[0]),
        .ctl_mod       (ctl_mod),
        .ctl_noise     (ctl_noise),
        .est_z         (est_z[71:0]),
        .est_q         (est_q[25:0]),
        .llr_field     (llr_field[39:0])
    );

    if (LANES > 1)
        kmud_lane u_lane_1 (
            .clk           (clk),
            .reset_n       (reset_n),
            .scan_en       (scan_en),
            .coef_zero     (coef_zero),
            .coef_pos      (coef_pos[5:3]),
            .coef_track    (coef_track[127:64]),
            .coef_gbar     (coef_gbar),
            .coef_dphi     (coef_dphi),
            .coef_theta    (coef_theta[95:48]),
            .data_sample   (data_sample[63:32]),
            .data_mean     (data_mean[95:48]),
            .data_var      (data_var[31:16]),
            .ctl_valid     (ctl_valid),
            .ctl_cancel    (ctl_cancel),
            .ctl_llr_valid (ctl_llr_valid[1]),
            .ctl_in_burst  (ctl_in_burst[1]),
            .ctl_mod       (ctl_mod),
            .ctl_noise     (ctl_noise),
            .est_z         (est_z[143:72]),
            .est_q         (est_q[51:26]),
            .llr_field     (llr_field[79:40])
        );

    if (LANES > 2)
        kmud_lane u_lane_2 (
            .clk           (clk),
            .reset_n       (reset_n),
            .scan_en       (scan_en),
            .coef_zero     (coef_zero),
            .coef_pos      (coef_pos[8:6]),
            .coef_track    (coef_track[191:128]),
            .coef_gbar     (coef_gbar),
            .coef_dphi     (coef_dphi),
            .coef_theta    (coef_theta[143:96]),
            .data_sample   (data_sample[95:64]),
            .data_mean     (data_mean[143:96]),
            .data_var      (data_var[47:32]),
            .ctl_valid     (ctl_valid),
            .ctl_cancel    (ctl_cancel),
            .ctl_llr_valid (ctl_llr_valid[2]),
            .ctl_in_burst  (ctl_in_burst[2]),
            .ctl_mod       (ctl_mod),
            .ctl_noise     (ctl_noise),
            .est_z         (est_z[215:144]),
            .est_q         (est_q[77:52]),
            .llr_field     (llr_field[119:80])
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
        .fit_count      (fit_count),
        .fit_done       (fit_done),
        .fit_done_set   (fit_done_set)
    );

    // A track write waits for a clock in which the feeder does not read that macro
    assign track_wr_grant[0] = ~(track_rd_en[0] & (track_rd_set == track_wr_set));
    assign track_wr_grant[1] = ~(track_rd_en[1] & (track_rd_set == track_wr_set));

    // Regenerator
    wire [7:0]   soft_wr_en;
    wire [71:0]  soft_wr_addr;
    wire [511:0] soft_wr_data;
    wire [511:0] soft_wr_mask;
    wire         ext_dropped;

    kmud_regen u_regen (
        .clk              (clk),
        .reset_n          (reset_n),
        .scan_en          (scan_en),
        .ext_tdata        (ext_tdata),
        .ext_tuser        (ext_tuser),
        .ext_tvalid       (ext_tvalid),
        .ext_tlast        (ext_tlast),
        .ext_tready       (ext_tready),
        .set_waiting      (set_waiting),
        .set_wait_start   (set_wait_start),
        .set_tag          (set_tag),
        .set_iter         (set_iter),
        .set_length       (set_length),
        .set_mod          (set_mod),
        .set_pilot_period (set_pilot_period),
        .set_pilot_len    (set_pilot_len),
        .set_b_older      (set_b_older),
        .soft_wr_en       (soft_wr_en),
        .soft_wr_addr     (soft_wr_addr),
        .soft_wr_data     (soft_wr_data),
        .soft_wr_mask     (soft_wr_mask),
        .user_done        (user_done),
        .ext_dropped      (ext_dropped)
    );

    // LLR output
    wire [15:0] cycles_iteration;
    wire [15:0] cycles_latency;

    kmud_llr_out #(
        .LANES (LANES)
    ) u_llr_out (
        .clk              (clk),
        .reset_n          (reset_n),
        .llr_field        (llr_field),
        .beat_valid       (beat_valid),
        .beat_first       (beat_first),
        .beat_last        (beat_last),
        .beat_tag         (beat_tag),
        .beat_iteration   (beat_iteration),
        .beat_final       (beat_final),
        .beat_slot_valid  (beat_slot_valid),
        .llr_span         (llr_span),
        .llr_tdata        (llr_tdata),
        .llr_tuser        (llr_tuser),
        .llr_tvalid       (llr_tvalid),
        .llr_tlast        (llr_tlast),
        .llr_tready       (llr_tready),
        .credit_return    (llr_credit_return),
        .cycles_iteration (cycles_iteration),
        .cycles_latency   (cycles_latency)
    );

    // Report
    kmud_report u_report (
        .clk                  (clk),
        .reset_n              (reset_n),
        .link_reset_n         (link_reset_n),
        .done_valid           (done_valid),
        .done_set             (done_set),
        .done_tag             (done_tag),
        .done_iterations      (done_iterations),
        .done_timed_out       (done_timed_out),
        .done_truncated       (done_truncated),
        .done_length          (done_length),
        .done_segments        (done_segments),
        .done_clocks          (done_clocks),
        .fit_gbar             (fit_gbar),
        .fit_dphi             (fit_dphi),
        .fit_count            (fit_count),
        .ext_dropped          (ext_dropped),
        .sample_dropped_words (dropped_words),
        .cycles_iteration     (cycles_iteration),
        .cycles_latency       (cycles_latency),
        .rpt_valid            (rpt_valid),
        .rpt_last             (rpt_last),
        .rpt_data             (rpt_data),
        .report_toggle        (report_toggle),
        .report_data          (report_data),
        .report_ack_toggle    (report_ack_toggle),
        .status_toggle        (status_toggle),
        .status_data          (status_data),
        .status_ack_toggle    (status_ack_toggle)
    );

    // Registers
    kmud_ahb_regs #(
        .LANES (LANES)
    ) u_ahb_regs (
        .hclk              (hclk),
        .hresetn           (hresetn),
        .link_reset_n      (link_reset_hclk_n),
        .detector_reset_n  (detector_reset_hclk_n),
        .ahb_hsel          (ahb_hsel),
        .ahb_haddr         (ahb_haddr),
        .ahb_htrans        (ahb_htrans),
        .ahb_hwrite        (ahb_hwrite),
        .ahb_hsize         (ahb_hsize),
        .ahb_hwdata        (ahb_hwdata),
        .ahb_hready        (ahb_hready),
        .ahb_hrdata        (ahb_hrdata),
        .ahb_hreadyout     (ahb_hreadyout),
        .ahb_hresp         (ahb_hresp),
        .ahb_irq           (ahb_irq),
        .config_toggle     (config_toggle),
        .config_data       (config_data),
        .config_ack_toggle (config_ack_toggle),
        .report_toggle     (report_toggle),
        .report_data       (report_data),
        .report_ack_toggle (report_ack_toggle),
        .status_toggle     (status_toggle),
        .status_data       (status_data),
        .status_ack_toggle (status_ack_toggle)
    );

    // Memories.
    // Sample slot s uses macros 2s and 2s + 1, and soft macro m holds set m / 4, user (m / 2) % 2 and word
    // parity m % 2. Each macro is read or written by one unit at a time, which the wrappers check.
    wire [5:0]   sample_mem_rd_en;
    wire [5:0]   sample_mem_wr_en;
    wire [7:0]   soft_mem_rd_en;
    wire [3:0]   track_mem_rd_en;
    wire [3:0]   track_mem_wr_en;

    assign sample_mem_rd_en[0] = sample_rd_en[0] & (sample_rd_slot == 2'd0);
    assign sample_mem_rd_en[1] = sample_rd_en[1] & (sample_rd_slot == 2'd0);
    assign sample_mem_rd_en[2] = sample_rd_en[0] & (sample_rd_slot == 2'd1);
    assign sample_mem_rd_en[3] = sample_rd_en[1] & (sample_rd_slot == 2'd1);
    assign sample_mem_rd_en[4] = sample_rd_en[0] & (sample_rd_slot == 2'd2);
    assign sample_mem_rd_en[5] = sample_rd_en[1] & (sample_rd_slot == 2'd2);

    assign sample_mem_wr_en[0] = sample_wr_en & (sample_wr_slot == 2'd0) & ~sample_wr_macro;
    assign sample_mem_wr_en[1] = sample_wr_en & (sample_wr_slot == 2'd0) & sample_wr_macro;
    assign sample_mem_wr_en[2] = sample_wr_en & (sample_wr_slot == 2'd1) & ~sample_wr_macro;
    assign sample_mem_wr_en[3] = sample_wr_en & (sample_wr_slot == 2'd1) & sample_wr_macro;
    assign sample_mem_wr_en[4] = sample_wr_en & (sample_wr_slot == 2'd2) & ~sample_wr_macro;
    assign sample_mem_wr_en[5] = sample_wr_en & (sample_wr_slot == 2'd2) & sample_wr_macro;

    assign soft_mem_rd_en[3:0] = soft_rd_en & {4{~soft_rd_set}};
    assign soft_mem_rd_en[7:4] = soft_rd_en & {4{soft_rd_set}};

    assign track_mem_rd_en[1:0] = track_rd_en & {2{~track_rd_set}};
    assign track_mem_rd_en[3:2] = track_rd_en & {2{track_rd_set}};
    assign track_mem_wr_en[1:0] = track_wr_req & track_wr_grant & {2{~track_wr_set}};
    assign track_mem_wr_en[3:2] = track_wr_req & track_wr_grant & {2{track_wr_set}};

    kmud_sram_512x64 u_sample_mem_0 (
        .clk     (clk),
        .scan_en (scan_en),
        .rd_en   (sample_mem_rd_en[0]),
        .rd_addr (sample_rd_addr[8:0]),
        .wr_en   (sample_mem_wr_en[0]),
        .wr_addr (sample_wr_addr),
        .wr_data (sample_wr_data),
        .wr_mask (sample_wr_mask),
        .rd_data (sample_rd_data[63:0])
    );

    kmud_sram_512x64 u_sample_mem_1 (
        .clk     (clk),
        .scan_en (scan_en),
        .rd_en   (sample_mem_rd_en[1]),
        .rd_addr (sample_rd_addr[17:9]),
        .wr_en   (sample_mem_wr_en[1]),
        .wr_addr (sample_wr_addr),
        .wr_data (sample_wr_data),
        .wr_mask (sample_wr_mask),
        .rd_data (sample_rd_data[127:64])
    );

    kmud_sram_512x64 u_sample_mem_2 (
        .clk     (clk),
        .scan_en (scan_en),
        .rd_en   (sample_mem_rd_en[2]),
        .rd_addr (sample_rd_addr[8:0]),
        .wr_en   (sample_mem_wr_en[2]),
        .wr_addr (sample_wr_addr),
        .wr_data (sample_wr_data),
        .wr_mask (sample_wr_mask),
        .rd_data (sample_rd_data[191:128])
    );

    kmud_sram_512x64 u_sample_mem_3 (
        .clk     (clk),
        .scan_en (scan_en),
        .rd_en   (sample_mem_rd_en[3]),
        .rd_addr (sample_rd_addr[17:9]),
        .wr_en   (sample_mem_wr_en[3]),
        .wr_addr (sample_wr_addr),
        .wr_data (sample_wr_data),
        .wr_mask (sample_wr_mask),
        .rd_data (sample_rd_data[255:192])
    );

    kmud_sram_512x64 u_sample_mem_4 (
        .clk     (clk),
        .scan_en (scan_en),
        .rd_en   (sample_mem_rd_en[4]),
        .rd_addr (sample_rd_addr[8:0]),
        .wr_en   (sample_mem_wr_en[4]),
        .wr_addr (sample_wr_addr),
        .wr_data (sample_wr_data),
        .wr_mask (sample_wr_mask),
        .rd_data (sample_rd_data[319:256])
    );

    kmud_sram_512x64 u_sample_mem_5 (
        .clk     (clk),
        .scan_en (scan_en),
        .rd_en   (sample_mem_rd_en[5]),
        .rd_addr (sample_rd_addr[17:9]),
        .wr_en   (sample_mem_wr_en[5]),
        .wr_addr (sample_wr_addr),
        .wr_data (sample_wr_data),
        .wr_mask (sample_wr_mask),
        .rd_data (sample_rd_data[383:320])
    );

    kmud_sram_512x64 u_soft_mem_0 (
        .clk     (clk),
        .scan_en (scan_en),
        .rd_en   (soft_mem_rd_en[0]),
        .rd_addr (soft_rd_addr[8:0]),
        .wr_en   (soft_wr_en[0]),
        .wr_addr (soft_wr_addr[8:0]),
        .wr_data (soft_wr_data[63:0]),
        .wr_mask (soft_wr_mask[63:0]),
        .rd_data (soft_rd_data[63:0])
    );

    kmud_sram_512x64 u_soft_mem_1 (
        .clk     (clk),
        .scan_en (scan_en),
        .rd_en   (soft_mem_rd_en[1]),
        .rd_addr (soft_rd_addr[17:9]),
        .wr_en   (soft_wr_en[1]),
        .wr_addr (soft_wr_addr[17:9]),
        .wr_data (soft_wr_data[127:64]),
        .wr_mask (soft_wr_mask[127:64]),
        .rd_data (soft_rd_data[127:64])
    );

    kmud_sram_512x64 u_soft_mem_2 (
        .clk     (clk),
        .scan_en (scan_en),
        .rd_en   (soft_mem_rd_en[2]),
        .rd_addr (soft_rd_addr[8:0]),
        .wr_en   (soft_wr_en[2]),
        .wr_addr (soft_wr_addr[26:18]),
        .wr_data (soft_wr_data[191:128]),
        .wr_mask (soft_wr_mask[191:128]),
        .rd_data (soft_rd_data[191:128])
    );

    kmud_sram_512x64 u_soft_mem_3 (
        .clk     (clk),
        .scan_en (scan_en),
        .rd_en   (soft_mem_rd_en[3]),
        .rd_addr (soft_rd_addr[17:9]),
        .wr_en   (soft_wr_en[3]),
        .wr_addr (soft_wr_addr[35:27]),
        .wr_data (soft_wr_data[255:192]),
        .wr_mask (soft_wr_mask[255:192]),
        .rd_data (soft_rd_data[255:192])
    );

    kmud_sram_512x64 u_soft_mem_4 (
        .clk     (clk),
        .scan_en (scan_en),
        .rd_en   (soft_mem_rd_en[4]),
        .rd_addr (soft_rd_addr[8:0]),
        .wr_en   (soft_wr_en[4]),
        .wr_addr (soft_wr_addr[44:36]),
        .wr_data (soft_wr_data[319:256]),
        .wr_mask (soft_wr_mask[319:256]),
        .rd_data (soft_rd_data[319:256])
    );

    kmud_sram_512x64 u_soft_mem_5 (
        .clk     (clk),
        .scan_en (scan_en),
        .rd_en   (soft_mem_rd_en[5]),
        .rd_addr (soft_rd_addr[17:9]),
        .wr_en   (soft_wr_en[5]),
        .wr_addr (soft_wr_addr[53:45]),
        .wr_data (soft_wr_data[383:320]),
        .wr_mask (soft_wr_mask[383:320]),
        .rd_data (soft_rd_data[383:320])
    );

    kmud_sram_512x64 u_soft_mem_6 (
        .clk     (clk),
        .scan_en (scan_en),
        .rd_en   (soft_mem_rd_en[6]),
        .rd_addr (soft_rd_addr[8:0]),
        .wr_en   (soft_wr_en[6]),
        .wr_addr (soft_wr_addr[62:54]),
        .wr_data (soft_wr_data[447:384]),
        .wr_mask (soft_wr_mask[447:384]),
        .rd_data (soft_rd_data[447:384])
    );

    kmud_sram_512x64 u_soft_mem_7 (
        .clk     (clk),
        .scan_en (scan_en),
        .rd_en   (soft_mem_rd_en[7]),
        .rd_addr (soft_rd_addr[17:9]),
        .wr_en   (soft_wr_en[7]),
        .wr_addr (soft_wr_addr[71:63]),
        .wr_data (soft_wr_data[511:448]),
        .wr_mask (soft_wr_mask[511:448]),
        .rd_data (soft_rd_data[511:448])
    );

    kmud_sram_256x32 u_track_mem_0 (
        .clk     (clk),
        .scan_en (scan_en),
        .rd_en   (track_mem_rd_en[0]),
        .rd_addr (track_rd_addr),
        .wr_en   (track_mem_wr_en[0]),
        .wr_addr (track_wr_addr[7:0]),
        .wr_data (track_wr_data[31:0]),
        .wr_mask (32'hFFFFFFFF),
        .rd_data (track_rd_data[31:0])
    );

    kmud_sram_256x32 u_track_mem_1 (
        .clk     (clk),
        .scan_en (scan_en),
        .rd_en   (track_mem_rd_en[1]),
        .rd_addr (track_rd_addr),
        .wr_en   (track_mem_wr_en[1]),
        .wr_addr (track_wr_addr[15:8]),
        .wr_data (track_wr_data[63:32]),
        .wr_mask (32'hFFFFFFFF),
        .rd_data (track_rd_data[63:32])
    );

    kmud_sram_256x32 u_track_mem_2 (
        .clk     (clk),
        .scan_en (scan_en),
        .rd_en   (track_mem_rd_en[2]),
        .rd_addr (track_rd_addr),
        .wr_en   (track_mem_wr_en[2]),
        .wr_addr (track_wr_addr[7:0]),
        .wr_data (track_wr_data[31:0]),
        .wr_mask (32'hFFFFFFFF),
        .rd_data (track_rd_data[95:64])
    );

    kmud_sram_256x32 u_track_mem_3 (
        .clk     (clk),
        .scan_en (scan_en),
        .rd_en   (track_mem_rd_en[3]),
        .rd_addr (track_rd_addr),
        .wr_en   (track_mem_wr_en[3]),
        .wr_addr (track_wr_addr[15:8]),
        .wr_data (track_wr_data[63:32]),
        .wr_mask (32'hFFFFFFFF),
        .rd_data (track_rd_data[127:96])
    );

endmodule
