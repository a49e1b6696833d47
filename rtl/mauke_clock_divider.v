// ----------------------------------------------------------------------
// mauke_clock_divider.v
// Core clock divider for the AXI4-Lite clock
// ----------------------------------------------------------------------
module mauke_clock_divider (
    input      clk,
    input      core_rst_n_q,
    output reg div_q,
    output     axi_phase
);

    // Held low in reset, so the first AXI edge comes one cycle after it
    always @(posedge clk) begin
        if (!core_rst_n_q)
            div_q <= 1'b0;
        else
            div_q <= ~div_q;
    end

    assign axi_phase = ~div_q & core_rst_n_q;

endmodule
