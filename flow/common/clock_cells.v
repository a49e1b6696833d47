// ----------------------------------------------------------------------
// clock_cells.v
// Clock gate and clock mux mapped onto kit cells
// ----------------------------------------------------------------------
module mauke_clock_gate (
    input  clk,
    input  enable,
    input  test_enable,
    output gated_clk
);

    ICGx2_ASAP7_75t_R _TECHMAP_REPLACE_ (
        .CLK  (clk),
        .ENA  (enable),
        .SE   (test_enable),
        .GCLK (gated_clk)
    );

endmodule

module mauke_clock_mux (
    input  clk0,
    input  clk1,
    input  select,
    output clk_out
);

    wire select_n;

    INVx2_ASAP7_75t_R select_inverter (
        .A (select),
        .Y (select_n)
    );

    // Select is static in every mode, so a glitch-free mux is not needed.
    AO22x2_ASAP7_75t_R _TECHMAP_REPLACE_ (
        .A1 (clk1),
        .A2 (select),
        .B1 (clk0),
        .B2 (select_n),
        .Y  (clk_out)
    );

endmodule
