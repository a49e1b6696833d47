// ----------------------------------------------------------------------
// mauke_launch_register.v
// Block tag and valid for the collector's tag pipeline
// ----------------------------------------------------------------------
module mauke_launch_register (
    input             clk,
    input             core_rst_n_q,
    input             test_mode,
    input             stall,
    input             s1_valid_q,
    input      [5:0]  s1_triangle_id_q,
    input      [12:0] s1_quad_x_q,
    input      [12:0] s1_quad_y_q,
    input      [7:0]  s1_lane_enable_q,
    input             s1_pass_q,
    input             s1_last_pass_q,
    output reg        launch_valid_q,
    output reg [5:0]  launch_triangle_id_q,
    output reg [12:0] launch_quad_x_q,
    output reg [12:0] launch_quad_y_q,
    output reg [7:0]  launch_lane_enable_q,
    output reg        launch_pass_q,
    output reg        launch_last_pass_q
);

    // ------------------------------------------------------------------
    // Gate
    // ------------------------------------------------------------------
    wire block_clk;
    wire block_enable = (~stall & s1_valid_q) | ~core_rst_n_q;

    mauke_clock_gate u_block_gate (
        .clk         (clk),
        .enable      (block_enable),
        .test_enable (test_mode),
        .gated_clk   (block_clk)
    );

    // ------------------------------------------------------------------
    // Block tag
    // ------------------------------------------------------------------
    // Each column launch holds an equal valid, so keep stops flat synthesis
    // from merging this one into a column's copy under the array.
    (* keep *) always @(posedge clk) begin
        if (!core_rst_n_q)
            launch_valid_q <= 1'b0;
        else if (!stall)
            launch_valid_q <= s1_valid_q;
    end

    always @(posedge block_clk) begin
        launch_triangle_id_q <= s1_triangle_id_q;
        launch_quad_x_q      <= s1_quad_x_q;
        launch_quad_y_q      <= s1_quad_y_q;
        launch_lane_enable_q <= s1_lane_enable_q;
        launch_pass_q        <= s1_pass_q;
        launch_last_pass_q   <= s1_last_pass_q;
    end

endmodule
