// Burst reports and the clk-side counters, with the clk ends of the report and status crossings.
//
// Each burst that ends gives a record of eight words. Records wait in a two-record queue, are sent on the
// rpt_ port oldest first, and are offered one at a time to the AHB copy through a crossing with held data.
// A record that leaves the queue before the crossing could take it, or that the crossing lost to hresetn,
// counts in REPORTS_LOST. The counters go to the registers as a snapshot that is renewed whenever the last
// one has been taken.
module kmud_report (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         link_reset_n,

    input  wire [1:0]   done_valid,
    input  wire [1:0]   done_set,
    input  wire [15:0]  done_tag,
    input  wire [7:0]   done_iterations,
    input  wire [1:0]   done_timed_out,
    input  wire [1:0]   done_truncated,
    input  wire [21:0]  done_length,
    input  wire [15:0]  done_segments,
    input  wire [63:0]  done_clocks,
    input  wire [127:0] fit_gbar,
    input  wire [95:0]  fit_dphi,
    input  wire [31:0]  fit_count,

    input  wire         ext_dropped,
    input  wire [2:0]   sample_dropped_words,
    input  wire [15:0]  cycles_iteration,
    input  wire [15:0]  cycles_latency,

    output reg          rpt_valid,
    output reg          rpt_last,
    output reg  [31:0]  rpt_data,

    output reg          report_toggle,
    output reg  [255:0] report_data,
    input  wire         report_ack_toggle,

    output reg          status_toggle,
    output reg  [111:0] status_data,
    input  wire         status_ack_toggle
);

    integer p;

    // Counters since rst_n
    reg [15:0] bursts_done;
    reg [15:0] bursts_timed_out;
    reg [15:0] ext_dropped_count;
    reg [15:0] sample_dropped_count;
    reg [15:0] reports_lost;
    reg [15:0] sequence_number;

    wire [1:0] done_count = {1'b0, done_valid[0]} + {1'b0, done_valid[1]};
    wire [1:0] timed_out_count = {1'b0, done_valid[0] & done_timed_out[0]} + {1'b0, done_valid[1] & done_timed_out[1]};

    // Records of this clock's bursts
    reg [255:0] record [0:1];
    reg [1:0]   set;
    reg [15:0]  record_sequence;

    always @(*) begin
        for (p = 0; p < 2; p = p + 1) begin
            set[p] = done_set[p];
            record_sequence = (p == 1) ? sequence_number + 16'd1 : sequence_number;
            record[p][31:0] = {5'd0, done_length[11*p +: 11], 2'd0, done_truncated[p], done_timed_out[p],
                               done_iterations[4*p +: 4], done_tag[8*p +: 8]};
            record[p][63:32] = fit_gbar[64*set[p] +: 32];
            record[p][95:64] = fit_gbar[64*set[p] + 32 +: 32];
            record[p][127:96] = {{8{fit_dphi[48*set[p] + 23]}}, fit_dphi[48*set[p] +: 24]};
            record[p][159:128] = {{8{fit_dphi[48*set[p] + 47]}}, fit_dphi[48*set[p] + 24 +: 24]};
            record[p][191:160] = {8'd0, done_segments[8*p +: 8], fit_count[16*set[p] + 8 +: 8], fit_count[16*set[p] +: 8]};
            record[p][223:192] = done_clocks[32*p +: 32];
            record[p][255:224] = {ext_dropped_count, record_sequence};
        end
    end

    // Queue of two records. Entry flags: waiting for the port, waiting for the AHB copy.
    reg [255:0] entry [0:1];
    reg [1:0]   entry_port;
    reg [1:0]   entry_ahb;
    reg         entry_older;             // entry 1 is older than entry 0

    // Port
    reg         sending;
    reg         send_entry;
    reg [2:0]   send_word;

    wire        send_ends = sending && send_word == 3'd7;
    wire [1:0]  send_waiting = entry_port & ~(send_ends ? (2'b01 << send_entry) : 2'b00);
    wire        send_free = !sending || send_ends;
    wire        send_pick = (send_waiting == 2'b11) ? entry_older : send_waiting[1];
    wire        send_start = send_free && send_waiting != 2'b00;

    // Link reset as the queue sees it.
    // The link reset clears its flops as soon as hresetn falls, at any point of a clk cycle, so the queue, which
    // rst_n alone clears, reads only this copy, which has passed two clk flops.
    wire        link_ready;

    kmud_sync u_link_ready_sync (
        .clk     (clk),
        .reset_n (reset_n),
        .in      (link_reset_n),
        .out     (link_ready)
    );

    // Crossing
    reg         transfer_busy;
    wire        report_ack_sync;
    reg  [1:0]  report_ack_delay;
    reg         report_ack_seen;
    wire        report_ack_arrival = report_ack_delay[1] ^ report_ack_seen;
    wire        offer_pick = (entry_ahb == 2'b11) ? entry_older : entry_ahb[1];
    wire        offer = !transfer_busy && link_ready && entry_ahb != 2'b00;

    // An entry is kept until the port has sent it and the crossing has taken it. A record that the crossing
    // has not taken when its entry is needed again, or when hresetn arrives, is lost to the registers, and
    // so is one that the crossing held when hresetn cut it off.
    reg  [1:0]  port_clear;
    reg  [1:0]  ahb_clear;

    always @(*) begin
        port_clear = 2'b00;
        ahb_clear = 2'b00;
        if (send_ends) begin
            port_clear[send_entry] = 1'b1;
        end
        if (offer) begin
            ahb_clear[offer_pick] = 1'b1;
        end
    end

    wire [1:0] remaining_port = entry_port & ~port_clear;
    wire [1:0] remaining_ahb = entry_ahb & ~ahb_clear & {2{link_ready}};
    wire [1:0] host_lost = entry_ahb & ~ahb_clear & {2{~link_ready}};
    wire [1:0] free = ~(remaining_port | remaining_ahb);

    // New records go into free entries, the older one into entry 0 when there are two
    wire       first_slot = done_valid[1] ? 1'b0 : (free[0] ? 1'b0 : (free[1] ? 1'b1 : remaining_port[0]));
    wire       second_slot = 1'b1;
    reg  [1:0] allocated;

    always @(*) begin
        allocated = 2'b00;
        if (done_valid[0]) begin
            allocated[first_slot] = 1'b1;
        end
        if (done_valid[1]) begin
            allocated[second_slot] = 1'b1;
        end
    end

    wire [1:0] evicted = allocated & remaining_ahb;
    wire [2:0] lost_count = {2'd0, host_lost[0]} + {2'd0, host_lost[1]} + {2'd0, evicted[0]} + {2'd0, evicted[1]}
                          + {2'd0, transfer_busy & ~link_ready} + (link_ready ? 3'd0 : {1'b0, done_count});

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            entry_port <= 2'b00;
            entry_ahb <= 2'b00;
            entry_older <= 1'b0;
            sending <= 1'b0;
            send_entry <= 1'b0;
            send_word <= 3'd0;
            rpt_valid <= 1'b0;
            rpt_last <= 1'b0;
            rpt_data <= 32'd0;
            bursts_done <= 16'd0;
            bursts_timed_out <= 16'd0;
            ext_dropped_count <= 16'd0;
            sample_dropped_count <= 16'd0;
            reports_lost <= 16'd0;
            sequence_number <= 16'd0;
        end else begin
            entry_port <= remaining_port | allocated;
            entry_ahb <= (remaining_ahb & ~allocated) | (allocated & {2{link_ready}});
            if (done_valid[0]) begin
                entry_older <= done_valid[1] ? 1'b0 : !first_slot;
            end
            sequence_number <= sequence_number + {14'd0, done_count};

            // Port, one word a clock
            if (send_start) begin
                sending <= 1'b1;
                send_entry <= send_pick;
                send_word <= 3'd0;
            end else if (send_ends) begin
                sending <= 1'b0;
            end else if (sending) begin
                send_word <= send_word + 3'd1;
            end
            rpt_valid <= send_start | (sending & !send_ends);
            rpt_last <= !send_start && sending && send_word == 3'd6;
            if (send_start) begin
                rpt_data <= entry[send_pick][31:0];
            end else if (sending && !send_ends) begin
                rpt_data <= entry[send_entry][32*(send_word + 3'd1) +: 32];
            end

            // Counters, saturating
            bursts_done <= saturate(bursts_done, done_count);
            bursts_timed_out <= saturate(bursts_timed_out, timed_out_count);
            ext_dropped_count <= saturate(ext_dropped_count, {1'b0, ext_dropped});
            sample_dropped_count <= saturate(sample_dropped_count, sample_dropped_words);
            reports_lost <= saturate(reports_lost, lost_count);
        end
    end

    always @(posedge clk) begin
        if (done_valid[0]) begin
            entry[first_slot] <= record[0];
            if (done_valid[1]) begin
                entry[second_slot] <= record[1];
            end
        end
    end

    function [15:0] saturate;
        input [15:0] value;
        input [2:0]  increment;
        reg   [16:0] sum;
        begin
            sum = {1'b0, value} + {14'd0, increment};
            saturate = sum[16] ? 16'hFFFF : sum[15:0];
        end
    endfunction

    // Report crossing, clk end
    kmud_sync u_report_ack_sync (
        .clk     (clk),
        .reset_n (reset_n),
        .in      (report_ack_toggle),
        .out     (report_ack_sync)
    );

    // The acknowledge receiver belongs to the queue's reset and is cleared by the settled copy, at the fourth
    // clk edge after the link reset falls at the latest (two flops, one more edge if the first goes metastable,
    // then the clearing edge). An acknowledge that hresetn clears on the hclk side needs four edges through the
    // synchroniser and the delay flops before it shows, and would be taken at the fifth, so the clear comes one
    // clk cycle early. That holds while both link reset synchronisers fall within one clk period of each other.
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            report_ack_delay <= 2'b00;
            report_ack_seen <= 1'b0;
        end else if (!link_ready) begin
            report_ack_delay <= 2'b00;
            report_ack_seen <= 1'b0;
        end else begin
            report_ack_delay <= {report_ack_delay[0], report_ack_sync};
            report_ack_seen <= report_ack_delay[1];
        end
    end

    always @(posedge clk or negedge link_reset_n) begin
        if (!link_reset_n) begin
            report_toggle <= 1'b0;
        end else if (offer) begin
            report_toggle <= ~report_toggle;
        end
    end

    // Held until the acknowledge
    always @(posedge clk) begin
        if (offer) begin
            report_data <= entry[offer_pick];
        end
    end

    // Crossing state. No asynchronous reset here: rst_n clears the entries and link_ready at once, and clearing
    // this flag too would raise offer for an instant, in which report_data could take part of another record
    // while the registers may still take the one in flight. The settled copy clears it at the next edge.
    always @(posedge clk) begin
        if (!link_ready) begin
            transfer_busy <= 1'b0;
        end else if (offer) begin
            transfer_busy <= 1'b1;
        end else if (report_ack_arrival) begin
            transfer_busy <= 1'b0;
        end
    end

    // Status snapshot, renewed after each acknowledge
    wire       status_ack_sync;
    reg  [1:0] status_ack_delay;
    reg        status_ack_seen;
    reg        status_busy;
    wire       status_send = !status_busy && link_reset_n;

    kmud_sync u_status_ack_sync (
        .clk     (clk),
        .reset_n (link_reset_n),
        .in      (status_ack_toggle),
        .out     (status_ack_sync)
    );

    always @(posedge clk or negedge link_reset_n) begin
        if (!link_reset_n) begin
            status_ack_delay <= 2'b00;
            status_ack_seen <= 1'b0;
            status_toggle <= 1'b0;
        end else begin
            status_ack_delay <= {status_ack_delay[0], status_ack_sync};
            status_ack_seen <= status_ack_delay[1];
            if (status_send) begin
                status_toggle <= ~status_toggle;
            end
        end
    end

    // No asynchronous reset, for the reason given at transfer_busy: the link reset stops status_send by itself
    // and clears this flag at the next edge.
    always @(posedge clk) begin
        if (!link_reset_n) begin
            status_busy <= 1'b0;
        end else if (status_send) begin
            status_busy <= 1'b1;
        end else if (status_ack_delay[1] ^ status_ack_seen) begin
            status_busy <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (status_send) begin
            status_data <= {cycles_latency, cycles_iteration, reports_lost, sample_dropped_count, ext_dropped_count,
                            bursts_timed_out, bursts_done};
        end
    end

    // A record never displaces one that the port has still to send
    always @(posedge clk) begin
        if (reset_n) begin
            assert ((allocated & remaining_port) == 2'b00);
        end
    end

endmodule
