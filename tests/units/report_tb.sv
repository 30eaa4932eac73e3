// Report queue under hresetn alone, with the link reset's fall skewed across one clk edge
`timescale 1ns/1ps

// One copy of the unit with its resets and the register slave's receivers
module report_copy (
    input  logic         clk,
    input  logic         hclk,
    input  logic         rst_n,
    input  logic         hresetn,
    input  logic [1:0]   done_valid,
    input  logic [1:0]   done_set,
    input  logic [15:0]  done_tag,
    input  logic [7:0]   done_iterations,
    input  logic [1:0]   done_timed_out,
    input  logic [1:0]   done_truncated,
    input  logic [21:0]  done_length,
    input  logic [15:0]  done_segments,
    input  logic [63:0]  done_clocks,
    input  logic [127:0] fit_gbar,
    input  logic [95:0]  fit_dphi,
    input  logic [31:0]  fit_count,
    output logic         rpt_valid,
    output logic         rpt_last,
    output logic [31:0]  rpt_data,
    output logic         report_toggle,
    output logic         report_ack_toggle,
    output logic         record_arrival,
    output logic [255:0] report_data,
    output logic         status_arrival,
    output logic [15:0]  reports_lost
);

    logic         reset_n;
    logic         link_reset_n;
    logic         link_reset_hclk_n;
    logic         status_toggle;
    logic         status_ack_toggle;
    logic [111:0] status_data;

    reset_release u_reset (.clk(clk), .reset_in_n(rst_n), .reset_out_n(reset_n));
    reset_release u_link (.clk(clk), .reset_in_n(rst_n & hresetn), .reset_out_n(link_reset_n));
    reset_release u_link_hclk (.clk(hclk), .reset_in_n(rst_n & hresetn), .reset_out_n(link_reset_hclk_n));

    kmud_report unit (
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
        .ext_dropped          (1'b0),
        .sample_dropped_words (3'd0),
        .cycles_iteration     (16'd0),
        .cycles_latency       (16'd0),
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

    toggle_receiver u_report (
        .clk            (hclk),
        .reset_n        (link_reset_hclk_n),
        .request_toggle (report_toggle),
        .arrival        (record_arrival),
        .ack_toggle     (report_ack_toggle)
    );

    toggle_receiver u_status (
        .clk            (hclk),
        .reset_n        (link_reset_hclk_n),
        .request_toggle (status_toggle),
        .arrival        (status_arrival),
        .ack_toggle     (status_ack_toggle)
    );

    // REPORTS_LOST as the registers copy it
    always @(posedge hclk) begin
        if (status_arrival) begin
            reports_lost <= status_data[79:64];
        end
    end

endmodule

module report_tb;

    localparam real CLK_PERIOD = 8.0;
    // A record whose acknowledge left the hclk side this recently may still be lost to hresetn, so the fall
    // is kept clear of that window and of a record about to arrive, which makes every record's fate known
    localparam real ACK_MARGIN = 64.0;

    // The hclk period is no simple multiple of clk's, so the phase drifts from draw to draw
    logic clk = 1'b0;
    logic hclk = 1'b0;

    always #(CLK_PERIOD / 2) clk = ~clk;
    always #10.0035 hclk = ~hclk;

    logic         rst_n = 1'b0;
    logic         hresetn_a = 1'b0;
    logic         hresetn_b = 1'b0;
    logic [1:0]   done_valid = 2'b00;
    logic [1:0]   done_set = 2'b00;
    logic [15:0]  done_tag = 16'd0;
    logic [7:0]   done_iterations = 8'd0;
    logic [1:0]   done_timed_out = 2'b00;
    logic [1:0]   done_truncated = 2'b00;
    logic [21:0]  done_length = 22'd0;
    logic [15:0]  done_segments = 16'd0;
    logic [63:0]  done_clocks = 64'd0;
    logic [127:0] fit_gbar = 128'd0;
    logic [95:0]  fit_dphi = 96'd0;
    logic [31:0]  fit_count = 32'd0;

    logic         rpt_valid_a;
    logic         rpt_last_a;
    logic [31:0]  rpt_data_a;
    logic         report_toggle_a;
    logic         report_ack_a;
    logic         record_arrival_a;
    logic [255:0] report_data_a;
    logic         status_arrival_a;
    logic [15:0]  reports_lost_a;

    report_copy unit_a (
        .clk               (clk),
        .hclk              (hclk),
        .rst_n             (rst_n),
        .hresetn           (hresetn_a),
        .done_valid        (done_valid),
        .done_set          (done_set),
        .done_tag          (done_tag),
        .done_iterations   (done_iterations),
        .done_timed_out    (done_timed_out),
        .done_truncated    (done_truncated),
        .done_length       (done_length),
        .done_segments     (done_segments),
        .done_clocks       (done_clocks),
        .fit_gbar          (fit_gbar),
        .fit_dphi          (fit_dphi),
        .fit_count         (fit_count),
        .rpt_valid         (rpt_valid_a),
        .rpt_last          (rpt_last_a),
        .rpt_data          (rpt_data_a),
        .report_toggle     (report_toggle_a),
        .report_ack_toggle (report_ack_a),
        .record_arrival    (record_arrival_a),
        .report_data       (report_data_a),
        .status_arrival    (status_arrival_a),
        .reports_lost      (reports_lost_a)
    );

    report_copy unit_b (
        .clk               (clk),
        .hclk              (hclk),
        .rst_n             (rst_n),
        .hresetn           (hresetn_b),
        .done_valid        (done_valid),
        .done_set          (done_set),
        .done_tag          (done_tag),
        .done_iterations   (done_iterations),
        .done_timed_out    (done_timed_out),
        .done_truncated    (done_truncated),
        .done_length       (done_length),
        .done_segments     (done_segments),
        .done_clocks       (done_clocks),
        .fit_gbar          (fit_gbar),
        .fit_dphi          (fit_dphi),
        .fit_count         (fit_count),
        .rpt_valid         (),
        .rpt_last          (),
        .rpt_data          (),
        .report_toggle     (),
        .report_ack_toggle (),
        .record_arrival    (),
        .report_data       (),
        .status_arrival    (),
        .reports_lost      ()
    );

    `include "mix.svh"

    int unsigned  seed;
    int           draw;
    int           failures = 0;
    bit           draw_failed;
    string        differing;

    // Records of this draw, by sequence number, and what became of them
    logic [255:0] expected [$];
    int           sent;
    int           delivered;
    int           last_delivered;
    int           status_arrivals;
    realtime      last_ack;

    task automatic report_failure(input string message);
        if (!draw_failed) begin
            $display("FAIL  report seed %0d: %s; registers that differed at the edge:%s", seed, message, differing);
            failures++;
        end
        draw_failed = 1'b1;
    endtask

    // Port: eight words a record, oldest record first, each exactly once
    logic [255:0] words;
    int           word;

    always @(posedge clk) begin
        if (rpt_valid_a) begin
            words[32*word +: 32] = rpt_data_a;
            if (rpt_last_a !== (word == 7)) begin
                report_failure($sformatf("rpt_last is %b on word %0d", rpt_last_a, word));
            end
            word = (word + 1) % 8;
            if (word == 0) begin
                if (sent >= expected.size()) begin
                    report_failure($sformatf("a record (word 6 %h) sent after all %0d records", words[223:192], expected.size()));
                end else if (words !== expected[sent]) begin
                    report_failure($sformatf("record %0d sent as %h, expected %h", sent, words, expected[sent]));
                end
                sent++;
            end
        end else if (word != 0) begin
            report_failure($sformatf("a record cut short after word %0d", word - 1));
            word = 0;
        end
    end

    // Register side: each record that arrives is a whole record of this draw, newer than the last one
    always @(posedge hclk) begin
        if (record_arrival_a) begin
            int index;
            index = report_data_a[207:192];
            last_ack = $realtime;
            if (report_data_a[223:208] !== draw[15:0] || index >= expected.size() || report_data_a !== expected[index]) begin
                report_failure($sformatf("record %h arrived at the registers, which was never made (%0d made, expected %h)", report_data_a, expected.size(), expected[index]));
            end else if (index <= last_delivered) begin
                report_failure($sformatf("record %0d arrived at the registers after record %0d", index, last_delivered));
            end else begin
                last_delivered = index;
                delivered++;
            end
        end
        if (status_arrival_a) begin
            status_arrivals++;
        end
    end

    // The register side takes a record at one of the next two hclk edges
    function automatic bit record_due();
        return unit_a.u_report.delay[0] != unit_a.u_report.delay[1] || unit_a.u_report.delay[1] != unit_a.u_report.seen;
    endfunction

    // Records for the next edge: none, one or two, with no more than two waiting for the port
    task automatic drive_records(input bit wanted);
        int count;
        count = 0;
        if (wanted) begin
            count = 2 - (expected.size() - sent);
            if (count > 1) count = $urandom_range(3) == 0 ? 2 : 1;
        end
        fit_gbar = {$urandom, $urandom, $urandom, $urandom};
        fit_dphi = {$urandom, $urandom, $urandom};
        fit_count = $urandom;
        done_set = count == 2 ? ($urandom_range(1) ? 2'b10 : 2'b01) : {1'b0, $urandom_range(1) == 1};
        done_valid = 2'b00;
        for (int p = 0; p < count; p++) begin
            logic [31:0] identity;
            int          set;
            identity = {draw[15:0], 16'(expected.size())};
            set = done_set[p];
            done_valid[p] = 1'b1;
            done_tag[8*p +: 8] = identity[7:0];
            done_iterations[4*p +: 4] = $urandom;
            done_timed_out[p] = $urandom;
            done_truncated[p] = $urandom;
            done_length[11*p +: 11] = $urandom;
            done_segments[8*p +: 8] = $urandom;
            done_clocks[32*p +: 32] = identity;
            expected.push_back({16'd0, 16'(expected.size()), identity,
                                8'd0, done_segments[8*p +: 8], fit_count[16*set + 8 +: 8], fit_count[16*set +: 8],
                                {8{fit_dphi[48*set + 47]}}, fit_dphi[48*set + 24 +: 24],
                                {8{fit_dphi[48*set + 23]}}, fit_dphi[48*set +: 24],
                                fit_gbar[64*set + 32 +: 32], fit_gbar[64*set +: 32],
                                5'd0, done_length[11*p +: 11], 2'd0, done_truncated[p], done_timed_out[p],
                                done_iterations[4*p +: 4], done_tag[8*p +: 8]});
        end
    endtask

    initial begin
        int unsigned first_seed;
        int          draws;
        bit          mixing;
        int          crossing_draws = 0;
        int          completing_draws = 0;
        int          differing_draws = 0;

        if (!$value$plusargs("seed=%d", first_seed)) first_seed = 1;
        if (!$value$plusargs("draws=%d", draws)) draws = 400;
        if (!$value$plusargs("mix=%d", mixing)) mixing = 1'b1;

        for (draw = 0; draw < draws; draw++) begin
            int  gap;
            int  fall_cycle;
            int  stop_cycle;
            int  hold;
            real lead;
            real lag;

            seed = first_seed + draw;
            void'($urandom(seed));
            draw_failed = 1'b0;
            differing = "";

            // Both resets, then both copies alike
            {rst_n, hresetn_a, hresetn_b} = 3'b000;
            done_valid = 2'b00;
            repeat (5) @(posedge hclk);
            #1;
            {rst_n, hresetn_a, hresetn_b} = 3'b111;
            repeat (4) @(posedge hclk);
            copy_registers();
            expected.delete();
            sent = 0;
            delivered = 0;
            last_delivered = -1;
            word = 0;
            last_ack = -1000.0;

            // Traffic, with hresetn falling just before edge Hk in copy A and just after it in copy B
            gap = $urandom_range(4, 40);
            fall_cycle = $urandom_range(20, 200);
            stop_cycle = fall_cycle + $urandom_range(0, 120);
            for (int cycle = 0; cycle < stop_cycle; cycle++) begin
                @(posedge clk);
                #1;
                if (cycle >= fall_cycle && ($realtime - last_ack < ACK_MARGIN || record_due())) begin
                    fall_cycle++;
                    stop_cycle++;
                end
                if (cycle == 2000) begin
                    report_failure("no clk edge clear of the acknowledges in 2000 cycles");
                    break;
                end
                drive_records($urandom_range(gap - 1) == 0 || (cycle == fall_cycle && $urandom_range(1)));
                if (cycle == fall_cycle) begin
                    lead = 0.005 + 0.5 * $urandom_range(1000) / 1000.0;
                    lag = 0.005 + 0.5 * $urandom_range(1000) / 1000.0;
                    hold = $urandom_range(4, 10);
                    crossing_draws += report_toggle_a != report_ack_a;
                    completing_draws += done_valid != 2'b00;
                    #(CLK_PERIOD - 1 - lead);
                    hresetn_a = 1'b0;
                    @(posedge clk);
                    #(lag);
                    hresetn_b = 1'b0;
                    #0.001;
                    if (mixing) mix_registers(differing);
                    if (differing != "") differing_draws++;
                    done_valid = 2'b00;
                    status_arrivals = 0;
                    fork
                        begin
                            repeat (hold) @(posedge hclk);
                            #1;
                            hresetn_a = 1'b1;
                            hresetn_b = 1'b1;
                        end
                    join_none
                end
            end

            // Drain, then every record sent once, and every record that missed the registers counted once
            @(posedge clk);
            #1;
            done_valid = 2'b00;
            repeat (300) @(posedge clk);
            if (sent != expected.size()) begin
                report_failure($sformatf("%0d of %0d records sent on rpt_data", sent, expected.size()));
            end
            if (status_arrivals == 0) begin
                report_failure("no status snapshot arrived after the release");
            end else if (reports_lost_a !== 16'(expected.size() - delivered)) begin
                report_failure($sformatf("REPORTS_LOST reads %0d, but %0d of %0d records reached the registers",
                                         reports_lost_a, delivered, expected.size()));
            end
        end

        if (failures == 0) begin
            $display("%0d draws from seed %0d, %0d with a record crossing at the fall, %0d with a record completing at Hk, %0d with copies that differed at the edge",
                     draws, first_seed, crossing_draws, completing_draws, differing_draws);
            $display("UNITS PASS report");
        end else begin
            $display("UNITS FAIL report: %0d of %0d draws failed", failures, draws);
        end
        $finish;
    end

endmodule
