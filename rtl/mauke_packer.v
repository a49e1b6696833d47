// ----------------------------------------------------------------------
// mauke_packer.v
// Survivor selection, output crossbar and output register
// ----------------------------------------------------------------------
module mauke_packer (
    input          clk,
    input          rst_n,
    input          core_rst_n_q,
    input          test_mode,
    input  [15:0]  head_survive,
    input  [15:0]  next_survive,
    input  [2:0]   head_lower_group,
    input  [2:0]   head_upper_group,
    input  [2:0]   next_lower_group,
    input  [2:0]   next_upper_group,
    input          write_two_groups,
    input  [767:0] slot_mask,
    input  [251:0] group_tag,
    input          quad_ready,
    output         pack,
    output         lanes_empty,
    output [15:0]  head_rest,
    output [15:0]  next_rest,
    output         head_over_four,
    output         pack_fit,
    output reg [3:0] quad_valid_q,
    output [255:0] quad_data
);

    // ------------------------------------------------------------------
    // Survivor counts
    // ------------------------------------------------------------------
    // Counts are thermometer codes (bit n set for n or more survivors).
    // Head and next block are counted in parallel, and the head total is
    // added to the next block's counts afterwards.
    wire [6*16-1:0] head_through;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [6*16-1:0] next_through;
    /* verilator lint_on UNUSEDSIGNAL */

    mauke_packer_prefix head_prefix (
        .survive (head_survive),
        .through (head_through)
    );

    mauke_packer_prefix next_prefix (
        .survive (next_survive),
        .through (next_through)
    );

    wire [5:0] head_total = head_through[6*15 +: 6];

    assign head_over_four = head_total[5];

    // ------------------------------------------------------------------
    // Ranks and taken slots
    // ------------------------------------------------------------------
    // The window holds the 16 oldest slots from the head block's first
    // survivor. Counted in groups, the head block ends after its upper
    // group when it has one, and the next block starts at its lower group
    // when it has one. With both, next slot j is in the window while it
    // comes before the head block's first survivor, with one of them while
    // slot j - 8 does, and with neither always.
    wire head_upper = |head_survive[15:8];
    wire next_lower = |next_survive[7:0];
    wire next_upper = |next_survive[15:8];
    wire window_two = head_upper & next_lower;
    wire window_one = head_upper ^ next_lower;

    wire [4*16-1:0] head_lane;
    wire [4*16-1:0] next_lane;
    wire [15:0]     head_take;
    wire [15:0]     next_take;

    genvar slot;
    genvar lane;
    generate
        for (slot = 0; slot < 16; slot = slot + 1) begin : slot_rank
            /* verilator lint_off UNUSEDSIGNAL */
            wire [5:0] head_before;
            wire [5:0] next_before;
            /* verilator lint_on UNUSEDSIGNAL */
            wire       next_in_window;

            if (slot < 8) begin : lower_window
                assign next_in_window = ~(window_two & head_through[6*slot + 1]);
            end else begin : upper_window
                assign next_in_window = ~((window_two & head_through[6*slot + 1]) | (window_one & head_through[6*(slot-8) + 1]));
            end

            if (slot == 0) begin : first
                assign head_before = 6'b000001;
                assign next_before = head_total;
            end else begin : later
                assign head_before = head_through[6*(slot-1) +: 6];
                mauke_packer_count_merge offset_merge (
                    .first  (head_total),
                    .second (next_through[6*(slot-1) +: 6]),
                    .total  (next_before)
                );
            end

            for (lane = 0; lane < 4; lane = lane + 1) begin : lane_rank
                assign head_lane[16*lane + slot] = head_survive[slot] & head_before[lane] & ~head_before[lane + 1];
                assign next_lane[16*lane + slot] = next_survive[slot] & next_in_window & next_before[lane] & ~next_before[lane + 1];
            end

            assign head_take[slot] = head_survive[slot] & ~head_before[4];
            assign next_take[slot] = next_survive[slot] & next_in_window & ~next_before[4];
        end
    endgenerate

    assign head_rest = head_survive & ~head_take;
    assign next_rest = next_survive & ~next_take;

    // The remaining survivors are the last ones of the head and next
    // blocks in slot order, so two groups stay held when five or more
    // survivors lie ahead of the last half that has any. A block of one
    // group fits unless both blocks remain. The head block remains only
    // with five or more survivors, and then nothing leaves the next block.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [5:0] low_half_total;
    /* verilator lint_on UNUSEDSIGNAL */

    mauke_packer_count_merge low_half_merge (
        .first  (head_total),
        .second (next_through[6*7 +: 6]),
        .total  (low_half_total)
    );

    wire two_groups_held = next_upper ? low_half_total[5] :
                           next_lower ? head_total[5] :
                                        head_upper & head_through[6*7 + 5];

    assign pack_fit = write_two_groups ? ~two_groups_held : ~(head_total[5] & (next_lower | next_upper));

    // ------------------------------------------------------------------
    // Output handshake
    // ------------------------------------------------------------------
    reg  [3:0] lane_valid_q;
    wire [3:0] lane_fill;
    wire [3:0] lane_valid_next = ~core_rst_n_q ? 4'b0000 :
                                 pack          ? lane_fill : lane_valid_q;

    assign lanes_empty = ~(|lane_valid_q);
    assign pack        = lanes_empty | quad_ready;

    always @(posedge clk) begin
        lane_valid_q <= lane_valid_next;
    end

    // The port copy is also cleared by the rst_n pin one cycle ahead of
    // core_rst_n_q, so quad_valid is low from the cycle after rst_n is
    // first low and still leaves a register beside the pins.
    always @(posedge clk) begin
        quad_valid_q <= lane_valid_next & {4{rst_n}};
    end

    // ------------------------------------------------------------------
    // Crossbar and output register, one lane each
    // ------------------------------------------------------------------
    // Each half of the head and next blocks has its group as a one-hot
    // register, so the slot select needs no position arithmetic.
    genvar group;
    genvar offset;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : lane_output
            wire [23:0] lane_slot;
            wire [11:0] lane_column;
            wire [5:0]  lane_row;
            wire [2:0]  lane_group;
            reg  [31:0] lane_mask;
            reg  [5:0]  lane_triangle_id;
            reg  [12:0] lane_quad_x;
            reg  [12:0] lane_quad_y;
            wire        lane_clk;
            reg  [63:0] lane_data_q;
            integer     source;
            integer     index;

            assign lane_fill[lane] = |{head_lane[16*lane +: 16], next_lane[16*lane +: 16]};

            // Physical slot of the lane's survivor
            for (group = 0; group < 3; group = group + 1) begin : slot_group
                for (offset = 0; offset < 8; offset = offset + 1) begin : slot_offset
                    assign lane_slot[8*group + offset] = (head_lower_group[group] & head_lane[16*lane + offset])
                                                       | (head_upper_group[group] & head_lane[16*lane + 8 + offset])
                                                       | (next_lower_group[group] & next_lane[16*lane + offset])
                                                       | (next_upper_group[group] & next_lane[16*lane + 8 + offset]);
                end

                for (offset = 0; offset < 4; offset = offset + 1) begin : column_select
                    assign lane_column[4*group + offset] = lane_slot[8*group + offset] | lane_slot[8*group + 4 + offset];
                end

                assign lane_row[2*group]     = |lane_slot[8*group +: 4];
                assign lane_row[2*group + 1] = |lane_slot[8*group + 4 +: 4];
                assign lane_group[group]     = |lane_slot[8*group +: 8];
            end

            always @* begin
                lane_mask = 32'b0;
                for (source = 0; source < 24; source = source + 1) begin
                    lane_mask = lane_mask | ({32{lane_slot[source]}} & slot_mask[32*source +: 32]);
                end
            end

            // Group tag: x of columns 0 to 3, y of the two rows, triangle ID
            always @* begin
                lane_quad_x      = 13'b0;
                lane_quad_y      = 13'b0;
                lane_triangle_id = 6'b0;
                for (index = 0; index < 3; index = index + 1) begin
                    lane_triangle_id = lane_triangle_id | ({6{lane_group[index]}} & group_tag[84*index + 78 +: 6]);
                    lane_quad_y      = lane_quad_y | ({13{lane_row[2*index]}} & group_tag[84*index + 52 +: 13]);
                    lane_quad_y      = lane_quad_y | ({13{lane_row[2*index + 1]}} & group_tag[84*index + 65 +: 13]);
                end
                for (index = 0; index < 12; index = index + 1) begin
                    lane_quad_x = lane_quad_x | ({13{lane_column[index]}} & group_tag[84*(index / 4) + 13*(index % 4) +: 13]);
                end
            end

            // quad_ready comes late in the cycle (its port budget) and only
            // selects between two enables built from registered state.
            wire lane_enable;

            mauke_late_select lane_enable_select (
                .select (quad_ready),
                .in1    (lane_fill[lane] | ~core_rst_n_q),
                .in0    ((lanes_empty & lane_fill[lane]) | ~core_rst_n_q),
                .out    (lane_enable)
            );

            mauke_clock_gate lane_gate (
                .clk         (clk),
                .enable      (lane_enable),
                .test_enable (test_mode),
                .gated_clk   (lane_clk)
            );

            always @(posedge lane_clk) begin
                lane_data_q <= {lane_triangle_id, lane_quad_y, lane_quad_x, lane_mask};
            end

            assign quad_data[64*lane +: 64] = lane_data_q;
        end
    endgenerate

endmodule
