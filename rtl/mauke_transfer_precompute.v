// ----------------------------------------------------------------------
// mauke_transfer_precompute.v
// Precompute stage: per-transfer edge terms and block offsets
// ----------------------------------------------------------------------
module mauke_transfer_precompute (
    input              clk,
    input              core_rst_n_q,
    input              test_mode,
    input              stall,
    input              transfer_valid_q,
    input      [1:0]   block_q,
    input              pass,
    input              last_pass,
    input              first_block,
    input              first_step,
    input      [95:0]  transfer_edge_a_q,
    input      [95:0]  transfer_edge_b_q,
    input      [95:0]  transfer_edge_c_q,
    input      [5:0]   transfer_triangle_id_q,
    input      [9:0]   transfer_tile_x_q,
    input      [9:0]   transfer_tile_y_q,
    input      [3:0]   transfer_sample_count_q,
    output reg         precompute_valid_q,
    output reg         precompute_first_q,
    output             precompute_first_step,
    output reg [98:0]  precompute_offset_q,
    output reg [5:0]   precompute_triangle_id_q,
    output reg [12:0]  precompute_quad_x_q,
    output reg [12:0]  precompute_quad_y_q,
    output reg [7:0]   precompute_lane_enable_q,
    output reg         precompute_pass_q,
    output reg         precompute_last_pass_q,
    output reg [95:0]  precompute_edge_a_q,
    output reg [95:0]  precompute_edge_b_q,
    output reg [2:0]   precompute_keep_q,
    output reg [125:0] precompute_origin_q
);

    // ------------------------------------------------------------------
    // Tile origins
    // ------------------------------------------------------------------
    wire [2:0]   keep_c;
    wire [125:0] tile_origin;

    genvar edge_index;
    generate
        for (edge_index = 0; edge_index < 3; edge_index = edge_index + 1) begin : edge_slice
            mauke_edge_setup u_edge_setup (
                .edge_a      (transfer_edge_a_q[32*edge_index +: 32]),
                .edge_b      (transfer_edge_b_q[32*edge_index +: 32]),
                .edge_c      (transfer_edge_c_q[32*edge_index +: 32]),
                .keep_c      (keep_c[edge_index]),
                .tile_origin (tile_origin[42*edge_index +: 42])
            );
        end
    endgenerate

    // ------------------------------------------------------------------
    // Block offsets
    // ------------------------------------------------------------------
    // Block b starts bx*128*A + by*128*B from the tile origin. A + B is
    // formed for every block and the block index only selects, so the
    // index stays off the adder.
    wire [98:0] offset;

    generate
        for (edge_index = 0; edge_index < 3; edge_index = edge_index + 1) begin : offset_slice
            wire [32:0] edge_a = {transfer_edge_a_q[32*edge_index+31], transfer_edge_a_q[32*edge_index +: 32]};
            wire [32:0] edge_b = {transfer_edge_b_q[32*edge_index+31], transfer_edge_b_q[32*edge_index +: 32]};
            wire [32:0] edge_sum;

            mauke_prefix_adder #(
                .WIDTH (33)
            ) u_sum_adder (
                .a        (edge_a),
                .b        (edge_b),
                .carry_in (1'b0),
                .sum      (edge_sum)
            );

            assign offset[33*edge_index +: 33] = (block_q == 2'd3) ? edge_sum :
                                                 (block_q == 2'd2) ? edge_b :
                                                 (block_q == 2'd1) ? edge_a : 33'd0;
        end
    endgenerate

    // ------------------------------------------------------------------
    // Lane enables
    // ------------------------------------------------------------------
    wire [7:0] lane_enable;

    genvar sample;
    generate
        for (sample = 0; sample < 8; sample = sample + 1) begin : sample_enable
            assign lane_enable[sample] = (transfer_sample_count_q > sample);
        end
    endgenerate

    // ------------------------------------------------------------------
    // Block register
    // ------------------------------------------------------------------
    wire block_clk;
    wire block_enable = (~stall & transfer_valid_q) | ~core_rst_n_q;

    mauke_clock_gate u_block_gate (
        .clk         (clk),
        .enable      (block_enable),
        .test_enable (test_mode),
        .gated_clk   (block_clk)
    );

    always @(posedge clk) begin
        if (!core_rst_n_q)
            precompute_valid_q <= 1'b0;
        else if (!stall)
            precompute_valid_q <= transfer_valid_q;
    end

    always @(posedge block_clk) begin
        precompute_first_q       <= first_block;
        precompute_offset_q      <= offset;
        precompute_triangle_id_q <= transfer_triangle_id_q;
        precompute_quad_x_q      <= {transfer_tile_x_q, block_q[0], 2'b00};
        precompute_quad_y_q      <= {transfer_tile_y_q, block_q[1], 2'b00};
        precompute_lane_enable_q <= lane_enable;
        precompute_pass_q        <= pass;
        precompute_last_pass_q   <= last_pass;
    end

    assign precompute_first_step = precompute_valid_q & precompute_first_q;

    // ------------------------------------------------------------------
    // Transfer register
    // ------------------------------------------------------------------
    // Loads with the first block. The next transfer loads with the last
    // block of this one, so S1 still reads this transfer's values then.
    wire transfer_clk;
    wire transfer_enable = (~stall & first_step) | ~core_rst_n_q;

    mauke_clock_gate u_transfer_gate (
        .clk         (clk),
        .enable      (transfer_enable),
        .test_enable (test_mode),
        .gated_clk   (transfer_clk)
    );

    always @(posedge transfer_clk) begin
        precompute_edge_a_q <= transfer_edge_a_q;
        precompute_edge_b_q <= transfer_edge_b_q;
        precompute_keep_q   <= keep_c;
        precompute_origin_q <= tile_origin;
    end

endmodule
