// AHB-Lite register slave on hclk, with the hclk ends of the three crossings.
//
// Configuration is written to shadow registers and goes to the detector as one request with held data when
// CTRL.APPLY is written. Reports and the status snapshot arrive from the detector the same way, and each one
// is copied into the registers and acknowledged. The registers and the receivers of the detector's toggles take
// hresetn directly, and see the link reset only through a settled copy. The toggles sent from here take a reset
// that is asserted by either reset, so no toggle ever changes on one side only.
module kmud_ahb_regs #(
    parameter LANES = 2
) (
    input  wire         hclk,
    input  wire         hresetn,
    input  wire         link_reset_n,
    input  wire         detector_reset_n,

    input  wire         ahb_hsel,
    input  wire [11:0]  ahb_haddr,
    input  wire [1:0]   ahb_htrans,
    input  wire         ahb_hwrite,
    input  wire [2:0]   ahb_hsize,
    input  wire [31:0]  ahb_hwdata,
    input  wire         ahb_hready,
    output reg  [31:0]  ahb_hrdata,
    output wire         ahb_hreadyout,
    output wire         ahb_hresp,
    output wire         ahb_irq,

    output reg          config_toggle,
    output reg  [59:0]  config_data,
    input  wire         config_ack_toggle,

    input  wire         report_toggle,
    input  wire [255:0] report_data,
    output reg          report_ack_toggle,

    input  wire         status_toggle,
    input  wire [111:0] status_data,
    output reg          status_ack_toggle
);

    localparam [9:0] ADDR_ID           = 10'h000;
    localparam [9:0] ADDR_CTRL         = 10'h001;
    localparam [9:0] ADDR_STATUS       = 10'h002;
    localparam [9:0] ADDR_IRQ          = 10'h003;
    localparam [9:0] ADDR_PILOT        = 10'h004;
    localparam [9:0] ADDR_TIMEOUT      = 10'h005;
    localparam [9:0] ADDR_MIN_ENERGY   = 10'h006;
    localparam [9:0] ADDR_BURSTS       = 10'h008;
    localparam [9:0] ADDR_DROPPED      = 10'h009;
    localparam [9:0] ADDR_REPORTS_LOST = 10'h00A;
    localparam [9:0] ADDR_CYCLES       = 10'h00B;
    localparam [9:0] ADDR_REPORT0      = 10'h010;
    localparam [9:0] ADDR_REPORT_COUNT = 10'h018;

    localparam [3:0] LANES_FIELD = LANES;

    assign ahb_hreadyout = 1'b1;
    assign ahb_hresp = 1'b0;

    // Address phase
    reg       access_write;
    reg [9:0] access_addr;

    always @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            access_write <= 1'b0;
            access_addr <= 10'd0;
        end else if (ahb_hready) begin
            access_write <= ahb_hsel & ahb_htrans[1] & ahb_hwrite;
            access_addr <= ahb_haddr[11:2];
        end
    end

    wire write_ctrl = access_write && access_addr == ADDR_CTRL;
    wire write_irq = access_write && access_addr == ADDR_IRQ;
    wire write_pilot = access_write && access_addr == ADDR_PILOT;
    wire write_timeout = access_write && access_addr == ADDR_TIMEOUT;
    wire write_min_energy = access_write && access_addr == ADDR_MIN_ENERGY;

    // Link reset as the registers see it.
    // The link reset clears its flops as soon as rst_n falls, at any point of an hclk cycle, so nothing that
    // hresetn alone clears reads it directly. This copy has passed two hclk flops, and every reader takes
    // the same value of it.
    wire link_ready;

    kmud_sync u_link_ready_sync (
        .clk     (hclk),
        .reset_n (hresetn),
        .in      (link_reset_n),
        .out     (link_ready)
    );

    // The detector's reset for STATUS, settled in hclk so that a read never samples its asynchronous fall. It
    // has no reset, so that hresetn alone keeps it, and both clocks run through a reset.
    wire detector_ready;

    kmud_sync u_detector_ready_sync (
        .clk     (hclk),
        .reset_n (1'b1),
        .in      (detector_reset_n),
        .out     (detector_ready)
    );

    // Receivers of the detector's toggles and of the configuration acknowledge.
    // The settled copy clears them at the fourth hclk edge after the link reset falls at the latest (two flops,
    // one more edge if the first goes metastable, then the clearing edge). A clk-side toggle that the same reset
    // clears needs four edges through the synchroniser and the delay flops before its arrival shows, and would
    // be taken at the fifth, so the clear comes one hclk cycle early. That holds while both link reset
    // synchronisers fall within one hclk period of each other. The synchronisers are not cleared by the link,
    // so a toggle that lands during the clear is taken after it.
    wire       report_sync;
    wire       status_sync;
    wire       config_ack_sync;
    reg  [1:0] report_delay;
    reg  [1:0] status_delay;
    reg  [1:0] config_ack_delay;
    reg        report_seen;
    reg        status_seen;
    reg        config_ack_seen;

    kmud_sync u_report_sync (
        .clk     (hclk),
        .reset_n (hresetn),
        .in      (report_toggle),
        .out     (report_sync)
    );

    kmud_sync u_status_sync (
        .clk     (hclk),
        .reset_n (hresetn),
        .in      (status_toggle),
        .out     (status_sync)
    );

    kmud_sync u_config_ack_sync (
        .clk     (hclk),
        .reset_n (hresetn),
        .in      (config_ack_toggle),
        .out     (config_ack_sync)
    );

    always @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            report_delay <= 2'b00;
            status_delay <= 2'b00;
            config_ack_delay <= 2'b00;
            report_seen <= 1'b0;
            status_seen <= 1'b0;
            config_ack_seen <= 1'b0;
        end else if (!link_ready) begin
            report_delay <= 2'b00;
            status_delay <= 2'b00;
            config_ack_delay <= 2'b00;
            report_seen <= 1'b0;
            status_seen <= 1'b0;
            config_ack_seen <= 1'b0;
        end else begin
            report_delay <= {report_delay[0], report_sync};
            status_delay <= {status_delay[0], status_sync};
            config_ack_delay <= {config_ack_delay[0], config_ack_sync};
            report_seen <= report_delay[1];
            status_seen <= status_delay[1];
            config_ack_seen <= config_ack_delay[1];
        end
    end

    wire report_arrival = report_delay[1] ^ report_seen;
    wire status_arrival = status_delay[1] ^ status_seen;
    wire config_ack_arrival = config_ack_delay[1] ^ config_ack_seen;

    always @(posedge hclk or negedge link_reset_n) begin
        if (!link_reset_n) begin
            report_ack_toggle <= 1'b0;
            status_ack_toggle <= 1'b0;
        end else begin
            if (report_arrival) begin
                report_ack_toggle <= ~report_ack_toggle;
            end
            if (status_arrival) begin
                status_ack_toggle <= ~status_ack_toggle;
            end
        end
    end

    // Shadow configuration and control
    reg [9:0]  pilot_period;
    reg [9:0]  pilot_len;
    reg [23:0] timeout;
    reg [15:0] min_energy;
    reg        irq_enable;

    always @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            pilot_period <= 10'd32;
            pilot_len <= 10'd4;
            timeout <= 24'h010000;
            min_energy <= 16'h07FE;
            irq_enable <= 1'b0;
        end else begin
            if (write_pilot) begin
                pilot_period <= ahb_hwdata[9:0];
                pilot_len <= ahb_hwdata[25:16];
            end
            if (write_timeout) begin
                timeout <= ahb_hwdata[23:0];
            end
            if (write_min_energy) begin
                min_energy <= ahb_hwdata[15:0];
            end
            if (write_ctrl) begin
                irq_enable <= ahb_hwdata[1];
            end
        end
    end

    // Apply requests.
    // An apply that was in flight when the link went into reset may not have arrived, so it is sent again
    // after the release with the values it carried, which config_data still holds. Shadow writes made since
    // then go only with the next APPLY, which also supersedes the resend.
    reg  apply_wanted;
    reg  resend_wanted;
    reg  apply_in_flight;
    wire apply_write = write_ctrl & ahb_hwdata[0];
    wire apply_send = (apply_wanted | resend_wanted) & ~apply_in_flight & link_ready;
    wire apply_load = apply_send & apply_wanted;

    always @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            apply_wanted <= 1'b0;
            resend_wanted <= 1'b0;
        end else begin
            apply_wanted <= apply_write | (apply_wanted & ~apply_send);
            resend_wanted <= (resend_wanted & ~apply_send) | (apply_in_flight & ~link_ready);
        end
    end

    // No asynchronous reset here: hresetn clears apply_wanted and link_ready at once, and clearing this flag
    // too would raise apply_send for an instant, in which the held data could take part of a new value while
    // the detector may still take the request in flight. The settled copy clears it at the next edge.
    always @(posedge hclk) begin
        apply_in_flight <= link_ready & (apply_send | (apply_in_flight & ~config_ack_arrival));
    end

    always @(posedge hclk or negedge link_reset_n) begin
        if (!link_reset_n) begin
            config_toggle <= 1'b0;
        end else if (apply_send) begin
            config_toggle <= ~config_toggle;
        end
    end

    // Held while the request is in flight, and through a link reset for its resend
    always @(posedge hclk) begin
        if (apply_load) begin
            config_data <= {min_energy, timeout, pilot_len, pilot_period};
        end
    end

    // Copies of the detector's report and status
    reg [255:0] report_copy;
    reg [15:0]  report_count;
    reg         report_exists;
    reg         irq_flag;
    reg [31:0]  bursts;
    reg [31:0]  dropped;
    reg [15:0]  reports_lost;
    reg [31:0]  cycles;

    always @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            report_copy <= 256'd0;
            report_count <= 16'd0;
            report_exists <= 1'b0;
            irq_flag <= 1'b0;
            bursts <= 32'd0;
            dropped <= 32'd0;
            reports_lost <= 16'd0;
            cycles <= 32'd0;
        end else begin
            if (report_arrival) begin
                report_copy <= report_data;
                report_exists <= 1'b1;
                if (report_count != 16'hFFFF) begin
                    report_count <= report_count + 16'd1;
                end
            end

            // A report that arrives with the clearing write keeps the flag set
            if (report_arrival) begin
                irq_flag <= 1'b1;
            end else if (write_irq && ahb_hwdata[0]) begin
                irq_flag <= 1'b0;
            end

            if (status_arrival) begin
                bursts <= status_data[31:0];
                dropped <= status_data[63:32];
                reports_lost <= status_data[79:64];
                cycles <= status_data[111:80];
            end
        end
    end

    assign ahb_irq = irq_flag & irq_enable;

    // Read data
    always @(*) begin
        case (access_addr)
            ADDR_ID:                ahb_hrdata = {16'h4B4D, 8'h01, 4'h0, LANES_FIELD};
            ADDR_CTRL:              ahb_hrdata = {30'd0, irq_enable, 1'b0};
            ADDR_STATUS:            ahb_hrdata = {29'd0, report_exists, ~detector_ready, apply_wanted | resend_wanted | apply_in_flight};
            ADDR_IRQ:               ahb_hrdata = {31'd0, irq_flag};
            ADDR_PILOT:             ahb_hrdata = {6'd0, pilot_len, 6'd0, pilot_period};
            ADDR_TIMEOUT:           ahb_hrdata = {8'd0, timeout};
            ADDR_MIN_ENERGY:        ahb_hrdata = {16'd0, min_energy};
            ADDR_BURSTS:            ahb_hrdata = bursts;
            ADDR_DROPPED:           ahb_hrdata = dropped;
            ADDR_REPORTS_LOST:      ahb_hrdata = {16'd0, reports_lost};
            ADDR_CYCLES:            ahb_hrdata = cycles;
            ADDR_REPORT0:           ahb_hrdata = report_copy[31:0];
            ADDR_REPORT0 + 10'd1:   ahb_hrdata = report_copy[63:32];
            ADDR_REPORT0 + 10'd2:   ahb_hrdata = report_copy[95:64];
            ADDR_REPORT0 + 10'd3:   ahb_hrdata = report_copy[127:96];
            ADDR_REPORT0 + 10'd4:   ahb_hrdata = report_copy[159:128];
            ADDR_REPORT0 + 10'd5:   ahb_hrdata = report_copy[191:160];
            ADDR_REPORT0 + 10'd6:   ahb_hrdata = report_copy[223:192];
            ADDR_REPORT0 + 10'd7:   ahb_hrdata = report_copy[255:224];
            ADDR_REPORT_COUNT:      ahb_hrdata = {16'd0, report_count};
            default:                ahb_hrdata = 32'd0;
        endcase
    end

endmodule
