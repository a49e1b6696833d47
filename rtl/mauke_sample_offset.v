// ----------------------------------------------------------------------
// mauke_sample_offset.v
// Sample increment A*sx + B*sy by radix-4 Booth
// ----------------------------------------------------------------------
module mauke_sample_offset (
    input  [31:0] edge_a,
    input  [32:0] minus_edge_a,
    input  [31:0] edge_b,
    input  [32:0] minus_edge_b,
    input  [5:0]  x_digits,
    input  [5:0]  y_digits,
    output [36:0] increment
);

    // ------------------------------------------------------------------
    // Booth digits
    // ------------------------------------------------------------------
    // Radix-4 modified Booth digits as in "Asynchronous 16bit Multiplier
    // with micropipelined structure", section 2, table 1, in the order
    // that mauke_booth_recoder packs them.
    wire x_low_plus_one  = x_digits[0];
    wire x_low_minus_one = x_digits[1];
    wire x_low_minus_two = x_digits[2];
    wire x_high_one      = x_digits[3];
    wire x_high_two      = x_digits[4];
    wire x_high_negative = x_digits[5];
    wire y_low_plus_one  = y_digits[0];
    wire y_low_minus_one = y_digits[1];
    wire y_low_minus_two = y_digits[2];
    wire y_high_one      = y_digits[3];
    wire y_high_two      = y_digits[4];
    wire y_high_negative = y_digits[5];

    // ------------------------------------------------------------------
    // Partial products
    // ------------------------------------------------------------------
    // Low digits select A, -A or -2A, which are exact. High digits invert
    // the magnitude when negative and owe +1 at weight 4.
    wire [33:0] a_low  = ({34{x_low_plus_one}}  & {{2{edge_a[31]}}, edge_a}) |
                         ({34{x_low_minus_one}} & {minus_edge_a[32], minus_edge_a}) |
                         ({34{x_low_minus_two}} & {minus_edge_a, 1'b0});
    wire [33:0] b_low  = ({34{y_low_plus_one}}  & {{2{edge_b[31]}}, edge_b}) |
                         ({34{y_low_minus_one}} & {minus_edge_b[32], minus_edge_b}) |
                         ({34{y_low_minus_two}} & {minus_edge_b, 1'b0});
    wire [32:0] a_high = (({33{x_high_one}} & {edge_a[31], edge_a}) |
                          ({33{x_high_two}} & {edge_a, 1'b0})) ^ {33{x_high_negative}};
    wire [32:0] b_high = (({33{y_high_one}} & {edge_b[31], edge_b}) |
                          ({33{y_high_two}} & {edge_b, 1'b0})) ^ {33{y_high_negative}};

    // Sign extension by inverting each row's sign bit and adding a
    // constant, as in the same document, section 3. The constant is
    // 2^36 + 2^34 in row 0. The two +4 of the high rows sit in the free
    // low bits: x at weight 2 in rows 1 and 3, y at weight 1 in rows 1 and
    // 3 and in both carry vectors.
    wire [36:0] row0 = {3'b101, ~a_low[33], a_low[32:0]};
    wire [36:0] row1 = {2'b00, ~a_high[32], a_high[31:0], x_high_negative, y_high_negative};
    wire [36:0] row2 = {3'b000, ~b_low[33], b_low[32:0]};
    wire [36:0] row3 = {2'b00, ~b_high[32], b_high[31:0], x_high_negative, y_high_negative};

    // ------------------------------------------------------------------
    // Carry-save reduction and final add
    // ------------------------------------------------------------------
    wire [36:0] first_sum    = row0 ^ row1 ^ row2;
    wire [35:0] first_major  = (row0[35:0] & row1[35:0]) |
                               (row0[35:0] & row2[35:0]) |
                               (row1[35:0] & row2[35:0]);
    wire [36:0] first_carry  = {first_major, y_high_negative};
    wire [35:0] second_major = (first_sum[35:0] & first_carry[35:0]) |
                               (first_sum[35:0] & row3[35:0]) |
                               (first_carry[35:0] & row3[35:0]);

    wire [36:0] second_sum   = first_sum ^ first_carry ^ row3;
    wire [36:0] second_carry = {second_major, y_high_negative};

    mauke_prefix_adder #(
        .WIDTH (37)
    ) u_final_adder (
        .a        (second_sum),
        .b        (second_carry),
        .carry_in (1'b0),
        .sum      (increment)
    );

endmodule
