// ----------------------------------------------------------------------
// mauke_tile_pixel_base.v
// Pixel edge values in carry-save form
// ----------------------------------------------------------------------
module mauke_tile_pixel_base (
    input  [37:0]  base_high,
    input  [31:0]  edge_a,
    input  [31:0]  edge_b,
    output [75:0]  half_sum,
    output [73:0]  carry_if_clear,
    output [73:0]  carry_if_set,
    output [37:0]  diagonal_sum,
    output [36:0]  diagonal_carry
);

    // Pixel steps of 16 sixteenths, aligned to bit 4
    wire [37:0] step_x = {{6{edge_a[31]}}, edge_a};
    wire [37:0] step_y = {{6{edge_b[31]}}, edge_b};

    // Pixels 1 and 2 leave the increment to a 3:2 stage in each sample
    // lane, whose carry is carry_if_set where the increment bit is 1 and
    // carry_if_clear where it is 0. No carry propagates before the sign test.
    assign half_sum[37:0]         = base_high ^ step_x;
    assign carry_if_clear[36:0]   = base_high[36:0] & step_x[36:0];
    assign carry_if_set[36:0]     = base_high[36:0] | step_x[36:0];

    assign half_sum[75:38]        = base_high ^ step_y;
    assign carry_if_clear[73:37]  = base_high[36:0] & step_y[36:0];
    assign carry_if_set[73:37]    = base_high[36:0] | step_y[36:0];

    // Pixel 3 reduced to two operands
    assign diagonal_sum   = base_high ^ step_x ^ step_y;
    assign diagonal_carry = (base_high[36:0] & step_x[36:0]) | (base_high[36:0] & step_y[36:0]) | (step_x[36:0] & step_y[36:0]);

endmodule
