// ----------------------------------------------------------------------
// mauke_compaction_buffer.v
// 24-slot quad buffer with admission by survivor pair
// ----------------------------------------------------------------------
module mauke_compaction_buffer (
    input          clk,
    input          rst_n,
    input          core_rst_n_q,
    input          test_mode,
    input          write_request,
    input  [511:0] write_mask,
    input  [15:0]  write_survive,
    input  [7:0]   write_pairs,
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
    // The slots form twelve groups of two. The survivors of each block
    // row are paired in column order, and a block takes one group for
    // each pair, in row order from the tail. A group is free again once
    // its last survivor has left. Survivors leave in ring order from the
    // head group, so the groups in use run without a gap from the head to
    // the tail and each of them holds a survivor.
    reg  [23:0]  survive_q;
    reg  [11:0]  head_group_q;
    reg  [11:0]  tail_group_q;
    wire [767:0] slot_mask;
    wire [47:0]  slot_column;
    wire [359:0] group_tag;

    wire         pack;
    wire         lanes_empty;
    wire [23:0]  slot_take;
    wire [11:0]  group_emptied;
    wire [11:0]  head_group_after;

    // ------------------------------------------------------------------
    // Row compaction
    // ------------------------------------------------------------------
    // Rank k of row r is its k-th survivor, in column order.
    wire [15:0]  rank_used;
    wire [511:0] rank_mask;
    wire [31:0]  rank_index;

    genvar row;
    genvar rank;
    generate
        for (row = 0; row < 4; row = row + 1) begin : row_compact
            wire [3:0] flags = write_survive[4*row +: 4];
            wire [1:0] before_1 = {1'b0, flags[0]};
            wire [1:0] before_2 = flags[0] + flags[1];
            wire [1:0] before_3 = flags[0] + flags[1] + flags[2];

            for (rank = 0; rank < 4; rank = rank + 1) begin : row_rank
                wire [3:0] select;
                reg  [31:0] mask;
                integer     index;

                assign select[0] = flags[0] & (rank == 0);
                assign select[1] = flags[1] & (before_1 == rank);
                assign select[2] = flags[2] & (before_2 == rank);
                assign select[3] = flags[3] & (before_3 == rank);

                always @* begin
                    mask = 32'b0;
                    for (index = rank; index < 4; index = index + 1) begin
                        mask = mask | ({32{select[index]}} & write_mask[32*(4*row + index) +: 32]);
                    end
                end

                assign rank_used[4*row + rank]            = |select;
                assign rank_mask[128*row + 32*rank +: 32] = mask;
                assign rank_index[8*row + 2*rank +: 2]    = {select[3] | select[2], select[3] | select[1]};
            end
        end
    endgenerate

    // ------------------------------------------------------------------
    // Pairs of the offered block
    // ------------------------------------------------------------------
    // Pair 2r + p holds ranks 2p and 2p + 1 of row r. Its write position
    // is the number of pairs ahead of it in the block.
    wire [7:0] pair_used;
    wire [2:0] pairs_before_row [0:3];
    wire [63:0] pair_position;

    generate
        for (row = 0; row < 4; row = row + 1) begin : row_pairs
            assign pair_used[2*row]     = rank_used[4*row];
            assign pair_used[2*row + 1] = rank_used[4*row + 2];
        end
    endgenerate

    assign pairs_before_row[0] = 3'd0;
    assign pairs_before_row[1] = pairs_before_row[0] + pair_used[0] + pair_used[1];
    assign pairs_before_row[2] = pairs_before_row[1] + pair_used[2] + pair_used[3];
    assign pairs_before_row[3] = pairs_before_row[2] + pair_used[4] + pair_used[5];

    genvar pair;
    genvar position;
    generate
        for (pair = 0; pair < 8; pair = pair + 1) begin : pair_place
            wire [2:0] place = pairs_before_row[pair / 2] + ((pair % 2 == 1) ? 3'd1 : 3'd0);

            for (position = 0; position < 8; position = position + 1) begin : place_decode
                assign pair_position[8*pair + position] = pair_used[pair] & (place == position);
            end
        end
    endgenerate

    // The block's pair count arrives as a thermometer code from registers
    // (bit k set for k + 1 or more pairs), so that the group gate enables
    // and the admission need not wait for the pair positions, which only
    // the data selects use.
    wire [7:0] position_last = write_pairs & ~{1'b0, write_pairs[7:1]};

    // ------------------------------------------------------------------
    // Pair of each group
    // ------------------------------------------------------------------
    // Group g is write position k when the tail is group g - k. The
    // block fits when the group of its last position is free.
    wire [11:0] group_write;
    wire [11:0] group_last;
    wire [95:0] group_pair;

    genvar slot_group;
    generate
        for (slot_group = 0; slot_group < 12; slot_group = slot_group + 1) begin : group_position
            wire [7:0] tail_distance;

            for (position = 0; position < 8; position = position + 1) begin : distance
                assign tail_distance[position] = tail_group_q[(slot_group + 12 - position) % 12];
            end

            for (pair = 0; pair < 8; pair = pair + 1) begin : pair_select
                assign group_pair[8*slot_group + pair] = |(tail_distance & pair_position[8*pair +: 8]);
            end

            assign group_write[slot_group] = write_request & (|(tail_distance & write_pairs));
            assign group_last[slot_group]  = |(tail_distance & position_last);
        end
    endgenerate

    // ------------------------------------------------------------------
    // Admission and flag update
    // ------------------------------------------------------------------
    // Both outcomes of the output handshake are built from registered
    // state, and quad_ready only selects between them at the end.
    wire [11:0] group_held;

    generate
        for (slot_group = 0; slot_group < 12; slot_group = slot_group + 1) begin : held
            assign group_held[slot_group] = |survive_q[2*slot_group +: 2];
        end
    endgenerate

    wire hold_fit = |(group_last & ~group_held);
    wire pack_fit = |(group_last & (~group_held | group_emptied));

    assign buffer_free = pack ? pack_fit : hold_fit;

    wire admit = write_request & buffer_free;

    wire [23:0] pack_survive;
    wire [23:0] hold_survive;
    wire [23:0] pair_survive;

    generate
        for (slot_group = 0; slot_group < 12; slot_group = slot_group + 1) begin : group_flags
            wire [7:0] source = group_pair[8*slot_group +: 8];
            wire [7:0] second;
            wire [1:0] kept   = survive_q[2*slot_group +: 2];

            for (pair = 0; pair < 8; pair = pair + 1) begin : second_flag
                assign second[pair] = rank_used[4*(pair / 2) + 2*(pair % 2) + 1];
            end

            assign pair_survive[2*slot_group +: 2] = {|(source & second), |source};

            assign pack_survive[2*slot_group +: 2] = (group_write[slot_group] & pack_fit) ? pair_survive[2*slot_group +: 2] : (kept & ~slot_take[2*slot_group +: 2]);
            assign hold_survive[2*slot_group +: 2] = (group_write[slot_group] & hold_fit) ? pair_survive[2*slot_group +: 2] : kept;
        end
    endgenerate

    // Tail after the admitted block's pairs
    wire [11:0] tail_group_after;

    generate
        for (slot_group = 0; slot_group < 12; slot_group = slot_group + 1) begin : tail_step
            wire [7:0] step;

            for (position = 0; position < 8; position = position + 1) begin : step_decode
                assign step[position] = tail_group_q[(slot_group + 11 - position) % 12] & position_last[position];
            end

            assign tail_group_after[slot_group] = |step;
        end
    endgenerate

    always @(posedge clk) begin
        if (!core_rst_n_q) begin
            survive_q    <= 24'b0;
            head_group_q <= 12'b1;
            tail_group_q <= 12'b1;
        end else begin
            survive_q    <= pack ? pack_survive : hold_survive;
            head_group_q <= pack ? head_group_after : head_group_q;
            if (admit)
                tail_group_q <= tail_group_after;
        end
    end

    // ------------------------------------------------------------------
    // Quad slots, written one group per pair
    // ------------------------------------------------------------------
    // A block's quad x and y are multiples of four, so a group keeps only
    // their upper bits and its row, and each slot its column.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [1:0] block_corner = write_quad_x[1:0] | write_quad_y[1:0];
    /* verilator lint_on UNUSEDSIGNAL */

    generate
        for (slot_group = 0; slot_group < 12; slot_group = slot_group + 1) begin : group_slots
            wire        group_clk;
            reg  [63:0] slot_mask_q;
            reg  [3:0]  slot_column_q;
            reg  [29:0] group_tag_q;
            wire [7:0]  source = group_pair[8*slot_group +: 8];
            wire [1:0]  row_index = {source[7] | source[6] | source[5] | source[4],
                                     source[7] | source[6] | source[3] | source[2]};
            reg  [63:0] pair_mask;
            reg  [3:0]  pair_column;
            integer     index;

            always @* begin
                pair_mask   = 64'b0;
                pair_column = 4'b0;
                for (index = 0; index < 8; index = index + 1) begin
                    pair_mask   = pair_mask   | ({64{source[index]}} & rank_mask[128*(index / 2) + 64*(index % 2) +: 64]);
                    pair_column = pair_column | ({4{source[index]}}  & rank_index[8*(index / 2) + 4*(index % 2) +: 4]);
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
                slot_mask_q   <= pair_mask;
                slot_column_q <= pair_column;
                group_tag_q   <= {write_triangle_id, write_quad_y[12:2], row_index, write_quad_x[12:2]};
            end

            assign slot_mask[64*slot_group +: 64]  = slot_mask_q;
            assign slot_column[4*slot_group +: 4]  = slot_column_q;
            assign group_tag[30*slot_group +: 30]  = group_tag_q;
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
        .slot_column      (slot_column),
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
