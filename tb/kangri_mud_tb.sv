// Kangri-MUD top-level testbench
`timescale 1ns / 1ps

module kangri_mud_tb;

    // Case capacity
    localparam int MAX_WORDS   = 131072;
    localparam int MAX_BEATS   = 131072;
    localparam int MAX_PACKETS = 4096;
    localparam int MAX_BURSTS  = 512;
    localparam int MAX_RECORDS = 512;
    localparam int MAX_SYMBOLS = 1616;
    localparam int MAX_LENGTH  = 1616;
    localparam int JOBS        = 8;
    localparam int JUNK_SLOTS  = 64;
    localparam int SEQ_MAX     = 16;

    // Register map
    localparam logic [11:0] REG_ID           = 12'h000;
    localparam logic [11:0] REG_CTRL         = 12'h004;
    localparam logic [11:0] REG_STATUS       = 12'h008;
    localparam logic [11:0] REG_IRQ          = 12'h00C;
    localparam logic [11:0] REG_PILOT        = 12'h010;
    localparam logic [11:0] REG_TIMEOUT      = 12'h014;
    localparam logic [11:0] REG_MIN_ENERGY   = 12'h018;
    localparam logic [11:0] REG_BURSTS       = 12'h020;
    localparam logic [11:0] REG_DROPPED      = 12'h024;
    localparam logic [11:0] REG_REPORTS_LOST = 12'h028;
    localparam logic [11:0] REG_CYCLES       = 12'h02C;
    localparam logic [11:0] REG_REPORT0      = 12'h040;
    localparam logic [11:0] REG_REPORT_COUNT = 12'h060;

    localparam logic [31:0] RESET_PILOT      = 32'h0004_0020;
    localparam logic [31:0] RESET_TIMEOUT    = 32'h0001_0000;
    localparam logic [31:0] RESET_MIN_ENERGY = 32'h0000_07FE;

    // Figures of the schedule
    localparam int T_TURN        = 60;
    localparam int LATENCY       = 11;
    localparam int FIRST_READ    = 4;

    // Ready patterns and extrinsic orders
    localparam int READY_ALWAYS   = 0;
    localparam int READY_RANDOM   = 1;
    localparam int READY_PATTERNS = 2;
    localparam int ORDER_USERS    = 0;
    localparam int ORDER_MIXED    = 1;

    // Job states of the decoder stand-in
    localparam int JOB_FREE       = 0;
    localparam int JOB_COLLECTING = 1;
    localparam int JOB_WAITING    = 2;

    // Clocks
    real clk_half_ns = 4.0;
    localparam real HCLK_HALF_NS  = 10.035;
    localparam real HCLK_PHASE_NS = 3.1;

    // Inputs change this long after the edge that launched them, as from a register outside, so that no
    // simulator can order them against the design's own clock tree
    localparam real INPUT_DELAY_NS = 1.0;

    logic clk  = 1'b0;
    logic hclk = 1'b0;

    initial begin
        real period_ns;
        if ($value$plusargs("period_ns=%f", period_ns))
            clk_half_ns = period_ns / 2.0;
        forever #(clk_half_ns) clk = ~clk;
    end

    // The pilots run holds hclk at exactly four clk periods instead of letting it slide. Clocks locked in
    // frequency keep one phase for the whole run, so a crossing that only works while the edges drift fails.
    initial begin
        string run;
        real hclk_half_ns;
        #(HCLK_PHASE_NS);
        hclk_half_ns = HCLK_HALF_NS;
        if ($value$plusargs("test=%s", run) && run == "pilots")
            hclk_half_ns = 4.0 * clk_half_ns;
        forever #(hclk_half_ns) hclk = ~hclk;
    end

    // Ports
    logic         rst_n;
    logic         hresetn;
    logic [31:0]  smp_tdata = '0;
    logic         smp_tuser = 1'b0;
    logic         smp_tvalid = 1'b0;
    logic         smp_tlast = 1'b0;
    wire          smp_tready;
    wire  [127:0] llr_tdata;
    wire  [14:0]  llr_tuser;
    wire          llr_tvalid;
    wire          llr_tlast;
    logic         llr_tready = 1'b1;
    logic [127:0] ext_tdata = '0;
    logic [13:0]  ext_tuser = '0;
    logic         ext_tvalid = 1'b0;
    logic         ext_tlast = 1'b0;
    wire          ext_tready;
    logic         ahb_hsel = 1'b0;
    logic [11:0]  ahb_haddr = '0;
    logic [1:0]   ahb_htrans = 2'b00;
    logic         ahb_hwrite = 1'b0;
    logic [2:0]   ahb_hsize = 3'b010;
    logic [31:0]  ahb_hwdata = '0;
    logic         ahb_hready = 1'b1;
    wire  [31:0]  ahb_hrdata;
    wire          ahb_hreadyout;
    wire          ahb_hresp;
    wire          ahb_irq;
    wire          rpt_valid;
    wire          rpt_last;
    wire  [31:0]  rpt_data;
    logic         scan_en = 1'b0;
    logic         test_mode = 1'b0;
    logic [11:0]  scan_in = '0;
    wire  [11:0]  scan_out;

    kangri_mud dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .hclk          (hclk),
        .hresetn       (hresetn),
        .smp_tdata     (smp_tdata),
        .smp_tuser     (smp_tuser),
        .smp_tvalid    (smp_tvalid),
        .smp_tlast     (smp_tlast),
        .smp_tready    (smp_tready),
        .llr_tdata     (llr_tdata),
        .llr_tuser     (llr_tuser),
        .llr_tvalid    (llr_tvalid),
        .llr_tlast     (llr_tlast),
        .llr_tready    (llr_tready),
        .ext_tdata     (ext_tdata),
        .ext_tuser     (ext_tuser),
        .ext_tvalid    (ext_tvalid),
        .ext_tlast     (ext_tlast),
        .ext_tready    (ext_tready),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (ahb_hready),
        .ahb_hrdata    (ahb_hrdata),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .ahb_irq       (ahb_irq),
        .rpt_valid     (rpt_valid),
        .rpt_last      (rpt_last),
        .rpt_data      (rpt_data),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // Stream inputs for the next clock
    logic         next_smp_tvalid = 1'b0;
    logic [31:0]  next_smp_tdata = '0;
    logic         next_smp_tlast = 1'b0;
    logic         next_smp_tuser = 1'b0;
    logic         next_ext_tvalid = 1'b0;
    logic [127:0] next_ext_tdata = '0;
    logic [13:0]  next_ext_tuser = '0;
    logic         next_ext_tlast = 1'b0;
    logic         next_llr_tready = 1'b1;

    // Run state
    string  test_name = "";
    int     lanes = 0;
    longint cycle = 0;

    task automatic fail(input string what);
        $display("BENCH FAIL %s: %s (at %0.3f ns, clk edge %0d)", test_name, what, $realtime, cycle);
        $fatal(1, "BENCH FAIL");
    endtask

    // Small generators, one per stream, so that each stream's pattern does not depend on process order
    int unsigned seed = 1;
    int unsigned source_random = 32'h1234_5677;
    int unsigned ready_random = 32'h2545_F491;
    int unsigned ext_random = 32'h9E37_79B9;

    function automatic int unsigned next_random(ref int unsigned state);
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        return state;
    endfunction

    function automatic bit chance(ref int unsigned state, input int percent);
        return (next_random(state) % 100) < percent;
    endfunction

    // Case files
    logic [31:0]  setup_fields [0:63];
    logic [35:0]  stream_words [0:MAX_WORDS - 1];
    logic [143:0] llr_lines [0:MAX_BEATS - 1];
    logic [31:0]  llr_counts [0:3];
    logic [31:0]  record_words [0:MAX_RECORDS * 8 - 1];
    int word_total = 0;
    int beat_total = 0;
    int packet_total = 0;
    int record_total = 0;

    logic [31:0] case_pilot;
    logic [31:0] case_min_energy;
    logic [31:0] case_timeout;
    logic [31:0] applied_timeout;

    // With every symbol a pilot the packets and most of word 0 are known without the cases' data
    bit all_pilots = 0;

    // Bursts of the case, in file order
    int burst_total = 0;
    int burst_first [MAX_BURSTS];
    int burst_end [MAX_BURSTS];
    int burst_tag [MAX_BURSTS];
    int burst_length [MAX_BURSTS];
    int burst_iterations [MAX_BURSTS];
    bit burst_valid [MAX_BURSTS];
    int word_burst [MAX_WORDS];
    bit word_inside [MAX_WORDS];
    int tag_burst [256];

    // Expected packets and records
    int packet_first [MAX_PACKETS];
    int packet_beats [MAX_PACKETS];
    int packet_tag [MAX_PACKETS];
    int packet_iteration [MAX_PACKETS];
    bit packet_final [MAX_PACKETS];
    int packet_burst [MAX_PACKETS];
    bit packet_done [MAX_PACKETS];
    bit packet_seen [MAX_PACKETS];
    int record_burst [MAX_RECORDS];
    bit record_done [MAX_RECORDS];
    longint record_edge [MAX_RECORDS];
    longint record_clocks [MAX_RECORDS];
    int burst_record [MAX_BURSTS];

    // Sent bits of a case with zero-offset twins, and the hard decisions of each burst's last pass
    logic [31:0] bit_lines [0:MAX_WORDS - 1];
    bit bits_loaded = 0;
    int burst_bits_line [MAX_BURSTS];
    int burst_twin [MAX_BURSTS];
    int burst_data [MAX_BURSTS];
    bit burst_judged [MAX_BURSTS][2];
    bit burst_pooled [MAX_BURSTS];
    int burst_width [MAX_BURSTS][2];
    int burst_errors [MAX_BURSTS][2];
    int burst_decided [MAX_BURSTS];

    function automatic int groups_of(input int length);
        return (length + lanes - 1) / lanes;
    endfunction

    // From the first estimation read to the presentation of the tlast beat
    function automatic int iteration_clocks(input int groups);
        return groups + (T_TURN - 1) + groups + (LATENCY - 1);
    endfunction

    function automatic bit file_exists(input string path);
        int fd;
        fd = $fopen(path, "r");
        if (fd == 0)
            return 0;
        $fclose(fd);
        return 1;
    endfunction

    task automatic need_file(input string path);
        if (!file_exists(path))
            fail($sformatf("case file %s is missing", path));
    endtask

    // The register run needs bursts in the reset configuration, and the reset run needs one that differs from it,
    // so that a configuration lost or sent by a reset changes the LLRs
    function automatic string case_of(input string run);
        if (run == "registers")
            return "resets";
        if (run == "resets")
            return "modulations";
        return run;
    endfunction

    task automatic load_case();
        string folder;
        string lane_folder;
        bit in_burst;
        int header_words;
        int samples;
        int b;
        int start;

        folder = $sformatf("tests/cases/%s", case_of(test_name));
        lane_folder = $sformatf("%s/lanes%0d", folder, lanes);
        need_file({folder, "/setup.hex"});
        need_file({folder, "/bursts.hex"});
        need_file({folder, "/expected_rpt_eco.hex"});
        need_file({lane_folder, "/llr_eco.hex"});
        need_file({lane_folder, "/count_eco.hex"});

        // Fill with codes that no valid line can hold, so that a short file shows
        for (int i = 0; i < 64; i++)
            setup_fields[i] = '1;
        for (int i = 0; i < MAX_WORDS; i++)
            stream_words[i] = '1;
        for (int i = 0; i < MAX_BEATS; i++)
            llr_lines[i] = '1;
        for (int i = 0; i < MAX_RECORDS * 8; i++)
            record_words[i] = '1;
        for (int i = 0; i < 4; i++)
            llr_counts[i] = '1;

        $readmemh({folder, "/setup.hex"}, setup_fields);
        $readmemh({folder, "/bursts.hex"}, stream_words);
        $readmemh({folder, "/expected_rpt_eco.hex"}, record_words);
        $readmemh({lane_folder, "/llr_eco.hex"}, llr_lines);
        $readmemh({lane_folder, "/count_eco.hex"}, llr_counts);

        for (int i = 0; i < 6; i++)
            if (setup_fields[i] === '1 || $isunknown(setup_fields[i]))
                fail($sformatf("setup.hex of %s has no field %0d", test_name, i));
        for (int i = 6; i < 64; i++)
            if (setup_fields[i] === '1 || $isunknown(setup_fields[i]))
                setup_fields[i] = 0;
        if (llr_counts[0] === '1 || llr_counts[1] === '1)
            fail("count.hex needs two lines");

        word_total = setup_fields[0];
        case_pilot = setup_fields[1];
        case_min_energy = setup_fields[2];
        case_timeout = setup_fields[3];
        applied_timeout = case_timeout;
        record_total = setup_fields[5] / 8;
        beat_total = llr_counts[0];
        packet_total = llr_counts[1];
        if (word_total < 1 || word_total >= MAX_WORDS)
            fail($sformatf("bursts.hex length %0d is outside the bench's capacity", word_total));
        if (beat_total >= MAX_BEATS || packet_total >= MAX_PACKETS || record_total >= MAX_RECORDS)
            fail("expected files exceed the bench's capacity");
        if (setup_fields[5] % 8 != 0)
            fail("expected_rpt.hex does not hold whole records");

        // Every line present, and none beyond the stated count
        for (int i = 0; i < word_total; i++)
            if ($isunknown(stream_words[i]) || stream_words[i][35:34] != 2'b00)
                fail($sformatf("bursts.hex line %0d is missing or malformed", i));
        if (stream_words[word_total] !== '1)
            fail("bursts.hex is longer than setup.hex says");
        for (int i = 0; i < beat_total; i++)
            if ($isunknown(llr_lines[i]) || llr_lines[i][127:120] != 8'h00)
                fail($sformatf("llr.hex line %0d is missing or malformed", i));
        if (llr_lines[beat_total] !== '1)
            fail("llr.hex is longer than count.hex says");
        for (int r = 0; r < record_total; r++)
            if ($isunknown(record_words[8 * r]) || record_words[8 * r][31:27] != 0)
                fail($sformatf("expected_rpt.hex record %0d is missing or malformed", r));
        if (record_words[8 * record_total] !== '1)
            fail("expected_rpt.hex is longer than setup.hex says");

        // Bursts, by the intake's own rules
        for (int t = 0; t < 256; t++)
            tag_burst[t] = -1;
        for (int i = 0; i < MAX_WORDS; i++) begin
            word_burst[i] = -1;
            word_inside[i] = 0;
        end
        burst_total = 0;
        in_burst = 0;
        header_words = 0;
        samples = 0;
        b = 0;
        for (int i = 0; i < word_total; i++) begin
            logic [35:0] word;
            word = stream_words[i];
            if (!in_burst) begin
                if (word[33]) begin
                    if (burst_total == MAX_BURSTS)
                        fail("too many bursts for the bench");
                    b = burst_total;
                    burst_total++;
                    burst_first[b] = i;
                    burst_tag[b] = word[7:0];
                    burst_iterations[b] = word[14:12] + 1;
                    burst_length[b] = 0;
                    burst_valid[b] = 0;
                    burst_record[b] = -1;
                    word_burst[i] = b;
                    in_burst = 1;
                    header_words = 1;
                    samples = 0;
                    if (word[32]) begin
                        in_burst = 0;
                        burst_end[b] = i + 1;
                    end
                end
            end else if (header_words < 4) begin
                header_words++;
                word_inside[i] = 1;
                if (word[32]) begin
                    in_burst = 0;
                    burst_end[b] = i + 1;
                end
            end else begin
                samples++;
                word_inside[i] = 1;
                if (word[32]) begin
                    in_burst = 0;
                    burst_end[b] = i + 1;
                    burst_length[b] = samples > MAX_LENGTH ? MAX_LENGTH : samples;
                    burst_valid[b] = 1;
                    if (tag_burst[burst_tag[b]] >= 0)
                        fail($sformatf("tag %0d is used twice in the case", burst_tag[b]));
                    tag_burst[burst_tag[b]] = b;
                end
            end
        end
        if (in_burst)
            fail("bursts.hex ends inside a burst");
        if (setup_fields[4] != burst_total)
            fail($sformatf("setup.hex gives %0d bursts, bursts.hex holds %0d", setup_fields[4], burst_total));

        // Packets
        start = 0;
        packet_total = 0;
        for (int i = 0; i < beat_total; i++) begin
            if (llr_lines[i][139:128] != llr_lines[start][139:128])
                fail($sformatf("llr.hex line %0d changes tag or iteration inside a packet", i));
            if (llr_lines[i][143]) begin
                int p;
                p = packet_total;
                if (p == MAX_PACKETS)
                    fail("too many packets for the bench");
                packet_total++;
                packet_first[p] = start;
                packet_beats[p] = i - start + 1;
                packet_tag[p] = llr_lines[start][135:128];
                packet_iteration[p] = llr_lines[start][138:136];
                packet_final[p] = llr_lines[start][139];
                packet_burst[p] = tag_burst[packet_tag[p]];
                if (packet_burst[p] < 0)
                    fail($sformatf("llr.hex packet %0d has tag %0d of no burst", p, packet_tag[p]));
                if (packet_beats[p] != groups_of(burst_length[packet_burst[p]]))
                    fail($sformatf("llr.hex packet %0d has %0d beats, its burst needs %0d", p, packet_beats[p],
                                   groups_of(burst_length[packet_burst[p]])));
                for (int q = 0; q < p; q++)
                    if (packet_tag[q] == packet_tag[p] && packet_iteration[q] == packet_iteration[p])
                        fail($sformatf("llr.hex holds tag %0d iteration %0d twice", packet_tag[p],
                                       packet_iteration[p]));
                start = i + 1;
            end
        end
        if (start != beat_total)
            fail("llr.hex ends inside a packet");
        if (packet_total != llr_counts[1])
            fail($sformatf("count.hex gives %0d packets, llr.hex holds %0d", llr_counts[1], packet_total));

        // Records
        for (int r = 0; r < record_total; r++) begin
            int tag;
            tag = record_words[8 * r][7:0];
            record_burst[r] = tag_burst[tag];
            if (record_burst[r] < 0)
                fail($sformatf("expected_rpt.hex record %0d has tag %0d of no burst", r, tag));
            if (burst_record[record_burst[r]] >= 0)
                fail($sformatf("expected_rpt.hex has two records for tag %0d", tag));
            burst_record[record_burst[r]] = r;
        end
        for (int i = 0; i < burst_total; i++)
            if (burst_valid[i] && burst_record[i] < 0)
                fail($sformatf("burst with tag %0d has no expected record", burst_tag[i]));

        $display("case %s: %0d bursts, %0d packets of %0d beats at %0d lanes, %0d records", test_name,
                 burst_total, packet_total, beat_total, lanes, record_total);
    endtask

    function automatic int width_of(input logic [1:0] modulation);
        if (modulation == 2'd1)
            return 3;
        if (modulation == 2'd2)
            return 4;
        return 2;
    endfunction

    // bits.hex: per burst a line {1, data symbols, pooled, 0, users judged, tag, twin's tag}, then one line per data
    // symbol
    // with user 1's bits in 7:4 and user 0's in 3:0
    task automatic load_bits();
        string path;
        int line;

        path = $sformatf("tests/cases/%s/bits.hex", case_of(test_name));
        need_file(path);
        for (int i = 0; i < MAX_WORDS; i++)
            bit_lines[i] = '1;
        $readmemh(path, bit_lines);
        for (int b = 0; b < MAX_BURSTS; b++) begin
            burst_bits_line[b] = -1;
            burst_twin[b] = -1;
            burst_decided[b] = 0;
            for (int u = 0; u < 2; u++)
                burst_errors[b][u] = 0;
        end

        line = 0;
        while (bit_lines[line] !== '1) begin
            logic [31:0] head;
            logic [35:0] word0;
            int b;
            int twin;
            head = bit_lines[line];
            if ($isunknown(head) || !head[31])
                fail($sformatf("bits.hex line %0d is no burst's first line", line));
            b = tag_burst[head[15:8]];
            twin = tag_burst[head[7:0]];
            if (b < 0 || twin < 0)
                fail($sformatf("bits.hex line %0d names tag %0d or %0d of no burst", line, head[15:8], head[7:0]));
            if (burst_bits_line[b] >= 0)
                fail($sformatf("bits.hex holds tag %0d twice", head[15:8]));
            word0 = stream_words[burst_first[b]];
            burst_bits_line[b] = line + 1;
            burst_twin[b] = twin;
            burst_data[b] = head[30:20];
            burst_pooled[b] = head[19];
            for (int u = 0; u < 2; u++) begin
                burst_judged[b][u] = head[16 + u];
                burst_width[b][u] = width_of(word0[8 + 2 * u +: 2]);
            end
            if (line + 1 + burst_data[b] >= MAX_WORDS)
                fail("bits.hex exceeds the bench's capacity");
            for (int i = line + 1; i <= line + burst_data[b]; i++)
                if ($isunknown(bit_lines[i]) || bit_lines[i][31:8] != 0)
                    fail($sformatf("bits.hex line %0d is missing or malformed", i));
            line += burst_data[b] + 1;
        end

        // Every burst has its bits, and a twin sends the same symbols at zero offset
        for (int b = 0; b < burst_total; b++) begin
            int twin;
            twin = burst_twin[b];
            if (burst_bits_line[b] < 0)
                fail($sformatf("bits.hex has no bits for tag %0d", burst_tag[b]));
            if (burst_twin[twin] != twin || burst_data[twin] != burst_data[b]
                || burst_width[twin][0] != burst_width[b][0] || burst_width[twin][1] != burst_width[b][1])
                fail($sformatf("tag %0d and its twin tag %0d differ in form", burst_tag[b], burst_tag[twin]));
        end
        bits_loaded = 1;
        $display("bits.hex: %0d lines for %0d bursts", line, burst_total);
    endtask

    // Hard decisions of one beat of a last pass. A zero LLR counts as bit 0.
    task automatic count_errors(input int p, input logic [127:0] data, input logic [14:0] user);
        int b;
        b = packet_burst[p];
        for (int j = 0; j < lanes; j++)
            if (user[12 + j]) begin
                logic [31:0] sent;
                if (burst_decided[b] >= burst_data[b])
                    fail($sformatf("tag %0d sends more data symbols than bits.hex holds", burst_tag[b]));
                sent = bit_lines[burst_bits_line[b] + burst_decided[b]];
                for (int u = 0; u < 2; u++)
                    for (int k = 0; k < burst_width[b][u]; k++)
                        if (data[40 * j + 20 * u + 5 * k + 4] != sent[4 * u + k])
                            burst_errors[b][u]++;
                burst_decided[b]++;
            end
    endtask

    // Error counts of every burst against its twin. The figure is the largest rise of a judged user's error rate
    // over the pooled bursts, which the case drew at random with three iterations, as the criterion takes them.
    task automatic report_offsets();
        int pooled_errors [2];
        int pooled_twin_errors [2];
        int pooled_bits [2];
        int worst;
        int judged_pairs;
        worst = 0;
        judged_pairs = 0;
        for (int u = 0; u < 2; u++) begin
            pooled_errors[u] = 0;
            pooled_twin_errors[u] = 0;
            pooled_bits[u] = 0;
        end
        for (int b = 0; b < burst_total; b++)
            if (burst_decided[b] != burst_data[b])
                fail($sformatf("tag %0d decided %0d data symbols in its last pass, bits.hex holds %0d",
                               burst_tag[b], burst_decided[b], burst_data[b]));
        for (int b = 0; b < burst_total; b++) begin
            int twin;
            string line;
            twin = burst_twin[b];
            if (twin == b)
                continue;
            line = $sformatf("offset errors tag %0d (twin %0d%s):", burst_tag[b], burst_tag[twin],
                             burst_pooled[b] ? ", pooled" : "");
            for (int u = 0; u < 2; u++) begin
                int bits;
                int rise;
                bits = burst_data[b] * burst_width[b][u];
                if (!burst_judged[b][u] || bits == 0) begin
                    line = {line, $sformatf(" user %0d not judged;", u)};
                    continue;
                end
                rise = 0;
                if (burst_errors[b][u] > burst_errors[twin][u])
                    rise = (1000 * (burst_errors[b][u] - burst_errors[twin][u]) + bits - 1) / bits;
                if (burst_pooled[b]) begin
                    judged_pairs++;
                    pooled_errors[u] += burst_errors[b][u];
                    pooled_twin_errors[u] += burst_errors[twin][u];
                    pooled_bits[u] += bits;
                end
                line = {line, $sformatf(" user %0d %0d of %0d bits, twin %0d, rise %0d per mille;", u,
                                        burst_errors[b][u], bits, burst_errors[twin][u], rise)};
            end
            $display("%s", line);
        end
        if (judged_pairs == 0)
            fail("no judged user in any pooled burst with a twin");
        for (int u = 0; u < 2; u++) begin
            int rise;
            rise = 0;
            if (pooled_errors[u] > pooled_twin_errors[u])
                rise = (1000 * (pooled_errors[u] - pooled_twin_errors[u]) + pooled_bits[u] - 1) / pooled_bits[u];
            if (rise > worst)
                worst = rise;
            $display("offset errors pooled: user %0d %0d of %0d bits, twin %0d, rise %0d per mille", u,
                     pooled_errors[u], pooled_bits[u], pooled_twin_errors[u], rise);
        end
        $display("FIGURE offset_rise_permille %0d", worst);
    endtask

    function automatic int find_packet(input int tag, input int iteration);
        for (int p = 0; p < packet_total; p++)
            if (packet_tag[p] == tag && packet_iteration[p] == iteration)
                return p;
        return -1;
    endfunction

    function automatic bit round_complete();
        for (int p = 0; p < packet_total; p++)
            if (!packet_done[p])
                return 0;
        for (int r = 0; r < record_total; r++)
            if (!record_done[r])
                return 0;
        return 1;
    endfunction

    function automatic string missing();
        for (int p = 0; p < packet_total; p++)
            if (!packet_done[p])
                return $sformatf("the LLR packet of tag %0d iteration %0d", packet_tag[p], packet_iteration[p]);
        for (int r = 0; r < record_total; r++)
            if (!record_done[r])
                return $sformatf("the record of tag %0d", burst_tag[record_burst[r]]);
        return "no packet or record";
    endfunction

    function automatic void clear_round();
        for (int p = 0; p < packet_total; p++) begin
            packet_done[p] = 0;
            packet_seen[p] = 0;
        end
        for (int r = 0; r < record_total; r++)
            record_done[r] = 0;
    endfunction

    // Reset tracking
    int  edges_since_release = 0;
    int  edges_in_reset = 0;
    bit  in_reset = 1;
    int  reset_count = 0;
    bit  ext_took_first_ready = 0;
    bit  smp_took_first_ready = 0;

    // Counts since rst_n
    int  records_since_reset = 0;
    int  timeouts_since_reset = 0;
    int  ext_drops = 0;
    int  dropped_words = 0;
    int  records_total_seen = 0;
    int  records_since_clear = 0;
    longint drop_edges [JUNK_SLOTS];

    // Intake model state, fed with the accepted words
    bit  intake_in_burst = 0;
    int  intake_header_words = 0;
    int  intake_samples = 0;
    int  intake_burst = -1;
    int  slots_held = 0;
    int  live_bursts = 0;
    bit  burst_live [MAX_BURSTS];
    longint header_edge [MAX_BURSTS];
    longint header_timeout [MAX_BURSTS];
    longint tlast_edge [MAX_BURSTS];
    bit  idle_start [MAX_BURSTS];
    longint last_packet_edge [MAX_BURSTS];
    bit  last_packet_stalled [MAX_BURSTS];
    longint slot_check_deadline = -1;
    longint headers_refused_cycles = 0;

    // DONE edges that records give by word 6, and the packets that they are checked against
    longint packet_tlast_edge [MAX_PACKETS];
    bit  packet_clean [MAX_PACKETS];
    bit  done_pending [MAX_BURSTS];
    longint done_edge [MAX_BURSTS];
    bit  done_timed_out [MAX_BURSTS];
    int  done_packet [MAX_BURSTS];
    longint previous_record_edge = -1000;
    int  done_exact = 0;
    int  done_bounded = 0;

    // Sample source state
    int  source_cursor = 0;
    int  source_limit = 0;
    int  source_hold_at = -1;
    int  source_gap_percent = 0;
    int  source_tuser_percent = 0;
    int  plan_first [MAX_BURSTS + 8];
    int  plan_end [MAX_BURSTS + 8];
    int  plan_length = 0;
    int  plan_index = 0;
    logic [35:0] inject_words [16];
    int  inject_head = 0;
    int  inject_tail = 0;
    bit  source_presenting = 0;
    int  source_present_index = -1;
    logic [35:0] source_present_word = '0;

    // LLR sink state
    int  ready_mode = READY_ALWAYS;
    int  ready_low_percent = 0;
    int  ready_hold_low = 0;
    int  ready_run = 0;
    bit  llr_pending = 0;
    logic [143:0] llr_held = '0;
    bit  sink_active = 0;
    int  sink_packet = -1;
    int  sink_beat = 0;
    longint sink_first_edge = 0;
    longint sink_beat_edge = 0;
    bit  sink_stalled = 0;
    bit  sink_stall_before = 0;
    bit  sink_fresh = 0;
    bit  llr_valid_before = 0;
    int  sink_job = -1;
    bit  hold_last_beat = 0;
    bit  ready_blocked = 0;
    int  packets_seen = 0;
    longint llr_beats_taken = 0;

    // Iteration and latency seen from the ports for a burst that arrived with the detector idle
    int  measured_burst = -1;
    int  measured_iteration = -1;
    int  measured_latency = -1;
    int  idle_checks = 0;

    // A burst whose first LLR beat waits in the FIFO behind the last beat of the burst before it
    int  queued_burst = -1;
    int  queued_latency = -1;
    int  queued_iteration = -1;

    // Decoder stand-in state
    int  ext_order = ORDER_USERS;
    int  ext_delay = 3;
    int  ext_gap_percent = 0;
    bit  ext_hold_all = 0;
    int  ext_hold_tag = -1;
    int  ext_hold_iteration = -1;
    longint ext_hold_cycles = 0;
    int  ext_never_tag = -1;
    int  ext_never_iteration = -1;
    int  never_burst = -1;
    bit  ext_junk_enable = 0;
    int  job_state [JOBS];
    int  job_tag [JOBS];
    int  job_iteration [JOBS];
    int  job_count [JOBS][2];
    int  job_sent [JOBS][2];
    int  job_lows [JOBS][2];
    int  job_beats [JOBS][2];
    longint job_ready [JOBS];
    bit  job_held [JOBS];
    int  job_serial [JOBS];
    int  job_next_serial = 0;
    logic [31:0] job_symbols [JOBS][2][MAX_SYMBOLS];
    int  rotate = 0;
    logic [127:0] junk_data [JUNK_SLOTS];
    logic [13:0]  junk_user [JUNK_SLOTS];
    bit  junk_last [JUNK_SLOTS];
    int  junk_head = 0;
    int  junk_tail = 0;
    bit  ext_presenting = 0;
    bit  ext_present_junk = 0;
    int  ext_present_job = -1;
    int  ext_present_user = 0;
    int  ext_present_symbols = 0;
    int  ext_low_run = 0;
    bit  pressure_check = 0;
    int  pressure_streams = 0;
    longint ext_beats_taken = 0;
    longint ext_low_cycles = 0;
    int  unused_tag = -1;
    bit  ext_late = 0;
    bit  job_late [JOBS];

    // Probe beat of the extrinsics run's sweep, taken at a set edge around W, where iteration 1's last group issues
    bit  probe_run = 0;
    logic [31:0] probe_word = '0;
    int  probe_offset [MAX_BURSTS];
    longint probe_w [MAX_BURSTS];
    bit  probe_taken [MAX_BURSTS];
    longint probe_edge = -1;
    int  probe_burst = -1;
    bit  ext_present_probe = 0;

    // Report monitor state
    int  rpt_index = 0;
    logic [31:0] rpt_words [8];
    longint rpt_start_edge = 0;
    logic [31:0] last_record [8];

    // Watchdog
    string  phase = "reset";
    longint last_progress = 0;
    longint stall_limit = 200000;
    longint cycle_limit = 4000000;

    function automatic longint drops_before(input longint edge_limit);
        int count;
        count = 0;
        for (int i = 0; i < JUNK_SLOTS; i++)
            if (drop_edges[i] >= edge_limit)
                count++;
        return ext_drops - count;
    endfunction

    task automatic abort_all();
        intake_in_burst = 0;
        intake_burst = -1;
        slots_held = 0;
        live_bursts = 0;
        for (int b = 0; b < MAX_BURSTS; b++)
            burst_live[b] = 0;
        slot_check_deadline = -1;
        sink_active = 0;
        sink_job = -1;
        llr_pending = 0;
        for (int j = 0; j < JOBS; j++)
            job_state[j] = JOB_FREE;
        junk_head = 0;
        junk_tail = 0;
        ext_presenting = 0;
        ext_present_probe = 0;
        probe_edge = -1;
        next_ext_tvalid = 1'b0;
        rpt_index = 0;
        previous_record_edge = -1000;
        llr_valid_before = 0;
        for (int b = 0; b < MAX_BURSTS; b++)
            done_pending[b] = 0;
        records_since_reset = 0;
        timeouts_since_reset = 0;
        ext_drops = 0;
        dropped_words = 0;
        for (int i = 0; i < JUNK_SLOTS; i++)
            drop_edges[i] = -1;
        clear_round();
    endtask

    // Intake model
    task automatic intake_accept(input logic [35:0] word, input int index);
        bit tuser;
        bit tlast;
        tuser = word[33];
        tlast = word[32];
        if (!intake_in_burst) begin
            if (tuser) begin
                if (slots_held >= 3 && slot_check_deadline < 0)
                    slot_check_deadline = cycle + 40;
                intake_in_burst = 1;
                intake_header_words = 1;
                intake_samples = 0;
                intake_burst = index >= 0 ? word_burst[index] : -1;
                slots_held++;
                if (intake_burst >= 0) begin
                    header_edge[intake_burst] = cycle;
                    header_timeout[intake_burst] = applied_timeout;
                end
                if (tlast) begin
                    dropped_words += 1;
                    intake_in_burst = 0;
                    slots_held--;
                end
            end else begin
                dropped_words++;
            end
        end else if (intake_header_words < 4) begin
            intake_header_words++;
            if (tlast) begin
                dropped_words += intake_header_words;
                intake_in_burst = 0;
                slots_held--;
            end
        end else begin
            intake_samples++;
            if (intake_samples > MAX_LENGTH)
                dropped_words++;
            if (tlast) begin
                intake_in_burst = 0;
                if (intake_burst >= 0) begin
                    tlast_edge[intake_burst] = cycle;
                    idle_start[intake_burst] = live_bursts == 0;
                    burst_live[intake_burst] = 1;
                    live_bursts++;
                end else begin
                    fail("an injected word ended a burst with samples");
                end
            end
        end
    endtask

    // Sample source
    task automatic source_step();
        bit taken;
        bit have_word;
        logic [35:0] word;
        int index;

        taken = smp_tvalid && smp_tready;
        if (taken) begin
            if (edges_since_release == 4)
                smp_took_first_ready = 1;
            intake_accept(source_present_word, source_present_index);
            last_progress = cycle;
            source_presenting = 0;
        end

        if (smp_tvalid && !smp_tready && rst_n && intake_in_burst == 0 && slots_held >= 3
            && source_present_word[33])
            headers_refused_cycles++;

        if (source_presenting)
            return;

        while (source_cursor >= source_limit && plan_index < plan_length) begin
            source_cursor = plan_first[plan_index];
            source_limit = plan_end[plan_index];
            plan_index++;
        end

        have_word = 0;
        index = -1;
        word = '0;
        if (inject_head != inject_tail) begin
            have_word = 1;
            word = inject_words[inject_head % 16];
            inject_head++;
        end else if (source_cursor < source_limit && source_cursor != source_hold_at
                     && !chance(source_random, source_gap_percent)) begin
            have_word = 1;
            index = source_cursor;
            word = stream_words[source_cursor];
            if (word_inside[index] && chance(source_random, source_tuser_percent))
                word[33] = 1'b1;
            source_cursor++;
        end

        if (have_word) begin
            next_smp_tvalid = 1'b1;
            next_smp_tdata = word[31:0];
            next_smp_tlast = word[32];
            next_smp_tuser = word[33];
            source_presenting = 1;
            source_present_word = word;
            source_present_index = index;
        end else begin
            next_smp_tvalid = 1'b0;
        end
    endtask

    function automatic bit source_idle();
        return !source_presenting && inject_head == inject_tail
               && (source_cursor >= source_limit || source_cursor == source_hold_at) && plan_index >= plan_length;
    endfunction

    // LLR comparison
    function automatic string beat_difference(input logic [143:0] got, input logic [143:0] expected,
                                              input int group);
        string text;
        text = "";
        if (got[143] != expected[143])
            text = {text, $sformatf(" tlast %0d expected %0d;", got[143], expected[143])};
        if (got[135:128] != expected[135:128])
            text = {text, $sformatf(" tag %0d expected %0d;", got[135:128], expected[135:128])};
        if (got[138:136] != expected[138:136])
            text = {text, $sformatf(" iteration %0d expected %0d;", got[138:136], expected[138:136])};
        if (got[139] != expected[139])
            text = {text, $sformatf(" final %0d expected %0d;", got[139], expected[139])};
        if (got[142:140] != expected[142:140])
            text = {text, $sformatf(" slot valid %b expected %b;", got[142:140], expected[142:140])};
        if (got[127:120] != expected[127:120])
            text = {text, $sformatf(" bits 127:120 %h expected %h;", got[127:120], expected[127:120])};
        for (int j = 0; j < 3; j++)
            for (int u = 0; u < 2; u++)
                for (int k = 0; k < 4; k++) begin
                    logic signed [4:0] g;
                    logic signed [4:0] e;
                    g = got[40 * j + 20 * u + 5 * k +: 5];
                    e = expected[40 * j + 20 * u + 5 * k +: 5];
                    if (g != e)
                        text = {text, $sformatf(" symbol %0d (slot %0d) user %0d LLR %0d is %0d, expected %0d;",
                                                lanes * group + j, j, u, k, g, e)};
                end
        return text;
    endfunction

    // Decoder stand-in: extrinsic jobs
    function automatic int job_allocate();
        for (int j = 0; j < JOBS; j++)
            if (job_state[j] == JOB_FREE)
                return j;
        return -1;
    endfunction

    function automatic logic [7:0] extrinsic_of(input logic [4:0] llr);
        int value;
        value = 6 * $signed(llr);
        if (value > 127)
            value = 127;
        if (value < -127)
            value = -127;
        return value[7:0];
    endfunction

    task automatic junk_push(input logic [127:0] data, input logic [13:0] user, input bit last);
        if (junk_tail - junk_head >= JUNK_SLOTS)
            fail("stand-in junk queue overflow");
        junk_data[junk_tail % JUNK_SLOTS] = data;
        junk_user[junk_tail % JUNK_SLOTS] = user;
        junk_last[junk_tail % JUNK_SLOTS] = last;
        junk_tail++;
    endtask

    function automatic logic [13:0] ext_user_field(input int tag, input int iteration, input int user,
                                                   input int count);
        return {2'(count - 1), 1'(user), 3'(iteration), 8'(tag)};
    endfunction

    // Beats the decoder should not have sent: an old iteration, a repeated last beat, a future iteration
    // and a tag that no burst has. Each one must be taken at once and dropped.
    task automatic junk_for_packet_start(input int tag, input int iteration);
        if (!ext_junk_enable)
            return;
        if (iteration > 0)
            junk_push({4{32'h0A0B_0C0D}}, ext_user_field(tag, iteration - 1, 0, 4), 1'b0);
        if (unused_tag >= 0)
            junk_push({4{32'h7F81_7F81}}, ext_user_field(unused_tag, iteration, 1, 3), 1'b1);
    endtask

    task automatic junk_after_user(input int job, input int user);
        if (!ext_junk_enable)
            return;
        junk_push({4{32'h1122_3344}}, ext_user_field(job_tag[job], job_iteration[job], user, 1), 1'b1);
        if (user == 1)
            junk_push({4{32'h5566_7788}}, ext_user_field(job_tag[job], job_iteration[job] + 1, 0, 4), 1'b0);
    endtask

    function automatic string edge_name(input int offset);
        return $sformatf("W%s%0d", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
    endfunction

    function automatic string probe_note(input int b);
        if (!probe_run || b < 0)
            return "";
        return $sformatf(" (its probe beat was taken at %s, so it must be %s)", edge_name(probe_offset[b]),
                         probe_offset[b] >= 0 ? "written" : "dropped");
    endfunction

    // A burst's last group issues 14 clocks before its llr_tlast beat is presented, when that packet met no
    // back-pressure and found the FIFO empty. DONE is at that edge, or max(DECODER_TIMEOUT, 1) + 2 clocks
    // later for a time-out. A packet that met back-pressure gives only the latest edge at which its last group
    // can have issued.
    task automatic check_done(input int b);
        int p;
        longint expected;
        string rule;
        p = done_packet[b];
        done_pending[b] = 0;
        expected = packet_tlast_edge[p] - (LATENCY + 3);
        rule = "the edge of its last group";
        if (done_timed_out[b]) begin
            longint wait_clocks;
            wait_clocks = (header_timeout[b] > 1 ? header_timeout[b] : 1) + 2;
            expected += wait_clocks;
            rule = $sformatf("%0d clocks after its last group, DECODER_TIMEOUT %0d", wait_clocks, header_timeout[b]);
        end
        if (packet_clean[p]) begin
            done_exact++;
            if (done_edge[b] != expected)
                fail($sformatf("report of tag %0d puts DONE at edge %0d by word 6, expected %0d (%s), its llr_tlast beat of iteration %0d having been presented at edge %0d without back-pressure",
                               burst_tag[b], done_edge[b], expected, rule, packet_iteration[p], packet_tlast_edge[p]));
        end else begin
            done_bounded++;
            if (done_edge[b] > expected)
                fail($sformatf("report of tag %0d puts DONE at edge %0d by word 6, after edge %0d (%s at the latest), its llr_tlast beat of iteration %0d having been presented at edge %0d after back-pressure",
                               burst_tag[b], done_edge[b], expected, rule, packet_iteration[p], packet_tlast_edge[p]));
        end
    endtask

    // LLR sink
    task automatic packet_finished(input int p, input longint last_edge);
        int b;
        int g;
        b = packet_burst[p];
        g = groups_of(burst_length[b]);
        packet_done[p] = 1;
        packet_seen[p] = 1;
        packets_seen++;
        last_packet_edge[b] = last_edge;
        last_packet_stalled[b] = sink_stalled;
        packet_tlast_edge[p] = last_edge;
        packet_clean[p] = !sink_stalled && sink_fresh;
        if (done_pending[b] && done_packet[b] == p)
            check_done(b);

        if (probe_run && packet_iteration[p] == 1 && last_edge - (LATENCY + 3) != probe_w[b])
            fail($sformatf("tag %0d: W was placed at edge %0d from the first beat of iteration 1, its llr_tlast beat puts it at %0d",
                           burst_tag[b], probe_w[b], last_edge - (LATENCY + 3)));

        // Its first read is still at t + 4, so the queued burst's figures come from the ports alone
        if (packet_iteration[p] == 0 && b == queued_burst) begin
            queued_iteration = int'(last_edge - (tlast_edge[b] + FIRST_READ));
            queued_latency = int'(sink_first_edge - (tlast_edge[b] + FIRST_READ + g - 1 + T_TURN));
        end

        // Schedule of a burst that found the detector idle
        if (packet_iteration[p] == 0 && idle_start[b] && !sink_stalled && b != queued_burst) begin
            int iteration_cycles;
            int latency;
            iteration_cycles = int'(last_edge - (tlast_edge[b] + FIRST_READ));
            latency = int'(sink_first_edge - (tlast_edge[b] + FIRST_READ + g - 1 + T_TURN));
            idle_checks++;
            if (measured_burst < 0 || burst_length[b] > burst_length[measured_burst]) begin
                measured_burst = b;
                measured_iteration = iteration_cycles;
                measured_latency = latency;
            end
            if (latency != LATENCY || iteration_cycles != iteration_clocks(g))
                fail($sformatf("tag %0d (N %0d, G %0d) found the detector idle: first LLR beat %0d and tlast beat %0d clocks after smp_tlast, expected %0d and %0d",
                               burst_tag[b], burst_length[b], g, sink_first_edge - tlast_edge[b],
                               last_edge - tlast_edge[b], FIRST_READ + g - 1 + T_TURN + LATENCY,
                               FIRST_READ + iteration_clocks(g)));
        end

        if (sink_job >= 0) begin
            int j;
            j = sink_job;
            sink_job = -1;
            if (job_count[j][0] == 0) begin
                job_state[j] = JOB_FREE;
            end else if (job_tag[j] == ext_never_tag && job_iteration[j] == ext_never_iteration) begin
                job_state[j] = JOB_FREE;
            end else begin
                job_state[j] = JOB_WAITING;
                job_ready[j] = cycle + ext_delay;
                job_held[j] = ext_hold_all;
                job_late[j] = ext_late;
                if (job_tag[j] == ext_hold_tag && job_iteration[j] == ext_hold_iteration)
                    job_ready[j] = cycle + ext_hold_cycles;
                job_serial[j] = job_next_serial++;
            end
        end
    endtask

    task automatic sink_take(input longint presented_edge);
        logic [143:0] got;
        logic [143:0] expected;
        int p;
        int tag;
        int iteration;

        got = {llr_tlast, llr_tuser, llr_tdata};
        tag = llr_tuser[7:0];
        iteration = llr_tuser[10:8];
        llr_beats_taken++;

        if (!sink_active) begin
            p = find_packet(tag, iteration);
            if (p < 0)
                fail($sformatf("LLR packet with tag %0d iteration %0d is not expected", tag, iteration));
            if (packet_done[p])
                fail($sformatf("LLR packet with tag %0d iteration %0d arrived twice", tag, iteration));
            sink_active = 1;
            sink_packet = p;
            sink_beat = 0;
            sink_first_edge = presented_edge;
            sink_stalled = sink_stall_before;
            sink_fresh = !llr_valid_before;
            junk_for_packet_start(tag, iteration);
            if (probe_run && iteration == 1)
                place_probe(p, presented_edge);
            sink_job = -1;
            if (!packet_final[p]) begin
                sink_job = job_allocate();
                if (sink_job < 0)
                    fail("decoder stand-in has no free job");
                job_state[sink_job] = JOB_COLLECTING;
                job_tag[sink_job] = tag;
                job_iteration[sink_job] = iteration;
                for (int u = 0; u < 2; u++) begin
                    job_count[sink_job][u] = 0;
                    job_sent[sink_job][u] = 0;
                    job_lows[sink_job][u] = 0;
                    job_beats[sink_job][u] = 0;
                end
            end
        end

        p = sink_packet;
        expected = llr_lines[packet_first[p] + sink_beat];
        if (all_pilots)
            expected = {expected[143], 3'b000, expected[139:128], 128'h0};
        if (got != expected)
            fail($sformatf("LLR beat %0d of tag %0d iteration %0d differs:%s%s", sink_beat, packet_tag[p],
                           packet_iteration[p], beat_difference(got, expected, sink_beat),
                           probe_note(packet_burst[p])));
        if (bits_loaded && packet_final[p])
            count_errors(p, llr_tdata, llr_tuser);

        if (sink_job >= 0)
            for (int j = 0; j < lanes; j++)
                if (llr_tuser[12 + j])
                    for (int u = 0; u < 2; u++) begin
                        logic [31:0] symbol;
                        for (int k = 0; k < 4; k++)
                            symbol[8 * k +: 8] = extrinsic_of(llr_tdata[40 * j + 20 * u + 5 * k +: 5]);
                        if (job_count[sink_job][u] >= MAX_SYMBOLS)
                            fail("more valid LLR slots than symbols");
                        job_symbols[sink_job][u][job_count[sink_job][u]] = symbol;
                        job_count[sink_job][u]++;
                    end

        sink_beat++;
        if (llr_tlast) begin
            sink_active = 0;
            packet_finished(p, presented_edge);
        end
    endtask

    function automatic bit next_ready();
        int pattern;
        int position;
        if (ready_blocked)
            return 0;
        if (hold_last_beat && sink_active && packet_final[sink_packet]
            && sink_beat == packet_beats[sink_packet] - 1) begin
            hold_last_beat = 0;
            ready_blocked = 1;
            return 0;
        end
        if (ready_mode == READY_ALWAYS)
            return 1;
        if (ready_mode == READY_RANDOM)
            return !chance(ready_random, ready_low_percent);
        if (ready_hold_low > 0) begin
            ready_hold_low--;
            return 0;
        end
        pattern = packets_seen % 7;
        position = sink_active ? sink_beat : 0;
        case (pattern)
            0: return !chance(ready_random, 50);
            1: begin
                if (sink_active && sink_beat == 12 && ready_run == 0) begin
                    ready_run = 1;
                    ready_hold_low = 39;
                    return 0;
                end
                if (!sink_active)
                    ready_run = 0;
                return 1;
            end
            2: begin
                // Low before the first beat, and for 24 clocks after it appears
                if (!sink_active) begin
                    if (ready_run == 1)
                        return 1;
                    if (llr_tvalid) begin
                        ready_run = 1;
                        ready_hold_low = 23;
                    end
                    return 0;
                end
                ready_run = 0;
                return 1;
            end
            3: return cycle[0];
            4: return (cycle % 26) < 13;
            5: begin
                if (chance(ready_random, 8)) begin
                    ready_hold_low = next_random(ready_random) % 24;
                    return 0;
                end
                return 1;
            end
            default: begin
                if (sink_active && sink_packet >= 0 && position >= packet_beats[sink_packet] - 2)
                    return cycle[0];
                return position % 16 != 15;
            end
        endcase
    endfunction

    task automatic sink_step();
        bit new_beat;
        if (!rst_n) begin
            llr_pending = 0;
            next_llr_tready = next_ready();
            return;
        end
        if (llr_pending) begin
            if (!llr_tvalid)
                fail("llr_tvalid was withdrawn before its beat was taken");
            else if ({llr_tlast, llr_tuser, llr_tdata} != llr_held)
                fail("an LLR beat changed while it waited for llr_tready");
        end
        new_beat = !llr_pending;
        if (llr_tvalid) begin
            if (new_beat)
                sink_beat_edge = cycle - 1;
            if (llr_tready) begin
                sink_take(sink_beat_edge);
                last_progress = cycle;
                sink_stall_before = 0;
            end else if (sink_active) begin
                sink_stalled = 1;
            end else begin
                sink_stall_before = 1;
            end
        end
        llr_pending = llr_tvalid && !llr_tready;
        llr_held = {llr_tlast, llr_tuser, llr_tdata};
        llr_valid_before = llr_tvalid;
        next_llr_tready = next_ready();
    endtask

    // W is the edge that issues iteration 1's last group. With llr_tready high the groups issue on successive
    // clocks, so W lies G - 1 clocks after the group whose beat was presented first, 14 clocks before it.
    task automatic place_probe(input int p, input longint first_edge);
        int b;
        b = packet_burst[p];
        if (llr_valid_before || sink_stalled)
            fail($sformatf("the first beat of iteration 1 of tag %0d waited at the port, so W is not known",
                           burst_tag[b]));
        probe_w[b] = first_edge - (LATENCY + 3) + groups_of(burst_length[b]) - 1;
        probe_edge = probe_w[b] + probe_offset[b];
        probe_burst = b;
        if (probe_edge - 1 <= cycle)
            fail($sformatf("tag %0d is too short to present its probe beat for %s", burst_tag[b],
                           edge_name(probe_offset[b])));
    endtask

    task automatic count_drop();
        drop_edges[ext_drops % JUNK_SLOTS] = cycle;
        ext_drops++;
    endtask

    // Extrinsic sender
    function automatic bit stream_open(input int j, input int u);
        return job_state[j] == JOB_WAITING && !job_held[j] && cycle >= job_ready[j]
               && job_sent[j][u] < job_count[j][u];
    endfunction

    task automatic sender_step();
        bit taken;
        int pick_job;
        int pick_user;

        taken = ext_tvalid && ext_tready;

        // The decoder shares rst_n, so during it only a beat queued for the release is offered
        if (!rst_n) begin
            if (!ext_presenting && junk_head != junk_tail) begin
                next_ext_tvalid = 1'b1;
                next_ext_tdata = junk_data[junk_head % JUNK_SLOTS];
                next_ext_tuser = junk_user[junk_head % JUNK_SLOTS];
                next_ext_tlast = junk_last[junk_head % JUNK_SLOTS];
                junk_head++;
                ext_presenting = 1;
                ext_present_junk = 1;
            end
            return;
        end

        if (edges_since_release > 3) begin
            if (!ext_tready) begin
                ext_low_run++;
                if (ext_low_run > 1)
                    fail("ext_tready stayed low for more than one clock");
            end else begin
                ext_low_run = 0;
            end
        end

        if (ext_presenting && !taken) begin
            ext_low_cycles++;
            if (ext_present_probe)
                fail($sformatf("ext_tready was low at edge %s, where the probe beat of tag %0d was due",
                               edge_name(probe_offset[probe_burst]), burst_tag[probe_burst]));
            if (!ext_present_junk)
                job_lows[ext_present_job][ext_present_user]++;
        end

        if (taken) begin
            last_progress = cycle;
            ext_beats_taken++;
            ext_presenting = 0;
            if (ext_present_probe) begin
                ext_present_probe = 0;
                if (cycle != probe_edge)
                    fail($sformatf("the probe beat of tag %0d was taken at edge %0d, expected %0d", burst_tag[probe_burst],
                                   cycle, probe_edge));
                probe_taken[probe_burst] = 1;
                probe_edge = -1;
                if (probe_offset[probe_burst] < 0)
                    count_drop();
            end else if (ext_present_junk) begin
                count_drop();
                if (edges_since_release == 4)
                    ext_took_first_ready = 1;
            end else begin
                int j;
                int u;
                j = ext_present_job;
                u = ext_present_user;
                job_sent[j][u] += ext_present_symbols;
                job_beats[j][u]++;
                if (job_late[j])
                    count_drop();
                if (job_sent[j][u] >= job_count[j][u]) begin
                    if (pressure_check) begin
                        pressure_streams++;
                        if (job_lows[j][u] * 15 > job_beats[j][u] + 30)
                            fail($sformatf("ext_tready fell %0d times in %0d back-to-back beats of tag %0d iteration %0d user %0d",
                                           job_lows[j][u], job_beats[j][u], job_tag[j], job_iteration[j], u));
                    end
                    junk_after_user(j, u);
                    if (job_sent[j][1 - u] >= job_count[j][1 - u])
                        job_state[j] = JOB_FREE;
                end
            end
        end

        // The probe beat goes out alone, since nothing else is due while the burst runs its passes
        if (probe_edge >= 0 && cycle == probe_edge - 1 && !ext_present_probe) begin
            if (ext_presenting)
                fail($sformatf("another extrinsic beat still waited when the probe beat of tag %0d was due",
                               burst_tag[probe_burst]));
            next_ext_tvalid = 1'b1;
            next_ext_tdata = {4{probe_word}};
            next_ext_tuser = ext_user_field(burst_tag[probe_burst], 1, 0, 4);
            next_ext_tlast = 1'b0;
            ext_presenting = 1;
            ext_present_junk = 0;
            ext_present_probe = 1;
            return;
        end

        if (ext_presenting)
            return;

        if (junk_head != junk_tail) begin
            next_ext_tvalid = 1'b1;
            next_ext_tdata = junk_data[junk_head % JUNK_SLOTS];
            next_ext_tuser = junk_user[junk_head % JUNK_SLOTS];
            next_ext_tlast = junk_last[junk_head % JUNK_SLOTS];
            junk_head++;
            ext_presenting = 1;
            ext_present_junk = 1;
            return;
        end

        pick_job = -1;
        pick_user = 0;
        if (!chance(ext_random, ext_gap_percent)) begin
            if (ext_order == ORDER_USERS) begin
                int best;
                best = -1;
                for (int j = 0; j < JOBS; j++)
                    if (stream_open(j, 0) || stream_open(j, 1))
                        if (best < 0 || job_serial[j] < job_serial[best])
                            best = j;
                if (best >= 0) begin
                    pick_job = best;
                    pick_user = stream_open(best, 0) ? 0 : 1;
                end
            end else begin
                for (int step = 1; step <= 2 * JOBS && pick_job < 0; step++) begin
                    int key;
                    key = (rotate + step) % (2 * JOBS);
                    if (stream_open(key / 2, key % 2)) begin
                        pick_job = key / 2;
                        pick_user = key % 2;
                        rotate = key;
                    end
                end
            end
        end

        if (pick_job >= 0) begin
            logic [127:0] data;
            int first;
            int count;
            first = job_sent[pick_job][pick_user];
            count = job_count[pick_job][pick_user] - first;
            if (count > 4)
                count = 4;
            data = '0;
            for (int i = 0; i < count; i++)
                data[32 * i +: 32] = job_symbols[pick_job][pick_user][first + i];
            next_ext_tvalid = 1'b1;
            next_ext_tdata = data;
            next_ext_tuser = ext_user_field(job_tag[pick_job], job_iteration[pick_job], pick_user, count);
            next_ext_tlast = first + count >= job_count[pick_job][pick_user];
            ext_presenting = 1;
            ext_present_junk = 0;
            ext_present_job = pick_job;
            ext_present_user = pick_user;
            ext_present_symbols = count;
        end else begin
            next_ext_tvalid = 1'b0;
        end
    endtask

    // Report monitor
    task automatic record_finished();
        int tag;
        int b;
        int r;
        longint record_due;
        longint drops_low;
        longint drops_high;

        tag = rpt_words[0][7:0];
        b = tag_burst[tag];
        r = b >= 0 ? burst_record[b] : -1;
        if (r < 0)
            fail($sformatf("report record with tag %0d is not expected", tag));
        if (record_done[r])
            fail($sformatf("report record with tag %0d arrived twice", tag));
        if (all_pilots) begin
            logic [31:0] word0;
            word0 = {5'd0, 11'(burst_length[b]), 2'b00, 1'b0, 1'(burst_iterations[b] > 1), 4'd1, 8'(tag)};
            if (rpt_words[0] != word0 || rpt_words[5][23:16] != (burst_length[b] + 7) / 8)
                fail($sformatf("report of tag %0d with every symbol a pilot: word 0 %h, expected %h, word 5 %h",
                               tag, rpt_words[0], word0, rpt_words[5]));
        end else begin
            for (int w = 0; w < 6; w++)
                if (rpt_words[w] != record_words[8 * r + w])
                    fail($sformatf("report of tag %0d word %0d is %h, expected %h%s", tag, w, rpt_words[w],
                                   record_words[8 * r + w], probe_note(b)));
        end

        // The record leaves 2 clocks after the DONE edge that word 6 gives, or 8 clocks after the record before
        done_edge[b] = header_edge[b] + rpt_words[6];
        record_due = done_edge[b] + 2;
        if (record_due < previous_record_edge + 8)
            record_due = previous_record_edge + 8;
        if (rpt_start_edge != record_due)
            fail($sformatf("report of tag %0d gives %0d clocks, so DONE at edge %0d, and the record left at edge %0d, expected %0d",
                           tag, rpt_words[6], done_edge[b], rpt_start_edge, record_due));
        previous_record_edge = rpt_start_edge;

        // The edge of DONE is checked once the packet of the last pass has been seen
        done_timed_out[b] = rpt_words[0][12];
        done_packet[b] = find_packet(tag, int'(rpt_words[0][11:8]) - 1);
        if (done_packet[b] < 0)
            fail($sformatf("report of tag %0d counts %0d iterations, which no expected packet matches", tag,
                           rpt_words[0][11:8]));
        done_pending[b] = 1;
        if (packet_seen[done_packet[b]])
            check_done(b);
        if (rpt_words[7][15:0] != records_since_reset)
            fail($sformatf("report of tag %0d has sequence number %0d, expected %0d", tag, rpt_words[7][15:0],
                           records_since_reset));
        drops_high = ext_drops;
        drops_low = drops_before(rpt_start_edge - 48);
        if (rpt_words[7][31:16] < drops_low || rpt_words[7][31:16] > drops_high)
            fail($sformatf("report of tag %0d counts %0d dropped extrinsic beats, the bench sent %0d to %0d", tag,
                           rpt_words[7][31:16], drops_low, drops_high));

        if (rpt_words[0][12])
            timeouts_since_reset++;

        record_done[r] = 1;
        record_edge[r] = rpt_start_edge;
        record_clocks[r] = rpt_words[6];
        records_since_clear++;
        records_since_reset++;
        records_total_seen++;
        if (burst_live[b]) begin
            burst_live[b] = 0;
            live_bursts--;
            slots_held--;
        end
        slot_check_deadline = -1;
        for (int w = 0; w < 8; w++)
            last_record[w] = rpt_words[w];
    endtask

    task automatic report_step();
        if (!rst_n) begin
            rpt_index = 0;
            return;
        end
        if (rpt_valid) begin
            if (rpt_index == 0)
                rpt_start_edge = cycle - 1;
            rpt_words[rpt_index] = rpt_data;
            if (rpt_last != (rpt_index == 7))
                fail($sformatf("rpt_last is %0d on word %0d of a record", rpt_last, rpt_index));
            rpt_index++;
            last_progress = cycle;
            if (rpt_index == 8) begin
                rpt_index = 0;
                record_finished();
            end
        end else if (rpt_index != 0) begin
            fail($sformatf("rpt_valid fell after word %0d of a record", rpt_index - 1));
        end
    endtask

    // Reset rules at the stream ports
    task automatic reset_step();
        if (!rst_n) begin
            if (!in_reset) begin
                in_reset = 1;
                reset_count++;
                ext_took_first_ready = 0;
                smp_took_first_ready = 0;
                abort_all();
            end
            edges_since_release = 0;
            edges_in_reset++;

            // From a random start the first reset needs a few edges to reach the outputs
            if (reset_count > 0 || edges_in_reset > 3) begin
                if (smp_tready)
                    fail("smp_tready is high while rst_n is asserted");
                if (ext_tready)
                    fail("ext_tready is high while rst_n is asserted");
                if (llr_tvalid)
                    fail("llr_tvalid is high while rst_n is asserted");
                if (rpt_valid)
                    fail("rpt_valid is high while rst_n is asserted");
            end
        end else begin
            in_reset = 0;
            edges_in_reset = 0;
            if (edges_since_release < 1000000)
                edges_since_release++;
            if (edges_since_release <= 3 && (smp_tready || ext_tready))
                fail($sformatf("a stream ready rose before the third clk edge after rst_n (edge %0d)",
                               edges_since_release - 1));
            if (edges_since_release == 4 && (!smp_tready || !ext_tready))
                fail($sformatf("smp_tready %0d and ext_tready %0d after the third clk edge after rst_n", smp_tready,
                               ext_tready));
            if (edges_since_release >= 4
                && $isunknown({smp_tready, ext_tready, llr_tvalid, llr_tlast, llr_tuser, rpt_valid, rpt_last}))
                fail("a stream control output is unknown after reset");
        end
    endtask

    task automatic watchdog_step();
        if (slot_check_deadline >= 0 && cycle > slot_check_deadline)
            fail("a header was accepted while three bursts held the sample slots");
        if (cycle - last_progress > stall_limit)
            fail($sformatf("watchdog: nothing moved for %0d clocks in %s, still waiting for %s", stall_limit, phase,
                           missing()));
        if (cycle > cycle_limit)
            fail($sformatf("watchdog: the run passed %0d clocks", cycle_limit));
    endtask

    // Stream inputs applied after the input delay
    always @(posedge clk) begin
        #(INPUT_DELAY_NS);
        smp_tvalid = next_smp_tvalid;
        smp_tdata = next_smp_tdata;
        smp_tlast = next_smp_tlast;
        smp_tuser = next_smp_tuser;
        ext_tvalid = next_ext_tvalid;
        ext_tdata = next_ext_tdata;
        ext_tuser = next_ext_tuser;
        ext_tlast = next_ext_tlast;
        llr_tready = next_llr_tready;
    end

    always @(posedge clk) begin
        cycle = cycle + 1;
        reset_step();
        if (rst_n) begin
            report_step();
            sink_step();
        end else begin
            next_llr_tready = next_ready();
        end
        source_step();
        sender_step();
        watchdog_step();
    end

    // AHB-Lite checks
    int hclk_edges_in_reset = 0;
    longint irq_high_cycles = 0;
    bit ahb_checks = 0;

    always @(posedge hclk) begin
        if (!hresetn) begin
            hclk_edges_in_reset++;
            if (hclk_edges_in_reset > 1 && ahb_irq)
                fail("ahb_irq is high while hresetn is asserted");
        end else begin
            hclk_edges_in_reset = 0;
        end
        if (ahb_checks && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
            fail($sformatf("ahb_hreadyout %b ahb_hresp %b", ahb_hreadyout, ahb_hresp));
        if (ahb_checks && hresetn && $isunknown(ahb_irq))
            fail("ahb_irq is unknown after hresetn");
        if (ahb_irq)
            irq_high_cycles++;
    end

    // AHB-Lite master: transfers go out back to back, address phase of one in the data phase of the last
    logic [11:0] seq_address [SEQ_MAX];
    logic [31:0] seq_wdata [SEQ_MAX];
    logic [31:0] seq_rdata [SEQ_MAX];
    bit          seq_write [SEQ_MAX];
    bit          seq_select [SEQ_MAX];
    logic [1:0]  seq_trans [SEQ_MAX];
    logic [2:0]  seq_size [SEQ_MAX];
    int          seq_length = 0;

    function automatic void seq_add(input bit write, input logic [11:0] address, input logic [31:0] data,
                                    input logic [2:0] size = 3'b010, input bit select = 1'b1,
                                    input logic [1:0] trans = 2'b10);
        seq_write[seq_length] = write;
        seq_address[seq_length] = address;
        seq_wdata[seq_length] = data;
        seq_size[seq_length] = size;
        seq_select[seq_length] = select;
        seq_trans[seq_length] = trans;
        seq_length++;
    endfunction

    task automatic seq_run(input bit release_reset = 1'b0);
        for (int i = 0; i <= seq_length + 1; i++) begin
            @(posedge hclk);
            if (i >= 2 && !seq_write[i - 2])
                seq_rdata[i - 2] = ahb_hrdata;
            #(INPUT_DELAY_NS);
            if (i == 0 && release_reset)
                hresetn = 1'b1;
            if (i >= 1 && i - 1 < seq_length && seq_write[i - 1])
                ahb_hwdata = seq_wdata[i - 1];
            else
                ahb_hwdata = 32'hA5A5_5A5A;
            if (i < seq_length) begin
                ahb_hsel = seq_select[i];
                ahb_haddr = seq_address[i];
                ahb_htrans = seq_trans[i];
                ahb_hwrite = seq_write[i];
                ahb_hsize = seq_size[i];
            end else begin
                ahb_hsel = 1'b0;
                ahb_htrans = 2'b00;
                ahb_hwrite = 1'b0;
                ahb_haddr = 12'hFFC;
            end
        end
        seq_length = 0;
    endtask

    task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
        seq_length = 0;
        seq_add(1, address, data);
        seq_run();
    endtask

    task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
        seq_length = 0;
        seq_add(0, address, 0);
        seq_run();
        data = seq_rdata[0];
    endtask

    task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
        logic [31:0] value;
        ahb_read(address, value);
        if (value !== expected)
            fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
    endtask

    // Waits
    task automatic wait_clk(input int count);
        repeat (count) @(posedge clk);
    endtask

    task automatic wait_hclk(input int count);
        repeat (count) @(posedge hclk);
    endtask

    task automatic wait_round(input string what);
        phase = what;
        while (!round_complete())
            @(posedge clk);
        wait_clk(4);
    endtask

    task automatic wait_quiet();
        longint since;
        since = cycle;
        while (cycle - since < 64) begin
            @(posedge clk);
            if (rpt_valid || llr_tvalid || ext_presenting || source_presenting)
                since = cycle;
        end
        wait_hclk(24);
    endtask

    task automatic wait_apply(input string what);
        logic [31:0] status;
        for (int i = 0; i < 400; i++) begin
            ahb_read(REG_STATUS, status);
            if (!status[0])
                return;
        end
        fail($sformatf("%s: STATUS.apply pending never cleared", what));
    endtask

    // Source plans
    function automatic void plan_clear();
        plan_length = 0;
        plan_index = 0;
        source_cursor = 0;
        source_limit = 0;
        source_hold_at = -1;
    endfunction

    function automatic void plan_add(input int first, input int last);
        plan_first[plan_length] = first;
        plan_end[plan_length] = last;
        plan_length++;
    endfunction

    function automatic void plan_stream();
        plan_clear();
        plan_add(0, word_total);
    endfunction

    function automatic void inject(input logic [35:0] word);
        inject_words[inject_tail % 16] = word;
        inject_tail++;
    endfunction

    // Resets
    task automatic release_rst_n();
        @(negedge clk);
        #(clk_half_ns * 0.37);
        rst_n = 1'b1;
    endtask

    task automatic assert_rst_n();
        @(posedge clk);
        #(clk_half_ns * 0.61);
        rst_n = 1'b0;
    endtask

    task automatic start_block();
        logic [31:0] id;
        rst_n = 1'b0;
        hresetn = 1'b0;
        wait_hclk(8);
        @(posedge hclk);
        #(INPUT_DELAY_NS);
        hresetn = 1'b1;
        release_rst_n();
        wait_hclk(2);
        ahb_checks = 1;
        wait_clk(8);
        if ($isunknown({smp_tready, ext_tready, llr_tvalid, rpt_valid, ahb_hreadyout, ahb_hresp, ahb_irq}))
            fail("a control output is unknown after reset");

        ahb_read(REG_ID, id);
        if (id[31:16] != 16'h4B4D || id[15:8] != 8'h01 || id[7:4] != 0 || id[3:0] < 1 || id[3:0] > 3)
            fail($sformatf("ID reads %h", id));
        lanes = id[3:0];
    endtask

    task automatic configure();
        ahb_write(REG_PILOT, case_pilot);
        ahb_write(REG_MIN_ENERGY, case_min_energy);
        ahb_write(REG_TIMEOUT, case_timeout);
        ahb_write(REG_CTRL, 32'h3);
        wait_apply("configuration");
        expect_register(REG_PILOT, case_pilot & 32'h03FF_03FF, "PILOT after apply");
        expect_register(REG_TIMEOUT, case_timeout & 32'h00FF_FFFF, "TIMEOUT after apply");
        expect_register(REG_MIN_ENERGY, case_min_energy & 32'h0000_FFFF, "MIN_ENERGY after apply");
        expect_register(REG_CTRL, 32'h2, "CTRL after apply");
    endtask

    function automatic void size_watchdog();
        longint work;
        work = 0;
        for (int b = 0; b < burst_total; b++)
            if (burst_valid[b])
                work += burst_iterations[b] * (2 * groups_of(burst_length[b]) + burst_length[b] / 2 + 400)
                        + burst_end[b] - burst_first[b];
        cycle_limit = cycle + 6 * work + 4 * longint'(case_timeout) + 400000;
        stall_limit = longint'(case_timeout) + 50000;
        if (stall_limit < 100000)
            stall_limit = 100000;
    endfunction

    // Counters and registers once the detector has gone quiet
    task automatic clear_irq(input string what);
        ahb_write(REG_IRQ, 32'h1);
        records_since_clear = 0;
        wait_hclk(2);
        expect_register(REG_IRQ, 32'h0, what);
        if (ahb_irq)
            fail($sformatf("%s: ahb_irq stayed high after IRQ was cleared", what));
    endtask

    task automatic final_checks(input int report_count, input int reports_lost);
        logic [31:0] value;
        wait_quiet();
        expect_register(REG_BURSTS, {16'(timeouts_since_reset), 16'(records_since_reset)}, "BURSTS");
        expect_register(REG_DROPPED, {16'(dropped_words), 16'(ext_drops)}, "DROPPED");
        expect_register(REG_REPORTS_LOST, 32'(reports_lost), "REPORTS_LOST");
        expect_register(REG_REPORT_COUNT, 32'(report_count), "REPORT_COUNT");
        expect_register(REG_STATUS, {29'd0, report_count > 0, 2'b00}, "STATUS when quiet");
        if (report_count > 0)
            for (int w = 0; w < 8; w++)
                expect_register(REG_REPORT0 + 12'(4 * w), last_record[w], $sformatf("REPORT%0d", w));
        ahb_read(REG_IRQ, value);
        if (value[0] != (records_since_clear > 0))
            fail($sformatf("IRQ reads %h with %0d new reports", value, records_since_clear));
        if (ahb_irq != (records_since_clear > 0))
            fail($sformatf("ahb_irq is %0d with IRQ_EN set and %0d new reports", ahb_irq, records_since_clear));
        if (value[0])
            clear_irq("IRQ cleared at the end");
        if (llr_tvalid || rpt_valid)
            fail("the detector still sends after the last expected packet and record");
    endtask

    // Runs
    task automatic run_stream();
        configure();
        plan_stream();
        wait_round("all bursts");
        final_checks(records_total_seen, 0);
    endtask

    task automatic check_cycles_register(input int b);
        logic [31:0] value;
        int g;
        g = groups_of(burst_length[b]);
        wait_hclk(24);
        ahb_read(REG_CYCLES, value);
        if (value[15:0] != iteration_clocks(g) || value[31:16] != LATENCY)
            fail($sformatf("CYCLES reads %0d clocks and latency %0d after tag %0d (G %0d), expected %0d and %0d",
                           value[15:0], value[31:16], burst_tag[b], g, iteration_clocks(g), LATENCY));
    endtask

    // The last beat of the burst before is held with llr_tready low until this burst's first beat has entered
    // the FIFO behind it. CYCLES must then give the latency and iteration seen at the ports.
    task automatic check_queued_first_beat(input int b);
        logic [31:0] value;
        int g;
        int p;
        g = groups_of(burst_length[b]);
        p = find_packet(burst_tag[b], 0);
        phase = "the first packet queued behind the last beat of the burst before";
        while (cycle < tlast_edge[b] + FIRST_READ + g - 1 + T_TURN + LATENCY + 8)
            @(posedge clk);
        if (!ready_blocked)
            fail("the last LLR beat before the queued burst was never held");
        ready_blocked = 0;
        while (!packet_done[p])
            @(posedge clk);
        if (queued_latency <= LATENCY)
            fail($sformatf("the first beat of tag %0d came %0d clocks after its first read, so it was not queued",
                           burst_tag[b], queued_latency));
        wait_hclk(24);
        ahb_read(REG_CYCLES, value);
        if (value[15:0] != queued_iteration || value[31:16] != queued_latency)
            fail($sformatf("CYCLES reads %0d clocks and latency %0d for tag %0d queued behind an older beat, the ports give %0d and %0d",
                           value[15:0], value[31:16], burst_tag[b], queued_iteration, queued_latency));
        ext_hold_all = 0;
        for (int j = 0; j < JOBS; j++)
            job_held[j] = 0;
    endtask

    // One burst at a time, so that each arrives with the detector idle
    task automatic run_serial();
        configure();
        plan_clear();
        for (int b = 0; b < burst_total; b++) begin
            if (b + 1 == queued_burst)
                hold_last_beat = 1;
            if (b == queued_burst)
                ext_hold_all = 1;
            plan_add(burst_first[b], burst_end[b]);
            phase = $sformatf("burst %0d of %0d sent alone", b + 1, burst_total);
            while (!source_idle())
                @(posedge clk);
            if (b == queued_burst)
                check_queued_first_beat(b);
            if (burst_valid[b]) begin
                while (!record_done[burst_record[b]])
                    @(posedge clk);
                if (!last_packet_stalled[b])
                    check_cycles_register(b);
            end
        end
        wait_round("all bursts");
        if (idle_checks == 0)
            fail("no burst found the detector idle");
        final_checks(records_total_seen, 0);
    endtask

    task automatic run_workload();
        int longest;
        int p;
        logic [31:0] value;

        configure();
        longest = -1;
        for (int b = 0; b < burst_total; b++)
            if (burst_valid[b] && (longest < 0 || burst_length[b] > burst_length[longest]))
                longest = b;
        if (longest < 0 || burst_length[longest] != MAX_LENGTH)
            fail("the workload case holds no burst of 1616 symbols, so its figures would not be the full-burst ones");

        // The longest burst alone, its extrinsics held until CYCLES has been read
        ext_hold_all = 1;
        plan_clear();
        plan_add(burst_first[longest], burst_end[longest]);
        p = find_packet(burst_tag[longest], 0);
        phase = "the first iteration of the longest burst";
        while (!packet_done[p])
            @(posedge clk);
        if (measured_burst != longest)
            fail("the longest burst did not give a first-iteration measurement");
        $display("FIGURE iteration_cycles %0d", measured_iteration);
        $display("FIGURE lanes %0d", lanes);
        $display("FIGURE llr_latency_cycles %0d", measured_latency);
        wait_hclk(24);
        ahb_read(REG_CYCLES, value);
        if (value[15:0] != measured_iteration || value[31:16] != measured_latency)
            fail($sformatf("CYCLES reads %0d clocks and latency %0d, the ports give %0d and %0d", value[15:0],
                           value[31:16], measured_iteration, measured_latency));

        // The rest back to back
        ext_hold_all = 0;
        for (int j = 0; j < JOBS; j++)
            job_held[j] = 0;
        for (int b = 0; b < burst_total; b++)
            if (b != longest)
                plan_add(burst_first[b], burst_end[b]);
        wait_round("sustained workload");
        final_checks(records_total_seen, 0);
    endtask

    task automatic run_slots();
        longint since;
        configure();
        ext_hold_all = 1;
        plan_stream();

        // Hold the extrinsics until a header has been refused for a while with three bursts in the slots
        phase = "the wait for all three slots to fill";
        since = cycle;
        while (headers_refused_cycles < 600) begin
            @(posedge clk);
            if (cycle - since > 200000)
                fail("the case never filled all three sample slots");
        end

        ext_hold_all = 0;
        for (int j = 0; j < JOBS; j++)
            job_held[j] = 0;
        wait_round("all bursts");
        final_checks(records_total_seen, 0);
    endtask

    // Marks the packets and records of every other burst as done, so that a round waits for these alone
    function automatic void expect_bursts(input int first, input int last);
        clear_round();
        for (int p = 0; p < packet_total; p++)
            if (packet_burst[p] < first || packet_burst[p] >= last)
                packet_done[p] = 1;
        for (int r = 0; r < record_total; r++)
            if (record_burst[r] < first || record_burst[r] >= last)
                record_done[r] = 1;
    endfunction

    task automatic apply_timeout(input logic [31:0] value);
        applied_timeout = value;
        ahb_write(REG_TIMEOUT, value);
        ahb_write(REG_CTRL, 32'h3);
        wait_apply($sformatf("DECODER_TIMEOUT %0d", value));
    endtask

    task automatic run_extrinsics();
        int seen;
        int second;
        int first_round;
        int timeout_bursts;
        int probe_first;
        configure();
        first_round = setup_fields[9];
        timeout_bursts = setup_fields[10];
        probe_first = first_round + timeout_bursts;
        if (first_round < 1 || timeout_bursts < 1 || probe_first + 8 != burst_total)
            fail("the extrinsics case needs a first round, bursts for the time-out rounds and eight probe bursts");
        ext_junk_enable = 1;
        ext_order = ORDER_MIXED;
        ext_never_tag = setup_fields[6];
        ext_never_iteration = setup_fields[7];
        unused_tag = setup_fields[8];
        never_burst = tag_burst[ext_never_tag];
        if (never_burst < 0 || never_burst >= first_round || tag_burst[unused_tag] >= 0)
            fail("the extrinsics case gives no withheld burst or no unused tag");

        // Withhold the first extrinsics of the second iterating burst for half the time-out
        seen = 0;
        second = -1;
        for (int b = 0; b < first_round; b++)
            if (burst_valid[b] && burst_iterations[b] > 1 && b != never_burst) begin
                seen++;
                if (seen == 2)
                    second = b;
            end
        if (second >= 0) begin
            ext_hold_tag = burst_tag[second];
            ext_hold_iteration = 0;
            ext_hold_cycles = case_timeout / 2;
            if (ext_hold_cycles > 6000)
                ext_hold_cycles = 6000;
        end

        // Beats before any burst waits, all to be dropped
        junk_push({4{32'h0102_0304}}, ext_user_field(unused_tag, 0, 0, 4), 1'b0);
        junk_push({4{32'h0506_0708}}, ext_user_field(unused_tag, 0, 1, 2), 1'b1);
        junk_push({4{32'h0A0B_0C0D}}, ext_user_field(burst_tag[0], 0, 0, 4), 1'b1);

        expect_bursts(0, first_round);
        plan_clear();
        plan_add(burst_first[0], burst_end[first_round - 1]);
        wait_round("the first round");
        if (second < 0)
            fail("the extrinsics case has no second burst of several iterations to withhold");
        final_checks(records_total_seen, 0);

        // Time-out rounds, DECODER_TIMEOUT 0 first. Every burst is closed after its first pass, so the
        // stand-in's extrinsics for it arrive late and must be dropped.
        ext_junk_enable = 0;
        ext_order = ORDER_USERS;
        ext_late = 1;
        for (int round = 0; round < 4; round++) begin
            expect_bursts(first_round, probe_first);
            apply_timeout(setup_fields[11 + round]);
            plan_clear();
            plan_add(burst_first[first_round], burst_end[probe_first - 1]);
            wait_round($sformatf("the time-out round with DECODER_TIMEOUT %0d", applied_timeout));
            wait_quiet();
        end
        ext_late = 0;
        final_checks(records_total_seen, 0);

        // The probe sweep, one burst at a time
        expect_bursts(probe_first, burst_total);
        apply_timeout(case_timeout);
        probe_word = setup_fields[15];
        for (int b = probe_first; b < burst_total; b++) begin
            probe_offset[b] = $signed(setup_fields[16 + b - probe_first][15:0]);
            probe_taken[b] = 0;
            if (burst_iterations[b] != 3 || groups_of(burst_length[b]) < 24)
                fail($sformatf("tag %0d needs three iterations and 24 groups or more", burst_tag[b]));
        end
        probe_run = 1;
        plan_clear();
        for (int b = probe_first; b < burst_total; b++) begin
            logic [31:0] value;
            plan_add(burst_first[b], burst_end[b]);
            phase = $sformatf("tag %0d with its probe beat at %s", burst_tag[b], edge_name(probe_offset[b]));
            while (!record_done[burst_record[b]] || !packet_done[find_packet(burst_tag[b], 2)])
                @(posedge clk);
            if (!probe_taken[b])
                fail($sformatf("the probe beat of tag %0d was never taken", burst_tag[b]));
            wait_hclk(24);
            ahb_read(REG_DROPPED, value);
            if (value[15:0] != ext_drops)
                fail($sformatf("DROPPED counts %0d extrinsic beats after the probe beat of tag %0d at %s, expected %0d",
                               value[15:0], burst_tag[b], edge_name(probe_offset[b]), ext_drops));
            $display("probe beat of tag %0d taken at %s, W at edge %0d: %s", burst_tag[b], edge_name(probe_offset[b]),
                     probe_w[b], probe_offset[b] >= 0 ? "written" : "dropped");
        end
        probe_run = 0;
        wait_round("the probe sweep");
        final_checks(records_total_seen, 0);
    endtask

    // Three rounds of the case: the patterns, then random drops of 30 % and of 70 %
    task automatic run_backpressure();
        configure();
        source_gap_percent = 5;
        ext_gap_percent = 10;
        ready_mode = READY_PATTERNS;
        plan_stream();
        wait_round("round with patterns");
        clear_round();
        ready_mode = READY_RANDOM;
        ready_low_percent = 30;
        plan_stream();
        wait_round("round with 30 % drops");
        clear_round();
        ready_low_percent = 70;
        source_gap_percent = 0;
        plan_stream();
        wait_round("round with 70 % drops");
        final_checks(records_total_seen, 0);
    endtask

    task automatic run_regen_pressure();
        configure();
        ext_order = ORDER_USERS;
        ext_delay = 1;
        pressure_check = 1;
        plan_stream();
        wait_round("all bursts");
        if (pressure_streams == 0)
            fail("no user's extrinsics were sent back to back");
        final_checks(records_total_seen, 0);
    endtask

    // Register checks
    task automatic check_reset_values(input string when);
        expect_register(REG_ID, {16'h4B4D, 8'h01, 4'h0, 4'(lanes)}, when);
        expect_register(REG_CTRL, 32'h0, when);
        expect_register(REG_IRQ, 32'h0, when);
        expect_register(REG_PILOT, RESET_PILOT, when);
        expect_register(REG_TIMEOUT, RESET_TIMEOUT, when);
        expect_register(REG_MIN_ENERGY, RESET_MIN_ENERGY, when);
        expect_register(REG_REPORT_COUNT, 32'h0, when);
        for (int w = 0; w < 8; w++)
            expect_register(REG_REPORT0 + 12'(4 * w), 32'h0, when);
    endtask

    task automatic check_unmapped();
        logic [11:0] holes [10];
        holes = '{12'h01C, 12'h030, 12'h034, 12'h038, 12'h03C, 12'h064, 12'h068, 12'h100, 12'h800, 12'hFFC};
        for (int i = 0; i < 10; i++) begin
            ahb_write(holes[i], 32'hFFFF_FFFF);
            expect_register(holes[i], 32'h0, "unmapped address");
        end
    endtask

    task automatic check_register_access();
        logic [31:0] status_before;

        // Field masks of the read-write registers, without an apply
        ahb_write(REG_PILOT, 32'hFFFF_FFFF);
        expect_register(REG_PILOT, 32'h03FF_03FF, "PILOT fields");
        ahb_write(REG_TIMEOUT, 32'hFFFF_FFFF);
        expect_register(REG_TIMEOUT, 32'h00FF_FFFF, "TIMEOUT fields");
        ahb_write(REG_MIN_ENERGY, 32'hFFFF_FFFF);
        expect_register(REG_MIN_ENERGY, 32'h0000_FFFF, "MIN_ENERGY fields");
        ahb_write(REG_CTRL, 32'hFFFF_FFFE);
        expect_register(REG_CTRL, 32'h2, "CTRL fields");
        ahb_write(REG_CTRL, 32'h0);
        expect_register(REG_CTRL, 32'h0, "CTRL cleared");

        // Size is ignored: a byte write takes the whole word
        seq_length = 0;
        seq_add(1, REG_MIN_ENERGY, 32'h1234_5678, 3'b000);
        seq_run();
        expect_register(REG_MIN_ENERGY, 32'h0000_5678, "byte-sized write");

        // Not selected, idle or busy: nothing is written
        seq_length = 0;
        seq_add(1, REG_MIN_ENERGY, 32'h0000_1111, 3'b010, 1'b0);
        seq_add(1, REG_MIN_ENERGY, 32'h0000_2222, 3'b010, 1'b1, 2'b00);
        seq_add(1, REG_MIN_ENERGY, 32'h0000_3333, 3'b010, 1'b1, 2'b01);
        seq_run();
        expect_register(REG_MIN_ENERGY, 32'h0000_5678, "write without hsel or with htrans idle or busy");

        // Read in the cycle after a write to the same register, and back-to-back transfers
        seq_length = 0;
        seq_add(1, REG_TIMEOUT, 32'h0012_3456);
        seq_add(0, REG_TIMEOUT, 0);
        seq_add(1, REG_PILOT, 32'h0001_0010);
        seq_add(0, REG_PILOT, 0);
        seq_add(0, REG_TIMEOUT, 0);
        seq_add(1, REG_MIN_ENERGY, 32'h0000_0ABC);
        seq_add(1, REG_TIMEOUT, 32'h0000_0777);
        seq_add(0, REG_MIN_ENERGY, 0);
        seq_add(0, REG_TIMEOUT, 0);
        seq_run();
        if (seq_rdata[1] != 32'h0012_3456 || seq_rdata[3] != 32'h0001_0010 || seq_rdata[4] != 32'h0012_3456
            || seq_rdata[7] != 32'h0000_0ABC || seq_rdata[8] != 32'h0000_0777)
            fail($sformatf("back-to-back accesses read %h %h %h %h %h", seq_rdata[1], seq_rdata[3], seq_rdata[4],
                           seq_rdata[7], seq_rdata[8]));

        // Read-only registers ignore writes
        ahb_read(REG_STATUS, status_before);
        ahb_write(REG_ID, 32'h0);
        ahb_write(REG_STATUS, 32'hFFFF_FFFF);
        ahb_write(REG_BURSTS, 32'hFFFF_FFFF);
        ahb_write(REG_DROPPED, 32'hFFFF_FFFF);
        ahb_write(REG_REPORTS_LOST, 32'hFFFF_FFFF);
        ahb_write(REG_CYCLES, 32'hFFFF_FFFF);
        ahb_write(REG_REPORT_COUNT, 32'hFFFF_FFFF);
        for (int w = 0; w < 8; w++)
            ahb_write(REG_REPORT0 + 12'(4 * w), 32'hFFFF_FFFF);
        expect_register(REG_ID, {16'h4B4D, 8'h01, 4'h0, 4'(lanes)}, "ID after a write");
        expect_register(REG_STATUS, status_before, "STATUS after a write");
        expect_register(REG_BURSTS, 32'h0, "BURSTS after a write");
        expect_register(REG_DROPPED, 32'h0, "DROPPED after a write");
        expect_register(REG_REPORTS_LOST, 32'h0, "REPORTS_LOST after a write");
        expect_register(REG_CYCLES, 32'h0, "CYCLES after a write");
        expect_register(REG_REPORT_COUNT, 32'h0, "REPORT_COUNT after a write");
        for (int w = 0; w < 8; w++)
            expect_register(REG_REPORT0 + 12'(4 * w), 32'h0, "REPORT after a write");
        ahb_write(REG_IRQ, 32'hFFFF_FFFF);
        expect_register(REG_IRQ, 32'h0, "IRQ with no report");
    endtask

    // Waits for the next record on the port and for its copy on AHB
    task automatic wait_record_on_ahb(input int count_before, input bit irq_enabled);
        int records;
        logic [31:0] value;
        phase = $sformatf("the wait for record %0d of the register run", count_before + 1);
        records = records_total_seen;
        while (records_total_seen == records)
            @(posedge clk);
        for (int i = 0; i < 200; i++) begin
            ahb_read(REG_REPORT_COUNT, value);
            if (value == count_before + 1)
                break;
            if (i == 199)
                fail($sformatf("REPORT_COUNT stays %0d after a record", value));
        end
        wait_hclk(2);
        if (irq_enabled && !ahb_irq)
            fail("ahb_irq did not rise for a new report");
        if (!irq_enabled && ahb_irq)
            fail("ahb_irq rose with IRQ_EN clear");
        for (int w = 0; w < 8; w++)
            expect_register(REG_REPORT0 + 12'(4 * w), last_record[w], $sformatf("REPORT%0d of the new record", w));
        expect_register(REG_IRQ, 32'h1, "IRQ after a report");
        ahb_read(REG_STATUS, value);
        if (!value[2])
            fail("STATUS does not show a report");
    endtask

    // Writes 1 to IRQ in every hclk cycle while a record arrives: the cycle in which it arrives must keep the bit
    task automatic clear_irq_through_report(input int count_before);
        int records;
        int after;
        longint high_before;
        logic [31:0] value;

        records = records_total_seen;
        high_before = irq_high_cycles;
        @(posedge hclk);
        #(INPUT_DELAY_NS);
        ahb_hsel = 1'b1;
        ahb_haddr = REG_IRQ;
        ahb_htrans = 2'b10;
        ahb_hwrite = 1'b1;
        ahb_hsize = 3'b010;
        after = 0;
        while (after < 200) begin
            @(posedge hclk);
            #(INPUT_DELAY_NS);
            ahb_hwdata = 32'h1;
            if (records_total_seen != records)
                after++;
        end
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hwrite = 1'b0;
        @(posedge hclk);
        records_since_clear = 0;
        ahb_read(REG_REPORT_COUNT, value);
        if (value != count_before + 1)
            fail($sformatf("REPORT_COUNT %0d after a report that met the clears, expected %0d", value,
                           count_before + 1));
        if (irq_high_cycles == high_before)
            fail("a report that arrived during back-to-back IRQ clears never raised ahb_irq");
        expect_register(REG_IRQ, 32'h0, "IRQ after the clears");
    endtask

    task automatic run_registers();
        logic [31:0] value;
        int count;

        check_reset_values("reset value");
        expect_register(REG_STATUS, 32'h0, "STATUS at reset");
        expect_register(REG_BURSTS, 32'h0, "BURSTS at reset");
        expect_register(REG_DROPPED, 32'h0, "DROPPED at reset");
        expect_register(REG_REPORTS_LOST, 32'h0, "REPORTS_LOST at reset");
        expect_register(REG_CYCLES, 32'h0, "CYCLES at reset");
        check_unmapped();
        check_register_access();
        if (burst_total < 6 || case_pilot != RESET_PILOT || case_min_energy != RESET_MIN_ENERGY
            || case_timeout != RESET_TIMEOUT)
            fail("the register run needs six bursts or more in the reset configuration");

        // Two applies before the first arrives: the later shadow values must win
        seq_length = 0;
        seq_add(1, REG_PILOT, 32'h0002_0008);
        seq_add(1, REG_TIMEOUT, 32'h0000_0100);
        seq_add(1, REG_CTRL, 32'h1);
        seq_add(1, REG_PILOT, case_pilot);
        seq_add(1, REG_MIN_ENERGY, case_min_energy);
        seq_add(1, REG_TIMEOUT, case_timeout);
        seq_add(1, REG_CTRL, 32'h1);
        seq_add(0, REG_STATUS, 0);
        seq_add(0, REG_CTRL, 0);
        seq_run();
        if (!seq_rdata[7][0])
            fail("STATUS.apply pending is clear right after an apply");
        if (seq_rdata[8] != 32'h0)
            fail($sformatf("CTRL reads %h after an apply", seq_rdata[8]));
        wait_apply("merged apply");

        // Words outside a burst, and headers that end at their second, third and fourth word, all dropped
        inject(36'h0_DEAD_0001);
        inject(36'h0_DEAD_0002);
        inject({2'b00, 1'b1, 1'b0, 32'h0000_0075});
        inject({2'b00, 1'b0, 1'b1, 32'h0});
        inject({2'b00, 1'b1, 1'b0, 32'h0000_0076});
        inject({2'b00, 1'b0, 1'b0, 32'h0});
        inject({2'b00, 1'b0, 1'b1, 32'h0});
        inject({2'b00, 1'b1, 1'b0, 32'h0000_0077});
        inject({2'b00, 1'b0, 1'b0, 32'h0});
        inject({2'b00, 1'b0, 1'b0, 32'h0});
        inject({2'b00, 1'b0, 1'b1, 32'h0});

        // First record with IRQ_EN set
        ahb_write(REG_CTRL, 32'h2);
        plan_clear();
        for (int b = 0; b < burst_total; b++)
            plan_add(burst_first[b], burst_end[b]);
        source_hold_at = burst_first[1];
        wait_record_on_ahb(0, 1);
        count = 1;

        ahb_write(REG_IRQ, 32'h0);
        expect_register(REG_IRQ, 32'h1, "IRQ after writing 0");
        if (!ahb_irq)
            fail("ahb_irq fell after IRQ was written with 0");
        clear_irq("IRQ after writing 1");

        // Second record with IRQ_EN clear, then enabled
        ahb_write(REG_CTRL, 32'h0);
        source_hold_at = burst_first[2];
        wait_record_on_ahb(count, 0);
        count++;
        ahb_write(REG_CTRL, 32'h2);
        wait_hclk(2);
        if (!ahb_irq)
            fail("ahb_irq did not rise when IRQ_EN was set with a report pending");
        clear_irq("IRQ cleared before the back-to-back clears");

        // Third record while IRQ is cleared in every cycle
        source_hold_at = burst_first[3];
        clear_irq_through_report(count);
        count++;

        // The rest back to back. Once the last header is in, another configuration is applied, which no burst in
        // flight may take (a short time-out would close them, other pilots would change every LLR).
        source_hold_at = -1;
        while (!source_idle())
            @(posedge clk);
        apply_other_configuration(32'h3, "apply during traffic");
        wait_round("all bursts");
        final_checks(records_total_seen, 0);

        // Both resets together: registers and the detector's configuration back to their reset values
        rst_n = 1'b0;
        @(posedge hclk);
        #(INPUT_DELAY_NS);
        hresetn = 1'b0;
        wait_hclk(6);
        @(posedge hclk);
        #(INPUT_DELAY_NS);
        hresetn = 1'b1;
        records_since_clear = 0;
        wait_hclk(6);
        ahb_read(REG_STATUS, value);
        if (value != 32'h2)
            fail($sformatf("STATUS reads %h with the detector in reset", value));
        release_rst_n();
        wait_hclk(30);
        check_reset_values("after both resets");
        expect_register(REG_STATUS, 32'h0, "STATUS after both resets");
        expect_register(REG_BURSTS, 32'h0, "BURSTS after both resets");
        expect_register(REG_DROPPED, 32'h0, "DROPPED after both resets");
        expect_register(REG_REPORTS_LOST, 32'h0, "REPORTS_LOST after both resets");
        expect_register(REG_CYCLES, 32'h0, "CYCLES after both resets");

        // Every burst again with no apply: only the reset configuration gives the expected values
        ahb_write(REG_CTRL, 32'h2);
        plan_stream();
        wait_round("all bursts after both resets");

        // Both resets at the edge of their window: rst_n falls between the first and the second rising edge of clk
        // after hresetn rises, while the hresetn synchroniser still holds, so the two count as together and the
        // configuration applied before returns to its reset values
        apply_other_configuration(32'h1, "apply before the late rst_n");
        wait_quiet();
        @(posedge hclk);
        #(INPUT_DELAY_NS);
        hresetn = 1'b0;
        wait_hclk(6);
        @(posedge hclk);
        #(INPUT_DELAY_NS);
        hresetn = 1'b1;
        @(posedge clk);
        #(clk_half_ns * 0.5);
        rst_n = 1'b0;
        records_since_clear = 0;
        wait_hclk(6);
        release_rst_n();
        wait_hclk(30);
        check_reset_values("after rst_n one clk behind hresetn");
        expect_register(REG_CYCLES, 32'h0, "CYCLES after rst_n one clk behind hresetn");
        clear_round();
        ahb_write(REG_CTRL, 32'h2);
        plan_stream();
        wait_round("all bursts after rst_n one clk behind hresetn");

        // A PILOT_PERIOD of 0 counts as 1, and a PILOT_LEN above PILOT_PERIOD as PILOT_PERIOD: every symbol is
        // then a pilot, no extrinsics can come, and a burst of several iterations times out after its first
        all_pilots = 1;
        pilot_phase(32'h0005_0000, 0, 2);
        pilot_phase(32'h0028_0020, 2, 4);
        timeout_pair(32'h0028_0020, 4);
        final_checks(records_since_reset, 0);
    endtask

    task automatic pilot_phase(input logic [31:0] pilot, input int first, input int last);
        wait_quiet();
        clear_round();
        for (int p = 0; p < packet_total; p++)
            if (packet_iteration[p] > 0 || packet_burst[p] < first || packet_burst[p] >= last)
                packet_done[p] = 1;
        for (int r = 0; r < record_total; r++)
            if (record_burst[r] < first || record_burst[r] >= last)
                record_done[r] = 1;
        applied_timeout = 32'h100;
        ahb_write(REG_PILOT, pilot);
        ahb_write(REG_TIMEOUT, applied_timeout);
        ahb_write(REG_CTRL, 32'h3);
        wait_apply("all-pilot configuration");
        plan_clear();
        plan_add(burst_first[first], burst_end[last - 1]);
        wait_round($sformatf("bursts with PILOT %h", pilot));
    endtask

    // Two bursts that time out in one clock, every symbol a pilot. The older one waits from its last group
    // through the newer one's pass, 2G + T_TURN - 1 clocks, so its time-out is longer by that much. The
    // newer header must take the shorter time-out, so the source holds it until that has been applied.
    task automatic timeout_pair(input logic [31:0] pilot, input int older);
        int newer;
        int older_record;
        int newer_record;
        longint older_done;
        longint newer_done;
        logic [31:0] value;

        newer = older + 1;
        wait_quiet();
        clear_round();
        for (int p = 0; p < packet_total; p++)
            if (packet_iteration[p] > 0 || (packet_burst[p] != older && packet_burst[p] != newer))
                packet_done[p] = 1;
        for (int r = 0; r < record_total; r++)
            if (record_burst[r] != older && record_burst[r] != newer)
                record_done[r] = 1;
        if (burst_iterations[older] < 2 || burst_iterations[newer] < 2)
            fail("the time-out pair needs two bursts of several iterations");

        applied_timeout = 32'h100 + 2 * groups_of(burst_length[newer]) + T_TURN - 1;
        ahb_write(REG_PILOT, pilot);
        ahb_write(REG_TIMEOUT, applied_timeout);
        ahb_write(REG_CTRL, 32'h3);
        wait_apply("time-out of the older burst");
        header_edge[older] = -1;
        plan_clear();
        plan_add(burst_first[older], burst_end[newer]);
        source_hold_at = burst_first[newer];
        phase = "the older header of the time-out pair";
        while (header_edge[older] < 0)
            @(posedge clk);
        applied_timeout = 32'h100;
        ahb_write(REG_TIMEOUT, applied_timeout);
        ahb_write(REG_CTRL, 32'h3);
        wait_apply("time-out of the newer burst");
        source_hold_at = -1;
        wait_round("the time-out pair");

        // Both reach the port back to back, the older first, and both reach AHB
        older_record = burst_record[older];
        newer_record = burst_record[newer];
        older_done = header_edge[older] + record_clocks[older_record];
        newer_done = header_edge[newer] + record_clocks[newer_record];
        if (older_done != newer_done)
            fail($sformatf("the time-out pair ended %0d clocks apart by report word 6", newer_done - older_done));
        if (record_edge[newer_record] != record_edge[older_record] + 8)
            fail($sformatf("the record of tag %0d left %0d clocks after that of tag %0d, expected 8 (older first)",
                           burst_tag[newer], record_edge[newer_record] - record_edge[older_record],
                           burst_tag[older]));
        wait_quiet();
        ahb_read(REG_REPORT_COUNT, value);
        if (value != records_since_reset)
            fail($sformatf("REPORT_COUNT reads %0d after the time-out pair, expected %0d", value,
                           records_since_reset));
    endtask

    // Resets alone in mid-traffic
    int reports_lost_expected = 0;
    int report_count_base = 0;

    task automatic wait_rpt_silence(input int clocks);
        longint since;
        since = cycle;
        while (cycle - since < clocks) begin
            @(posedge clk);
            if (rpt_valid)
                since = cycle;
        end
    endtask

    // Waits until the records that reached AHB since base are at least minimum and of the given parity,
    // with no record on its way
    task automatic wait_report_parity(input int base, input int parity, input int minimum, output int count,
                                      input string what);
        logic [31:0] value;
        int records;
        phase = what;
        forever begin
            wait_rpt_silence(64);
            wait_hclk(12);
            ahb_read(REG_REPORT_COUNT, value);
            if (value - base >= minimum && (value - base) % 2 == parity) begin
                count = value;
                return;
            end
            records = records_total_seen;
            while (records_total_seen == records) begin
                @(posedge clk);
                if (live_bursts == 0 && source_idle() && !sink_active)
                    fail($sformatf("%s: traffic ended before the reset could be placed", what));
            end
        end
    endtask

    task automatic wait_mid_packet(input string what);
        longint since;
        since = cycle;
        while (!(sink_active && sink_beat > 4 && sink_beat + 4 < packet_beats[sink_packet])) begin
            @(posedge clk);
            if (cycle - since > 100000)
                fail($sformatf("%s: no LLR packet was in flight", what));
        end
    endtask

    // A configuration other than the reset's, its four registers written back to back and applied with ctrl
    task automatic apply_other_configuration(input logic [31:0] ctrl, input string what);
        seq_length = 0;
        seq_add(1, REG_PILOT, 32'h0010_0008);
        seq_add(1, REG_MIN_ENERGY, 32'h0000_1234);
        seq_add(1, REG_TIMEOUT, 32'h0000_0020);
        seq_add(1, REG_CTRL, ctrl);
        seq_run();
        wait_apply(what);
    endtask

    task automatic apply_again(input int count);
        ahb_write(REG_PILOT, case_pilot);
        ahb_write(REG_MIN_ENERGY, case_min_energy);
        ahb_write(REG_TIMEOUT, case_timeout);
        for (int i = 0; i < count; i++) begin
            ahb_write(REG_CTRL, 32'h3);
            wait_apply("apply before a reset");
        end
    endtask

    // hresetn alone: records during it reach only rpt_data and REPORTS_LOST. The source holds the last two
    // bursts, sends the first of them during the reset so that the detector has work, and the last after it.
    task automatic pulse_hresetn(input string what);
        int records_at_assert;
        int records_at_release;

        records_at_assert = records_total_seen;
        @(posedge hclk);
        #(INPUT_DELAY_NS);
        hresetn = 1'b0;
        source_hold_at = burst_first[burst_total - 1];
        wait_hclk(4);
        for (int i = 0; i < 20000 && records_total_seen == records_at_assert && !round_complete(); i++)
            @(posedge clk);
        wait_rpt_silence(64);
        records_at_release = records_total_seen;
        reports_lost_expected += records_at_release - records_at_assert;
        if (records_at_release == records_at_assert)
            fail($sformatf("%s: no record completed while hresetn was asserted", what));

        // A write in the first cycle after release, read back in the next
        seq_length = 0;
        seq_add(1, REG_MIN_ENERGY, case_min_energy);
        seq_add(0, REG_MIN_ENERGY, 0);
        seq_add(0, REG_IRQ, 0);
        seq_add(0, REG_REPORT_COUNT, 0);
        seq_add(0, REG_PILOT, 0);
        seq_add(0, REG_CTRL, 0);
        seq_run(1'b1);
        records_since_clear = 0;
        if (seq_rdata[1] != (case_min_energy & 32'hFFFF))
            fail($sformatf("%s: the write in the first cycle after hresetn was lost (MIN_ENERGY %h)", what,
                           seq_rdata[1]));
        if (seq_rdata[2] != 0 || seq_rdata[3] != 0 || seq_rdata[4] != RESET_PILOT || seq_rdata[5] != 0)
            fail($sformatf("%s: after hresetn IRQ %h REPORT_COUNT %h PILOT %h CTRL %h", what, seq_rdata[2],
                           seq_rdata[3], seq_rdata[4], seq_rdata[5]));
        if (ahb_irq)
            fail($sformatf("%s: ahb_irq after hresetn", what));

        // Only the records sent after the release may reach AHB
        wait_rpt_silence(64);
        wait_hclk(12);
        records_since_clear = records_total_seen - records_at_release;
        expect_register(REG_REPORT_COUNT, 32'(records_since_clear), {what, ": REPORT_COUNT after hresetn"});
        expect_register(REG_IRQ, 32'(records_since_clear > 0), {what, ": IRQ after hresetn"});
        expect_register(REG_STATUS, {29'd0, records_since_clear > 0, 2'b00}, {what, ": STATUS after hresetn"});
        if (ahb_irq)
            fail($sformatf("%s: ahb_irq with IRQ_EN clear", what));
        ahb_write(REG_CTRL, 32'h2);
    endtask

    // rst_n alone: nothing in flight survives and nothing new appears. The reset is placed inside an LLR packet,
    // with the records since the last reset of the wanted parity and none on its way to AHB. Both input streams
    // offer a transfer through the reset, to be taken in the first cycle that their ready allows.
    task automatic pulse_rst_n(input int base, input int parity, input int minimum, input bit apply_during,
                               input bit fresh_header, input int held_burst, input string what);
        logic [31:0] value;
        int count;
        int records;

        forever begin
            wait_report_parity(base, parity, minimum, count, what);
            records = records_total_seen;
            wait_mid_packet(what);
            if (records_total_seen != records)
                continue;
            ahb_write(REG_IRQ, 32'h1);
            records_since_clear = 0;
            if (records_total_seen == records && sink_active)
                break;
        end
        report_count_base = count;
        assert_rst_n();
        wait_clk(2);
        junk_push({4{32'h3C3C_3C3C}}, ext_user_field(burst_tag[0], 0, 0, 4), 1'b0);
        if (fresh_header) begin
            plan_clear();
            plan_add(burst_first[held_burst], word_total);
            plan_add(0, burst_first[held_burst]);
        end else begin
            source_hold_at = -1;
        end

        wait_clk(4);
        ahb_read(REG_STATUS, value);
        for (int i = 0; i < 20 && !value[1]; i++)
            ahb_read(REG_STATUS, value);
        if (!value[1])
            fail($sformatf("%s: STATUS does not show the detector in reset", what));
        if (apply_during) begin
            apply_again(0);
            ahb_write(REG_CTRL, 32'h3);
            wait_hclk(12);
            ahb_read(REG_STATUS, value);
            if (!value[0])
                fail($sformatf("%s: an apply written during rst_n did not stay pending", what));
        end
        wait_clk(8);
        release_rst_n();
        wait_clk(8);
        if (!smp_took_first_ready)
            fail($sformatf("%s: the sample word offered through rst_n was not taken in the first cycle", what));
        if (!ext_took_first_ready)
            fail($sformatf("%s: the extrinsic beat offered through rst_n was not taken in the first cycle", what));
        if (apply_during)
            wait_apply("apply written during rst_n");

        wait_clk(200);
        if (records_since_reset != 0)
            fail($sformatf("%s: a record followed rst_n", what));
        expect_register(REG_REPORT_COUNT, report_count_base, {what, ": REPORT_COUNT after rst_n"});
        expect_register(REG_IRQ, 32'h0, {what, ": IRQ after rst_n"});
        if (ahb_irq)
            fail($sformatf("%s: ahb_irq after rst_n", what));
        reports_lost_expected = 0;
    endtask

    task automatic run_resets();
        int count;
        int cut;
        int last;

        if (burst_total < 4 || case_pilot == RESET_PILOT)
            fail("the reset run needs four bursts or more with pilots other than the reset configuration's");
        last = burst_total - 1;
        configure();
        ext_delay = 2;

        // Round 1: hresetn after one apply and one report
        plan_stream();
        source_hold_at = burst_first[last - 1];
        wait_report_parity(0, 1, 1, count, "round 1");
        pulse_hresetn("hresetn after one apply and one report");
        source_hold_at = -1;
        wait_round("round 1");
        wait_quiet();
        expect_register(REG_REPORTS_LOST, 32'(reports_lost_expected), "REPORTS_LOST after hresetn");
        expect_register(REG_BURSTS, {16'(timeouts_since_reset), 16'(records_since_reset)}, "BURSTS across hresetn");

        // Round 2: hresetn after two applies and an even number of reports
        clear_round();
        apply_again(2);
        ahb_read(REG_REPORT_COUNT, count);
        plan_stream();
        source_hold_at = burst_first[last - 1];
        wait_report_parity(0, 0, count + 2, count, "round 2");
        pulse_hresetn("hresetn after two applies and an even number of reports");
        source_hold_at = -1;
        wait_round("round 2");
        wait_quiet();
        expect_register(REG_REPORTS_LOST, 32'(reports_lost_expected), "REPORTS_LOST after the second hresetn");

        // Round 3: rst_n after one apply and an odd number of reports, the source cut inside a header
        clear_round();
        apply_again(1);
        ahb_read(REG_REPORT_COUNT, count);
        plan_stream();
        cut = last;
        source_hold_at = burst_first[cut] + 2;
        while (!source_idle())
            @(posedge clk);
        pulse_rst_n(0, 1, count + 1, 0, 0, cut, "rst_n after one apply and an odd number of reports");
        while (!source_idle())
            @(posedge clk);
        if (dropped_words != burst_end[cut] - burst_first[cut] - 2)
            fail($sformatf("the cut burst left %0d dropped words, expected %0d", dropped_words,
                           burst_end[cut] - burst_first[cut] - 2));

        // The source resynchronised on the next header: every burst again
        plan_stream();
        wait_round("round 3 after rst_n");
        final_checks(report_count_base + records_since_reset, 0);

        // Round 4: rst_n after two applies and an even number of reports, a fresh header at release
        clear_round();
        apply_again(2);
        plan_stream();
        source_hold_at = burst_first[last];
        while (!source_idle())
            @(posedge clk);
        pulse_rst_n(report_count_base, 0, records_since_reset + 2, 1, 1, last,
                    "rst_n after two applies and an even number of reports");
        wait_round("round 4 after rst_n");
        final_checks(report_count_base + records_since_reset, 0);
    endtask

    // Run selection
    initial begin
        // Both resets fall at time 0, so that asynchronous resets act before the first edge
        rst_n = 1'b0;
        hresetn = 1'b0;
        if (!$value$plusargs("test=%s", test_name))
            test_name = "";
        void'($value$plusargs("seed=%d", seed));
        source_random ^= seed * 32'h0101_0101;
        ready_random ^= seed * 32'h0202_0202;
        ext_random ^= seed * 32'h0404_0404;
        for (int i = 0; i < JUNK_SLOTS; i++)
            drop_edges[i] = -1;
        for (int j = 0; j < JOBS; j++)
            job_state[j] = JOB_FREE;

        start_block();
        if (test_name == "")
            fail("no run chosen (+test=NAME)");
        load_case();
        size_watchdog();
        clear_round();
        last_progress = cycle;

        case (test_name)
            "workload": run_workload();
            "modulations": begin
                // smp_tuser is ignored inside a burst, so setting it there changes nothing. The odd pilot length
                // leaves a user's beat ending inside a soft word, which the other user's beat must not disturb.
                source_gap_percent = 20;
                source_tuser_percent = 10;
                ext_order = ORDER_MIXED;
                run_stream();
            end
            "lengths": begin
                queued_burst = 6;
                run_serial();
            end
            "backpressure": run_backpressure();
            "pilots": run_serial();
            "offsets": begin
                load_bits();
                run_serial();
                report_offsets();
            end
            "powers": run_stream();
            "extrinsics": run_extrinsics();
            "resets": run_resets();
            "slots": run_slots();
            "regen_pressure": run_regen_pressure();
            "registers": run_registers();
            default: fail($sformatf("unknown run %s", test_name));
        endcase

        for (int b = 0; b < burst_total; b++)
            if (done_pending[b])
                fail($sformatf("the DONE edge of tag %0d was never checked, since its last packet never came",
                               burst_tag[b]));
        $display("run %s: %0d LLR beats, %0d extrinsic beats, %0d records, %0d clk cycles", test_name,
                 llr_beats_taken, ext_beats_taken, records_total_seen, cycle);
        $display("run %s: DONE edge exact on %0d records, bounded after back-pressure on %0d", test_name, done_exact,
                 done_bounded);
        $display("run %s: %0d bursts checked from an idle start, %0d clocks with an extrinsic beat waiting", test_name,
                 idle_checks, ext_low_cycles);
        $display("BENCH PASS");
        $finish;
    end

endmodule
