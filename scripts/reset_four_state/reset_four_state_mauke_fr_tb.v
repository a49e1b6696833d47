// ----------------------------------------------------------------------
// reset_four_state_mauke_fr_tb.v
// Joint reset from an unknown state, top level
// ----------------------------------------------------------------------
`timescale 1ns/100fs

module reset_four_state_mauke_fr_tb;

    localparam real PERIOD      = 0.8888;
    localparam      CORE_RESET  = 4;
    localparam      AXI_RELEASE = CORE_RESET + 4;
    localparam      CHECKED     = 50;

    // ------------------------------------------------------------------
    // Clock and cycle count
    // ------------------------------------------------------------------
    // Edge n ends cycle n-1. Inputs change and outputs are sampled in the
    // low phase, which holds the middle of every cycle.
    reg        clk = 1'b0;
    reg [31:0] cycle;
    reg        core_sample = 1'b0;
    reg        axi_sample  = 1'b0;

    always #(PERIOD / 2) clk = ~clk;

    // ------------------------------------------------------------------
    // Inputs
    // ------------------------------------------------------------------
    reg rst_n;
    reg s_axi_aresetn;

    wire         setup_ready;
    wire [3:0]   quad_valid;
    wire [255:0] quad_data;
    wire         s_axi_awready;
    wire         s_axi_wready;
    wire         s_axi_bvalid;
    wire [1:0]   s_axi_bresp;
    wire         s_axi_arready;
    wire         s_axi_rvalid;
    wire [31:0]  s_axi_rdata;
    wire [1:0]   s_axi_rresp;
    wire         axi_phase;
    wire [7:0]   scan_out;

    mauke_fr dut (
        .clk               (clk),
        .rst_n             (rst_n),
        .setup_valid       (1'b0),
        .setup_ready       (setup_ready),
        .setup_edge_a      (96'd0),
        .setup_edge_b      (96'd0),
        .setup_edge_c      (96'd0),
        .setup_triangle_id (6'd0),
        .setup_tile_x      (10'd0),
        .setup_tile_y      (10'd0),
        .quad_valid        (quad_valid),
        .quad_data         (quad_data),
        .quad_ready        (1'b0),
        .s_axi_aresetn     (s_axi_aresetn),
        .s_axi_awvalid     (1'b0),
        .s_axi_awready     (s_axi_awready),
        .s_axi_awaddr      (12'd0),
        .s_axi_wvalid      (1'b0),
        .s_axi_wready      (s_axi_wready),
        .s_axi_wdata       (32'd0),
        .s_axi_wstrb       (4'd0),
        .s_axi_bvalid      (s_axi_bvalid),
        .s_axi_bready      (1'b0),
        .s_axi_bresp       (s_axi_bresp),
        .s_axi_arvalid     (1'b0),
        .s_axi_arready     (s_axi_arready),
        .s_axi_araddr      (12'd0),
        .s_axi_rvalid      (s_axi_rvalid),
        .s_axi_rready      (1'b0),
        .s_axi_rdata       (s_axi_rdata),
        .s_axi_rresp       (s_axi_rresp),
        .axi_phase         (axi_phase),
        .test_mode         (1'b0),
        .scan_en           (1'b0),
        .scan_in           (8'd0),
        .scan_out          (scan_out)
    );

    // ------------------------------------------------------------------
    // Control outputs
    // ------------------------------------------------------------------
    // Each output is checked from the first cycle after its own reset ends
    reset_four_state_monitor #(.NAME("setup_ready"))           monitor_setup_ready   (.sample(core_sample), .cycle(cycle), .value(setup_ready));
    reset_four_state_monitor #(.NAME("quad_valid"), .WIDTH(4)) monitor_quad_valid    (.sample(core_sample), .cycle(cycle), .value(quad_valid));
    reset_four_state_monitor #(.NAME("axi_phase"))             monitor_axi_phase     (.sample(core_sample), .cycle(cycle), .value(axi_phase));
    reset_four_state_monitor #(.NAME("s_axi_awready"))         monitor_s_axi_awready (.sample(axi_sample),  .cycle(cycle), .value(s_axi_awready));
    reset_four_state_monitor #(.NAME("s_axi_wready"))          monitor_s_axi_wready  (.sample(axi_sample),  .cycle(cycle), .value(s_axi_wready));
    reset_four_state_monitor #(.NAME("s_axi_bvalid"))          monitor_s_axi_bvalid  (.sample(axi_sample),  .cycle(cycle), .value(s_axi_bvalid));
    reset_four_state_monitor #(.NAME("s_axi_arready"))         monitor_s_axi_arready (.sample(axi_sample),  .cycle(cycle), .value(s_axi_arready));
    reset_four_state_monitor #(.NAME("s_axi_rvalid"))          monitor_s_axi_rvalid  (.sample(axi_sample),  .cycle(cycle), .value(s_axi_rvalid));

    // ------------------------------------------------------------------
    // Reset sequence
    // ------------------------------------------------------------------
    // Both resets fall together in cycle 0. rst_n rises after the
    // specification's minimum of 4 core cycles, in cycle N. The divider
    // restarts, so axi_clk rises at edges N+2 and N+4, and s_axi_aresetn
    // is held low through both before it rises in cycle N+4.
    integer axi_edges;

    initial begin
        axi_edges = 0;
        for (cycle = 0; cycle < AXI_RELEASE + CHECKED; cycle = cycle + 1) begin
            if (cycle > 0)
                @(negedge clk);
            rst_n         = (cycle >= CORE_RESET);
            s_axi_aresetn = (cycle >= AXI_RELEASE);
            #(PERIOD / 4);

            // Registers start unknown, so the AXI outputs must be X here
            if (cycle == 0)
                $display("START cycle 0 s_axi_awready %b s_axi_wready %b s_axi_bvalid %b s_axi_arready %b s_axi_rvalid %b",
                         s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid);

            if (cycle >= CORE_RESET && cycle < AXI_RELEASE && axi_phase === 1'b1)
                axi_edges = axi_edges + 1;

            core_sample = (cycle >= CORE_RESET && cycle < CORE_RESET + CHECKED);
            axi_sample  = (cycle >= AXI_RELEASE);
            #(PERIOD / 8);
            core_sample = 1'b0;
            axi_sample  = 1'b0;
        end

        $display("SEQUENCE core reset %0d cycles, axi_clk rising edges with s_axi_aresetn low after rst_n rose %0d, core outputs checked from cycle %0d, AXI outputs from cycle %0d",
                 CORE_RESET, axi_edges, CORE_RESET, AXI_RELEASE);
        monitor_setup_ready.report;
        monitor_quad_valid.report;
        monitor_axi_phase.report;
        monitor_s_axi_awready.report;
        monitor_s_axi_wready.report;
        monitor_s_axi_bvalid.report;
        monitor_s_axi_arready.report;
        monitor_s_axi_rvalid.report;
        $display("RESET FOUR STATE END");
        $finish;
    end

endmodule
