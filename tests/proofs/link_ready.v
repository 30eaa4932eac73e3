// The register slave beside a copy whose settled link reset has an unreset second flop
module link_ready #(
    parameter LANES = 1,
    parameter RESET_EDGES = 4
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
    input  wire         config_ack_toggle,
    input  wire         report_toggle,
    input  wire [255:0] report_data,
    input  wire         status_toggle,
    input  wire [111:0] status_data
);

    wire [31:0] design_hrdata;
    wire        design_hreadyout;
    wire        design_hresp;
    wire        design_irq;
    wire        design_config_toggle;
    wire [59:0] design_config_data;
    wire        design_report_ack;
    wire        design_status_ack;
    wire [31:0] mutant_hrdata;
    wire        mutant_hreadyout;
    wire        mutant_hresp;
    wire        mutant_irq;
    wire        mutant_config_toggle;
    wire [59:0] mutant_config_data;
    wire        mutant_report_ack;
    wire        mutant_status_ack;

    kmud_ahb_regs #(
        .LANES (LANES)
    ) u_design (
        .hclk              (hclk),
        .hresetn           (hresetn),
        .link_reset_n      (link_reset_n),
        .detector_reset_n  (detector_reset_n),
        .ahb_hsel          (ahb_hsel),
        .ahb_haddr         (ahb_haddr),
        .ahb_htrans        (ahb_htrans),
        .ahb_hwrite        (ahb_hwrite),
        .ahb_hsize         (ahb_hsize),
        .ahb_hwdata        (ahb_hwdata),
        .ahb_hready        (ahb_hready),
        .ahb_hrdata        (design_hrdata),
        .ahb_hreadyout     (design_hreadyout),
        .ahb_hresp         (design_hresp),
        .ahb_irq           (design_irq),
        .config_toggle     (design_config_toggle),
        .config_data       (design_config_data),
        .config_ack_toggle (config_ack_toggle),
        .report_toggle     (report_toggle),
        .report_data       (report_data),
        .report_ack_toggle (design_report_ack),
        .status_toggle     (status_toggle),
        .status_data       (status_data),
        .status_ack_toggle (design_status_ack)
    );

    kmud_ahb_regs #(
        .LANES (LANES)
    ) u_mutant (
        .hclk              (hclk),
        .hresetn           (hresetn),
        .link_reset_n      (link_reset_n),
        .detector_reset_n  (detector_reset_n),
        .ahb_hsel          (ahb_hsel),
        .ahb_haddr         (ahb_haddr),
        .ahb_htrans        (ahb_htrans),
        .ahb_hwrite        (ahb_hwrite),
        .ahb_hsize         (ahb_hsize),
        .ahb_hwdata        (ahb_hwdata),
        .ahb_hready        (ahb_hready),
        .ahb_hrdata        (mutant_hrdata),
        .ahb_hreadyout     (mutant_hreadyout),
        .ahb_hresp         (mutant_hresp),
        .ahb_irq           (mutant_irq),
        .config_toggle     (mutant_config_toggle),
        .config_data       (mutant_config_data),
        .config_ack_toggle (config_ack_toggle),
        .report_toggle     (report_toggle),
        .report_data       (report_data),
        .report_ack_toggle (mutant_report_ack),
        .status_toggle     (status_toggle),
        .status_data       (status_data),
        .status_ack_toggle (mutant_status_ack)
    );

    // Views of the registers without a reset, tied by the script
    wire       design_in_flight;
    wire       mutant_in_flight;
    wire       design_detector_first;
    wire       design_detector_second;
    wire       mutant_detector_first;
    wire       mutant_detector_second;

    // Edges seen with hresetn low, saturating
    reg [2:0] reset_edges = 3'd0;

    always @(posedge hclk) begin
        if (hresetn) begin
            reset_edges <= 3'd0;
        end else if (reset_edges != 3'd7) begin
            reset_edges <= reset_edges + 3'd1;
        end
    end

    // Power-up inside hresetn, with the registers that it does not clear equal in both copies. The mutant's
    // own flop powers up free.
    always @(*) begin
        if ($initstate) begin
            assume (!hresetn);
            assume (design_in_flight == mutant_in_flight);
            assume (design_detector_first == mutant_detector_first);
            assume (design_detector_second == mutant_detector_second);
            assume (design_config_data == mutant_config_data);
            assume (design_config_toggle == mutant_config_toggle);
            assume (design_report_ack == mutant_report_ack);
            assume (design_status_ack == mutant_status_ack);
        end
    end

    // Once it falls, hresetn stays low for RESET_EDGES edges
    always @(*) begin
        if (reset_edges != 3'd0 && reset_edges < RESET_EDGES) begin
            assume (!hresetn);
        end
    end

    // Every output
    always @(*) begin
        assert (design_hrdata == mutant_hrdata);
        assert (design_hreadyout == mutant_hreadyout);
        assert (design_hresp == mutant_hresp);
        assert (design_irq == mutant_irq);
        assert (design_config_toggle == mutant_config_toggle);
        assert (design_config_data == mutant_config_data);
        assert (design_report_ack == mutant_report_ack);
        assert (design_status_ack == mutant_status_ack);
    end

endmodule
