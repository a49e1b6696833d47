// ----------------------------------------------------------------------
// mauke_clock_divider.v
// Core clock divider for the AXI4-Lite clock
// ----------------------------------------------------------------------
module mauke_clock_divider (
    input      clk,
    input      rst_n,
    input      core_rst_n_q,
    output reg div_q,
    output reg axi_phase_q
);

    // Held low in reset, so the first AXI edge comes one cycle after it
    always @(posedge clk) begin
        if (!core_rst_n_q)
            div_q <= 1'b0;
        else
            div_q <= ~div_q;
    end

    // axi_phase is ~div_q & core_rst_n_q one cycle ahead, so the port
    // leaves a register of its own beside the pin.
    always @(posedge clk) begin
        axi_phase_q <= rst_n & (div_q | ~core_rst_n_q);
    end

endmodule
