// ----------------------------------------------------------------------
// mauke_setup_stage.v
// Edge setup stage: block origins and block tag
// ----------------------------------------------------------------------
module mauke_setup_stage (
    input              clk,
    input              core_rst_n_q,
    input              test_mode,
    input              stall,
    input              transfer_valid_q,
    input      [1:0]   block_q,
    input              pass,
    input              last_pass,
    input              first_block,
    input      [95:0]  transfer_edge_a_q,
    input      [95:0]  transfer_edge_b_q,
    input      [95:0]  transfer_edge_c_q,
    input      [5:0]   transfer_triangle_id_q,
    input      [9:0]   transfer_tile_x_q,
    input      [9:0]   transfer_tile_y_q,
    input      [3:0]   transfer_sample_count_q,
    output reg         s1_valid_q,
    output reg         s1_first_q,
    output reg [125:0] s1_origin_q,
    output reg [5:0]   s1_triangle_id_q,
    output reg [12:0]  s1_quad_x_q,
    output reg [12:0]  s1_quad_y_q,
    output reg [7:0]   s1_lane_enable_q,
    output reg         s1_pass_q,
    output reg         s1_last_pass_q
);

    // ------------------------------------------------------------------
    // Edge setup
    // ------------------------------------------------------------------
    wire [125:0] origin;

    genvar edge_index;
    generate
        for (edge_index = 0; edge_index < 3; edge_index = edge_index + 1) begin : edge_slice
            mauke_edge_setup u_edge_setup (
                .edge_a       (transfer_edge_a_q[32*edge_index +: 32]),
                .edge_b       (transfer_edge_b_q[32*edge_index +: 32]),
                .edge_c       (transfer_edge_c_q[32*edge_index +: 32]),
                .block_x      (block_q[0]),
                .block_y      (block_q[1]),
                .block_origin (origin[42*edge_index +: 42])
            );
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
    // Stage register
    // ------------------------------------------------------------------
    wire stage_clk;
    wire stage_enable = (~stall & transfer_valid_q) | ~core_rst_n_q;

    mauke_clock_gate u_stage_gate (
        .clk         (clk),
        .enable      (stage_enable),
        .test_enable (test_mode),
        .gated_clk   (stage_clk)
    );

    always @(posedge clk) begin
        if (!core_rst_n_q)
            s1_valid_q <= 1'b0;
        else if (!stall)
            s1_valid_q <= transfer_valid_q;
    end

    always @(posedge stage_clk) begin
        s1_first_q       <= first_block;
        s1_origin_q      <= origin;
        s1_triangle_id_q <= transfer_triangle_id_q;
        s1_quad_x_q      <= {transfer_tile_x_q, block_q[0], 2'b00};
        s1_quad_y_q      <= {transfer_tile_y_q, block_q[1], 2'b00};
        s1_lane_enable_q <= lane_enable;
        s1_pass_q        <= pass;
        s1_last_pass_q   <= last_pass;
    end

endmodule
