// ----------------------------------------------------------------------
// reset_four_state_mauke_tile_tb.v
// Core reset from an unknown state, tile
// ----------------------------------------------------------------------
`timescale 1ns/100fs

module reset_four_state_mauke_tile_tb;

    localparam real PERIOD      = 0.8888;
    localparam      CORE_RESET  = 4;
    localparam      STALL_AFTER = 8;
    localparam      CHECKED     = 50;

    // ------------------------------------------------------------------
    // Clock and cycle count
    // ------------------------------------------------------------------
    // Edge n ends cycle n-1. Inputs change and outputs are sampled in the
    // low phase, which holds the middle of every cycle.
    reg        clk = 1'b0;
    reg [31:0] cycle;
    reg        sample = 1'b0;

    always #(PERIOD / 2) clk = ~clk;

    // ------------------------------------------------------------------
    // Inputs
    // ------------------------------------------------------------------
    reg rst_n;
    reg stall;

    wire         northbound_out_valid;
    wire [125:0] northbound_out_base;
    wire [95:0]  northbound_out_edge_a;
    wire [95:0]  northbound_out_edge_b;
    wire [887:0] northbound_out_increment;
    wire [127:0] southbound_out_mask;
    wire [1:0]   scan_out;

    mauke_tile dut (
        .clk                      (clk),
        .rst_n                    (rst_n),
        .stall                    (stall),
        .test_mode                (1'b0),
        .scan_en                  (1'b0),
        .scan_in                  (2'd0),
        .scan_out                 (scan_out),
        .northbound_in_valid      (1'b0),
        .northbound_in_base       (126'd0),
        .northbound_in_edge_a     (96'd0),
        .northbound_in_edge_b     (96'd0),
        .northbound_in_increment  (888'd0),
        .northbound_out_valid     (northbound_out_valid),
        .northbound_out_base      (northbound_out_base),
        .northbound_out_edge_a    (northbound_out_edge_a),
        .northbound_out_edge_b    (northbound_out_edge_b),
        .northbound_out_increment (northbound_out_increment),
        .southbound_in_mask       (96'd0),
        .southbound_out_mask      (southbound_out_mask)
    );

    // ------------------------------------------------------------------
    // Control outputs
    // ------------------------------------------------------------------
    reset_four_state_monitor #(.NAME("northbound_out_valid")) monitor_northbound_out_valid (.sample(sample), .cycle(cycle), .value(northbound_out_valid));

    // ------------------------------------------------------------------
    // Reset sequence
    // ------------------------------------------------------------------
    // rst_n is low for the specification's minimum of 4 core cycles.
    // stall is high through the reset and for 8 cycles after it, so the
    // valid flop can only take its value from the reset term.
    initial begin
        for (cycle = 0; cycle < CORE_RESET + CHECKED; cycle = cycle + 1) begin
            if (cycle > 0)
                @(negedge clk);
            rst_n = (cycle >= CORE_RESET);
            stall = (cycle < CORE_RESET + STALL_AFTER);
            #(PERIOD / 4);

            // Registers start unknown, so the valid output must be X here
            if (cycle == 0)
                $display("START cycle 0 northbound_out_valid %b", northbound_out_valid);

            if (cycle >= CORE_RESET) begin
                sample = 1'b1;
                #(PERIOD / 8);
                sample = 1'b0;
            end
        end

        $display("SEQUENCE core reset %0d cycles, stall high through it and %0d cycles after it, checked from cycle %0d",
                 CORE_RESET, STALL_AFTER, CORE_RESET);
        monitor_northbound_out_valid.report;
        $display("RESET FOUR STATE END");
        $finish;
    end

endmodule
