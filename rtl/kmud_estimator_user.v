// One user's segment sums, track write buffer and fit sums
//
// The lanes' correlations and energies are summed over the open segment. A close moves the sum, or the open
// sum itself after the last group, into the closed register that the shared gain datapath reads. Finished
// gains come back as entries, go to the track through a two-entry buffer, and usable ones are summed per
// burst half and per inner quarter for the fit.
module kmud_estimator_user #(
    parameter LANES = 2
) (
    input  wire                clk,
    input  wire                reset_n,

    input  wire [36*LANES-1:0] lane_z,
    input  wire [13*LANES-1:0] lane_q,
    input  wire [LANES-1:0]    in_segment,
    input  wire                strobe,
    input  wire                first,
    input  wire                close_group,
    input  wire                close_open,

    output reg  signed [20:0]  closed_i,
    output reg  signed [20:0]  closed_q,
    output reg  [15:0]         closed_energy,

    input  wire                entry_valid,
    input  wire                entry_usable,
    input  wire                entry_half,
    input  wire                entry_inner,
    input  wire [7:0]          entry_index,
    input  wire [31:0]         entry_gain,

    output wire                track_wr_req,
    output wire [7:0]          track_wr_addr,
    output wire [31:0]         track_wr_data,
    input  wire                track_wr_grant,

    output reg  [6:0]          count_0,
    output reg  [6:0]          count_1,
    output reg  [12:0]         index_sum_0,
    output reg  [13:0]         index_sum_1,
    output reg  signed [22:0]  gain_sum_0_i,
    output reg  signed [22:0]  gain_sum_0_q,
    output reg  signed [22:0]  gain_sum_1_i,
    output reg  signed [22:0]  gain_sum_1_q,
    output reg                 quarter_seen_a,
    output reg                 quarter_seen_b,
    output reg  signed [21:0]  quarter_sum_a_i,
    output reg  signed [21:0]  quarter_sum_a_q,
    output reg  signed [21:0]  quarter_sum_b_i,
    output reg  signed [21:0]  quarter_sum_b_q
);

    // Lane sums, split at the segment boundary
    reg signed [20:0] inside_i;
    reg signed [20:0] inside_q;
    reg        [15:0] inside_energy;
    reg signed [20:0] beyond_i;
    reg signed [20:0] beyond_q;
    reg        [15:0] beyond_energy;
    integer           lane;

    always @(*) begin
        inside_i = 21'sd0;
        inside_q = 21'sd0;
        inside_energy = 16'd0;
        beyond_i = 21'sd0;
        beyond_q = 21'sd0;
        beyond_energy = 16'd0;
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            if (in_segment[lane]) begin
                inside_i = inside_i + $signed(lane_z[36*lane +: 18]);
                inside_q = inside_q + $signed(lane_z[36*lane+18 +: 18]);
                inside_energy = inside_energy + lane_q[13*lane +: 13];
            end else begin
                beyond_i = beyond_i + $signed(lane_z[36*lane +: 18]);
                beyond_q = beyond_q + $signed(lane_z[36*lane+18 +: 18]);
                beyond_energy = beyond_energy + lane_q[13*lane +: 13];
            end
        end
    end

    // Open and closed segment sums
    reg signed [20:0] open_i;
    reg signed [20:0] open_q;
    reg        [15:0] open_energy;

    wire signed [20:0] total_i = (first ? 21'sd0 : open_i) + inside_i;
    wire signed [20:0] total_q = (first ? 21'sd0 : open_q) + inside_q;
    wire        [15:0] total_energy = (first ? 16'd0 : open_energy) + inside_energy;

    always @(posedge clk) begin
        if (strobe) begin
            if (close_group) begin
                closed_i <= total_i;
                closed_q <= total_q;
                closed_energy <= total_energy;
                open_i <= beyond_i;
                open_q <= beyond_q;
                open_energy <= beyond_energy;
            end else begin
                open_i <= total_i;
                open_q <= total_q;
                open_energy <= total_energy;
            end
        end else if (close_open) begin
            closed_i <= open_i;
            closed_q <= open_q;
            closed_energy <= open_energy;
        end
    end

    // Track write buffer
    reg        head_valid;
    reg        tail_valid;
    reg [39:0] head_entry;
    reg [39:0] tail_entry;

    wire [39:0] new_entry = {entry_gain, entry_index};
    wire        pop = head_valid & track_wr_grant;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            head_valid <= 1'b0;
            tail_valid <= 1'b0;
        end else if (pop) begin
            head_valid <= tail_valid | entry_valid;
            tail_valid <= tail_valid & entry_valid;
        end else begin
            head_valid <= head_valid | entry_valid;
            tail_valid <= tail_valid | (head_valid & entry_valid);
        end
    end

    always @(posedge clk) begin
        assert (!reset_n || !(entry_valid && head_valid && tail_valid && !pop));
        if (pop) begin
            if (tail_valid) begin
                head_entry <= tail_entry;
            end else if (entry_valid) begin
                head_entry <= new_entry;
            end
            if (tail_valid && entry_valid) begin
                tail_entry <= new_entry;
            end
        end else if (entry_valid) begin
            if (head_valid) begin
                tail_entry <= new_entry;
            end else begin
                head_entry <= new_entry;
            end
        end
    end

    assign track_wr_req = head_valid;
    assign track_wr_addr = head_entry[7:0];
    assign track_wr_data = head_entry[39:8];

    // Fit sums of the usable segments, per burst half, with one adder set for both halves
    wire signed [15:0] gain_i = entry_gain[15:0];
    wire signed [15:0] gain_q = entry_gain[31:16];
    wire               take = entry_valid & entry_usable;

    wire        [6:0]  count_next = (entry_half ? count_1 : count_0) + 7'd1;
    wire        [13:0] index_sum_next = (entry_half ? index_sum_1 : {1'b0, index_sum_0}) + entry_index;
    wire signed [22:0] gain_sum_next_i = (entry_half ? gain_sum_1_i : gain_sum_0_i) + gain_i;
    wire signed [22:0] gain_sum_next_q = (entry_half ? gain_sum_1_q : gain_sum_0_q) + gain_q;

    always @(posedge clk) begin
        if (strobe && first) begin
            count_0 <= 7'd0;
            count_1 <= 7'd0;
            index_sum_0 <= 13'd0;
            index_sum_1 <= 14'd0;
            gain_sum_0_i <= 23'sd0;
            gain_sum_0_q <= 23'sd0;
            gain_sum_1_i <= 23'sd0;
            gain_sum_1_q <= 23'sd0;
        end else if (take && !entry_half) begin
            count_0 <= count_next;
            index_sum_0 <= index_sum_next[12:0];
            gain_sum_0_i <= gain_sum_next_i;
            gain_sum_0_q <= gain_sum_next_q;
        end else if (take) begin
            count_1 <= count_next;
            index_sum_1 <= index_sum_next;
            gain_sum_1_i <= gain_sum_next_i;
            gain_sum_1_q <= gain_sum_next_q;
        end
    end

    // Inner quarters, A in half 0 and B in half 1, for the unwrap of the turn between the halves
    wire signed [21:0] quarter_next_i = (entry_half ? quarter_sum_b_i : quarter_sum_a_i) + gain_i;
    wire signed [21:0] quarter_next_q = (entry_half ? quarter_sum_b_q : quarter_sum_a_q) + gain_q;
    wire               take_inner = take & entry_inner;

    always @(posedge clk) begin
        if (strobe && first) begin
            quarter_seen_a <= 1'b0;
            quarter_seen_b <= 1'b0;
            quarter_sum_a_i <= 22'sd0;
            quarter_sum_a_q <= 22'sd0;
            quarter_sum_b_i <= 22'sd0;
            quarter_sum_b_q <= 22'sd0;
        end else if (take_inner && !entry_half) begin
            quarter_seen_a <= 1'b1;
            quarter_sum_a_i <= quarter_next_i;
            quarter_sum_a_q <= quarter_next_q;
        end else if (take_inner) begin
            quarter_seen_b <= 1'b1;
            quarter_sum_b_i <= quarter_next_i;
            quarter_sum_b_q <= quarter_next_q;
        end
    end

endmodule
