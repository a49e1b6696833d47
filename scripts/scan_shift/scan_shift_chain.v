// ----------------------------------------------------------------------
// scan_shift_chain.v
// Shift stimulus and comparison for one scan chain
// ----------------------------------------------------------------------
`timescale 1ns/1ps

module scan_shift_chain #(
    parameter NAME   = "scan_in[0]",
    parameter LENGTH = 1,
    parameter INVERT = 0,
    parameter SEED   = 32'h1
) (
    input      clk,
    output reg scan_in,
    input      scan_out
);

    localparam WALK    = 32;
    localparam PATTERN = WALK + LENGTH + 32;
    localparam REPORTS = 8;

    reg        stimulus [0:PATTERN-1];
    reg [31:0] lfsr;
    reg        expected;
    integer    index;
    integer    edges;
    integer    checked;
    integer    compared;
    integer    errors;

    // ------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------
    // A walking one in 31 zeros fixes the length, and the pseudo-random
    // part is longer than the chain, so every flop is flushed with it.
    initial begin
        lfsr = SEED;
        for (index = 0; index < PATTERN; index = index + 1) begin
            if (index < WALK) begin
                stimulus[index] = (index == 0);
            end else begin
                stimulus[index] = lfsr[0];
                lfsr = {1'b0, lfsr[31:1]} ^ (lfsr[0] ? 32'hA3000000 : 32'h0);
            end
        end
        edges    = 0;
        checked  = 0;
        compared = 0;
        errors   = 0;
        scan_in  = stimulus[0];
    end

    // ------------------------------------------------------------------
    // Shift and compare
    // ------------------------------------------------------------------
    // Rising edges are counted on their own because the clock's first
    // step from X to 0 is a negative edge.
    always @(posedge clk) begin
        edges = edges + 1;
    end

    // After rising edge k the chain's last flop holds the bit shifted in
    // at edge k - LENGTH + 1, which is stimulus[k - LENGTH].
    always @(negedge clk) begin
        if (edges >= LENGTH && edges < LENGTH + PATTERN && edges > checked) begin
            checked  = edges;
            expected = stimulus[edges - LENGTH] ^ INVERT;
            compared = compared + 1;
            if (scan_out !== expected) begin
                errors = errors + 1;
                if (errors <= REPORTS)
                    $display("MISMATCH %0s bit %0d after %0d shifts: expected %b, scan_out %b",
                             NAME, edges - LENGTH, edges, expected, scan_out);
            end
            if (edges == LENGTH + PATTERN - 1)
                $display("CHAIN %0s length %0d inversion %0d compared %0d errors %0d",
                         NAME, LENGTH, INVERT, compared, errors);
        end

        scan_in = (edges < PATTERN) ? stimulus[edges] : 1'b0;
    end

endmodule
