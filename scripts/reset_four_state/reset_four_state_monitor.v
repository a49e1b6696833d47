// ----------------------------------------------------------------------
// reset_four_state_monitor.v
// Unknown-value count for one output
// ----------------------------------------------------------------------
`timescale 1ns/1ps

module reset_four_state_monitor #(
    parameter NAME  = "output",
    parameter WIDTH = 1
) (
    input             sample,
    input      [31:0] cycle,
    input [WIDTH-1:0] value
);

    integer checked = 0;
    integer unknown = 0;
    integer first   = -1;

    // A bit at X or Z makes the reduction unknown
    always @(posedge sample) begin
        checked = checked + 1;
        if (^value === 1'bx) begin
            unknown = unknown + 1;
            if (first < 0)
                first = cycle;
        end
    end

    task report;
        $display("OUTPUT %-14s checked %0d unknown %0d first %0d", NAME, checked, unknown, first);
    endtask

endmodule
