// ----------------------------------------------------------------------
// mauke_edge_setup.v
// Top-left rule and block origin of one edge
// ----------------------------------------------------------------------
module mauke_edge_setup (
    input  [31:0] edge_a,
    input  [31:0] edge_b,
    input  [31:0] edge_c,
    input         block_x,
    input         block_y,
    output [41:0] block_origin
);

    // ------------------------------------------------------------------
    // Top-left rule
    // ------------------------------------------------------------------
    wire a_zero    = ~|edge_a;
    wire b_zero    = ~|edge_b;
    wire left_edge = ~edge_a[31] & ~a_zero;
    wire top_edge  = a_zero & ~edge_b[31] & ~b_zero;
    wire keep_c    = left_edge | top_edge;

    // ------------------------------------------------------------------
    // Origin rows
    // ------------------------------------------------------------------
    // The origin is C - 1 + A*(128*bx + 8) + B*(128*by + 8), the value at
    // the centre of the block's first pixel. Each row's sign bit is
    // inverted and the constant holds the sign corrections and the -1;
    // keep_c enters as the carry, so C is only lowered on edges that are
    // neither left nor top.
    localparam [41:0] ROW_CONSTANT = 42'h377_7FFF_FFFF;

    wire        a_block_sign = ~(block_x & edge_a[31]);
    wire        b_block_sign = ~(block_y & edge_b[31]);
    wire [30:0] a_block_bits = {31{block_x}} & edge_a[30:0];
    wire [30:0] b_block_bits = {31{block_y}} & edge_b[30:0];

    wire [41:0] c_row       = {10'd0, ~edge_c[31], edge_c[30:0]};
    wire [41:0] a_centre    = {7'd0, ~edge_a[31], edge_a[30:0], 3'd0};
    wire [41:0] b_centre    = {7'd0, ~edge_b[31], edge_b[30:0], 3'd0};
    wire [41:0] a_block_row = {3'd0, a_block_sign, a_block_bits, 7'd0};
    wire [41:0] b_block_row = {3'd0, b_block_sign, b_block_bits, 7'd0};

    // ------------------------------------------------------------------
    // Carry-save tree
    // ------------------------------------------------------------------
    wire [41:0] centre_sum   = c_row ^ a_centre ^ b_centre;
    wire [41:0] centre_carry = {(c_row[40:0] & a_centre[40:0]) |
                                (c_row[40:0] & b_centre[40:0]) |
                                (a_centre[40:0] & b_centre[40:0]), 1'b0};

    wire [41:0] block_sum    = a_block_row ^ b_block_row ^ ROW_CONSTANT;
    wire [41:0] block_carry  = {(a_block_row[40:0] & b_block_row[40:0]) |
                                (a_block_row[40:0] & ROW_CONSTANT[40:0]) |
                                (b_block_row[40:0] & ROW_CONSTANT[40:0]), 1'b0};

    wire [41:0] middle_sum   = centre_sum ^ centre_carry ^ block_sum;
    wire [41:0] middle_carry = {(centre_sum[40:0] & centre_carry[40:0]) |
                                (centre_sum[40:0] & block_sum[40:0]) |
                                (centre_carry[40:0] & block_sum[40:0]), 1'b0};

    wire [41:0] final_sum    = middle_sum ^ middle_carry ^ block_carry;
    wire [41:0] final_carry  = {(middle_sum[40:0] & middle_carry[40:0]) |
                                (middle_sum[40:0] & block_carry[40:0]) |
                                (middle_carry[40:0] & block_carry[40:0]), 1'b0};

    mauke_prefix_adder #(
        .WIDTH (42)
    ) u_origin_adder (
        .a        (final_sum),
        .b        (final_carry),
        .carry_in (keep_c),
        .sum      (block_origin)
    );

endmodule
