// ----------------------------------------------------------------------
// mauke_setup_stage.v
// Edge setup stage: column-0 block base and block tag
// ----------------------------------------------------------------------
module mauke_setup_stage (
    input              clk,
    input              core_rst_n_q,
    input              test_mode,
    input              stall,
    input              precompute_valid_q,
    input              precompute_first_q,
    input      [98:0]  precompute_offset_q,
    input      [5:0]   precompute_triangle_id_q,
    input      [12:0]  precompute_quad_x_q,
    input      [12:0]  precompute_quad_y_q,
    input      [7:0]   precompute_lane_enable_q,
    input              precompute_pass_q,
    input              precompute_last_pass_q,
    input      [2:0]   precompute_keep_q,
    input      [125:0] precompute_origin_q,
    output reg         s1_valid_q,
    output reg         s1_first_q,
    output reg [125:0] s1_base_q,
    output reg [5:0]   s1_triangle_id_q,
    output reg [12:0]  s1_quad_x_q,
    output reg [12:0]  s1_quad_y_q,
    output reg [7:0]   s1_lane_enable_q,
    output reg         s1_pass_q,
    output reg         s1_last_pass_q
);

    // ------------------------------------------------------------------
    // Column-0 base
    // ------------------------------------------------------------------
    // The column launches add their own column steps. The top-left rule
    // enters as the carry, because C was lowered by one in the tile origin.
    wire [125:0] base;

    genvar edge_index;
    generate
        for (edge_index = 0; edge_index < 3; edge_index = edge_index + 1) begin : edge_slice
            wire [32:0] offset      = precompute_offset_q[33*edge_index +: 33];
            wire [41:0] offset_step = {{2{offset[32]}}, offset, 7'd0};

            mauke_prefix_adder #(
                .WIDTH (42)
            ) u_base_adder (
                .a        (precompute_origin_q[42*edge_index +: 42]),
                .b        (offset_step),
                .carry_in (precompute_keep_q[edge_index]),
                .sum      (base[42*edge_index +: 42])
            );
        end
    endgenerate

    // ------------------------------------------------------------------
    // Stage register
    // ------------------------------------------------------------------
    wire stage_clk;
    wire stage_enable = (~stall & precompute_valid_q) | ~core_rst_n_q;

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
            s1_valid_q <= precompute_valid_q;
    end

    always @(posedge stage_clk) begin
        s1_first_q       <= precompute_first_q;
        s1_base_q        <= base;
        s1_triangle_id_q <= precompute_triangle_id_q;
        s1_quad_x_q      <= precompute_quad_x_q;
        s1_quad_y_q      <= precompute_quad_y_q;
        s1_lane_enable_q <= precompute_lane_enable_q;
        s1_pass_q        <= precompute_pass_q;
        s1_last_pass_q   <= precompute_last_pass_q;
    end

endmodule
