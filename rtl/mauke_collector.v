// ----------------------------------------------------------------------
// mauke_collector.v
// Mask alignment, skid and compaction buffer
// ----------------------------------------------------------------------
module mauke_collector #(
    parameter SAMPLE_LANES = 8
) (
    input                         clk,
    input                         rst_n,
    input                         core_rst_n_q,
    input                         test_mode,
    input                         launch_valid,
    input  [5:0]                  launch_triangle_id,
    input  [12:0]                 launch_quad_x,
    input  [12:0]                 launch_quad_y,
    input  [7:0]                  launch_lane_enable,
    input                         launch_pass,
    input                         launch_last_pass,
    input  [16*SAMPLE_LANES-1:0]  row0_mask_c0,
    input  [16*SAMPLE_LANES-1:0]  row0_mask_c1,
    input  [16*SAMPLE_LANES-1:0]  row0_mask_c2,
    input  [16*SAMPLE_LANES-1:0]  row0_mask_c3,
    input                         quad_ready,
    output [3:0]                  quad_valid,
    output [255:0]                quad_data,
    output                        stall,
    output                        stall_next
);

    localparam MASK_WIDTH = 4 * SAMPLE_LANES;

    // ------------------------------------------------------------------
    // Alignment
    // ------------------------------------------------------------------
    wire [16*SAMPLE_LANES-1:0] row0_mask [0:3];
    wire [64*SAMPLE_LANES-1:0] aligned_mask_next;
    wire [64*SAMPLE_LANES-1:0] aligned_mask;

    assign row0_mask[0] = row0_mask_c0;
    assign row0_mask[1] = row0_mask_c1;
    assign row0_mask[2] = row0_mask_c2;
    assign row0_mask[3] = row0_mask_c3;

    genvar column;
    genvar row;
    generate
        for (column = 0; column < 4; column = column + 1) begin : column_align
            wire [16*SAMPLE_LANES-1:0] column_mask_next;
            wire [16*SAMPLE_LANES-1:0] column_mask;

            mauke_mask_align #(
                .SAMPLE_LANES (SAMPLE_LANES)
            ) mask_align (
                .clk               (clk),
                .core_rst_n_q      (core_rst_n_q),
                .test_mode         (test_mode),
                .stall             (stall),
                .row0_mask         (row0_mask[column]),
                .aligned_mask_next (column_mask_next),
                .aligned_mask      (column_mask)
            );

            // Quad q = 4k + c takes row k of column c
            for (row = 0; row < 4; row = row + 1) begin : quad_order
                assign aligned_mask_next[MASK_WIDTH*(4*row + column) +: MASK_WIDTH] = column_mask_next[MASK_WIDTH*row +: MASK_WIDTH];
                assign aligned_mask[MASK_WIDTH*(4*row + column) +: MASK_WIDTH]      = column_mask[MASK_WIDTH*row +: MASK_WIDTH];
            end
        end
    endgenerate

    // Block tag. Only the valid, pass and lane enable fields are read one
    // cycle ahead, for the survive flags and the stall decision.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [41:0] aligned_tag_next;
    /* verilator lint_on UNUSEDSIGNAL */
    wire        aligned_valid_next;
    wire        aligned_last_pass_next   = aligned_tag_next[41];
    wire        aligned_pass_next        = aligned_tag_next[40];
    wire [7:0]  aligned_lane_enable_next = aligned_tag_next[39:32];
    wire        aligned_valid;
    wire        aligned_last_pass;
    wire        aligned_pass;
    wire [7:0]  aligned_lane_enable;
    wire [12:0] aligned_quad_y;
    wire [12:0] aligned_quad_x;
    wire [5:0]  aligned_triangle_id;

    mauke_collector_tag_pipeline #(
        .TAG_WIDTH (42)
    ) tag_pipeline (
        .clk                (clk),
        .core_rst_n_q       (core_rst_n_q),
        .test_mode          (test_mode),
        .stall              (stall),
        .launch_valid       (launch_valid),
        .launch_tag         ({launch_last_pass, launch_pass, launch_lane_enable, launch_quad_y, launch_quad_x, launch_triangle_id}),
        .aligned_valid_next (aligned_valid_next),
        .aligned_valid      (aligned_valid),
        .aligned_tag_next   (aligned_tag_next),
        .aligned_tag        ({aligned_last_pass, aligned_pass, aligned_lane_enable, aligned_quad_y, aligned_quad_x, aligned_triangle_id})
    );

    // ------------------------------------------------------------------
    // Pass merge and lane mask
    // ------------------------------------------------------------------
    wire         block_valid;
    wire [511:0] block_mask;
    wire         block_any_next;
    wire [15:0]  block_survive;
    wire [7:0]   block_pairs;

    mauke_collector_pass_merge #(
        .SAMPLE_LANES (SAMPLE_LANES)
    ) pass_merge (
        .clk                      (clk),
        .core_rst_n_q             (core_rst_n_q),
        .test_mode                (test_mode),
        .stall                    (stall),
        .aligned_pass_next        (aligned_pass_next),
        .aligned_pass             (aligned_pass),
        .aligned_last_pass        (aligned_last_pass),
        .aligned_valid            (aligned_valid),
        .aligned_lane_enable_next (aligned_lane_enable_next),
        .aligned_lane_enable      (aligned_lane_enable),
        .aligned_mask_next        (aligned_mask_next),
        .aligned_mask             (aligned_mask),
        .block_valid              (block_valid),
        .block_mask               (block_mask),
        .block_any_next           (block_any_next),
        .block_survive            (block_survive),
        .block_pairs              (block_pairs)
    );

    // ------------------------------------------------------------------
    // Skid and compaction buffer
    // ------------------------------------------------------------------
    wire         buffer_free;
    wire         write_request;
    wire [511:0] write_mask;
    wire [15:0]  write_survive;
    wire [7:0]   write_pairs;
    wire [5:0]   write_triangle_id;
    wire [12:0]  write_quad_x;
    wire [12:0]  write_quad_y;

    mauke_skid_register skid (
        .clk               (clk),
        .core_rst_n_q      (core_rst_n_q),
        .test_mode         (test_mode),
        .block_valid       (block_valid),
        .block_mask        (block_mask),
        .block_survive     (block_survive),
        .block_pairs       (block_pairs),
        .block_triangle_id (aligned_triangle_id),
        .block_quad_x      (aligned_quad_x),
        .block_quad_y      (aligned_quad_y),
        .offer_next        (aligned_valid_next & aligned_last_pass_next & block_any_next),
        .buffer_free       (buffer_free),
        .write_request     (write_request),
        .write_mask        (write_mask),
        .write_survive     (write_survive),
        .write_pairs       (write_pairs),
        .write_triangle_id (write_triangle_id),
        .write_quad_x      (write_quad_x),
        .write_quad_y      (write_quad_y),
        .stall             (stall),
        .stall_next        (stall_next)
    );

    mauke_compaction_buffer buffer (
        .clk               (clk),
        .rst_n             (rst_n),
        .core_rst_n_q      (core_rst_n_q),
        .test_mode         (test_mode),
        .write_request     (write_request),
        .write_mask        (write_mask),
        .write_survive     (write_survive),
        .write_pairs       (write_pairs),
        .write_triangle_id (write_triangle_id),
        .write_quad_x      (write_quad_x),
        .write_quad_y      (write_quad_y),
        .quad_ready        (quad_ready),
        .buffer_free       (buffer_free),
        .quad_valid        (quad_valid),
        .quad_data         (quad_data)
    );

endmodule
