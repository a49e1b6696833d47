// ----------------------------------------------------------------------
// mauke_packer_prefix.v
// Running survivor count over the window, saturating at five
// ----------------------------------------------------------------------
module mauke_packer_prefix (
    input  [7:0]     survive,
    output [6*8-1:0] through
);

    // Kogge-Stone prefix, slot j counts slots 0 to j
    wire [6*8-1:0] level0;
    wire [6*8-1:0] level1;
    wire [6*8-1:0] level2;

    genvar slot;
    generate
        for (slot = 0; slot < 8; slot = slot + 1) begin : prefix
            assign level0[6*slot +: 6] = {4'b0000, survive[slot], 1'b1};

            if (slot >= 1) begin : span1
                mauke_packer_count_merge merge (
                    .first  (level0[6*slot +: 6]),
                    .second (level0[6*(slot-1) +: 6]),
                    .total  (level1[6*slot +: 6])
                );
            end else begin : edge1
                assign level1[6*slot +: 6] = level0[6*slot +: 6];
            end

            if (slot >= 2) begin : span2
                mauke_packer_count_merge merge (
                    .first  (level1[6*slot +: 6]),
                    .second (level1[6*(slot-2) +: 6]),
                    .total  (level2[6*slot +: 6])
                );
            end else begin : edge2
                assign level2[6*slot +: 6] = level1[6*slot +: 6];
            end

            if (slot >= 4) begin : span4
                mauke_packer_count_merge merge (
                    .first  (level2[6*slot +: 6]),
                    .second (level2[6*(slot-4) +: 6]),
                    .total  (through[6*slot +: 6])
                );
            end else begin : edge4
                assign through[6*slot +: 6] = level2[6*slot +: 6];
            end
        end
    endgenerate

endmodule
