// ----------------------------------------------------------------------
// mauke_tile_sample_test.v
// Sign tests of one edge and sample lane
// ----------------------------------------------------------------------
module mauke_tile_sample_test (
    input  [41:0]  base,
    input  [75:0]  half_sum,
    input  [73:0]  carry_if_clear,
    input  [73:0]  carry_if_set,
    input  [37:0]  diagonal_sum,
    input  [36:0]  diagonal_carry,
    input  [36:0]  increment,
    output [3:0]   nonnegative
);

    // The pixel steps are multiples of 16, so all four pixels share bits
    // 3:0 and the carry out of those bits is formed once per lane.
    wire [3:0] low_generate  = base[3:0] & increment[3:0];
    wire [3:1] low_propagate = base[3:1] | increment[3:1];
    wire       low_carry     = low_generate[3] | (low_propagate[3] & (low_generate[2] | (low_propagate[2] & (low_generate[1] | (low_propagate[1] & low_generate[0])))));

    wire [37:0] increment_high = {{5{increment[36]}}, increment[36:4]};

    // Pixel 0
    mauke_carry_select_sign pixel0_test (
        .value       (base[41:4]),
        .addend      (increment_high),
        .carry_in    (low_carry),
        .nonnegative (nonnegative[0])
    );

    // Pixels 1 and 2 through a 3:2 stage
    genvar pixel;
    generate
        for (pixel = 1; pixel < 3; pixel = pixel + 1) begin : pixel_test
            wire [37:0] sum   = half_sum[38*(pixel-1) +: 38] ^ increment_high;
            wire [36:0] carry = (increment_high[36:0] & carry_if_set[37*(pixel-1) +: 37]) | (~increment_high[36:0] & carry_if_clear[37*(pixel-1) +: 37]);

            mauke_carry_select_sign sign_test (
                .value       (sum),
                .addend      ({carry, 1'b0}),
                .carry_in    (low_carry),
                .nonnegative (nonnegative[pixel])
            );
        end
    endgenerate

    // Pixel 3 through a 3:2 stage. The increment meets the diagonal carry
    // before the diagonal sum, which arrives one XOR level later.
    wire [37:0] diagonal_shift = {diagonal_carry, 1'b0};
    wire [37:0] pixel3_sum     = diagonal_sum ^ (diagonal_shift ^ increment_high);
    wire [36:0] pixel3_carry   = (diagonal_sum[36:0] & diagonal_shift[36:0]) | (diagonal_sum[36:0] & increment_high[36:0]) | (diagonal_shift[36:0] & increment_high[36:0]);

    mauke_carry_select_sign pixel3_test (
        .value       (pixel3_sum),
        .addend      ({pixel3_carry, 1'b0}),
        .carry_in    (low_carry),
        .nonnegative (nonnegative[3])
    );

endmodule
