// ----------------------------------------------------------------------
// mauke_booth_recoder.v
// Radix-4 Booth digits of a 4-bit sample offset
// ----------------------------------------------------------------------
module mauke_booth_recoder (
    input  [3:0] offset,
    output [5:0] digits
);

    // Low digit from bits 1:0 and an implied 0 below them
    wire low_one      = offset[0];
    wire low_two      = offset[1] & ~offset[0];
    wire low_negative = offset[1];

    // High digit from bits 3:1. Group 111 is a negative zero: its row is
    // inverted to all ones and the +4 that it owes brings it back to 0.
    wire high_one      = offset[2] ^ offset[1];
    wire high_two      = (offset[3] ^ offset[2]) & ~(offset[2] ^ offset[1]);
    wire high_negative = offset[3];

    assign digits = {high_negative, high_two, high_one, low_negative, low_two, low_one};

endmodule
