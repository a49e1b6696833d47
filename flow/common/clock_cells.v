// ----------------------------------------------------------------------
// clock_cells.v
// Clock gate, clock mux and late select mapped onto kit cells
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

// The select arrives late in the cycle, so it reaches the output through
// the complex gate alone (and its inverter); the data inputs take the
// logic in front of it.
module mauke_late_select (
    input  select,
    input  in1,
    input  in0,
    output out
);

    wire select_n;

    INVx1_ASAP7_75t_R select_inverter (
        .A (select),
        .Y (select_n)
    );

    AO22x1_ASAP7_75t_R _TECHMAP_REPLACE_ (
        .A1 (in1),
        .A2 (select),
        .B1 (in0),
        .B2 (select_n),
        .Y  (out)
    );

endmodule
