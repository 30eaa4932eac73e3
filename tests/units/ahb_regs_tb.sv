// Register slave under rst_n alone, with the link reset's fall skewed across one hclk edge
`timescale 1ns/1ps

// One copy of the unit with its resets and the detector's configuration receiver
module regs_copy (
    input  logic        clk,
    input  logic        hclk,
    input  logic        rst_n,
    input  logic        hresetn,
    input  logic        ahb_hsel,
    input  logic [11:0] ahb_haddr,
    input  logic [1:0]  ahb_htrans,
    input  logic        ahb_hwrite,
    input  logic [31:0] ahb_hwdata,
    output logic [31:0] ahb_hrdata,
    output logic        config_toggle,
    output logic        config_ack_toggle,
    output logic        link_reset_hclk_n,
    output logic [59:0] applied
);

    localparam logic [59:0] RESET_CONFIG = {16'h07FE, 24'h010000, 10'd4, 10'd32};

    logic        detector_reset_hclk_n;
    logic        link_reset_n;
    logic [59:0] config_data;
    logic        config_arrival;

    reset_release u_link_hclk (.clk(hclk), .reset_in_n(rst_n & hresetn), .reset_out_n(link_reset_hclk_n));
    reset_release u_detector_hclk (.clk(hclk), .reset_in_n(rst_n), .reset_out_n(detector_reset_hclk_n));
    reset_release u_link_clk (.clk(clk), .reset_in_n(rst_n & hresetn), .reset_out_n(link_reset_n));

    kmud_ahb_regs #(
        .LANES (1)
    ) unit (
        .hclk              (hclk),
        .hresetn           (hresetn),
        .link_reset_n      (link_reset_hclk_n),
        .detector_reset_n  (detector_reset_hclk_n),
        .ahb_hsel          (ahb_hsel),
        .ahb_haddr         (ahb_haddr),
        .ahb_htrans        (ahb_htrans),
        .ahb_hwrite        (ahb_hwrite),
        .ahb_hsize         (3'd2),
        .ahb_hwdata        (ahb_hwdata),
        .ahb_hready        (1'b1),
        .ahb_hrdata        (ahb_hrdata),
        .ahb_hreadyout     (),
        .ahb_hresp         (),
        .ahb_irq           (),
        .config_toggle     (config_toggle),
        .config_data       (config_data),
        .config_ack_toggle (config_ack_toggle),
        .report_toggle     (1'b0),
        .report_data       (256'd0),
        .report_ack_toggle (),
        .status_toggle     (1'b0),
        .status_data       (112'd0),
        .status_ack_toggle ()
    );

    toggle_receiver u_config (
        .clk            (clk),
        .reset_n        (link_reset_n),
        .request_toggle (config_toggle),
        .arrival        (config_arrival),
        .ack_toggle     (config_ack_toggle)
    );

    // Applied configuration, which only both resets together return to its reset value
    always @(posedge clk) begin
        if (!rst_n && !hresetn) begin
            applied <= RESET_CONFIG;
        end else if (config_arrival) begin
            applied <= config_data;
        end
    end

endmodule

module ahb_regs_tb;

    localparam logic [11:0] ADDR_CTRL = 12'h004;
    localparam logic [11:0] ADDR_STATUS = 12'h008;
    localparam logic [11:0] ADDR_PILOT = 12'h010;
    localparam logic [11:0] ADDR_TIMEOUT = 12'h014;
    localparam logic [11:0] ADDR_MIN_ENERGY = 12'h018;
    localparam logic [59:0] RESET_CONFIG = {16'h07FE, 24'h010000, 10'd4, 10'd32};
    localparam real HCLK_PERIOD = 20.0;

    // The clk period is no simple fraction of hclk's, so the phase drifts from draw to draw
    logic clk = 1'b0;
    logic hclk = 1'b0;

    always #3.9965 clk = ~clk;
    always #(HCLK_PERIOD / 2) hclk = ~hclk;

    logic        rst_n_a = 1'b0;
    logic        rst_n_b = 1'b0;
    logic        hresetn = 1'b0;
    logic        ahb_hsel = 1'b0;
    logic [11:0] ahb_haddr = 12'd0;
    logic [1:0]  ahb_htrans = 2'b00;
    logic        ahb_hwrite = 1'b0;
    logic [31:0] ahb_hwdata = 32'd0;
    logic [31:0] hrdata_a;
    logic        config_toggle_a;
    logic        config_ack_a;
    logic        link_a;
    logic [59:0] applied_a;

    regs_copy unit_a (
        .clk               (clk),
        .hclk              (hclk),
        .rst_n             (rst_n_a),
        .hresetn           (hresetn),
        .ahb_hsel          (ahb_hsel),
        .ahb_haddr         (ahb_haddr),
        .ahb_htrans        (ahb_htrans),
        .ahb_hwrite        (ahb_hwrite),
        .ahb_hwdata        (ahb_hwdata),
        .ahb_hrdata        (hrdata_a),
        .config_toggle     (config_toggle_a),
        .config_ack_toggle (config_ack_a),
        .link_reset_hclk_n (link_a),
        .applied           (applied_a)
    );

    regs_copy unit_b (
        .clk               (clk),
        .hclk              (hclk),
        .rst_n             (rst_n_b),
        .hresetn           (hresetn),
        .ahb_hsel          (ahb_hsel),
        .ahb_haddr         (ahb_haddr),
        .ahb_htrans        (ahb_htrans),
        .ahb_hwrite        (ahb_hwrite),
        .ahb_hwdata        (ahb_hwdata),
        .ahb_hrdata        (),
        .config_toggle     (),
        .config_ack_toggle (),
        .link_reset_hclk_n (),
        .applied           ()
    );

    `include "mix.svh"

    int unsigned seed;
    int          failures = 0;
    bit          draw_failed;
    int          in_flight_draws = 0;
    int          differing_draws = 0;
    int          unapplied_draws = 0;

    // Requests sent by copy A while its link is out of reset
    int sends = 0;
    realtime last_send;

    always @(config_toggle_a) begin
        if (link_a) begin
            sends++;
        end
        // A change while rst_n and hresetn are high is a send, never the link reset's clear
        if (rst_n_a && hresetn) begin
            last_send = $realtime;
        end
    end

    // Bus accesses, one address phase and one data phase each
    task automatic write(input logic [11:0] address, input logic [31:0] data);
        @(posedge hclk);
        #1;
        {ahb_hsel, ahb_haddr, ahb_htrans, ahb_hwrite} = {1'b1, address, 2'b10, 1'b1};
        @(posedge hclk);
        #1;
        {ahb_hsel, ahb_htrans, ahb_hwrite, ahb_hwdata} = {1'b0, 2'b00, 1'b0, data};
    endtask

    task automatic read(input logic [11:0] address, output logic [31:0] data);
        @(posedge hclk);
        #1;
        {ahb_hsel, ahb_haddr, ahb_htrans, ahb_hwrite} = {1'b1, address, 2'b10, 1'b0};
        @(posedge hclk);
        #1;
        {ahb_hsel, ahb_htrans} = {1'b0, 2'b00};
        data = hrdata_a;
    endtask

    // New shadow values, of which each register is written with a chance of one half
    task automatic write_shadow(inout logic [59:0] shadow);
        logic [31:0] value;
        value = $urandom;
        if ($urandom_range(1)) begin
            write(ADDR_PILOT, value);
            shadow[19:0] = {value[25:16], value[9:0]};
        end
        value = $urandom;
        if ($urandom_range(1)) begin
            write(ADDR_TIMEOUT, value);
            shadow[43:20] = value[23:0];
        end
        value = $urandom;
        write(ADDR_MIN_ENERGY, value);
        shadow[59:44] = value[15:0];
    endtask

    task automatic report_failure(input string message);
        if (!draw_failed) begin
            $display("FAIL  ahb_regs seed %0d: %s", seed, message);
            failures++;
        end
        draw_failed = 1'b1;
    endtask

    initial begin
        int unsigned first_seed;
        int          draws;
        bit          mixing;

        if (!$value$plusargs("seed=%d", first_seed)) first_seed = 1;
        if (!$value$plusargs("draws=%d", draws)) draws = 400;
        if (!$value$plusargs("mix=%d", mixing)) mixing = 1'b1;

        for (int draw = 0; draw < draws; draw++) begin
            logic [59:0] shadow;
            logic [59:0] unapplied;
            int          sends_at_apply;
            realtime     fall;
            logic [31:0] status;
            logic        in_flight;
            real         lead;
            real         lag;
            string       differing;
            int          sends_at_release;

            seed = first_seed + draw;
            void'($urandom(seed));
            draw_failed = 1'b0;

            // Both resets, then both copies alike
            {rst_n_a, rst_n_b, hresetn} = 3'b000;
            repeat (5) @(posedge hclk);
            #1;
            {rst_n_a, rst_n_b, hresetn} = 3'b111;
            repeat (4) @(posedge hclk);
            copy_registers();
            shadow = RESET_CONFIG;

            // Earlier applies, then the one that the reset meets at some point of its round trip
            repeat ($urandom_range(2)) begin
                write_shadow(shadow);
                write(ADDR_CTRL, 32'd1);
                repeat ($urandom_range(15)) @(posedge hclk);
            end
            write_shadow(shadow);
            write(ADDR_CTRL, 32'd1);
            @(posedge hclk);
            #1;
            sends_at_apply = sends;
            repeat ($urandom_range(1) ? $urandom_range(4) : $urandom_range(14)) @(posedge hclk);

            // rst_n falls just before edge Hk in copy A and just after it in copy B
            lead = 0.005 + 0.5 * $urandom_range(1000) / 1000.0;
            lag = 0.005 + 0.5 * $urandom_range(1000) / 1000.0;
            @(posedge hclk);
            #(HCLK_PERIOD - lead);
            in_flight = config_toggle_a != config_ack_a;
            fall = $realtime;
            rst_n_a = 1'b0;
            @(posedge hclk);
            #(lag);
            rst_n_b = 1'b0;
            #0.001;
            differing = "";
            if (mixing) mix_registers(differing);
            if (differing != "") differing_draws++;
            in_flight_draws += in_flight;

            // While rst_n is asserted, maybe a new apply or shadow writes without one, which must not be sent,
            // and the apply must read pending until its copy arrives
            repeat ($urandom_range(4, 10)) @(posedge hclk);
            case ($urandom_range(3))
                0: begin
                    write_shadow(shadow);
                    write(ADDR_CTRL, 32'd1);
                end
                1: begin
                    // Only where the last apply went out well before the fall: one still pending, or sent as
                    // the link fell, may take the shadow values of the moment it is sent
                    if (in_flight && sends > sends_at_apply && last_send < fall - HCLK_PERIOD / 2) begin
                        unapplied = shadow;
                        write_shadow(unapplied);
                        unapplied_draws++;
                    end
                end
                default: ;
            endcase
            read(ADDR_STATUS, status);
            if (applied_a !== shadow && status[0] !== 1'b1) begin
                report_failure($sformatf("STATUS reads %h while rst_n is asserted and the apply of %h has not arrived (applied %h); registers that differed at the edge:%s",
                                         status, shadow, applied_a, differing));
            end

            // After the release the apply is sent again and arrives
            @(posedge hclk);
            #1;
            rst_n_a = 1'b1;
            rst_n_b = 1'b1;
            sends_at_release = sends;
            repeat (40) @(posedge hclk);
            read(ADDR_STATUS, status);
            if (applied_a !== shadow) begin
                report_failure($sformatf("applied configuration %h after the release, expected %h; registers that differed at the edge:%s",
                                         applied_a, shadow, differing));
            end else if (status[0] !== 1'b0) begin
                report_failure($sformatf("STATUS reads %h after the apply has arrived; registers that differed at the edge:%s", status, differing));
            end else if (in_flight && sends == sends_at_release) begin
                report_failure($sformatf("the apply in flight at the reset was not sent again; registers that differed at the edge:%s", differing));
            end
        end

        if (failures == 0) begin
            $display("%0d draws from seed %0d, %0d with an apply in flight at the fall, %0d with shadow writes in the reset, %0d with copies that differed at the edge",
                     draws, first_seed, in_flight_draws, unapplied_draws, differing_draws);
            $display("UNITS PASS ahb_regs");
        end else begin
            $display("UNITS FAIL ahb_regs: %0d of %0d draws failed", failures, draws);
        end
        $finish;
    end

endmodule
