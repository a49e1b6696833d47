// ----------------------------------------------------------------------
// mauke_column_launch.v
// Column launch registers under one row 0 tile
// ----------------------------------------------------------------------
module mauke_column_launch #(
    parameter COLUMN       = 0,
    parameter SAMPLE_LANES = 8
) (
    input                             clk,
    input                             core_rst_n_q,
    input                             test_mode,
    input                             stall,
    input                             feed_stage,
    input                             feed_valid,
    /* verilator lint_off UNUSEDSIGNAL */
    // The pass bit only selects lanes below eight lanes
    input                             feed_pass,
    /* verilator lint_on UNUSEDSIGNAL */
    input      [443:0]                feed_increment,
    input      [95:0]                 feed_edge,
    input      [125:0]                feed_base,
    output reg                        launch_valid_q,
    output     [125:0]                launch_base_q,
    output     [95:0]                 launch_edge_a_q,
    output     [95:0]                 launch_edge_b_q,
    output     [111*SAMPLE_LANES-1:0] launch_increment_q
);

    // ------------------------------------------------------------------
    // Stage control
    // ------------------------------------------------------------------
    // The feed carries the precompute stage's valid and first-block step,
    // and each column registers them beside its base stage register, so
    // the launch gates start from registers under the column.
    reg valid_stage_q;
    reg first_stage_q;

    (* keep *) always @(posedge clk) begin
        if (!core_rst_n_q) begin
            valid_stage_q <= 1'b0;
            first_stage_q <= 1'b0;
        end else if (!stall) begin
            valid_stage_q <= feed_valid;
            first_stage_q <= feed_stage;
        end
    end

    // ------------------------------------------------------------------
    // Gates
    // ------------------------------------------------------------------
    // The stage registers load while block 0 of a transfer leaves the
    // precompute stage, and keep that transfer's A and first increments
    // until its last block has launched. The base stage register loads
    // with every block that leaves the precompute stage.
    wire stage_clk;
    wire base_clk;
    wire block_clk;
    wire shared_clk;
    wire stage_enable  = (~stall & feed_stage) | ~core_rst_n_q;
    wire base_enable   = (~stall & feed_valid) | ~core_rst_n_q;
    wire block_enable  = (~stall & valid_stage_q) | ~core_rst_n_q;
    wire shared_enable = (~stall & first_stage_q) | ~core_rst_n_q;

    mauke_clock_gate u_stage_gate (
        .clk         (clk),
        .enable      (stage_enable),
        .test_enable (test_mode),
        .gated_clk   (stage_clk)
    );

    mauke_clock_gate u_base_gate (
        .clk         (clk),
        .enable      (base_enable),
        .test_enable (test_mode),
        .gated_clk   (base_clk)
    );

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
    // Stage registers
    // ------------------------------------------------------------------
    // Every column holds equal values. The keep attribute on each register
    // process stops flat synthesis from merging the four columns' copies
    // back into one set at the west end. These two hold true values, so
    // they join the feed's complement registers and the launch registers
    // QN to D.
    reg [443:0] increment_stage_q;
    reg [95:0]  edge_a_stage_q;

    (* keep *) always @(posedge stage_clk) begin
        increment_stage_q <= feed_increment;
        edge_a_stage_q    <= feed_edge;
    end

    // The base stage register holds the complement, so it joins the feed's
    // register QN to D and the column adders take its QN.
    reg [125:0] base_complement_q;

    (* keep *) always @(posedge base_clk) begin
        base_complement_q <= ~feed_base;
    end

    wire [125:0] base_stage = ~base_complement_q;

    // ------------------------------------------------------------------
    // Column base
    // ------------------------------------------------------------------
    // Column c starts 32*c sixteenths east of the column-0 base. Both
    // operands come from this column's own stage registers.
    wire [125:0] base;

    genvar edge_index;
    generate
        for (edge_index = 0; edge_index < 3; edge_index = edge_index + 1) begin : edge_slice
            wire [41:0] column_0_base = base_stage[42*edge_index +: 42];

            if (COLUMN == 0) begin : first_column
                assign base[42*edge_index +: 42] = column_0_base;
            end else if (COLUMN == 1) begin : second_column
                wire [31:0] edge_a = edge_a_stage_q[32*edge_index +: 32];

                mauke_prefix_adder #(
                    .WIDTH (42)
                ) u_base_adder (
                    .a        (column_0_base),
                    .b        ({{5{edge_a[31]}}, edge_a, 5'd0}),
                    .carry_in (1'b0),
                    .sum      (base[42*edge_index +: 42])
                );
            end else if (COLUMN == 2) begin : third_column
                wire [31:0] edge_a = edge_a_stage_q[32*edge_index +: 32];

                mauke_prefix_adder #(
                    .WIDTH (42)
                ) u_base_adder (
                    .a        (column_0_base),
                    .b        ({{4{edge_a[31]}}, edge_a, 6'd0}),
                    .carry_in (1'b0),
                    .sum      (base[42*edge_index +: 42])
                );
            end else begin : fourth_column
                // 96*A as 32*A + 64*A in one carry-save level
                wire [31:0] edge_a      = edge_a_stage_q[32*edge_index +: 32];
                wire [41:0] single_step = {{5{edge_a[31]}}, edge_a, 5'd0};
                wire [41:0] double_step = {{4{edge_a[31]}}, edge_a, 6'd0};
                wire [41:0] sum_row     = column_0_base ^ single_step ^ double_step;
                wire [41:0] carry_row   = {(column_0_base[40:0] & single_step[40:0]) |
                                           (column_0_base[40:0] & double_step[40:0]) |
                                           (single_step[40:0] & double_step[40:0]), 1'b0};

                mauke_prefix_adder #(
                    .WIDTH (42)
                ) u_base_adder (
                    .a        (sum_row),
                    .b        (carry_row),
                    .carry_in (1'b0),
                    .sum      (base[42*edge_index +: 42])
                );
            end
        end
    endgenerate

    // ------------------------------------------------------------------
    // Block set
    // ------------------------------------------------------------------
    // Every launch register except valid holds the complement, so its QN
    // drives the tile pin with the true value. Column 0's base (and the low
    // bits of the other column bases, which equal it), B and samples 4 to 7
    // copy complement registers and take one inverter a bit. The four
    // columns share the inverters of B and the samples.
    reg [125:0] launch_base_complement_q;

    (* keep *) always @(posedge clk) begin
        if (!core_rst_n_q)
            launch_valid_q <= 1'b0;
        else if (!stall)
            launch_valid_q <= valid_stage_q;
    end

    (* keep *) always @(posedge block_clk) begin
        launch_base_complement_q <= ~base;
    end

    assign launch_base_q = ~launch_base_complement_q;

    // ------------------------------------------------------------------
    // Shared set
    // ------------------------------------------------------------------
    // A comes from the stage register and B from the feed. Samples 0 to 3
    // come from the stage register and samples 4 to 7 from the feed.
    reg [95:0]                 launch_edge_a_complement_q;
    reg [95:0]                 launch_edge_b_complement_q;
    reg [111*SAMPLE_LANES-1:0] launch_increment_complement_q;

    (* keep *) always @(posedge shared_clk) begin
        launch_edge_a_complement_q <= ~edge_a_stage_q;
        launch_edge_b_complement_q <= ~feed_edge;
    end

    assign launch_edge_a_q    = ~launch_edge_a_complement_q;
    assign launch_edge_b_q    = ~launch_edge_b_complement_q;
    assign launch_increment_q = ~launch_increment_complement_q;

    wire [887:0] increment_set;

    genvar sample;
    generate
        for (edge_index = 0; edge_index < 3; edge_index = edge_index + 1) begin : edge_set
            for (sample = 0; sample < 4; sample = sample + 1) begin : sample_set
                assign increment_set[37*(8*edge_index+sample) +: 37]   = increment_stage_q[37*(4*edge_index+sample) +: 37];
                assign increment_set[37*(8*edge_index+4+sample) +: 37] = feed_increment[37*(4*edge_index+sample) +: 37];
            end
        end
    endgenerate

    // ------------------------------------------------------------------
    // Lane increments
    // ------------------------------------------------------------------
    // With fewer than eight lanes, lane s of pass p tests sample L*p + s
    // and every block picks its pass's lanes. Samples 0 to 3 stay in the
    // stage register for the whole transfer, so only samples 4 to 7 are
    // held here. Lanes beyond sample 7 get a zero increment, and the
    // collector drops them.
    genvar lane;
    generate
        if (SAMPLE_LANES == 8) begin : all_lanes
            (* keep *) always @(posedge shared_clk) begin
                launch_increment_complement_q <= ~increment_set;
            end
        end else begin : lane_select
            reg [443:0] second_half_q;
            reg         pass_stage_q;

            (* keep *) always @(posedge shared_clk) begin
                second_half_q <= feed_increment;
            end

            (* keep *) always @(posedge base_clk) begin
                pass_stage_q <= feed_pass;
            end

            wire [887:0]                held_set;
            wire [887:0]                increment_next = first_stage_q ? increment_set : held_set;
            wire [111*SAMPLE_LANES-1:0] lane_increment;

            for (edge_index = 0; edge_index < 3; edge_index = edge_index + 1) begin : edge_lane
                for (sample = 0; sample < 4; sample = sample + 1) begin : sample_hold
                    assign held_set[37*(8*edge_index+sample) +: 37]   = increment_stage_q[37*(4*edge_index+sample) +: 37];
                    assign held_set[37*(8*edge_index+4+sample) +: 37] = second_half_q[37*(4*edge_index+sample) +: 37];
                end

                for (lane = 0; lane < SAMPLE_LANES; lane = lane + 1) begin : lane_slice
                    wire [36:0] first_pass = increment_next[37*(8*edge_index+lane) +: 37];
                    wire [36:0] second_pass;

                    if (SAMPLE_LANES + lane < 8) begin : second_sample
                        assign second_pass = increment_next[37*(8*edge_index+SAMPLE_LANES+lane) +: 37];
                    end else begin : no_second_sample
                        assign second_pass = 37'd0;
                    end

                    assign lane_increment[37*(SAMPLE_LANES*edge_index+lane) +: 37] = pass_stage_q ? second_pass : first_pass;
                end
            end

            (* keep *) always @(posedge block_clk) begin
                launch_increment_complement_q <= ~lane_increment;
            end
        end
    endgenerate

endmodule
