// ----------------------------------------------------------------------
// mauke_fr_port_checker.sv
// Handshake and reset rules at the top's ports
// ----------------------------------------------------------------------
`timescale 1ns/1ps

module mauke_fr_port_checker (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         setup_ready,
    input  logic [3:0]   quad_valid,
    input  logic [255:0] quad_data,
    input  logic         quad_ready,
    input  logic         axi_phase,
    input  logic         test_mode,
    input  logic         s_axi_aresetn,
    input  logic         s_axi_awready,
    input  logic         s_axi_wready,
    input  logic         s_axi_bvalid,
    input  logic         s_axi_bready,
    input  logic [1:0]   s_axi_bresp,
    input  logic         s_axi_arready,
    input  logic         s_axi_rvalid,
    input  logic         s_axi_rready,
    input  logic [31:0]  s_axi_rdata,
    input  logic [1:0]   s_axi_rresp,
    output int           errors
);

localparam int ERROR_PRINTS = 20;

function automatic void report_error(string message);
    errors++;
    if (errors <= ERROR_PRINTS)
        $display("ERROR %0t ns: port rule: %s", $realtime, message);
endfunction

initial errors = 0;

// ----------------------------------------------------------------------
// Registered outputs do not move between clock edges
// ----------------------------------------------------------------------
// Inputs change at the falling edge, so a snapshot a quarter period after
// the rising edge must still hold at the next rising edge. Only
// setup_ready may follow rst_n.
real    period_ns = 0.8888;
bit     snapshot_taken = 1'b0;
logic   snapshot_rst_n;
logic   snapshot_setup_ready;
logic [3:0]   snapshot_quad_valid;
logic [255:0] snapshot_quad_data;
logic         snapshot_axi_phase;
logic [40:0]  snapshot_axi;

wire  [40:0]  axi_outputs = {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp,
                             s_axi_arready, s_axi_rvalid, s_axi_rdata, s_axi_rresp};

initial void'($value$plusargs("period_ns=%f", period_ns));

always @(posedge clk) begin
    #(period_ns / 4.0);
    snapshot_rst_n       = rst_n;
    snapshot_setup_ready = setup_ready;
    snapshot_quad_valid  = quad_valid;
    snapshot_quad_data   = quad_data;
    snapshot_axi_phase   = axi_phase;
    snapshot_axi         = axi_outputs;
    snapshot_taken       = 1'b1;
end

// ----------------------------------------------------------------------
// Reference of the registered reset, divider and ready hold
// ----------------------------------------------------------------------
bit     started = 1'b0;
bit     reset_known = 1'b0;
logic   reset_model;
bit     divider_known = 1'b0;
logic   divider_model;
int     edges_since_reset = 0;
logic   previous_rst_n;

logic   previous_hold;
logic [3:0]   previous_quad_valid;
logic [255:0] previous_quad_data;

logic   previous_core_edge_quiet = 1'b0;
logic [40:0]  previous_axi;

bit     axi_history = 1'b0;
logic   previous_axi_reset;
logic   previous_b_hold;
logic   previous_r_hold;
logic [1:0]   previous_bresp;
logic [31:0]  previous_rdata;
logic [1:0]   previous_rresp;

always @(posedge clk) begin
    logic phase_model;
    bit   phase_defined;

    // axi_phase holds its power-up value until the first edge with rst_n low
    phase_defined = started;

    // Mid-cycle stability
    if (started && snapshot_taken) begin
        if (quad_valid !== snapshot_quad_valid || quad_data !== snapshot_quad_data)
            report_error("quad_valid or quad_data changed between clock edges");
        if (axi_phase !== snapshot_axi_phase)
            report_error("axi_phase changed between clock edges");
        if (axi_outputs !== snapshot_axi)
            report_error("an AXI output changed between clock edges");
        if (rst_n === snapshot_rst_n && setup_ready !== snapshot_setup_ready)
            report_error("setup_ready changed between clock edges without rst_n");
    end

    // Quad port
    if (started) begin
        if (!(quad_valid inside {4'b0000, 4'b0001, 4'b0011, 4'b0111, 4'b1111}))
            report_error($sformatf("quad_valid %b is not filled from lane 0", quad_valid));
        if (previous_hold && (quad_valid !== previous_quad_valid || quad_data !== previous_quad_data))
            report_error("quad_valid or quad_data changed while quad_ready was low");
        if (previous_rst_n === 1'b0 && quad_valid !== 4'b0000)
            report_error("quad_valid high in a cycle after rst_n was low");
    end

    // Setup port
    if (rst_n === 1'b0 && setup_ready !== 1'b0)
        report_error("setup_ready high while rst_n is low");

    // Registered reset, divider and the ready hold after a core reset
    if (reset_known && divider_known) begin
        phase_model = !divider_model && reset_model;
        if (axi_phase !== phase_model)
            report_error($sformatf("axi_phase %b, expected %b", axi_phase, phase_model));
        if (setup_ready === 1'b1 && (!reset_model || edges_since_reset < 2))
            report_error("setup_ready high before the second axi_clk edge after a core reset");
        if (!reset_model)
            edges_since_reset = 0;
        else if (phase_model && edges_since_reset < 2)
            edges_since_reset++;
    end
    if (reset_known) begin
        if (!reset_model)
            divider_known = 1'b1;
        divider_model = reset_model ? !divider_model : 1'b0;
    end
    if (rst_n === 1'b0)
        started = 1'b1;
    reset_model = rst_n;
    reset_known = started;

    // AXI outputs move only on axi_clk edges. With test_mode high, axi_clk
    // is clk itself.
    if (started && previous_core_edge_quiet && axi_outputs !== previous_axi)
        report_error("an AXI output changed on a core_clk edge that was not an axi_clk edge");
    previous_core_edge_quiet = phase_defined && !axi_phase && !test_mode;
    previous_axi = axi_outputs;

    // AXI responses hold until taken
    if (started && axi_phase) begin
        if (axi_history && !previous_axi_reset) begin
            if (previous_b_hold && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== previous_bresp))
                report_error("bvalid or bresp changed while bready was low");
            if (previous_r_hold && (s_axi_rvalid !== 1'b1 || s_axi_rdata !== previous_rdata || s_axi_rresp !== previous_rresp))
                report_error("rvalid, rdata or rresp changed while rready was low");
        end
        if (s_axi_aresetn && s_axi_rvalid && s_axi_rresp !== 2'b00)
            report_error($sformatf("rresp %b, expected OKAY", s_axi_rresp));
        axi_history = 1'b1;
        previous_axi_reset = !s_axi_aresetn;
        previous_b_hold = s_axi_bvalid && !s_axi_bready;
        previous_r_hold = s_axi_rvalid && !s_axi_rready;
        previous_bresp = s_axi_bresp;
        previous_rdata = s_axi_rdata;
        previous_rresp = s_axi_rresp;
    end

    previous_hold = rst_n && quad_valid != 4'b0000 && !quad_ready;
    previous_quad_valid = quad_valid;
    previous_quad_data = quad_data;
    previous_rst_n = rst_n;
end

endmodule
