// ----------------------------------------------------------------------
// mauke_clock_gate.v
// Latch-based integrated clock gate
// ----------------------------------------------------------------------
module mauke_clock_gate (
    input  clk,
    input  enable,
    input  test_enable,
    output gated_clk
);

    reg enable_q;

    // Enable latch, transparent while clk is low
    /* verilator lint_off LATCH */
    always @* begin
        if (!clk)
            enable_q = enable | test_enable;
    end
    /* verilator lint_on LATCH */

    assign gated_clk = clk & enable_q;

endmodule
