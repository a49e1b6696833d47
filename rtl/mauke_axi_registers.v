// ----------------------------------------------------------------------
// mauke_axi_registers.v
// AXI4-Lite sample count and position registers
// ----------------------------------------------------------------------
module mauke_axi_registers #(
    parameter SAMPLE_LANES = 8
) (
    input         axi_clk,
    input         s_axi_aresetn,
    input         s_axi_awvalid,
    output        s_axi_awready,
    // Address bits 1:0 select a byte and are ignored
    /* verilator lint_off UNUSEDSIGNAL */
    input  [11:0] s_axi_awaddr,
    /* verilator lint_on UNUSEDSIGNAL */
    input         s_axi_wvalid,
    output        s_axi_wready,
    input  [31:0] s_axi_wdata,
    input  [3:0]  s_axi_wstrb,
    output        s_axi_bvalid,
    input         s_axi_bready,
    output [1:0]  s_axi_bresp,
    input         s_axi_arvalid,
    output        s_axi_arready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  [11:0] s_axi_araddr,
    /* verilator lint_on UNUSEDSIGNAL */
    output        s_axi_rvalid,
    input         s_axi_rready,
    output [31:0] s_axi_rdata,
    output [1:0]  s_axi_rresp,
    output [3:0]  sample_count,
    output [63:0] sample_position
);

    localparam [31:0] ID_VALUE        = 32'h4D46_0100 + SAMPLE_LANES;
    localparam [9:0]  ID_WORD         = 10'd0;
    localparam [9:0]  COUNT_WORD      = 10'd1;
    localparam [9:0]  POSITION_LO     = 10'd2;
    localparam [9:0]  POSITION_HI     = 10'd3;
    localparam [1:0]  RESPONSE_OKAY   = 2'b00;
    localparam [1:0]  RESPONSE_SLVERR = 2'b10;

    // ------------------------------------------------------------------
    // Write address and data holding registers
    // ------------------------------------------------------------------
    reg        aw_full_q;
    reg        w_full_q;
    reg        awready_q;
    reg        wready_q;
    reg        bvalid_q;
    reg  [1:0] bresp_q;
    reg  [9:0] write_word_q;
    reg [31:0] write_data_q;
    reg  [3:0] write_strobe_q;

    wire aw_accept    = s_axi_awvalid & awready_q;
    wire w_accept     = s_axi_wvalid & wready_q;
    wire b_accept     = bvalid_q & s_axi_bready;
    wire commit       = aw_full_q & w_full_q;
    wire aw_full_next = aw_accept | (aw_full_q & ~commit);
    wire w_full_next  = w_accept | (w_full_q & ~commit);
    wire bvalid_next  = commit | (bvalid_q & ~b_accept);

    // One write outstanding: each ready returns after the B handshake
    always @(posedge axi_clk) begin
        if (!s_axi_aresetn) begin
            aw_full_q <= 1'b0;
            w_full_q  <= 1'b0;
            bvalid_q  <= 1'b0;
            awready_q <= 1'b0;
            wready_q  <= 1'b0;
        end else begin
            aw_full_q <= aw_full_next;
            w_full_q  <= w_full_next;
            bvalid_q  <= bvalid_next;
            awready_q <= ~aw_full_next & ~bvalid_next;
            wready_q  <= ~w_full_next & ~bvalid_next;
        end
    end

    always @(posedge axi_clk) begin
        if (aw_accept)
            write_word_q <= s_axi_awaddr[11:2];
    end

    always @(posedge axi_clk) begin
        if (w_accept) begin
            write_data_q   <= s_axi_wdata;
            write_strobe_q <= s_axi_wstrb;
        end
    end

    // ------------------------------------------------------------------
    // Register write
    // ------------------------------------------------------------------
    reg  [3:0] count_q;
    reg [31:0] position_lo_q;
    reg [31:0] position_hi_q;

    wire count_selected = commit & (write_word_q == COUNT_WORD) & write_strobe_q[0];
    wire count_legal    = (write_data_q[3:0] == 4'd1) |
                          (write_data_q[3:0] == 4'd2) |
                          (write_data_q[3:0] == 4'd4) |
                          (write_data_q[3:0] == 4'd8);
    wire lo_selected    = commit & (write_word_q == POSITION_LO);
    wire hi_selected    = commit & (write_word_q == POSITION_HI);

    always @(posedge axi_clk) begin
        if (!s_axi_aresetn)
            count_q <= 4'd1;
        else if (count_selected & count_legal)
            count_q <= write_data_q[3:0];
    end

    genvar byte_index;
    generate
        for (byte_index = 0; byte_index < 4; byte_index = byte_index + 1) begin : position_byte
            always @(posedge axi_clk) begin
                if (!s_axi_aresetn)
                    position_lo_q[8*byte_index +: 8] <= 8'd0;
                else if (lo_selected & write_strobe_q[byte_index])
                    position_lo_q[8*byte_index +: 8] <= write_data_q[8*byte_index +: 8];
            end

            always @(posedge axi_clk) begin
                if (!s_axi_aresetn)
                    position_hi_q[8*byte_index +: 8] <= 8'd0;
                else if (hi_selected & write_strobe_q[byte_index])
                    position_hi_q[8*byte_index +: 8] <= write_data_q[8*byte_index +: 8];
            end
        end
    endgenerate

    always @(posedge axi_clk) begin
        if (commit) begin
            if (count_selected & ~count_legal)
                bresp_q <= RESPONSE_SLVERR;
            else
                bresp_q <= RESPONSE_OKAY;
        end
    end

    // ------------------------------------------------------------------
    // Read channel
    // ------------------------------------------------------------------
    reg        arready_q;
    reg        rvalid_q;
    reg [31:0] rdata_q;
    reg [31:0] read_value;

    wire ar_accept   = s_axi_arvalid & arready_q;
    wire r_accept    = rvalid_q & s_axi_rready;
    wire rvalid_next = ar_accept | (rvalid_q & ~r_accept);

    always @(posedge axi_clk) begin
        if (!s_axi_aresetn) begin
            rvalid_q  <= 1'b0;
            arready_q <= 1'b0;
        end else begin
            rvalid_q  <= rvalid_next;
            arready_q <= ~rvalid_next;
        end
    end

    always @* begin
        case (s_axi_araddr[11:2])
            ID_WORD:     read_value = ID_VALUE;
            COUNT_WORD:  read_value = {28'd0, count_q};
            POSITION_LO: read_value = position_lo_q;
            POSITION_HI: read_value = position_hi_q;
            default:     read_value = 32'd0;
        endcase
    end

    // Read data is taken at the AR handshake, so a write committed on the
    // same edge is not seen by that read.
    always @(posedge axi_clk) begin
        if (ar_accept)
            rdata_q <= read_value;
    end

    // ------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------
    assign s_axi_awready   = awready_q;
    assign s_axi_wready    = wready_q;
    assign s_axi_bvalid    = bvalid_q;
    assign s_axi_bresp     = bresp_q;
    assign s_axi_arready   = arready_q;
    assign s_axi_rvalid    = rvalid_q;
    assign s_axi_rdata     = rdata_q;
    assign s_axi_rresp     = RESPONSE_OKAY;
    assign sample_count    = count_q;
    assign sample_position = {position_hi_q, position_lo_q};

endmodule
