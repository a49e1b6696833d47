// ----------------------------------------------------------------------
// mauke_sample_offset.v
// Booth partial products of A*sx + B*sy, carry-save
// ----------------------------------------------------------------------
module mauke_sample_offset (
    input  [31:0] edge_a,
    input  [31:0] edge_b,
    input  [5:0]  x_digits,
    input  [5:0]  y_digits,
    output [36:0] increment_sum,
    output [36:0] increment_carry
);

    // ------------------------------------------------------------------
    // Booth digits
    // ------------------------------------------------------------------
    // Radix-4 modified Booth digits as in "Asynchronous 16bit Multiplier
    // with micropipelined structure", section 2, table 1, in the order
    // that mauke_booth_recoder packs them.
    wire x_low_one       = x_digits[0];
    wire x_low_two       = x_digits[1];
    wire x_low_negative  = x_digits[2];
    wire x_high_one      = x_digits[3];
    wire x_high_two      = x_digits[4];
    wire x_high_negative = x_digits[5];
    wire y_low_one       = y_digits[0];
    wire y_low_two       = y_digits[1];
    wire y_low_negative  = y_digits[2];
    wire y_high_one      = y_digits[3];
    wire y_high_two      = y_digits[4];
    wire y_high_negative = y_digits[5];

    // ------------------------------------------------------------------
    // Partial products
    // ------------------------------------------------------------------
    // Negative digits invert the magnitude instead of negating it, because
    // A and B come straight from the transfer register. Each inverted row
    // owes +1 at its own weight: 1 for a low row, 4 for a high row.
    wire [33:0] a_low  = (({34{x_low_one}} & {{2{edge_a[31]}}, edge_a}) |
                          ({34{x_low_two}} & {edge_a[31], edge_a, 1'b0})) ^ {34{x_low_negative}};
    wire [33:0] b_low  = (({34{y_low_one}} & {{2{edge_b[31]}}, edge_b}) |
                          ({34{y_low_two}} & {edge_b[31], edge_b, 1'b0})) ^ {34{y_low_negative}};
    wire [32:0] a_high = (({33{x_high_one}} & {edge_a[31], edge_a}) |
                          ({33{x_high_two}} & {edge_a, 1'b0})) ^ {33{x_high_negative}};
    wire [32:0] b_high = (({33{y_high_one}} & {edge_b[31], edge_b}) |
                          ({33{y_high_two}} & {edge_b, 1'b0})) ^ {33{y_high_negative}};

    // Sign extension by inverting each row's sign bit and adding a
    // constant, as in the same document, section 3. The constant is
    // 2^36 + 2^34 in row 0.
    wire [36:0] row0 = {3'b101, ~a_low[33], a_low[32:0]};
    wire [36:0] row1 = {2'b00, ~a_high[32], a_high[31:0], 2'b00};
    wire [36:0] row2 = {3'b000, ~b_low[33], b_low[32:0]};
    wire [36:0] row3 = {2'b00, ~b_high[32], b_high[31:0], 2'b00};

    // The owed +1s add up to at most 10, one more than the free low bits
    // of a two-level tree can hold, so they enter as a fifth row.
    wire [36:0] correction = {33'd0,
                              x_high_negative & y_high_negative,
                              x_high_negative ^ y_high_negative,
                              x_low_negative & y_low_negative,
                              x_low_negative ^ y_low_negative};

    // ------------------------------------------------------------------
    // Carry-save reduction
    // ------------------------------------------------------------------
    wire [36:0] first_sum    = row0 ^ row1 ^ row2;
    wire [35:0] first_major  = (row0[35:0] & row1[35:0]) |
                               (row0[35:0] & row2[35:0]) |
                               (row1[35:0] & row2[35:0]);
    wire [36:0] first_carry  = {first_major, 1'b0};

    wire [36:0] second_sum   = first_sum ^ first_carry ^ row3;
    wire [35:0] second_major = (first_sum[35:0] & first_carry[35:0]) |
                               (first_sum[35:0] & row3[35:0]) |
                               (first_carry[35:0] & row3[35:0]);
    wire [36:0] second_carry = {second_major, 1'b0};

    // Above bit 3 the correction row is zero and this level is a half adder
    wire [35:0] third_major  = (second_sum[35:0] & second_carry[35:0]) |
                               (second_sum[35:0] & correction[35:0]) |
                               (second_carry[35:0] & correction[35:0]);

    assign increment_sum   = second_sum ^ second_carry ^ correction;
    assign increment_carry = {third_major, 1'b0};

endmodule
