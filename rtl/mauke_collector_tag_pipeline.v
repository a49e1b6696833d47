// ----------------------------------------------------------------------
// mauke_collector_tag_pipeline.v
// Block tag delay from launch to alignment output
// ----------------------------------------------------------------------
module mauke_collector_tag_pipeline #(
    parameter TAG_WIDTH = 42
) (
    input                  clk,
    input                  core_rst_n_q,
    input                  test_mode,
    input                  stall,
    input                  launch_valid,
    input  [TAG_WIDTH-1:0] launch_tag,
    output                 aligned_valid_next,
    output                 aligned_valid,
    output [TAG_WIDTH-1:0] aligned_tag_next,
    output [TAG_WIDTH-1:0] aligned_tag
);

    // Launch register at edge b+2, alignment output at edge b+11
    localparam STAGES = 9;

    wire                          tag_clk;
    reg  [STAGES-1:0]             valid_q;
    reg  [STAGES*TAG_WIDTH-1:0]   tag_q;

    mauke_clock_gate tag_gate (
        .clk         (clk),
        .enable      (~stall | ~core_rst_n_q),
        .test_enable (test_mode),
        .gated_clk   (tag_clk)
    );

    always @(posedge tag_clk) begin
        if (!core_rst_n_q)
            valid_q <= {STAGES{1'b0}};
        else
            valid_q <= {valid_q[STAGES-2:0], launch_valid};
    end

    always @(posedge tag_clk) begin
        tag_q <= {tag_q[(STAGES-1)*TAG_WIDTH-1:0], launch_tag};
    end

    assign aligned_valid_next = valid_q[STAGES-2];
    assign aligned_valid      = valid_q[STAGES-1];
    assign aligned_tag_next   = tag_q[(STAGES-2)*TAG_WIDTH +: TAG_WIDTH];
    assign aligned_tag        = tag_q[(STAGES-1)*TAG_WIDTH +: TAG_WIDTH];

endmodule
