// ----------------------------------------------------------------------
// mauke_prefix_adder.v
// Sklansky parallel-prefix adder
// ----------------------------------------------------------------------
module mauke_prefix_adder #(
    parameter WIDTH = 42
) (
    input  [WIDTH-1:0] a,
    input  [WIDTH-1:0] b,
    input              carry_in,
    output [WIDTH-1:0] sum
);

    localparam LEVELS = (WIDTH > 32) ? 6 :
                        (WIDTH > 16) ? 5 :
                        (WIDTH > 8)  ? 4 :
                        (WIDTH > 4)  ? 3 :
                        (WIDTH > 2)  ? 2 : 1;

    // Generate and propagate after each prefix level. Bit i of level l
    // spans bits down to the start of its 2^l group, so the carry into
    // bit i + 1 is the last level's generate of bit i.
    wire [WIDTH-1:0] generate_level  [0:LEVELS];
    wire [WIDTH-1:0] propagate_level [0:LEVELS];
    wire [WIDTH-1:0] half_sum = a ^ b;

    assign generate_level[0]  = (a & b) | ({{WIDTH-1{1'b0}}, carry_in} & half_sum);
    assign propagate_level[0] = half_sum;

    genvar level;
    genvar bit_index;
    generate
        for (level = 0; level < LEVELS; level = level + 1) begin : prefix_level
            for (bit_index = 0; bit_index < WIDTH; bit_index = bit_index + 1) begin : prefix_bit
                if ((bit_index >> level) % 2 == 1) begin : combine
                    localparam LOWER = ((bit_index >> level) << level) - 1;

                    assign generate_level[level+1][bit_index]  = generate_level[level][bit_index] |
                                                                 (propagate_level[level][bit_index] & generate_level[level][LOWER]);
                    assign propagate_level[level+1][bit_index] = propagate_level[level][bit_index] &
                                                                 propagate_level[level][LOWER];
                end else begin : pass
                    assign generate_level[level+1][bit_index]  = generate_level[level][bit_index];
                    assign propagate_level[level+1][bit_index] = propagate_level[level][bit_index];
                end
            end
        end
    endgenerate

    wire [WIDTH-1:0] carry = {generate_level[LEVELS][WIDTH-2:0], carry_in};

    assign sum = half_sum ^ carry;

endmodule
