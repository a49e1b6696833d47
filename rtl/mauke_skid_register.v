// ----------------------------------------------------------------------
// mauke_skid_register.v
// One-block skid register, buffer offer and stall
// ----------------------------------------------------------------------
module mauke_skid_register (
    input          clk,
    input          core_rst_n_q,
    input          test_mode,
    input          block_valid,
    input  [511:0] block_mask,
    input  [15:0]  block_survive,
    input  [7:0]   block_pairs,
    input  [5:0]   block_triangle_id,
    input  [12:0]  block_quad_x,
    input  [12:0]  block_quad_y,
    input          offer_next,
    input          buffer_free,
    output         write_request,
    output [511:0] write_mask,
    output [15:0]  write_survive,
    output [7:0]   write_pairs,
    output [5:0]   write_triangle_id,
    output [12:0]  write_quad_x,
    output [12:0]  write_quad_y,
    output         stall,
    output         stall_next
);

    reg          skid_full_q;
    reg          stall_q;
    wire         skid_clk;
    reg  [511:0] skid_mask_q;
    reg  [15:0]  skid_survive_q;
    reg  [7:0]   skid_pairs_q;
    reg  [5:0]   skid_triangle_id_q;
    reg  [12:0]  skid_quad_x_q;
    reg  [12:0]  skid_quad_y_q;

    // Offer
    wire aligned_offer = block_valid & ~stall_q & (|block_survive);

    assign write_request = skid_full_q | aligned_offer;

    wire skid_full_next = write_request & ~buffer_free;

    // The array stalls only when a block will wait behind the skid:
    // either it waits already, or the alignment output's next block will
    // be offered (offer_next: valid, one pass or a second pass, with a
    // surviving quad). A skid block with nothing offered behind it is
    // offered again while the array moves on.
    assign stall_next = skid_full_next & (stall_q | offer_next);

    always @(posedge clk) begin
        if (!core_rst_n_q) begin
            skid_full_q <= 1'b0;
            stall_q     <= 1'b0;
        end else begin
            skid_full_q <= skid_full_next;
            stall_q     <= stall_next;
        end
    end

    assign stall = stall_q;

    // Skid data, loaded with every offered block that has a surviving
    // quad, so that a refused block is held from the next cycle on. The
    // enable leaves out the refusal (buffer_free), which follows
    // quad_ready in the same cycle. While the skid is full and stall is
    // low the alignment output offers nothing, so a held block is never
    // overwritten.
    wire skid_load = aligned_offer;

    mauke_clock_gate skid_gate (
        .clk         (clk),
        .enable      (skid_load | ~core_rst_n_q),
        .test_enable (test_mode),
        .gated_clk   (skid_clk)
    );

    always @(posedge skid_clk) begin
        skid_mask_q        <= block_mask;
        skid_survive_q     <= block_survive;
        skid_pairs_q       <= block_pairs;
        skid_triangle_id_q <= block_triangle_id;
        skid_quad_x_q      <= block_quad_x;
        skid_quad_y_q      <= block_quad_y;
    end

    // Skid first
    assign write_mask        = skid_full_q ? skid_mask_q        : block_mask;
    assign write_survive     = skid_full_q ? skid_survive_q     : block_survive;
    assign write_pairs       = skid_full_q ? skid_pairs_q       : block_pairs;
    assign write_triangle_id = skid_full_q ? skid_triangle_id_q : block_triangle_id;
    assign write_quad_x      = skid_full_q ? skid_quad_x_q      : block_quad_x;
    assign write_quad_y      = skid_full_q ? skid_quad_y_q      : block_quad_y;

endmodule
