// ----------------------------------------------------------------------
// mauke_mask_align.v
// Column mask capture and row alignment delays
// ----------------------------------------------------------------------
module mauke_mask_align #(
    parameter SAMPLE_LANES = 8
) (
    input                         clk,
    input                         core_rst_n_q,
    input                         test_mode,
    input                         stall,
    input  [16*SAMPLE_LANES-1:0]  row0_mask,
    output [16*SAMPLE_LANES-1:0]  aligned_mask_next,
    output [16*SAMPLE_LANES-1:0]  aligned_mask
);

    localparam MASK_WIDTH = 4 * SAMPLE_LANES;

    wire                    align_clk;
    reg  [4*MASK_WIDTH-1:0] capture_q;
    reg  [6*MASK_WIDTH-1:0] row0_delay_q;
    reg  [4*MASK_WIDTH-1:0] row1_delay_q;
    reg  [2*MASK_WIDTH-1:0] row2_delay_q;

    mauke_clock_gate align_gate (
        .clk         (clk),
        .enable      (~stall | ~core_rst_n_q),
        .test_enable (test_mode),
        .gated_clk   (align_clk)
    );

    // Row k leaves row 0 two cycles after row k-1, so rows 0 to 2 wait
    // 6, 4 and 2 cycles for row 3 of the same block. Each delay stage holds
    // the complement of the stage before it, so the chain's registers join
    // QN to D without inverters. Stages 0, 2 and 4 hold complements, and
    // the last stage of every row holds the true mask.
    always @(posedge align_clk) begin
        capture_q    <= row0_mask;
        row0_delay_q <= ~{row0_delay_q[5*MASK_WIDTH-1:0], capture_q[0 +: MASK_WIDTH]};
        row1_delay_q <= ~{row1_delay_q[3*MASK_WIDTH-1:0], capture_q[MASK_WIDTH +: MASK_WIDTH]};
        row2_delay_q <= ~{row2_delay_q[MASK_WIDTH-1:0], capture_q[2*MASK_WIDTH +: MASK_WIDTH]};
    end

    // Inputs of the output registers, one cycle ahead of the alignment
    // output, for the collector's survive flags
    assign aligned_mask_next = {row0_mask[3*MASK_WIDTH +: MASK_WIDTH],
                                ~row2_delay_q[0 +: MASK_WIDTH],
                                ~row1_delay_q[2*MASK_WIDTH +: MASK_WIDTH],
                                ~row0_delay_q[4*MASK_WIDTH +: MASK_WIDTH]};

    assign aligned_mask = {capture_q[3*MASK_WIDTH +: MASK_WIDTH],
                           row2_delay_q[MASK_WIDTH +: MASK_WIDTH],
                           row1_delay_q[3*MASK_WIDTH +: MASK_WIDTH],
                           row0_delay_q[5*MASK_WIDTH +: MASK_WIDTH]};

endmodule
