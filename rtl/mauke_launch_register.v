// ----------------------------------------------------------------------
// mauke_launch_register.v
// Launch register: shared set, column bases and block tag
// ----------------------------------------------------------------------
module mauke_launch_register #(
    parameter SAMPLE_LANES = 8
) (
    input                         clk,
    input                         core_rst_n_q,
    input                         test_mode,
    input                         stall,
    input                         s1_valid_q,
    input                         s1_first_q,
    input  [503:0]                s1_base_q,
    input  [5:0]                  s1_triangle_id_q,
    input  [12:0]                 s1_quad_x_q,
    input  [12:0]                 s1_quad_y_q,
    input  [7:0]                  s1_lane_enable_q,
    input                         s1_pass_q,
    input                         s1_last_pass_q,
    input  [95:0]                 s1_edge_a_q,
    input  [95:0]                 precompute_edge_b_q,
    input  [443:0]                half_increment,
    input  [443:0]                first_half_q,
    output reg                    launch_valid_q,
    output reg [95:0]             launch_edge_a_q,
    output reg [95:0]             launch_edge_b_q,
    output [111*SAMPLE_LANES-1:0] launch_increment_q,
    output reg [503:0]            launch_base_q,
    output reg [5:0]              launch_triangle_id_q,
    output reg [12:0]             launch_quad_x_q,
    output reg [12:0]             launch_quad_y_q,
    output reg [7:0]              launch_lane_enable_q,
    output reg                    launch_pass_q,
    output reg                    launch_last_pass_q
);

    // ------------------------------------------------------------------
    // Gates
    // ------------------------------------------------------------------
    // The shared set (A, B and the eight increments of each edge) is the
    // same for every block of a transfer, so it loads with the first
    // block only. The precompute stage still holds B of that transfer then.
    wire block_clk;
    wire shared_clk;
    wire block_enable  = (~stall & s1_valid_q) | ~core_rst_n_q;
    wire shared_enable = (~stall & s1_valid_q & s1_first_q) | ~core_rst_n_q;

    mauke_clock_gate u_block_gate (
        .clk         (clk),
        .enable      (block_enable),
        .test_enable (test_mode),
        .gated_clk   (block_clk)
    );

    mauke_clock_gate u_shared_gate (
        .clk         (clk),
        .enable      (shared_enable),
        .test_enable (test_mode),
        .gated_clk   (shared_clk)
    );

    // ------------------------------------------------------------------
    // Shared set
    // ------------------------------------------------------------------
    wire [887:0] increment_set;

    genvar edge_index;
    genvar sample;
    genvar lane;
    generate
        for (edge_index = 0; edge_index < 3; edge_index = edge_index + 1) begin : edge_set
            for (sample = 0; sample < 4; sample = sample + 1) begin : sample_set
                assign increment_set[37*(8*edge_index+sample) +: 37]   = first_half_q[37*(4*edge_index+sample) +: 37];
                assign increment_set[37*(8*edge_index+4+sample) +: 37] = half_increment[37*(4*edge_index+sample) +: 37];
            end
        end
    endgenerate

    reg [887:0] increment_q;

    always @(posedge shared_clk) begin
        launch_edge_a_q <= s1_edge_a_q;
        launch_edge_b_q <= precompute_edge_b_q;
        increment_q     <= increment_set;
    end

    // ------------------------------------------------------------------
    // Block set
    // ------------------------------------------------------------------
    always @(posedge clk) begin
        if (!core_rst_n_q)
            launch_valid_q <= 1'b0;
        else if (!stall)
            launch_valid_q <= s1_valid_q;
    end

    always @(posedge block_clk) begin
        launch_base_q        <= s1_base_q;
        launch_triangle_id_q <= s1_triangle_id_q;
        launch_quad_x_q      <= s1_quad_x_q;
        launch_quad_y_q      <= s1_quad_y_q;
        launch_lane_enable_q <= s1_lane_enable_q;
        launch_pass_q        <= s1_pass_q;
        launch_last_pass_q   <= s1_last_pass_q;
    end

    // ------------------------------------------------------------------
    // Lane increments
    // ------------------------------------------------------------------
    // With fewer than eight lanes, lane s of pass p tests sample L*p + s
    // and each launch picks its pass's lanes from the shared set. Lanes
    // beyond sample 7 get a zero increment, and the collector drops them.
    generate
        if (SAMPLE_LANES == 8) begin : all_lanes
            assign launch_increment_q = increment_q;
        end else begin : lane_select
            reg  [111*SAMPLE_LANES-1:0] lane_increment_q;
            wire [111*SAMPLE_LANES-1:0] lane_increment;
            wire [887:0]                increment_next = s1_first_q ? increment_set : increment_q;

            for (edge_index = 0; edge_index < 3; edge_index = edge_index + 1) begin : edge_lane
                for (lane = 0; lane < SAMPLE_LANES; lane = lane + 1) begin : lane_slice
                    wire [36:0] first_pass = increment_next[37*(8*edge_index+lane) +: 37];
                    wire [36:0] second_pass;

                    if (SAMPLE_LANES + lane < 8) begin : second_sample
                        assign second_pass = increment_next[37*(8*edge_index+SAMPLE_LANES+lane) +: 37];
                    end else begin : no_second_sample
                        assign second_pass = 37'd0;
                    end

                    assign lane_increment[37*(SAMPLE_LANES*edge_index+lane) +: 37] = s1_pass_q ? second_pass : first_pass;
                end
            end

            always @(posedge block_clk) begin
                lane_increment_q <= lane_increment;
            end

            assign launch_increment_q = lane_increment_q;
        end
    endgenerate

endmodule
