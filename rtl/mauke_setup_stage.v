// ----------------------------------------------------------------------
// mauke_setup_stage.v
// Edge setup stage: block origins and block tag
// ----------------------------------------------------------------------
module mauke_setup_stage (
    input              clk,
    input              core_rst_n_q,
    input              test_mode,
    input              stall,
    input              precompute_valid_q,
    input              precompute_first_q,
    input              precompute_first_step,
    input      [98:0]  precompute_offset_q,
    input      [5:0]   precompute_triangle_id_q,
    input      [12:0]  precompute_quad_x_q,
    input      [12:0]  precompute_quad_y_q,
    input      [7:0]   precompute_lane_enable_q,
    input              precompute_pass_q,
    input              precompute_last_pass_q,
    input      [95:0]  precompute_edge_a_q,
    input      [2:0]   precompute_keep_q,
    input      [125:0] precompute_origin_q,
    input      [101:0] precompute_triple_a_q,
    output reg         s1_valid_q,
    output reg         s1_first_q,
    output reg [503:0] s1_base_q,
    output reg [5:0]   s1_triangle_id_q,
    output reg [12:0]  s1_quad_x_q,
    output reg [12:0]  s1_quad_y_q,
    output reg [7:0]   s1_lane_enable_q,
    output reg         s1_pass_q,
    output reg         s1_last_pass_q,
    output reg [95:0]  s1_edge_a_q
);

    // ------------------------------------------------------------------
    // Column bases
    // ------------------------------------------------------------------
    // Column c starts 32*c sixteenths east of the block origin. Each base
    // is formed here at the west end, so that the launch registers under
    // the columns take it by wire alone. The top-left rule enters as the
    // carry, because C was lowered by one in the tile origin.
    wire [503:0] base;

    genvar edge_index;
    genvar column;
    generate
        for (edge_index = 0; edge_index < 3; edge_index = edge_index + 1) begin : edge_slice
            wire [32:0] offset      = precompute_offset_q[33*edge_index +: 33];
            wire [41:0] offset_step = {{2{offset[32]}}, offset, 7'd0};
            wire [41:0] origin      = precompute_origin_q[42*edge_index +: 42];
            wire [31:0] edge_a      = precompute_edge_a_q[32*edge_index +: 32];
            wire [33:0] triple_a    = precompute_triple_a_q[34*edge_index +: 34];

            wire [167:0] column_step;
            assign column_step[0 +: 42]   = 42'd0;
            assign column_step[42 +: 42]  = {{5{edge_a[31]}}, edge_a, 5'd0};
            assign column_step[84 +: 42]  = {{4{edge_a[31]}}, edge_a, 6'd0};
            assign column_step[126 +: 42] = {{3{triple_a[33]}}, triple_a, 5'd0};

            for (column = 0; column < 4; column = column + 1) begin : column_slice
                wire [41:0] step      = column_step[42*column +: 42];
                wire [41:0] sum_row   = origin ^ offset_step ^ step;
                wire [41:0] carry_row = {(origin[40:0] & offset_step[40:0]) |
                                         (origin[40:0] & step[40:0]) |
                                         (offset_step[40:0] & step[40:0]), 1'b0};

                mauke_prefix_adder #(
                    .WIDTH (42)
                ) u_base_adder (
                    .a        (sum_row),
                    .b        (carry_row),
                    .carry_in (precompute_keep_q[edge_index]),
                    .sum      (base[126*column+42*edge_index +: 42])
                );
            end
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

    // ------------------------------------------------------------------
    // Edge A register
    // ------------------------------------------------------------------
    // A joins the shared launch set. It loads with the first block of a
    // transfer, at the edge that launches the last block of the transfer
    // before.
    wire column_clk;
    wire column_enable = (~stall & precompute_first_step) | ~core_rst_n_q;

    mauke_clock_gate u_column_gate (
        .clk         (clk),
        .enable      (column_enable),
        .test_enable (test_mode),
        .gated_clk   (column_clk)
    );

    always @(posedge column_clk) begin
        s1_edge_a_q <= precompute_edge_a_q;
    end

endmodule
