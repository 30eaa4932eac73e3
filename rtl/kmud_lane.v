// Canceller-demapper lane for one symbol position of a group, both users
//
// Each user has its own half, and the halves swap their regenerated signals and leftover interference so
// that each one cancels the other user. The lane never stalls: a group entering at edge 2 leaves its
// correlation at edge 7 and its LLRs at edge 10. The coefficient stages from edge -1 to edge 1 run on the
// free clock, because the lane learns of a group only when its data arrive.
module kmud_lane (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        scan_en,

    input  wire        coef_zero,
    input  wire [2:0]  coef_pos,
    input  wire [63:0] coef_track,
    input  wire [63:0] coef_gbar,
    input  wire [47:0] coef_dphi,
    input  wire [47:0] coef_theta,

    input  wire [31:0] data_sample,
    input  wire [47:0] data_mean,
    input  wire [15:0] data_var,

    input  wire        ctl_valid,
    input  wire        ctl_cancel,
    input  wire        ctl_llr_valid,
    input  wire        ctl_in_burst,
    input  wire [3:0]  ctl_mod,
    input  wire [15:0] ctl_noise,

    output wire [71:0] est_z,
    output wire [25:0] est_q,
    output wire [39:0] llr_field
);

    // Group present in each stage, edges 2 to 10
    reg [10:2] valid;
    reg [6:2]  est_keep;
    reg [9:2]  llr_keep;
    reg [4:2]  cancel;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            valid <= 9'd0;
            est_keep <= 5'd0;
            llr_keep <= 8'd0;
            cancel <= 3'd0;
        end else begin
            valid <= {valid[9:2], ctl_valid};
            est_keep <= {est_keep[5:2], ctl_valid & ~ctl_cancel & ctl_in_burst};
            llr_keep <= {llr_keep[8:2], ctl_valid & ctl_cancel & ctl_llr_valid};
            cancel <= {cancel[3:2], ctl_cancel};
        end
    end

    // Clock gates, one for each half
    wire       busy = ctl_valid | (|valid);
    wire [1:0] gated_clk;

    kmud_clock_gate u_gate_0 (
        .clk       (clk),
        .enable    (busy),
        .scan_en   (scan_en),
        .gated_clk (gated_clk[0])
    );

    kmud_clock_gate u_gate_1 (
        .clk       (clk),
        .enable    (busy),
        .scan_en   (scan_en),
        .gated_clk (gated_clk[1])
    );

    // Shared transport of the sample and noise weight
    reg [31:0] sample_2;
    reg [31:0] sample_3;
    reg [31:0] sample_4;
    reg [15:0] noise_2;
    reg [15:0] noise_3;
    reg [15:0] noise_4;
    reg [15:0] noise_5;

    always @(posedge gated_clk[0]) begin
        sample_2 <= data_sample;
        sample_3 <= sample_2;
        sample_4 <= sample_3;
        noise_2 <= ctl_noise;
        noise_3 <= noise_2;
        noise_4 <= noise_3;
        noise_5 <= noise_4;
    end

    // User halves
    wire [71:0] regenerated;
    wire [55:0] leftover;

    genvar user;
    generate
        for (user = 0; user < 2; user = user + 1) begin : g_user
            kmud_lane_user u_half (
                .clk                   (clk),
                .gated_clk             (gated_clk[user]),
                .reset_n               (reset_n),
                .coef_zero             (coef_zero),
                .coef_pos              (coef_pos),
                .coef_track            (coef_track[32*user +: 32]),
                .coef_gbar             (coef_gbar[32*user +: 32]),
                .coef_dphi             (coef_dphi[24*user +: 24]),
                .coef_theta            (coef_theta[24*user +: 24]),
                .data_mean             (data_mean[24*user +: 24]),
                .data_var              (data_var[8*user +: 8]),
                .data_mod              (ctl_mod[2*user +: 2]),
                .sample_4              (sample_4),
                .cancel                (cancel),
                .noise_5               (noise_5),
                .est_keep_6            (est_keep[6]),
                .llr_keep_9            (llr_keep[9]),
                .regenerated_4         (regenerated[36*user +: 36]),
                .leftover_5            (leftover[28*user +: 28]),
                .partner_regenerated_4 (regenerated[36*(1-user) +: 36]),
                .partner_leftover_5    (leftover[28*(1-user) +: 28]),
                .est_z                 (est_z[36*user +: 36]),
                .est_q                 (est_q[13*user +: 13]),
                .llr_field             (llr_field[20*user +: 20])
            );
        end
    endgenerate

endmodule
