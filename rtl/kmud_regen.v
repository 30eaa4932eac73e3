// Soft-symbol regenerator
//
// Each extrinsic beat is matched to a waiting burst by tag, iteration and user, and its symbols are placed at
// their data positions with the pilot blocks skipped. The placed beat waits in a two-entry buffer from which each
// half of the user's macro pair takes one word a clock, so the two halves drain on their own and the soft
// entries are formed on the way to the macros. A lane-0 entry whose partner comes in the user's next beat waits
// in that user's merge register, so every word is written exactly once, and ext_tready falls only when the
// buffer and the two-beat input queue are full.
module kmud_regen (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         scan_en,

    input  wire [127:0] ext_tdata,
    input  wire [13:0]  ext_tuser,
    input  wire         ext_tvalid,
    input  wire         ext_tlast,
    output reg          ext_tready,

    input  wire [1:0]   set_waiting,
    input  wire [1:0]   set_wait_start,
    input  wire [15:0]  set_tag,
    input  wire [5:0]   set_iter,
    input  wire [21:0]  set_length,
    input  wire [7:0]   set_mod,
    input  wire [19:0]  set_pilot_period,
    input  wire [19:0]  set_pilot_len,
    input  wire         set_b_older,

    output reg  [7:0]   soft_wr_en,
    output wire [71:0]  soft_wr_addr,
    output wire [511:0] soft_wr_data,
    output wire [511:0] soft_wr_mask,
    output reg  [3:0]   user_done,
    output reg          ext_dropped
);

    genvar i;
    genvar h;
    genvar m;

    // Forward declarations
    wire advance;
    wire busy;
    wire gated_clk;

    kmud_clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (busy),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
    );

    // Input queue
    reg [142:0] input_beat_0;
    reg [142:0] input_beat_1;
    reg         input_write_ptr;
    reg         input_read_ptr;
    reg [1:0]   input_count;

    wire       input_push = ext_tvalid && ext_tready;
    wire       input_pop = (input_count != 2'd0) && advance;
    wire [1:0] input_count_next = input_count + {1'b0, input_push} - {1'b0, input_pop};

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            ext_tready <= 1'b0;
            input_count <= 2'd0;
            input_write_ptr <= 1'b0;
            input_read_ptr <= 1'b0;
        end else begin
            ext_tready <= input_count_next != 2'd2;
            input_count <= input_count_next;
            if (input_push) begin
                input_write_ptr <= !input_write_ptr;
            end
            if (input_pop) begin
                input_read_ptr <= !input_read_ptr;
            end
        end
    end

    always @(posedge gated_clk) begin
        if (input_push && !input_write_ptr) begin
            input_beat_0 <= {ext_tlast, ext_tuser, ext_tdata};
        end
        if (input_push && input_write_ptr) begin
            input_beat_1 <= {ext_tlast, ext_tuser, ext_tdata};
        end
    end

    // Tag and iteration match
    wire [142:0] head = input_read_ptr ? input_beat_1 : input_beat_0;
    wire [7:0]   head_tag = head[135:128];
    wire [2:0]   head_iter = head[138:136];
    wire         head_user = head[139];
    wire [1:0]   head_size = head[141:140];
    wire         head_last = head[142];

    reg  [3:0] user_last_seen;
    wire [1:0] set_match;

    // We ignore a set's last-beat flags in the clock of set_wait_start, because they are cleared at the edge after it
    generate
        for (i = 0; i < 2; i = i + 1) begin : g_match
            assign set_match[i] = set_waiting[i] && set_tag[8*i +: 8] == head_tag && set_iter[3*i +: 3] == head_iter
                                  && (set_wait_start[i] || !user_last_seen[2*i + head_user]);
        end
    endgenerate

    wire head_accept = |set_match;
    wire head_set = set_match[1] && (!set_match[0] || set_b_older);
    wire [1:0] head_index = {head_set, head_user};

    // Pilot pattern of each set, registered ahead of the choice so that its sums stay off the match path.
    // The pattern is the burst's own and is steady long before the set waits, so the clock of delay is harmless.
    reg [19:0] set_data_run;
    reg [23:0] set_pilot_len_3;

    generate
        for (i = 0; i < 2; i = i + 1) begin : g_pattern
            wire [9:0] period_raw = set_pilot_period[10*i +: 10];
            wire [9:0] period = {period_raw[9:1], period_raw[0] || period_raw == 10'd0};
            wire [9:0] pilot_len = set_pilot_len[10*i +: 10];

            always @(posedge clk or negedge reset_n) begin
                if (!reset_n) begin
                    set_data_run[10*i +: 10] <= 10'd0;
                    set_pilot_len_3[12*i +: 12] <= 12'd0;
                end else begin
                    set_data_run[10*i +: 10] <= period - pilot_len;
                    set_pilot_len_3[12*i +: 12] <= {2'd0, pilot_len} + {1'b0, pilot_len, 1'b0};
                end
            end
        end
    endgenerate

    wire [9:0]  pilot_len = head_set ? set_pilot_len[19:10] : set_pilot_len[9:0];
    wire [9:0]  data_run = head_set ? set_data_run[19:10] : set_data_run[9:0];
    wire [11:0] pilot_len_3 = head_set ? set_pilot_len_3[23:12] : set_pilot_len_3[11:0];

    // Matched beat
    reg         matched_valid;
    reg [127:0] matched_data;
    reg         matched_set;
    reg         matched_user;
    reg [1:0]   matched_size;
    reg         matched_last;
    reg [1:0]   matched_mod;
    reg [10:0]  matched_length;
    reg [9:0]   matched_pilot_len;
    reg [11:0]  matched_pilot_len_3;
    reg [9:0]   matched_data_run;
    reg [2:0]   matched_short_run;
    reg         matched_no_pilots;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            matched_valid <= 1'b0;
            ext_dropped <= 1'b0;
        end else begin
            if (advance) begin
                matched_valid <= input_pop && head_accept;
            end
            ext_dropped <= input_pop && !head_accept;
        end
    end

    always @(posedge gated_clk) begin
        if (input_pop) begin
            matched_data <= head[127:0];
            matched_set <= head_set;
            matched_user <= head_user;
            matched_size <= head_size;
            matched_last <= head_last;
            matched_mod <= set_mod[2*head_index +: 2];
            matched_length <= head_set ? set_length[21:11] : set_length[10:0];
            matched_pilot_len <= pilot_len;
            matched_pilot_len_3 <= pilot_len_3;
            matched_data_run <= data_run;
            matched_short_run <= data_run > 10'd4 ? 3'd7 : data_run[2:0];
            matched_no_pilots <= pilot_len == 10'd0;
        end
    end

    // A user's last beat closes it until the set waits again
    wire [3:0] last_arrival;

    generate
        for (i = 0; i < 4; i = i + 1) begin : g_last_arrival
            assign last_arrival[i] = input_pop && head_accept && head_last && head_index == i;
        end
    endgenerate

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            user_last_seen <= 4'd0;
        end else begin
            user_last_seen <= (user_last_seen & ~{{2{set_wait_start[1]}}, {2{set_wait_start[0]}}}) | last_arrival;
        end
    end

    // Position state: where the user's next data symbol lies, and how many data symbols its pilot block has left
    reg [12:0] user_position [0:3];
    reg [9:0]  user_remaining [0:3];
    reg [3:0]  user_block_start;
    reg [3:0]  user_fresh;
    reg [31:0] user_held [0:3];

    wire [1:0]  matched_index = {matched_set, matched_user};
    wire        fresh = user_fresh[matched_index];
    wire        no_data = matched_data_run == 10'd0;
    wire        no_pilots = matched_no_pilots;
    wire [12:0] base_position = fresh ? {3'd0, matched_pilot_len} : user_position[matched_index];
    wire [9:0]  base_remaining = fresh ? matched_data_run : user_remaining[matched_index];
    wire        block_start = fresh || user_block_start[matched_index];
    wire [2:0]  short_remaining = base_remaining > 10'd4 ? 3'd7 : base_remaining[2:0];

    wire [11:0] skip_2 = {1'b0, matched_pilot_len, 1'b0};
    wire [11:0] skip_4 = {matched_pilot_len, 2'd0};

    // Symbol i sits behind wraps[i] pilot blocks more than the beat's first symbol. Within five symbols a
    // second block can only be passed when blocks hold at most three data symbols.
    wire [14:0] wraps;
    wire [69:0] positions;
    wire [4:0]  in_burst;

    generate
        for (i = 0; i < 5; i = i + 1) begin : g_place
            wire [2:0]  offset = i;
            wire        crosses = i != 0 && short_remaining <= offset;
            wire [2:0]  beyond = offset - short_remaining;
            wire [2:0]  more = matched_short_run == 3'd1 ? beyond
                             : matched_short_run == 3'd2 ? {1'b0, beyond[2:1]}
                             : matched_short_run == 3'd3 ? {2'd0, beyond == 3'd3}
                             : 3'd0;
            wire [2:0]  wrap_count = crosses ? 3'd1 + more : 3'd0;
            wire [11:0] skip = wrap_count == 3'd1 ? {2'd0, matched_pilot_len}
                             : wrap_count == 3'd2 ? skip_2
                             : wrap_count == 3'd3 ? matched_pilot_len_3
                             : wrap_count == 3'd4 ? skip_4
                             : 12'd0;
            wire [13:0] position = {1'b0, base_position} + {2'd0, skip} + i;

            assign wraps[3*i +: 3] = wrap_count;
            assign positions[14*i +: 14] = position;
            assign in_burst[i] = position < {3'd0, matched_length};
        end
    endgenerate

    // Next state from the symbol after the beat
    wire [2:0]  size_wraps = wraps[3*(matched_size + 1) +: 3];
    wire [2:0]  last_wraps = wraps[3*matched_size +: 3];
    wire [10:0] run_back = size_wraps == 3'd0 ? 11'd0
                         : size_wraps == 3'd1 ? {1'b0, matched_data_run}
                         : {6'd0, size_wraps * matched_data_run[1:0]};
    wire [10:0] next_remaining = {1'b0, base_remaining} + run_back - {8'd0, matched_size} - 11'd1;
    wire [13:0] next_position = positions[14*(matched_size + 1) +: 14];
    wire        next_block_start = size_wraps != last_wraps;

    wire place = advance && matched_valid;
    wire position_update = place && in_burst[0] && !no_data;

    generate
        for (i = 0; i < 4; i = i + 1) begin : g_state
            always @(posedge clk or negedge reset_n) begin
                if (!reset_n) begin
                    user_fresh[i] <= 1'b1;
                    user_block_start[i] <= 1'b1;
                    user_position[i] <= 13'd0;
                    user_remaining[i] <= 10'd0;
                end else if (set_wait_start[i / 2]) begin
                    user_fresh[i] <= 1'b1;
                end else if (position_update && matched_index == i) begin
                    user_fresh[i] <= 1'b0;
                    user_block_start[i] <= next_block_start;
                    user_position[i] <= next_position[12:0];
                    user_remaining[i] <= next_remaining[9:0];
                end
            end

            always @(posedge gated_clk) begin
                if (place && matched_index == i) begin
                    user_held[i] <= matched_data[32*matched_size +: 32];
                end
            end
        end
    endgenerate

    // Words of the placed beat
    wire [3:0] symbol_valid;
    wire [3:0] symbol_lane;
    wire [3:0] symbol_half;
    wire [3:0] symbol_pairs;
    wire [3:0] symbol_write;
    wire [35:0] symbol_address;

    generate
        for (i = 0; i < 4; i = i + 1) begin : g_word
            wire continues = wraps[3*(i + 1) +: 3] == wraps[3*i +: 3] || no_pilots;
            wire [13:0] position = positions[14*i +: 14];
            wire joined = (i == 0) ? 1'b0 : symbol_pairs[(i == 0) ? 0 : i - 1];
            wire held = symbol_valid[i] && matched_size == i && !position[0] && continues && in_burst[i + 1]
                        && !matched_last;

            assign symbol_valid[i] = i <= matched_size && !no_data && in_burst[i];
            assign symbol_lane[i] = position[0];
            assign symbol_half[i] = position[1];
            assign symbol_address[9*i +: 9] = position[10:2];
            assign symbol_write[i] = symbol_valid[i] && !joined && !held;
            if (i < 3) begin : g_pair
                assign symbol_pairs[i] = symbol_valid[i + 1] && !position[0] && continues;
            end else begin : g_last
                assign symbol_pairs[i] = 1'b0;
            end
        end
    endgenerate

    // The first symbol completes the word held from the user's last beat
    wire merge = !fresh && positions[0] && (!block_start || no_pilots);

    // Beat buffer
    reg [1:0]   entry_pending [0:1];
    reg         entry_write_ptr;
    reg [127:0] entry_data [0:1];
    reg [31:0]  entry_partner [0:1];
    reg         entry_merge [0:1];
    reg [3:0]   entry_write [0:1];
    reg [3:0]   entry_lane [0:1];
    reg [3:0]   entry_half [0:1];
    reg [3:0]   entry_pairs [0:1];
    reg [35:0]  entry_address [0:1];
    reg [1:0]   entry_index [0:1];
    reg [1:0]   entry_mod [0:1];
    reg         entry_last [0:1];

    always @(posedge gated_clk) begin
        if (place) begin
            entry_data[entry_write_ptr] <= matched_data;
            entry_partner[entry_write_ptr] <= user_held[matched_index];
            entry_merge[entry_write_ptr] <= merge;
            entry_write[entry_write_ptr] <= symbol_write;
            entry_lane[entry_write_ptr] <= symbol_lane;
            entry_half[entry_write_ptr] <= symbol_half;
            entry_pairs[entry_write_ptr] <= symbol_pairs;
            entry_address[entry_write_ptr] <= symbol_address;
            entry_index[entry_write_ptr] <= matched_index;
            entry_mod[entry_write_ptr] <= matched_mod;
            entry_last[entry_write_ptr] <= matched_last;
        end
    end

    // Half readers, one word a clock each
    reg  [1:0] reader_ptr;
    reg  [7:0] reader_issued;
    wire [1:0] reader_finish;
    wire [1:0] reader_emit;
    wire [17:0] reader_address;
    wire [127:0] reader_data;
    wire [3:0] reader_mask;

    generate
        for (h = 0; h < 2; h = h + 1) begin : g_reader
            wire       entry = reader_ptr[h];
            wire       active = entry_pending[entry][h];
            wire [3:0] own_half = h ? entry_half[entry] : ~entry_half[entry];
            wire [3:0] candidates = entry_write[entry] & own_half & ~reader_issued[4*h +: 4] & {4{active}};
            wire [3:0] pick = candidates & (~candidates + 4'd1);
            wire [1:0] slot = pick[1] ? 2'd1 : pick[2] ? 2'd2 : pick[3] ? 2'd3 : 2'd0;
            wire [127:0] data = entry_data[entry];
            wire [31:0] symbol = data[32*slot +: 32];
            wire [31:0] next_symbol = data[32*((slot + 2'd1) & 2'd3) +: 32];
            wire        lane = entry_lane[entry][slot];

            assign reader_emit[h] = |candidates;
            assign reader_finish[h] = active && (candidates & ~pick) == 4'd0;
            assign reader_address[9*h +: 9] = entry_address[entry][9*slot +: 9];
            assign reader_data[64*h +: 64] = lane ? {symbol, entry_partner[entry]} : {next_symbol, symbol};
            assign reader_mask[2*h +: 2] = {lane || entry_pairs[entry][slot],
                                            !lane || (slot == 2'd0 && entry_merge[entry])};

            always @(posedge clk or negedge reset_n) begin
                if (!reset_n) begin
                    reader_ptr[h] <= 1'b0;
                    reader_issued[4*h +: 4] <= 4'd0;
                end else if (reader_finish[h]) begin
                    reader_ptr[h] <= !reader_ptr[h];
                    reader_issued[4*h +: 4] <= 4'd0;
                end else begin
                    reader_issued[4*h +: 4] <= reader_issued[4*h +: 4] | pick;
                end
            end
        end
    endgenerate

    // Entry release
    wire [1:0] pending_left_0 = entry_pending[0] & ~{reader_finish[1] && !reader_ptr[1], reader_finish[0] && !reader_ptr[0]};
    wire [1:0] pending_left_1 = entry_pending[1] & ~{reader_finish[1] && reader_ptr[1], reader_finish[0] && reader_ptr[0]};
    wire       release_0 = entry_pending[0] != 2'd0 && pending_left_0 == 2'd0;
    wire       release_1 = entry_pending[1] != 2'd0 && pending_left_1 == 2'd0;

    assign advance = !matched_valid || (entry_write_ptr ? pending_left_1 : pending_left_0) == 2'd0;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            entry_pending[0] <= 2'd0;
            entry_pending[1] <= 2'd0;
            entry_write_ptr <= 1'b0;
        end else begin
            entry_pending[0] <= (place && !entry_write_ptr) ? 2'b11 : pending_left_0;
            entry_pending[1] <= (place && entry_write_ptr) ? 2'b11 : pending_left_1;
            if (place) begin
                entry_write_ptr <= !entry_write_ptr;
            end
        end
    end

    // Each half finishes at most one entry a clock and in order, so two entries never free together
    always @(posedge clk) begin
        if (reset_n) begin
            assert (!(release_0 && release_1));
        end
    end

    // The user's last beat is done when its entry is released
    wire       done_token = (release_0 && entry_last[0]) || (release_1 && entry_last[1]);
    wire [1:0] done_index = release_0 ? entry_index[0] : entry_index[1];

    // Word pipeline: issue, five mapper stages, write port
    reg  [1:0]  issue_valid;
    reg  [3:0]  issue_index;
    reg  [17:0] issue_address;
    reg  [127:0] issue_data;
    reg  [3:0]  issue_mask;
    reg  [3:0]  issue_mod;
    reg         issue_done;
    reg  [1:0]  issue_done_index;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            issue_valid <= 2'd0;
            issue_done <= 1'b0;
        end else begin
            issue_valid <= reader_emit;
            issue_done <= done_token;
        end
    end

    always @(posedge gated_clk) begin
        issue_index <= {entry_index[reader_ptr[1]], entry_index[reader_ptr[0]]};
        issue_address <= reader_address;
        issue_data <= reader_data;
        issue_mask <= reader_mask;
        issue_mod <= {entry_mod[reader_ptr[1]], entry_mod[reader_ptr[0]]};
        issue_done_index <= done_index;
    end

    wire [127:0] soft_entries;

    generate
        for (i = 0; i < 4; i = i + 1) begin : g_mapper
            kmud_soft_mapper u_mapper (
                .clk        (gated_clk),
                .llr        (issue_data[32*i +: 32]),
                .modulation (issue_mod[2*(i / 2) +: 2]),
                .entry      (soft_entries[32*i +: 32])
            );
        end
    endgenerate

    // Side band along the mapper stages
    reg [1:0]  stage_valid [1:5];
    reg [3:0]  stage_index [1:5];
    reg [17:0] stage_address [1:5];
    reg [3:0]  stage_mask [1:5];
    reg        stage_done [1:5];
    reg [1:0]  stage_done_index [1:5];

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            stage_valid[1] <= 2'd0;
            stage_valid[2] <= 2'd0;
            stage_valid[3] <= 2'd0;
            stage_valid[4] <= 2'd0;
            stage_valid[5] <= 2'd0;
            stage_done[1] <= 1'b0;
            stage_done[2] <= 1'b0;
            stage_done[3] <= 1'b0;
            stage_done[4] <= 1'b0;
            stage_done[5] <= 1'b0;
        end else begin
            stage_valid[1] <= issue_valid;
            stage_valid[2] <= stage_valid[1];
            stage_valid[3] <= stage_valid[2];
            stage_valid[4] <= stage_valid[3];
            stage_valid[5] <= stage_valid[4];
            stage_done[1] <= issue_done;
            stage_done[2] <= stage_done[1];
            stage_done[3] <= stage_done[2];
            stage_done[4] <= stage_done[3];
            stage_done[5] <= stage_done[4];
        end
    end

    always @(posedge gated_clk) begin
        stage_index[1] <= issue_index;
        stage_index[2] <= stage_index[1];
        stage_index[3] <= stage_index[2];
        stage_index[4] <= stage_index[3];
        stage_index[5] <= stage_index[4];
        stage_address[1] <= issue_address;
        stage_address[2] <= stage_address[1];
        stage_address[3] <= stage_address[2];
        stage_address[4] <= stage_address[3];
        stage_address[5] <= stage_address[4];
        stage_mask[1] <= issue_mask;
        stage_mask[2] <= stage_mask[1];
        stage_mask[3] <= stage_mask[2];
        stage_mask[4] <= stage_mask[3];
        stage_mask[5] <= stage_mask[4];
        stage_done_index[1] <= issue_done_index;
        stage_done_index[2] <= stage_done_index[1];
        stage_done_index[3] <= stage_done_index[2];
        stage_done_index[4] <= stage_done_index[3];
        stage_done_index[5] <= stage_done_index[4];
    end

    // Write ports, closed to a set that has stopped waiting
    wire [7:0] write_select;
    wire [3:0] done_select;

    generate
        for (m = 0; m < 8; m = m + 1) begin : g_select
            assign write_select[m] = set_waiting[m / 4] && stage_valid[5][m % 2]
                                     && stage_index[5][2*(m % 2) +: 2] == m / 2;
        end
        for (i = 0; i < 4; i = i + 1) begin : g_done
            assign done_select[i] = set_waiting[i / 2] && stage_done[5] && stage_done_index[5] == i;
        end
    endgenerate

    reg [17:0] write_address;
    reg [3:0]  write_mask;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            soft_wr_en <= 8'd0;
            user_done <= 4'd0;
        end else begin
            soft_wr_en <= write_select;
            user_done <= done_select;
        end
    end

    always @(posedge gated_clk) begin
        write_address <= stage_address[5];
        write_mask <= stage_mask[5];
    end

    generate
        for (m = 0; m < 8; m = m + 1) begin : g_port
            assign soft_wr_addr[9*m +: 9] = write_address[9*(m % 2) +: 9];
            assign soft_wr_data[64*m +: 64] = soft_entries[64*(m % 2) +: 64];
            assign soft_wr_mask[64*m +: 64] = {{32{write_mask[2*(m % 2) + 1]}}, {32{write_mask[2*(m % 2)]}}};
        end
    endgenerate

    // Clock gate: on while a beat or word is anywhere in the unit
    assign busy = ext_tvalid || input_count != 2'd0 || matched_valid || entry_pending[0] != 2'd0
                  || entry_pending[1] != 2'd0 || issue_valid != 2'd0 || issue_done
                  || stage_valid[1] != 2'd0 || stage_valid[2] != 2'd0 || stage_valid[3] != 2'd0
                  || stage_valid[4] != 2'd0 || stage_valid[5] != 2'd0 || stage_done[1] || stage_done[2] || stage_done[3]
                  || stage_done[4] || stage_done[5];

endmodule
