// ----------------------------------------------------------------------
// mauke_tile.v
// Fine-raster tile: row step and sample sign tests
// ----------------------------------------------------------------------
module mauke_tile #(
    parameter SAMPLE_LANES = 8
) (
    input                         clk,
    input                         rst_n,
    input                         stall,
    input                         test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input                         scan_en,
    input  [1:0]                  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output [1:0]                  scan_out,
    input                         northbound_in_valid,
    input  [125:0]                northbound_in_base,
    input  [95:0]                 northbound_in_edge_a,
    input  [95:0]                 northbound_in_edge_b,
    input  [111*SAMPLE_LANES-1:0] northbound_in_increment,
    output                        northbound_out_valid,
    output [125:0]                northbound_out_base,
    output [95:0]                 northbound_out_edge_a,
    output [95:0]                 northbound_out_edge_b,
    output [111*SAMPLE_LANES-1:0] northbound_out_increment,
    input  [12*SAMPLE_LANES-1:0]  southbound_in_mask,
    output [16*SAMPLE_LANES-1:0]  southbound_out_mask
);

    localparam MASK_WIDTH = 4 * SAMPLE_LANES;

    // ------------------------------------------------------------------
    // Reset and valid
    // ------------------------------------------------------------------
    reg tile_rst_n_q;
    reg valid_q;

    always @(posedge clk) begin
        tile_rst_n_q <= rst_n;
    end

    always @(posedge clk) begin
        if (!tile_rst_n_q)
            valid_q <= 1'b0;
        else if (!stall)
            valid_q <= northbound_in_valid;
    end

    assign northbound_out_valid = valid_q;

    // Every gate is held open while the registered reset is low, so the
    // gated flops are clocked in reset as ungated flops would be.
    wire bus_enable        = (~stall & northbound_in_valid) | ~tile_rst_n_q;
    wire southbound_enable = ~stall | ~tile_rst_n_q;

    // ------------------------------------------------------------------
    // Northbound bus and sign tests, one slice per edge
    // ------------------------------------------------------------------
    wire [3*MASK_WIDTH-1:0] edge_nonnegative;

    genvar e;
    genvar lane;
    generate
        for (e = 0; e < 3; e = e + 1) begin : edge_slice
            wire                       bus_clk;
            reg  [41:0]                base_q;
            reg  [31:0]                edge_a_q;
            reg  [31:0]                edge_b_q;
            reg  [37*SAMPLE_LANES-1:0] increment_q;
            wire [75:0]                half_sum;
            wire [73:0]                carry_if_clear;
            wire [73:0]                carry_if_set;
            wire [37:0]                diagonal_sum;
            wire [36:0]                diagonal_carry;
            wire [4*SAMPLE_LANES-1:0]  lane_nonnegative;

            mauke_clock_gate bus_gate (
                .clk         (clk),
                .enable      (bus_enable),
                .test_enable (test_mode),
                .gated_clk   (bus_clk)
            );

            // Input register
            always @(posedge bus_clk) begin
                base_q      <= northbound_in_base[42*e +: 42];
                edge_a_q    <= northbound_in_edge_a[32*e +: 32];
                edge_b_q    <= northbound_in_edge_b[32*e +: 32];
                increment_q <= northbound_in_increment[37*SAMPLE_LANES*e +: 37*SAMPLE_LANES];
            end

            // Row step of 32 sixteenths
            assign northbound_out_base[42*e +: 42] = {base_q[41:5] + {{5{edge_b_q[31]}}, edge_b_q}, base_q[4:0]};

            assign northbound_out_edge_a[32*e +: 32] = edge_a_q;
            assign northbound_out_edge_b[32*e +: 32] = edge_b_q;
            assign northbound_out_increment[37*SAMPLE_LANES*e +: 37*SAMPLE_LANES] = increment_q;

            // Pixel values
            mauke_tile_pixel_base pixel_base (
                .base_high      (base_q[41:4]),
                .edge_a         (edge_a_q),
                .edge_b         (edge_b_q),
                .half_sum       (half_sum),
                .carry_if_clear (carry_if_clear),
                .carry_if_set   (carry_if_set),
                .diagonal_sum   (diagonal_sum),
                .diagonal_carry (diagonal_carry)
            );

            // Sample tests, results ordered by lane within each pixel
            for (lane = 0; lane < SAMPLE_LANES; lane = lane + 1) begin : lane_test
                wire [3:0] pixel_nonnegative;

                mauke_tile_sample_test sample_test (
                    .base           (base_q),
                    .half_sum       (half_sum),
                    .carry_if_clear (carry_if_clear),
                    .carry_if_set   (carry_if_set),
                    .diagonal_sum   (diagonal_sum),
                    .diagonal_carry (diagonal_carry),
                    .increment      (increment_q[37*lane +: 37]),
                    .nonnegative    (pixel_nonnegative)
                );

                assign lane_nonnegative[lane]                    = pixel_nonnegative[0];
                assign lane_nonnegative[SAMPLE_LANES + lane]     = pixel_nonnegative[1];
                assign lane_nonnegative[2 * SAMPLE_LANES + lane] = pixel_nonnegative[2];
                assign lane_nonnegative[3 * SAMPLE_LANES + lane] = pixel_nonnegative[3];
            end

            assign edge_nonnegative[MASK_WIDTH*e +: MASK_WIDTH] = lane_nonnegative;
        end
    endgenerate

    // ------------------------------------------------------------------
    // Coverage mask and southbound register
    // ------------------------------------------------------------------
    wire [MASK_WIDTH-1:0] own_mask = edge_nonnegative[0 +: MASK_WIDTH] & edge_nonnegative[MASK_WIDTH +: MASK_WIDTH] & edge_nonnegative[2*MASK_WIDTH +: MASK_WIDTH];

    wire                    southbound_clk;
    reg  [4*MASK_WIDTH-1:0] southbound_q;

    mauke_clock_gate southbound_gate (
        .clk         (clk),
        .enable      (southbound_enable),
        .test_enable (test_mode),
        .gated_clk   (southbound_clk)
    );

    // Slot shift, own mask into slot 0
    always @(posedge southbound_clk) begin
        southbound_q <= {southbound_in_mask, own_mask};
    end

    assign southbound_out_mask = southbound_q;

    // Scan flops and chains are inserted by the flow, which reconnects the
    // scan ports. Until then scan_in and scan_en are unread.
    assign scan_out = 2'b00;

endmodule
