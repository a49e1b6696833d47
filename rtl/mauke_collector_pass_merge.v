// ----------------------------------------------------------------------
// mauke_collector_pass_merge.v
// Two-pass mask merge, sample-count lane mask, survive flags
// ----------------------------------------------------------------------
module mauke_collector_pass_merge #(
    parameter SAMPLE_LANES = 8
) (
    input                         clk,
    input                         core_rst_n_q,
    input                         test_mode,
    input                         stall,
    /* verilator lint_off UNUSEDSIGNAL */
    // Pass fields are unread with eight lanes, where every block has one
    // pass.
    input                         aligned_pass_next,
    input                         aligned_pass,
    input                         aligned_last_pass,
    /* verilator lint_on UNUSEDSIGNAL */
    input                         aligned_valid,
    input  [7:0]                  aligned_lane_enable_next,
    input  [7:0]                  aligned_lane_enable,
    input  [64*SAMPLE_LANES-1:0]  aligned_mask_next,
    input  [64*SAMPLE_LANES-1:0]  aligned_mask,
    output                        block_valid,
    output [511:0]                block_mask,
    output                        block_any_next,
    output [15:0]                 block_survive,
    output [7:0]                  block_pairs
);

    localparam MASK_WIDTH = 4 * SAMPLE_LANES;

    wire [511:0] merged_mask;
    wire [15:0]  survive_next;
    reg  [15:0]  survive_q;

    // Any surviving quad in the next block, for the stall decision. The
    // masks are ORed per sample lane first and the lane enables applied
    // last, so that the enables' fan-out to every mask bit stays off the
    // stall's path.
    wire [SAMPLE_LANES-1:0] lane_any_next;

    genvar lane;
    genvar quad;
    genvar pixel;
    genvar sample;
    generate
        for (lane = 0; lane < SAMPLE_LANES; lane = lane + 1) begin : lane_any
            wire [63:0] lane_bits;

            for (quad = 0; quad < 16; quad = quad + 1) begin : quad_bits
                for (pixel = 0; pixel < 4; pixel = pixel + 1) begin : pixel_bits
                    assign lane_bits[4*quad + pixel] = aligned_mask_next[MASK_WIDTH*quad + SAMPLE_LANES*pixel + lane];
                end
            end

            assign lane_any_next[lane] = |lane_bits;
        end
    endgenerate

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
                wire [MASK_WIDTH-1:0] low_lanes;
                wire [MASK_WIDTH-1:0] high_lanes;

                for (pixel = 0; pixel < 4; pixel = pixel + 1) begin : pixel_merge
                    for (sample = 0; sample < 8; sample = sample + 1) begin : sample_merge
                        if (sample < SAMPLE_LANES) begin : low_lane
                            assign merged_mask[32*quad + 8*pixel + sample] = aligned_pass ? first_pass_q[MASK_WIDTH*quad + SAMPLE_LANES*pixel + sample] : aligned_mask[MASK_WIDTH*quad + SAMPLE_LANES*pixel + sample];
                        end else begin : high_lane
                            assign merged_mask[32*quad + 8*pixel + sample] = aligned_pass & aligned_mask[MASK_WIDTH*quad + SAMPLE_LANES*pixel + sample - SAMPLE_LANES];
                        end
                    end

                    // Lane s of the next block under the enable of sample s
                    // as a first pass, and of sample L + s as a second pass
                    for (sample = 0; sample < SAMPLE_LANES; sample = sample + 1) begin : lane_enable
                        assign low_lanes[SAMPLE_LANES*pixel + sample] = aligned_mask_next[MASK_WIDTH*quad + SAMPLE_LANES*pixel + sample] & aligned_lane_enable_next[sample];

                        if (SAMPLE_LANES + sample < 8) begin : second_sample
                            assign high_lanes[SAMPLE_LANES*pixel + sample] = aligned_mask_next[MASK_WIDTH*quad + SAMPLE_LANES*pixel + sample] & aligned_lane_enable_next[SAMPLE_LANES+sample];
                        end else begin : no_second_sample
                            assign high_lanes[SAMPLE_LANES*pixel + sample] = 1'b0;
                        end
                    end
                end

                // A second pass adds its flag to the first pass's, which
                // the survive register holds while that pass waits at the
                // alignment output.
                assign survive_next[quad] = aligned_pass_next ? survive_q[quad] | (|high_lanes) : |low_lanes;
            end

            wire [SAMPLE_LANES-1:0] high_enable;

            for (sample = 0; sample < SAMPLE_LANES; sample = sample + 1) begin : high_enable_lane
                if (SAMPLE_LANES + sample < 8) begin : second_sample
                    assign high_enable[sample] = aligned_lane_enable_next[SAMPLE_LANES+sample];
                end else begin : no_second_sample
                    assign high_enable[sample] = 1'b0;
                end
            end

            assign block_any_next = aligned_pass_next ? (|survive_q) | (|(lane_any_next & high_enable))
                                                      : |(lane_any_next & aligned_lane_enable_next[SAMPLE_LANES-1:0]);
        end else begin : one_pass
            assign block_valid = aligned_valid;
            assign merged_mask = aligned_mask;

            for (quad = 0; quad < 16; quad = quad + 1) begin : quad_next
                assign survive_next[quad] = |(aligned_mask_next[32*quad +: 32] & {4{aligned_lane_enable_next}});
            end

            assign block_any_next = |(lane_any_next & aligned_lane_enable_next);
        end
    endgenerate

    // ------------------------------------------------------------------
    // Lane mask
    // ------------------------------------------------------------------
    generate
        for (quad = 0; quad < 16; quad = quad + 1) begin : quad_mask
            assign block_mask[32*quad +: 32] = merged_mask[32*quad +: 32] & {4{aligned_lane_enable}};
        end
    endgenerate

    // ------------------------------------------------------------------
    // Survive register
    // ------------------------------------------------------------------
    // The flags are formed one cycle ahead and load with the alignment
    // output, so the offer and the skid's gate enable start from this
    // register instead of the lane mask's 512-bit AND and each quad's OR.
    wire survive_clk;

    mauke_clock_gate survive_gate (
        .clk         (clk),
        .enable      (~stall | ~core_rst_n_q),
        .test_enable (test_mode),
        .gated_clk   (survive_clk)
    );

    // Pairs of the next block, for the buffer's admission and group gate
    // enables, as a thermometer code (bit k set for k + 1 or more pairs).
    // A row with c survivors takes c/2 groups rounded up.
    wire [1:0] row_pairs [0:3];
    wire [7:0] pairs_next;
    reg  [7:0] pairs_q;

    genvar row;
    genvar count;
    generate
        for (row = 0; row < 4; row = row + 1) begin : row_pair_count
            wire [3:0] flags = survive_next[4*row +: 4];
            wire       three = (flags[0] & flags[1] & (flags[2] | flags[3])) | (flags[2] & flags[3] & (flags[0] | flags[1]));

            assign row_pairs[row] = {three, (|flags) & ~three};
        end
    endgenerate

    wire [3:0] pair_total = {2'b0, row_pairs[0]} + {2'b0, row_pairs[1]} + {2'b0, row_pairs[2]} + {2'b0, row_pairs[3]};

    generate
        for (count = 0; count < 8; count = count + 1) begin : pair_thermometer
            assign pairs_next[count] = (pair_total > count);
        end
    endgenerate

    always @(posedge survive_clk) begin
        survive_q <= survive_next;
        pairs_q   <= pairs_next;
    end

    assign block_survive = survive_q;
    assign block_pairs   = pairs_q;

endmodule
