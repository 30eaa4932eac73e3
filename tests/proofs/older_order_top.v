// The intake and a slot manager under one reset, every other input free
module older_order_top #(
    parameter LANES = 1
) (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        link_reset_n,
    input  wire        host_reset_n,
    input  wire [31:0] smp_tdata,
    input  wire        smp_tuser,
    input  wire        smp_tvalid,
    input  wire        smp_tlast,
    input  wire        config_toggle,
    input  wire [59:0] config_data,
    input  wire        llr_credit_return,
    input  wire [3:0]  user_done
);

    wire        fill_start;
    wire        fill_done;
    wire        fill_drop;
    wire [1:0]  fill_slot;
    wire [2:0]  slot_free;
    wire [7:0]  burst_tag;
    wire [3:0]  burst_mod;
    wire [2:0]  burst_last_iteration;
    wire [15:0] burst_noise;
    wire [29:0] burst_seed;
    wire [9:0]  burst_pilot_period;
    wire [9:0]  burst_pilot_len;
    wire [23:0] burst_timeout;
    wire [15:0] burst_min_energy;
    wire [10:0] burst_length;
    wire        burst_truncated;

    kmud_intake u_intake (
        .clk                  (clk),
        .reset_n              (reset_n),
        .link_reset_n         (link_reset_n),
        .host_reset_n         (host_reset_n),
        .smp_tdata            (smp_tdata),
        .smp_tuser            (smp_tuser),
        .smp_tvalid           (smp_tvalid),
        .smp_tlast            (smp_tlast),
        .smp_tready           (),
        .config_toggle        (config_toggle),
        .config_data          (config_data),
        .config_ack_toggle    (),
        .slot_free            (slot_free),
        .sample_wr_en         (),
        .sample_wr_slot       (),
        .sample_wr_macro      (),
        .sample_wr_addr       (),
        .sample_wr_data       (),
        .sample_wr_mask       (),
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
        .dropped_words        ()
    );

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
        .prepare              (),
        .prepare_tracks       (),
        .pass_slot            (),
        .pass_set             (),
        .pass_cancel          (),
        .pass_iteration       (),
        .pass_final           (),
        .pass_length          (),
        .pass_segments        (),
        .pass_tag             (),
        .pass_mod             (),
        .pass_noise           (),
        .pass_seed            (),
        .pass_pilot_period    (),
        .pass_pilot_len       (),
        .pass_min_energy      (),
        .issue_valid          (),
        .issue_first          (),
        .issue_last           (),
        .issue_group          (),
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

endmodule
