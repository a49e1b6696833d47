// ----------------------------------------------------------------------
// mauke_packer_count_merge.v
// Sum of two survivor counts, saturating at five
// ----------------------------------------------------------------------
module mauke_packer_count_merge (
    input  [5:0] first,
    input  [5:0] second,
    output [5:0] total
);

    // Thermometer codes, bit n set for n or more survivors
    assign total[0] = first[0] & second[0];
    assign total[1] = first[1] | second[1];
    assign total[2] = first[2] | (first[1] & second[1]) | second[2];
    assign total[3] = first[3] | (first[2] & second[1]) | (first[1] & second[2]) | second[3];
    assign total[4] = first[4] | (first[3] & second[1]) | (first[2] & second[2]) | (first[1] & second[3]) | second[4];
    assign total[5] = first[5] | (first[4] & second[1]) | (first[3] & second[2]) | (first[2] & second[3]) | (first[1] & second[4]) | second[5];

endmodule
