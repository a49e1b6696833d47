// ----------------------------------------------------------------------
// mauke_carry_select_sign.v
// Sign of a two-operand sum by carry select
// ----------------------------------------------------------------------
module mauke_carry_select_sign (
    input  [37:0] value,
    input  [37:0] addend,
    input         carry_in,
    output        nonnegative
);

    // Group carries for a group carry-in of 0 (carry0) and of 1 (carry1) are
    // merged pairwise, as in the block carry generation of "Design of a Low
    // Power High Speed Conditional Select Adder/Subtractor for Next
    // Generation ASIC Library" (sections III.5 and III.6). Only the carry
    // into the sign bit is formed, and no sum bit below it.
    reg [37:0] carry0;
    reg [37:0] carry1;
    integer    stride;
    integer    index;

    always @* begin
        carry0 = {value[36:0] & addend[36:0], carry_in};
        carry1 = {value[36:0] | addend[36:0], carry_in};

        for (stride = 1; stride < 38; stride = stride * 2) begin
            for (index = 0; index + stride < 38; index = index + 2 * stride) begin
                carry0[index] = carry0[index + stride] | (carry1[index + stride] & carry0[index]);
                carry1[index] = carry0[index + stride] | (carry1[index + stride] & carry1[index]);
            end
        end
    end

    assign nonnegative = ~(value[37] ^ addend[37] ^ carry0[0]);

endmodule
