// ----------------------------------------------------------------------
// mauke_collector_pass_merge.v
// Two-pass mask merge, sample-count lane mask, survive flags
// ----------------------------------------------------------------------
module mauke_collector_pass_merge #(
    parameter SAMPLE_LANES = 8
) (
    /* verilator lint_off UNUSEDSIGNAL */
    // Hold register inputs and pass fields are unread with eight lanes,
    // where every block has one pass.
    input                         clk,
    input                         core_rst_n_q,
    input                         test_mode,
    input                         stall,
    input                         aligned_pass,
    input                         aligned_last_pass,
    /* verilator lint_on UNUSEDSIGNAL */
    input                         aligned_valid,
    input  [7:0]                  aligned_lane_enable,
    input  [64*SAMPLE_LANES-1:0]  aligned_mask,
    output                        block_valid,
    output [511:0]                block_mask,
    output [15:0]                 block_survive
);

    localparam MASK_WIDTH = 4 * SAMPLE_LANES;

    wire [511:0] merged_mask;

    genvar quad;
    genvar pixel;
    genvar sample;
    generate
        if (SAMPLE_LANES < 8) begin : two_pass
            wire                     hold_clk;
            reg  [16*MASK_WIDTH-1:0] first_pass_q;

            mauke_clock_gate hold_gate (
                .clk         (clk),
                .enable      ((~stall & aligned_valid & ~aligned_last_pass) | ~core_rst_n_q),
                .test_enable (test_mode),
                .gated_clk   (hold_clk)
            );

            // First-pass masks wait here for the second pass
            always @(posedge hold_clk) begin
                first_pass_q <= aligned_mask;
            end

            assign block_valid = aligned_valid & aligned_last_pass;

            for (quad = 0; quad < 16; quad = quad + 1) begin : quad_merge
                for (pixel = 0; pixel < 4; pixel = pixel + 1) begin : pixel_merge
                    for (sample = 0; sample < 8; sample = sample + 1) begin : sample_merge
                        if (sample < SAMPLE_LANES) begin : low_lane
                            assign merged_mask[32*quad + 8*pixel + sample] = aligned_pass ? first_pass_q[MASK_WIDTH*quad + SAMPLE_LANES*pixel + sample] : aligned_mask[MASK_WIDTH*quad + SAMPLE_LANES*pixel + sample];
                        end else begin : high_lane
                            assign merged_mask[32*quad + 8*pixel + sample] = aligned_pass & aligned_mask[MASK_WIDTH*quad + SAMPLE_LANES*pixel + sample - SAMPLE_LANES];
                        end
                    end
                end
            end
        end else begin : one_pass
            assign block_valid = aligned_valid;
            assign merged_mask = aligned_mask;
        end
    endgenerate

    // Sample-count lane mask and survive flags
    generate
        for (quad = 0; quad < 16; quad = quad + 1) begin : quad_survive
            assign block_mask[32*quad +: 32] = merged_mask[32*quad +: 32] & {4{aligned_lane_enable}};
            assign block_survive[quad]       = |block_mask[32*quad +: 32];
        end
    endgenerate

endmodule
