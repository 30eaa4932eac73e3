`timescale 1ns/1ps

module scan_shift_tb;

    localparam int CHAINS = 12;
    localparam real PERIOD_NS = 40.0;
    localparam int MAX_REPORTS = 4;

    logic          clk = 1'b0;
    logic          hclk = 1'b0;
    logic          rst_n = 1'b1;
    logic          hresetn = 1'b1;
    logic          scan_en = 1'b1;
    logic          test_mode = 1'b1;
    logic [11:0]   scan_in = '0;
    wire  [11:0]   scan_out;

    wire           ahb_hreadyout;
    wire           ahb_hresp;
    wire           ahb_irq;
    wire  [31:0]   ahb_hrdata;
    wire           ext_tready;
    wire           llr_tlast;
    wire           llr_tvalid;
    wire  [127:0]  llr_tdata;
    wire  [14:0]   llr_tuser;
    wire           rpt_last;
    wire           rpt_valid;
    wire  [31:0]   rpt_data;
    wire           smp_tready;

    kangri_mud dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .hclk          (hclk),
        .hresetn       (hresetn),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in),
        .scan_out      (scan_out),
        .smp_tdata     (32'd0),
        .smp_tuser     (1'b0),
        .smp_tlast     (1'b0),
        .smp_tvalid    (1'b0),
        .smp_tready    (smp_tready),
        .ext_tdata     (128'd0),
        .ext_tuser     (14'd0),
        .ext_tlast     (1'b0),
        .ext_tvalid    (1'b0),
        .ext_tready    (ext_tready),
        .llr_tdata     (llr_tdata),
        .llr_tuser     (llr_tuser),
        .llr_tlast     (llr_tlast),
        .llr_tvalid    (llr_tvalid),
        .llr_tready    (1'b1),
        .rpt_data      (rpt_data),
        .rpt_last      (rpt_last),
        .rpt_valid     (rpt_valid),
        .ahb_hsel      (1'b0),
        .ahb_haddr     (12'd0),
        .ahb_htrans    (2'd0),
        .ahb_hwrite    (1'b0),
        .ahb_hsize     (3'd2),
        .ahb_hwdata    (32'd0),
        .ahb_hready    (1'b1),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .ahb_hrdata    (ahb_hrdata),
        .ahb_irq       (ahb_irq)
    );

    // Both clocks from their ports, in phase
    always #(PERIOD_NS / 2) clk = ~clk;
    always #(PERIOD_NS / 2) hclk = ~hclk;

    // Chain lengths, one word a chain at the chain's address
    logic [31:0]   lengths [CHAINS];
    logic [11:0]   sent [];
    string         lengths_file;
    int            longest;
    int            shifts;
    int            errors;
    int            differ [CHAINS];
    int unsigned   lfsr;

    initial begin
        foreach (lengths[chain])
            lengths[chain] = '0;
        if (!$value$plusargs("lengths=%s", lengths_file)) begin
            $display("SCAN FAIL: no +lengths=FILE");
            $finish;
        end
        $readmemh(lengths_file, lengths);
        longest = 0;
        foreach (lengths[chain]) begin
            if (lengths[chain] == 0 || $isunknown(lengths[chain])) begin
                $display("SCAN FAIL: chain %0d has no length in %s", chain, lengths_file);
                $finish;
            end
            if (lengths[chain] > longest)
                longest = lengths[chain];
        end

        // Pattern, fresh bits for every chain each cycle
        shifts = 2 * longest;
        sent = new[shifts + 1];
        lfsr = 32'hace1_2013;
        foreach (sent[cycle]) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
                sent[cycle][chain] = lfsr[31];
            end
        end

        // Shift. Inputs change and outputs are read at the falling edge, half a period from the capturing one.
        // After rising edge number cycle, a chain of length L shows the bit that it took in at edge cycle - L + 1.
        errors = 0;
        scan_in = sent[0];
        for (int cycle = 1; cycle <= shifts; cycle++) begin
            @(negedge clk);
            foreach (lengths[chain]) begin
                if (cycle >= lengths[chain])
                    check(chain, cycle, sent[cycle - lengths[chain]][chain]);
            end
            scan_in = sent[cycle];
        end

        // Summary
        foreach (lengths[chain])
            $display("chain %2d  length %0d  bits compared %0d  differing %0d", chain, lengths[chain],
                     shifts - lengths[chain] + 1, differ[chain]);
        if (errors == 0)
            $display("SCAN PASS");
        else
            $display("SCAN FAIL: %0d bits differ", errors);
        $finish;
    end

    task automatic check(int chain, int cycle, logic expected);
        logic seen;
        seen = scan_out[chain];
        if (seen !== expected) begin
            if (differ[chain] < MAX_REPORTS)
                $display("SCAN FAIL chain %0d cycle %0d: scan_out %b, expected %b (scan_in of cycle %0d)%s",
                         chain, cycle, seen, expected, cycle - lengths[chain] + 1,
                         $isunknown(seen) ? ", unknown after the chain has filled" : "");
            differ[chain]++;
            errors++;
        end
    endtask

endmodule
