// ----------------------------------------------------------------------
// mauke_packer.v
// Survivor selection, output crossbar and output register
// ----------------------------------------------------------------------
module mauke_packer (
    input          clk,
    input          rst_n,
    input          core_rst_n_q,
    input          test_mode,
    input  [23:0]  survive,
    input  [11:0]  head_group,
    input  [767:0] slot_mask,
    input  [47:0]  slot_column,
    input  [359:0] group_tag,
    input          quad_ready,
    output         pack,
    output         lanes_empty,
    output [23:0]  slot_take,
    output [11:0]  group_emptied,
    output [11:0]  head_group_after,
    output reg [3:0] quad_valid_q,
    output [255:0] quad_data
);

    // ------------------------------------------------------------------
    // Window
    // ------------------------------------------------------------------
    // The eight oldest slots are the four groups from the head group.
    // Every group in use holds a survivor and no group holds more than
    // two, so the window holds four survivors whenever the buffer does.
    wire [7:0] window_survive;

    genvar window_group;
    genvar offset;
    genvar group;
    generate
        for (window_group = 0; window_group < 4; window_group = window_group + 1) begin : window_select
            for (offset = 0; offset < 2; offset = offset + 1) begin : window_slot
                wire [11:0] source;

                for (group = 0; group < 12; group = group + 1) begin : rotate
                    assign source[group] = head_group[group] & survive[2*((group + window_group) % 12) + offset];
                end

                assign window_survive[2*window_group + offset] = |source;
            end
        end
    endgenerate

    // ------------------------------------------------------------------
    // Ranks and taken slots
    // ------------------------------------------------------------------
    // Counts are thermometer codes (bit n set for n or more survivors).
    /* verilator lint_off UNUSEDSIGNAL */
    wire [6*8-1:0] window_through;
    /* verilator lint_on UNUSEDSIGNAL */

    mauke_packer_prefix window_prefix (
        .survive (window_survive),
        .through (window_through)
    );

    wire [4*8-1:0] window_lane;
    wire [7:0]     window_take;

    genvar slot;
    genvar lane;
    generate
        for (slot = 0; slot < 8; slot = slot + 1) begin : slot_rank
            /* verilator lint_off UNUSEDSIGNAL */
            wire [5:0] earlier;
            /* verilator lint_on UNUSEDSIGNAL */

            if (slot == 0) begin : first
                assign earlier = 6'b000001;
            end else begin : later
                assign earlier = window_through[6*(slot-1) +: 6];
            end

            for (lane = 0; lane < 4; lane = lane + 1) begin : lane_rank
                assign window_lane[8*lane + slot] = window_survive[slot] & earlier[lane] & ~earlier[lane + 1];
            end

            assign window_take[slot] = window_survive[slot] & ~earlier[4];
        end
    endgenerate

    // A window group empties when it holds a survivor and no more than
    // four survivors lie up to its end. The emptied groups lead the window.
    wire [3:0] window_emptied;

    generate
        for (window_group = 0; window_group < 4; window_group = window_group + 1) begin : window_retire
            assign window_emptied[window_group] = (|window_survive[2*window_group +: 2]) & ~window_through[6*(2*window_group + 1) + 5];
        end
    endgenerate

    // Groups that the head moves on by, one-hot
    wire [4:0] head_advance;

    assign head_advance[0] = ~window_emptied[0];
    assign head_advance[1] = window_emptied[0] & ~window_emptied[1];
    assign head_advance[2] = window_emptied[1] & ~window_emptied[2];
    assign head_advance[3] = window_emptied[2] & ~window_emptied[3];
    assign head_advance[4] = window_emptied[3];

    // ------------------------------------------------------------------
    // Window back to groups
    // ------------------------------------------------------------------
    // Group g is window group w when the head is group g - w.
    wire [47:0] head_distance;

    generate
        for (group = 0; group < 12; group = group + 1) begin : group_map
            wire [4:0] head_step;

            for (window_group = 0; window_group < 4; window_group = window_group + 1) begin : distance
                assign head_distance[4*group + window_group] = head_group[(group + 12 - window_group) % 12];
            end

            for (window_group = 0; window_group < 5; window_group = window_group + 1) begin : step
                assign head_step[window_group] = head_group[(group + 12 - window_group) % 12] & head_advance[window_group];
            end

            for (offset = 0; offset < 2; offset = offset + 1) begin : take_map
                assign slot_take[2*group + offset] = |(head_distance[4*group +: 4] & {window_take[6 + offset], window_take[4 + offset],
                                                                        window_take[2 + offset], window_take[offset]});
            end

            assign group_emptied[group]    = |(head_distance[4*group +: 4] & window_emptied);
            assign head_group_after[group] = |head_step;
        end
    endgenerate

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
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : lane_output
            wire [23:0] lane_slot;
            wire [11:0] lane_group;
            reg  [31:0] lane_mask;
            reg  [1:0]  lane_column;
            reg  [29:0] lane_tag;
            wire        lane_clk;
            reg  [63:0] lane_data_q;
            integer     source;
            integer     index;

            assign lane_fill[lane] = |window_lane[8*lane +: 8];

            // Slot of the lane's survivor
            for (group = 0; group < 12; group = group + 1) begin : slot_group
                for (offset = 0; offset < 2; offset = offset + 1) begin : slot_offset
                    assign lane_slot[2*group + offset] = |(head_distance[4*group +: 4]
                                                           & {window_lane[8*lane + 6 + offset], window_lane[8*lane + 4 + offset],
                                                              window_lane[8*lane + 2 + offset], window_lane[8*lane + offset]});
                end

                assign lane_group[group] = |lane_slot[2*group +: 2];
            end

            always @* begin
                lane_mask   = 32'b0;
                lane_column = 2'b0;
                for (source = 0; source < 24; source = source + 1) begin
                    lane_mask   = lane_mask   | ({32{lane_slot[source]}} & slot_mask[32*source +: 32]);
                    lane_column = lane_column | ({2{lane_slot[source]}}  & slot_column[2*source +: 2]);
                end
            end

            // Group tag: triangle ID, quad y, upper bits of quad x
            always @* begin
                lane_tag = 30'b0;
                for (index = 0; index < 12; index = index + 1) begin
                    lane_tag = lane_tag | ({30{lane_group[index]}} & group_tag[30*index +: 30]);
                end
            end

            wire [12:0] lane_quad_x = {lane_tag[10:0], lane_column};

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
                lane_data_q <= {lane_tag[29:11], lane_quad_x, lane_mask};
            end

            assign quad_data[64*lane +: 64] = lane_data_q;
        end
    endgenerate

endmodule
