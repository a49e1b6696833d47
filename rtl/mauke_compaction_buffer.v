// ----------------------------------------------------------------------
// mauke_compaction_buffer.v
// 24-slot quad buffer with admission by block row
// ----------------------------------------------------------------------
module mauke_compaction_buffer (
    input          clk,
    input          rst_n,
    input          core_rst_n_q,
    input          test_mode,
    input          write_request,
    input  [511:0] write_mask,
    input  [15:0]  write_survive,
    input  [5:0]   write_triangle_id,
    input  [12:0]  write_quad_x,
    input  [12:0]  write_quad_y,
    input          quad_ready,
    output         buffer_free,
    output [3:0]   quad_valid,
    output [255:0] quad_data
);

    // ------------------------------------------------------------------
    // State
    // ------------------------------------------------------------------
    // The slots form six groups of four, one block row each. A block takes
    // one group for each of its rows that holds a survivor, in row order
    // from the tail, and a group is free again once its last survivor has
    // left. Survivors leave in ring order from the head group, so the
    // groups in use run without a gap from the head to the tail and each
    // of them holds a survivor.
    reg  [23:0]  survive_q;
    reg  [5:0]   head_group_q;
    reg  [5:0]   tail_group_q;
    wire [767:0] slot_mask;
    wire [179:0] group_tag;

    wire         pack;
    wire         lanes_empty;
    wire [23:0]  slot_take;
    wire [5:0]   group_emptied;
    wire [5:0]   head_group_after;

    // ------------------------------------------------------------------
    // Rows of the offered block
    // ------------------------------------------------------------------
    // Write position k takes the k-th row that holds a survivor.
    wire [3:0] row_used;

    genvar row;
    generate
        for (row = 0; row < 4; row = row + 1) begin : offered_row
            assign row_used[row] = |write_survive[4*row +: 4];
        end
    endgenerate

    wire [1:0] rows_before_1 = {1'b0, row_used[0]};
    wire [1:0] rows_before_2 = row_used[0] + row_used[1];
    wire [1:0] rows_before_3 = row_used[0] + row_used[1] + row_used[2];

    wire [15:0] position_row;

    genvar position;
    generate
        for (position = 0; position < 4; position = position + 1) begin : write_position
            assign position_row[4*position + 0] = row_used[0] & (position == 0);
            assign position_row[4*position + 1] = row_used[1] & (rows_before_1 == position);
            assign position_row[4*position + 2] = row_used[2] & (rows_before_2 == position);
            assign position_row[4*position + 3] = row_used[3] & (rows_before_3 == position);
        end
    endgenerate

    wire [3:0] position_used;
    wire [3:0] position_last;

    generate
        for (position = 0; position < 4; position = position + 1) begin : position_count
            assign position_used[position] = |position_row[4*position +: 4];
            if (position < 3) begin : inner
                assign position_last[position] = position_used[position] & ~(|position_row[4*(position+1) +: 4]);
            end else begin : outer
                assign position_last[position] = position_used[position];
            end
        end
    endgenerate

    // ------------------------------------------------------------------
    // Group of each write position
    // ------------------------------------------------------------------
    // Group g is write position k when the tail is group g - k. The
    // block fits when the group of its last position is free.
    wire [5:0]  group_write;
    wire [5:0]  group_last;
    wire [23:0] group_row;

    genvar slot_group;
    generate
        for (slot_group = 0; slot_group < 6; slot_group = slot_group + 1) begin : group_position
            wire [3:0] tail_distance;
            integer    index;
            reg  [3:0] row_select;

            for (position = 0; position < 4; position = position + 1) begin : distance
                assign tail_distance[position] = tail_group_q[(slot_group + 6 - position) % 6];
            end

            assign group_write[slot_group] = write_request & (|(tail_distance & position_used));
            assign group_last[slot_group]  = |(tail_distance & position_last);

            always @* begin
                row_select = 4'b0;
                for (index = 0; index < 4; index = index + 1) begin
                    row_select = row_select | ({4{tail_distance[index]}} & position_row[4*index +: 4]);
                end
            end

            assign group_row[4*slot_group +: 4] = row_select;
        end
    endgenerate

    // ------------------------------------------------------------------
    // Admission and flag update
    // ------------------------------------------------------------------
    // Both outcomes of the output handshake are built from registered
    // state, and quad_ready only selects between them at the end.
    wire [5:0] group_held;

    generate
        for (slot_group = 0; slot_group < 6; slot_group = slot_group + 1) begin : held
            assign group_held[slot_group] = |survive_q[4*slot_group +: 4];
        end
    endgenerate

    wire hold_fit = |(group_last & ~group_held);
    wire pack_fit = |(group_last & (~group_held | group_emptied));

    assign buffer_free = pack ? pack_fit : hold_fit;

    wire admit = write_request & buffer_free;

    wire [23:0] pack_survive;
    wire [23:0] hold_survive;

    generate
        for (slot_group = 0; slot_group < 6; slot_group = slot_group + 1) begin : group_flags
            wire [3:0] row_survive = ({4{group_row[4*slot_group + 0]}} & write_survive[3:0])
                                   | ({4{group_row[4*slot_group + 1]}} & write_survive[7:4])
                                   | ({4{group_row[4*slot_group + 2]}} & write_survive[11:8])
                                   | ({4{group_row[4*slot_group + 3]}} & write_survive[15:12]);
            wire [3:0] kept        = survive_q[4*slot_group +: 4];

            assign pack_survive[4*slot_group +: 4] = (group_write[slot_group] & pack_fit) ? row_survive : (kept & ~slot_take[4*slot_group +: 4]);
            assign hold_survive[4*slot_group +: 4] = (group_write[slot_group] & hold_fit) ? row_survive : kept;
        end
    endgenerate

    // Tail after the admitted block's rows
    wire [5:0] tail_group_after;

    generate
        for (slot_group = 0; slot_group < 6; slot_group = slot_group + 1) begin : tail_step
            assign tail_group_after[slot_group] = (tail_group_q[(slot_group + 5) % 6] & position_last[0])
                                                | (tail_group_q[(slot_group + 4) % 6] & position_last[1])
                                                | (tail_group_q[(slot_group + 3) % 6] & position_last[2])
                                                | (tail_group_q[(slot_group + 2) % 6] & position_last[3]);
        end
    endgenerate

    always @(posedge clk) begin
        if (!core_rst_n_q) begin
            survive_q    <= 24'b0;
            head_group_q <= 6'b000001;
            tail_group_q <= 6'b000001;
        end else begin
            survive_q    <= pack ? pack_survive : hold_survive;
            head_group_q <= pack ? head_group_after : head_group_q;
            if (admit)
                tail_group_q <= tail_group_after;
        end
    end

    // ------------------------------------------------------------------
    // Quad slots, written one group per block row
    // ------------------------------------------------------------------
    // A block's quad x and y are multiples of four, so a group keeps only
    // their upper bits and its row, and the packer forms the low bits of x
    // from the slot's column.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [1:0] block_corner = write_quad_x[1:0] | write_quad_y[1:0];
    /* verilator lint_on UNUSEDSIGNAL */

    generate
        for (slot_group = 0; slot_group < 6; slot_group = slot_group + 1) begin : group_slots
            wire         group_clk;
            reg  [127:0] slot_mask_q;
            reg  [29:0]  group_tag_q;
            wire [3:0]   row_select = group_row[4*slot_group +: 4];
            wire [1:0]   row_index  = {row_select[3] | row_select[2], row_select[3] | row_select[1]};
            reg  [127:0] row_mask;
            integer      index;

            always @* begin
                row_mask = 128'b0;
                for (index = 0; index < 4; index = index + 1) begin
                    row_mask = row_mask | ({128{row_select[index]}} & write_mask[128*index +: 128]);
                end
            end

            // quad_ready comes late in the cycle and only selects between
            // the enables for its two values (pack is high when it is),
            // both built from registered state.
            wire group_enable;

            mauke_late_select group_enable_select (
                .select (quad_ready),
                .in1    ((group_write[slot_group] & pack_fit) | ~core_rst_n_q),
                .in0    ((group_write[slot_group] & (lanes_empty ? pack_fit : hold_fit)) | ~core_rst_n_q),
                .out    (group_enable)
            );

            mauke_clock_gate group_gate (
                .clk         (clk),
                .enable      (group_enable),
                .test_enable (test_mode),
                .gated_clk   (group_clk)
            );

            always @(posedge group_clk) begin
                slot_mask_q <= row_mask;
                group_tag_q <= {write_triangle_id, write_quad_y[12:2], row_index, write_quad_x[12:2]};
            end

            assign slot_mask[128*slot_group +: 128] = slot_mask_q;
            assign group_tag[30*slot_group +: 30]   = group_tag_q;
        end
    endgenerate

    // ------------------------------------------------------------------
    // Packer
    // ------------------------------------------------------------------
    mauke_packer packer (
        .clk              (clk),
        .rst_n            (rst_n),
        .core_rst_n_q     (core_rst_n_q),
        .test_mode        (test_mode),
        .survive          (survive_q),
        .head_group       (head_group_q),
        .slot_mask        (slot_mask),
        .group_tag        (group_tag),
        .quad_ready       (quad_ready),
        .pack             (pack),
        .lanes_empty      (lanes_empty),
        .slot_take        (slot_take),
        .group_emptied    (group_emptied),
        .head_group_after (head_group_after),
        .quad_valid_q     (quad_valid),
        .quad_data        (quad_data)
    );

endmodule
