// ----------------------------------------------------------------------
// mauke_compaction_buffer.v
// 24-slot quad buffer with admission and head retirement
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
    // At most two blocks are held, the head block and the next block. A
    // block takes the groups from the one holding its first survivor to
    // the one holding its last, so one group when its survivors all lie in
    // slots 0 to 7 or all in slots 8 to 15, and keeps a group while that
    // group still holds one of its survivors. Survivors leave in slot
    // order, so the held groups run contiguously up to the tail.
    reg  [15:0]  head_survive_q;
    reg  [15:0]  next_survive_q;
    reg  [2:0]   head_lower_group_q;
    reg  [2:0]   head_upper_group_q;
    reg  [2:0]   next_lower_group_q;
    reg  [2:0]   next_upper_group_q;
    reg  [2:0]   tail_group_q;
    wire [767:0] slot_mask;
    wire [251:0] group_tag;

    wire         pack;
    wire         lanes_empty;
    wire [15:0]  head_rest;
    wire [15:0]  next_rest;
    wire         head_over_four;
    wire         pack_fit;

    wire next_held  = |next_survive_q;
    wire head_lower = |head_survive_q[7:0];
    wire head_upper = |head_survive_q[15:8];

    // Offered block
    wire write_lower      = |write_survive[7:0];
    wire write_two_groups = write_lower & (|write_survive[15:8]);

    wire [2:0] tail_plus_one = {tail_group_q[1:0], tail_group_q[2]};
    wire [2:0] tail_plus_two = {tail_group_q[0], tail_group_q[2:1]};

    wire [2:0] write_lower_group = tail_group_q;
    wire [2:0] write_upper_group = write_lower ? tail_plus_one : tail_group_q;

    // ------------------------------------------------------------------
    // Admission and flag update
    // ------------------------------------------------------------------
    // Both outcomes of the output handshake are built from registered
    // state, and quad_ready only selects between them at the end.
    // Room without packing: no next block, and a head block that holds
    // both its groups leaves none for a block of two.
    wire hold_fit = ~next_held & ~(write_two_groups & head_lower & head_upper);

    assign buffer_free = pack ? pack_fit : hold_fit;

    wire admit      = write_request & buffer_free;
    wire pack_admit = write_request & pack_fit;
    wire hold_admit = write_request & hold_fit;

    // With packing, the head block retires when it had four survivors or fewer
    wire [15:0] pack_head_kept = head_over_four ? head_rest : next_rest;
    wire [15:0] pack_next_kept = head_over_four ? next_survive_q : 16'b0;
    wire        pack_head_held = head_over_four | (|next_rest);

    wire [15:0] pack_head = pack_head_held ? pack_head_kept : (write_survive & {16{pack_admit}});
    wire [15:0] pack_next = pack_head_held ? (pack_next_kept | (write_survive & {16{pack_admit}})) : 16'b0;

    // Without packing, only an empty buffer moves a block to the head
    wire        hold_head_held = |head_survive_q;
    wire [15:0] hold_head = hold_head_held ? head_survive_q : (write_survive & {16{hold_admit}});
    wire [15:0] hold_next = hold_head_held ? (next_survive_q | (write_survive & {16{hold_admit}})) : 16'b0;

    // Group positions follow their block. A position whose half holds no
    // survivor is left stale, because the packer never selects it.
    wire       head_from_head = pack ? head_over_four : hold_head_held;
    wire       head_from_next = pack & ~head_over_four & pack_head_held;

    wire [2:0] head_lower_group_next = head_from_head ? head_lower_group_q :
                                       head_from_next ? next_lower_group_q : write_lower_group;
    wire [2:0] head_upper_group_next = head_from_head ? head_upper_group_q :
                                       head_from_next ? next_upper_group_q : write_upper_group;

    always @(posedge clk) begin
        if (!core_rst_n_q) begin
            head_survive_q <= 16'b0;
            next_survive_q <= 16'b0;
            tail_group_q   <= 3'b001;
        end else begin
            head_survive_q <= pack ? pack_head : hold_head;
            next_survive_q <= pack ? pack_next : hold_next;
            if (admit)
                tail_group_q <= write_two_groups ? tail_plus_two : tail_plus_one;
        end
    end

    always @(posedge clk) begin
        head_lower_group_q <= head_lower_group_next;
        head_upper_group_q <= head_upper_group_next;
        if (admit) begin
            next_lower_group_q <= write_lower_group;
            next_upper_group_q <= write_upper_group;
        end
    end

    // ------------------------------------------------------------------
    // Quad slots, written in groups of eight
    // ------------------------------------------------------------------
    // Quad coordinates are added here, away from the output crossbar.
    wire [12:0] column_x [0:3];
    wire [12:0] row_y    [0:3];

    genvar step;
    generate
        for (step = 0; step < 4; step = step + 1) begin : coordinate
            assign column_x[step] = write_quad_x + step;
            assign row_y[step]    = write_quad_y + step;
        end
    endgenerate

    genvar slot_group;
    generate
        for (slot_group = 0; slot_group < 3; slot_group = slot_group + 1) begin : group_write
            wire         group_clk;
            reg  [255:0] slot_mask_q;
            reg  [83:0]  group_tag_q;
            wire         upper_half = tail_group_q[(slot_group + 2) % 3] | (tail_group_q[slot_group] & ~write_lower);

            // A block fills the tail group, and the one after it when it
            // needs two. quad_ready comes late in the cycle and only
            // selects between the enables for its two values (pack is high
            // when it is), both built from registered state.
            wire group_write = write_request & (tail_group_q[slot_group] | (write_two_groups & tail_group_q[(slot_group + 2) % 3]));
            wire group_enable;

            mauke_late_select group_enable_select (
                .select (quad_ready),
                .in1    ((group_write & pack_fit) | ~core_rst_n_q),
                .in0    ((group_write & (lanes_empty ? pack_fit : hold_fit)) | ~core_rst_n_q),
                .out    (group_enable)
            );

            mauke_clock_gate group_gate (
                .clk         (clk),
                .enable      (group_enable),
                .test_enable (test_mode),
                .gated_clk   (group_clk)
            );

            always @(posedge group_clk) begin
                slot_mask_q <= upper_half ? write_mask[511:256] : write_mask[255:0];
                group_tag_q <= {write_triangle_id,
                                upper_half ? row_y[3] : row_y[1],
                                upper_half ? row_y[2] : row_y[0],
                                column_x[3], column_x[2], column_x[1], column_x[0]};
            end

            assign slot_mask[256*slot_group +: 256] = slot_mask_q;
            assign group_tag[84*slot_group +: 84]   = group_tag_q;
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
        .head_survive     (head_survive_q),
        .next_survive     (next_survive_q),
        .head_lower_group (head_lower_group_q),
        .head_upper_group (head_upper_group_q),
        .next_lower_group (next_lower_group_q),
        .next_upper_group (next_upper_group_q),
        .write_two_groups (write_two_groups),
        .slot_mask        (slot_mask),
        .group_tag        (group_tag),
        .quad_ready       (quad_ready),
        .pack             (pack),
        .lanes_empty      (lanes_empty),
        .head_rest        (head_rest),
        .next_rest        (next_rest),
        .head_over_four   (head_over_four),
        .pack_fit         (pack_fit),
        .quad_valid_q     (quad_valid),
        .quad_data        (quad_data)
    );

endmodule
