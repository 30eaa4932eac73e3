// Burst intake: header and samples from the sample stream into a free sample slot.
//
// Outside a burst the intake waits for a word with smp_tuser high and drops every other word. The first
// header word claims a slot and takes the applied configuration, and each sample is written into its half of
// the slot's word as it arrives. The clk end of the configuration crossing lives here too, because the
// header is the only reader of the applied configuration.
module kmud_intake (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        link_reset_n,
    input  wire        host_reset_n,

    input  wire [31:0] smp_tdata,
    input  wire        smp_tuser,
    input  wire        smp_tvalid,
    input  wire        smp_tlast,
    output reg         smp_tready,

    input  wire        config_toggle,
    input  wire [59:0] config_data,
    output reg         config_ack_toggle,

    input  wire [2:0]  slot_free,

    output reg         sample_wr_en,
    output reg  [1:0]  sample_wr_slot,
    output reg         sample_wr_macro,
    output reg  [8:0]  sample_wr_addr,
    output reg  [63:0] sample_wr_data,
    output reg  [63:0] sample_wr_mask,

    output reg         fill_start,
    output reg         fill_done,
    output reg         fill_drop,
    output reg  [1:0]  fill_slot,

    output reg  [7:0]  burst_tag,
    output reg  [3:0]  burst_mod,
    output reg  [2:0]  burst_last_iteration,
    output reg  [15:0] burst_noise,
    output reg  [29:0] burst_seed,
    output reg  [9:0]  burst_pilot_period,
    output reg  [9:0]  burst_pilot_len,
    output reg  [23:0] burst_timeout,
    output reg  [15:0] burst_min_energy,
    output reg  [10:0] burst_length,
    output reg         burst_truncated,

    output reg  [2:0]  dropped_words
);

    localparam [10:0] MAX_LENGTH = 11'd1616;

    localparam [2:0] IDLE    = 3'd0;
    localparam [2:0] HEADER1 = 3'd1;
    localparam [2:0] HEADER2 = 3'd2;
    localparam [2:0] HEADER3 = 3'd3;
    localparam [2:0] SAMPLES = 3'd4;

    // Configuration receiver.
    // The applied configuration is cleared by neither reset alone, so its receiver has no reset of its own and
    // sees the link reset only through a copy that has passed two clk flops. That copy clears the receiver at
    // the fourth clk edge after the link reset falls at the latest (two flops, one more edge if the first goes
    // metastable, then the clearing edge). A toggle that the same reset clears on the hclk side needs four
    // edges through the synchroniser and the delay flops before it shows, and would be taken at the fifth, so
    // the clear comes one clk cycle early. That holds while both link reset synchronisers fall within one clk
    // period of each other.
    wire       link_ready;
    wire       config_sync;
    reg  [1:0] config_delay;
    reg        config_seen;

    kmud_sync u_link_ready_sync (
        .clk     (clk),
        .reset_n (1'b1),
        .in      (link_reset_n),
        .out     (link_ready)
    );

    kmud_sync u_config_sync (
        .clk     (clk),
        .reset_n (1'b1),
        .in      (config_toggle),
        .out     (config_sync)
    );

    always @(posedge clk) begin
        if (!link_ready) begin
            config_delay <= 2'b00;
            config_seen <= 1'b0;
        end else begin
            config_delay <= {config_delay[0], config_sync};
            config_seen <= config_delay[1];
        end
    end

    wire config_arrival = config_delay[1] ^ config_seen;

    always @(posedge clk or negedge link_reset_n) begin
        if (!link_reset_n) begin
            config_ack_toggle <= 1'b0;
        end else if (config_arrival) begin
            config_ack_toggle <= ~config_ack_toggle;
        end
    end

    // Applied configuration.
    // It has no asynchronous reset, because rst_n alone must keep it. Both resets together load the register
    // defaults, seen through two clk flops so that a short overlap of the two loads all of them or none, which
    // needs clk running through the reset.
    wire both_resets = !reset_n && !host_reset_n;
    wire load_defaults;

    kmud_sync u_defaults_sync (
        .clk     (clk),
        .reset_n (1'b1),
        .in      (both_resets),
        .out     (load_defaults)
    );

    reg [9:0]  applied_period;
    reg [9:0]  applied_len;
    reg [23:0] applied_timeout;
    reg [15:0] applied_min_energy;

    always @(posedge clk) begin
        if (load_defaults) begin
            applied_period <= 10'd32;
            applied_len <= 10'd4;
            applied_timeout <= 24'h010000;
            applied_min_energy <= 16'h07FE;
        end else if (config_arrival) begin
            applied_period <= config_data[9:0];
            applied_len <= config_data[19:10];
            applied_timeout <= config_data[43:20];
            applied_min_energy <= config_data[59:44];
        end
    end

    // A period of 0 counts as 1, and a length beyond the period as the period
    wire [9:0] header_period = (applied_period == 10'd0) ? 10'd1 : applied_period;
    wire [9:0] header_len = (applied_len > header_period) ? header_period : applied_len;

    // Free slot, without the one claimed at the last edge, which the slot manager has not yet marked
    reg  [2:0] claim_mask;
    wire [2:0] free_view = slot_free & ~claim_mask;
    wire       slot_available = |free_view;
    wire [1:0] free_choice = free_view[0] ? 2'd0 : (free_view[1] ? 2'd1 : 2'd2);

    always @(*) begin
        claim_mask = 3'b000;
        if (fill_start) begin
            claim_mask[fill_slot] = 1'b1;
        end
    end

    // Burst state
    reg  [2:0]  state;
    reg  [10:0] count;
    wire        accept = smp_tvalid & smp_tready;
    wire        keep_sample = count != MAX_LENGTH;

    reg  [2:0]  state_next;

    always @(*) begin
        state_next = state;
        if (accept) begin
            case (state)
                IDLE:    state_next = (smp_tuser && !smp_tlast) ? HEADER1 : IDLE;
                HEADER1: state_next = smp_tlast ? IDLE : HEADER2;
                HEADER2: state_next = smp_tlast ? IDLE : HEADER3;
                HEADER3: state_next = smp_tlast ? IDLE : SAMPLES;
                default: state_next = smp_tlast ? IDLE : SAMPLES;
            endcase
        end
    end

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            state <= IDLE;
            smp_tready <= 1'b0;
            count <= 11'd0;
            fill_start <= 1'b0;
            fill_done <= 1'b0;
            fill_drop <= 1'b0;
            fill_slot <= 2'd0;
            burst_truncated <= 1'b0;
            burst_length <= 11'd0;
            dropped_words <= 3'd0;
            sample_wr_en <= 1'b0;
            sample_wr_slot <= 2'd0;
        end else begin
            state <= state_next;
            smp_tready <= (state_next != IDLE) | slot_available;
            fill_start <= 1'b0;
            fill_done <= 1'b0;
            fill_drop <= 1'b0;
            dropped_words <= 3'd0;
            sample_wr_en <= 1'b0;

            if (accept) begin
                case (state)
                    IDLE: begin
                        if (smp_tuser && !smp_tlast) begin
                            fill_start <= 1'b1;
                            fill_slot <= free_choice;
                            sample_wr_slot <= free_choice;
                            burst_truncated <= 1'b0;
                        end else begin
                            dropped_words <= 3'd1;
                        end
                    end
                    HEADER1: begin
                        if (smp_tlast) begin
                            fill_drop <= 1'b1;
                            dropped_words <= 3'd2;
                        end
                    end
                    HEADER2: begin
                        if (smp_tlast) begin
                            fill_drop <= 1'b1;
                            dropped_words <= 3'd3;
                        end
                    end
                    HEADER3: begin
                        count <= 11'd0;
                        if (smp_tlast) begin
                            fill_drop <= 1'b1;
                            dropped_words <= 3'd4;
                        end
                    end
                    default: begin
                        if (keep_sample) begin
                            sample_wr_en <= 1'b1;
                            count <= count + 11'd1;
                        end else begin
                            burst_truncated <= 1'b1;
                            dropped_words <= 3'd1;
                        end
                        if (smp_tlast) begin
                            fill_done <= 1'b1;
                            burst_length <= keep_sample ? count + 11'd1 : count;
                        end
                    end
                endcase
            end
        end
    end

    // Sample n goes to word n >> 1, macro (n >> 1) & 1, address n >> 2, half n & 1
    always @(posedge clk) begin
        if (accept && state == SAMPLES) begin
            sample_wr_macro <= count[1];
            sample_wr_addr <= count[10:2];
            sample_wr_data <= {smp_tdata, smp_tdata};
            sample_wr_mask <= count[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
        end
    end

    // Header fields, and the configuration at the first header word
    always @(posedge clk) begin
        if (accept && state == IDLE && smp_tuser) begin
            burst_tag <= smp_tdata[7:0];
            burst_mod <= smp_tdata[11:8];
            burst_last_iteration <= smp_tdata[14:12];
            burst_noise <= smp_tdata[31:16];
            burst_pilot_period <= header_period;
            burst_pilot_len <= header_len;
            burst_timeout <= applied_timeout;
            burst_min_energy <= applied_min_energy;
        end
        if (accept && state == HEADER1) begin
            burst_seed <= {smp_tdata[30:16], smp_tdata[14:0]};
        end
    end

    // A header is taken only with a free slot
    always @(posedge clk) begin
        if (reset_n && accept && state == IDLE && smp_tuser && !smp_tlast) begin
            assert (slot_available);
        end
    end

endmodule
