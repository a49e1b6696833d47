// ----------------------------------------------------------------------
// mauke_late_select.v
// Two-way select for a late-arriving select input, mapped onto kit cells
// ----------------------------------------------------------------------
// Synthesis keeps this module whole (a black box mapped by
// flow/common/clock_cells.v), so that the select reaches the output
// through one complex gate and an inverter, whatever logic feeds the two
// data inputs.
module mauke_late_select (
    input  select,
    input  in1,
    input  in0,
    output out
);

    assign out = select ? in1 : in0;

endmodule
