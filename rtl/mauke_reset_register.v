// ----------------------------------------------------------------------
// mauke_reset_register.v
// Registered core reset
// ----------------------------------------------------------------------
module mauke_reset_register (
    input      clk,
    input      rst_n,
    output reg core_rst_n_q
);

    always @(posedge clk) begin
        core_rst_n_q <= rst_n;
    end

endmodule
