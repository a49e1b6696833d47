// ----------------------------------------------------------------------
// mauke_fr_tb.sv
// Self-checking testbench of the fine-raster top
// ----------------------------------------------------------------------
`timescale 1ns/1ps

// SAMPLE_LANES must equal the design's. The bench never overrides the
// design's parameters, so a build at other lanes sets both defaults.
module mauke_fr_tb #(
    parameter int SAMPLE_LANES = 8
);

// ----------------------------------------------------------------------
// Constants
// ----------------------------------------------------------------------
localparam logic [31:0]  ID_VALUE          = 32'h4D46_0100 + SAMPLE_LANES;
localparam logic [11:0]  ADDRESS_ID        = 12'h000;
localparam logic [11:0]  ADDRESS_COUNT     = 12'h004;
localparam logic [11:0]  ADDRESS_POS_LO    = 12'h008;
localparam logic [11:0]  ADDRESS_POS_HI    = 12'h00C;
localparam logic [1:0]   OKAY              = 2'b00;
localparam logic [1:0]   SLVERR            = 2'b10;
localparam int           CORE_RESET_CYCLES = 4;
localparam int           AXI_RESET_EDGES   = 2;
localparam int           LATENCY_LIMIT     = 17;
localparam int           WATCHDOG_CYCLES   = 60000;
localparam int           VECTOR_WORDS      = 1 << 17;
localparam int           ERROR_PRINTS      = 30;
localparam int           TWO_PASS_MOVES    = 10;

localparam longint       INT32_MIN         = -64'sd2147483648;
localparam longint       INT32_MAX         = 64'sd2147483647;

// ----------------------------------------------------------------------
// Types
// ----------------------------------------------------------------------
typedef struct packed {
    logic [3:0]  count;
    logic [31:0] pos_lo;
    logic [31:0] pos_hi;
} registers_t;

localparam registers_t REGISTER_DEFAULTS = '{count: 4'd1, pos_lo: 32'd0, pos_hi: 32'd0};
localparam registers_t CENTRED_EIGHT     = '{count: 4'd8, pos_lo: 32'd0, pos_hi: 32'd0};

typedef struct {
    logic [95:0] edge_a;
    logic [95:0] edge_b;
    logic [95:0] edge_c;
    logic [5:0]  triangle_id;
    logic [9:0]  tile_x;
    logic [9:0]  tile_y;
    int          vector_offset;                   // -1 when not from a vector file
    bit          probe_latency;
    int          serial;
} transfer_t;

typedef struct {
    transfer_t   transfer;
    longint      accept_edge;
} accepted_t;

typedef struct {
    logic [63:0] record;
    longint      accept_edge;
    int          block;
    int          passes;
    bit          first_of_block;
    bit          probe_latency;
} expected_t;

typedef struct {
    longint      commit_edge;
    registers_t  value;
    bit          from_write;
} log_entry_t;

// ----------------------------------------------------------------------
// Ports and device under test
// ----------------------------------------------------------------------
logic          clk = 1'b0;
logic          rst_n = 1'b0;
logic          setup_valid = 1'b0;
wire           setup_ready;
logic [95:0]   setup_edge_a = '0;
logic [95:0]   setup_edge_b = '0;
logic [95:0]   setup_edge_c = '0;
logic [5:0]    setup_triangle_id = '0;
logic [9:0]    setup_tile_x = '0;
logic [9:0]    setup_tile_y = '0;
wire  [3:0]    quad_valid;
wire  [255:0]  quad_data;
logic          quad_ready = 1'b0;
logic          s_axi_aresetn = 1'b0;
logic          s_axi_awvalid = 1'b0;
wire           s_axi_awready;
logic [11:0]   s_axi_awaddr = '0;
logic          s_axi_wvalid = 1'b0;
wire           s_axi_wready;
logic [31:0]   s_axi_wdata = '0;
logic [3:0]    s_axi_wstrb = '0;
wire           s_axi_bvalid;
logic          s_axi_bready = 1'b0;
wire  [1:0]    s_axi_bresp;
logic          s_axi_arvalid = 1'b0;
wire           s_axi_arready;
logic [11:0]   s_axi_araddr = '0;
wire           s_axi_rvalid;
logic          s_axi_rready = 1'b0;
wire  [31:0]   s_axi_rdata;
wire  [1:0]    s_axi_rresp;
wire           axi_phase;
logic          test_mode = 1'b0;
logic          scan_en = 1'b0;
logic [7:0]    scan_in = '0;
// scan_out is not checked. It is tied low in RTL, and in gate simulation
// it carries the scan chains, whose contents the testbench does not model.
wire  [7:0]    scan_out;

mauke_fr dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .setup_valid       (setup_valid),
    .setup_ready       (setup_ready),
    .setup_edge_a      (setup_edge_a),
    .setup_edge_b      (setup_edge_b),
    .setup_edge_c      (setup_edge_c),
    .setup_triangle_id (setup_triangle_id),
    .setup_tile_x      (setup_tile_x),
    .setup_tile_y      (setup_tile_y),
    .quad_valid        (quad_valid),
    .quad_data         (quad_data),
    .quad_ready        (quad_ready),
    .s_axi_aresetn     (s_axi_aresetn),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .axi_phase         (axi_phase),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
);

int port_errors;

mauke_fr_port_checker port_checker (
    .clk           (clk),
    .rst_n         (rst_n),
    .setup_ready   (setup_ready),
    .quad_valid    (quad_valid),
    .quad_data     (quad_data),
    .quad_ready    (quad_ready),
    .axi_phase     (axi_phase),
    .test_mode     (test_mode),
    .s_axi_aresetn (s_axi_aresetn),
    .s_axi_awready (s_axi_awready),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arready (s_axi_arready),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .errors        (port_errors)
);

// ----------------------------------------------------------------------
// Clock and edge count
// ----------------------------------------------------------------------
// Every process samples the ports at the rising edge, where they still
// hold the values of the cycle that ends there, and drives at the
// falling edge. Edge numbers are read before the count moves.
real     period_ns = 0.8888;
longint  edge_count = 0;

initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
end

always @(posedge clk)
    edge_count <= edge_count + 1;

// ----------------------------------------------------------------------
// Errors
// ----------------------------------------------------------------------
int errors = 0;

function automatic void report_error(string message);
    errors++;
    if (errors <= ERROR_PRINTS)
        $display("ERROR %0t ns (edge %0d): %s", $realtime, edge_count, message);
endfunction

// ----------------------------------------------------------------------
// Random numbers
// ----------------------------------------------------------------------
// A private xorshift generator keeps every run repeatable from its seed
// alone, whatever the simulator does with $urandom.
longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

function automatic longint unsigned random64();
    random_state = random_state ^ (random_state >> 12);
    random_state = random_state ^ (random_state << 25);
    random_state = random_state ^ (random_state >> 27);
    return random_state * 64'h2545_F491_4F6C_DD1D;
endfunction

function automatic longint random_range(longint low, longint high);
    longint unsigned span = longint'(high - low + 1);
    return low + longint'(random64() % span);
endfunction

function automatic bit chance(longint percent);
    return random_range(0, 99) < percent;
endfunction

function automatic logic [31:0] random_word();
    longint unsigned value = random64();
    return value[63:32];
endfunction

// ----------------------------------------------------------------------
// Register history
// ----------------------------------------------------------------------
// Each entry holds the register values in force after its commit edge. A
// transfer accepted at edge H uses the last entry committed before H.
log_entry_t register_log[$];

function automatic void log_registers(longint commit_edge, registers_t value, bit from_write);
    int index = register_log.size();
    while (index > 0 && register_log[index-1].commit_edge > commit_edge)
        index--;
    register_log.insert(index, '{commit_edge: commit_edge, value: value, from_write: from_write});
endfunction

function automatic registers_t registers_at(longint accept_edge);
    for (int i = register_log.size() - 1; i >= 0; i--)
        if (register_log[i].commit_edge < accept_edge)
            return register_log[i].value;
    report_error("a transfer was accepted before any register state was known");
    return REGISTER_DEFAULTS;
endfunction

// A sample count above the lanes steps every block twice
function automatic int passes_of(registers_t value);
    return (int'(value.count) > SAMPLE_LANES) ? 2 : 1;
endfunction

function automatic bit write_committed_at(longint at_edge);
    foreach (register_log[i])
        if (register_log[i].commit_edge == at_edge && register_log[i].from_write)
            return 1'b1;
    return 1'b0;
endfunction

function automatic logic [31:0] register_value(logic [11:0] address, registers_t value);
    case (address[11:2])
        10'd0:   return ID_VALUE;
        10'd1:   return {28'd0, value.count};
        10'd2:   return value.pos_lo;
        10'd3:   return value.pos_hi;
        default: return 32'd0;
    endcase
endfunction

function automatic registers_t write_effect(logic [11:0] address, logic [31:0] data, logic [3:0] strobe,
                                            registers_t old_value, output logic [1:0] response);
    registers_t new_value = old_value;
    response = OKAY;
    case (address[11:2])
        10'd1: begin
            if (strobe[0]) begin
                if (data[3:0] inside {4'd1, 4'd2, 4'd4, 4'd8})
                    new_value.count = data[3:0];
                else
                    response = SLVERR;
            end
        end
        10'd2: begin
            for (int i = 0; i < 4; i++)
                if (strobe[i])
                    new_value.pos_lo[8*i +: 8] = data[8*i +: 8];
        end
        10'd3: begin
            for (int i = 0; i < 4; i++)
                if (strobe[i])
                    new_value.pos_hi[8*i +: 8] = data[8*i +: 8];
        end
        default: ;
    endcase
    return new_value;
endfunction

// ----------------------------------------------------------------------
// Reference coverage from the definition
// ----------------------------------------------------------------------
int tie_samples_kept;
int tie_samples_dropped;

function automatic logic [31:0] quad_mask(transfer_t transfer, registers_t value, int block, int column, int row);
    logic [31:0] mask = '0;
    longint      a [3];
    longint      b [3];
    longint      c [3];
    for (int e = 0; e < 3; e++) begin
        a[e] = longint'($signed(transfer.edge_a[32*e +: 32]));
        b[e] = longint'($signed(transfer.edge_b[32*e +: 32]));
        c[e] = longint'($signed(transfer.edge_c[32*e +: 32]));

        // Top-left rule
        if (!(a[e] > 0 || (a[e] == 0 && b[e] > 0)))
            c[e] = c[e] - 1;
    end
    for (int p = 0; p < 4; p++)
        for (int s = 0; s < 8; s++) begin
            logic [7:0] position = (s < 4) ? value.pos_lo[8*s +: 8] : value.pos_hi[8*(s-4) +: 8];
            longint     x = 128 * (block & 1) + 32 * column + 16 * (p & 1) + 8 + longint'($signed(position[3:0]));
            longint     y = 128 * (block >> 1) + 32 * row + 16 * (p >> 1) + 8 + longint'($signed(position[7:4]));
            bit         covered = (s < int'(value.count));
            bit         tie = 1'b0;
            for (int e = 0; e < 3; e++) begin
                longint edge_value = a[e] * x + b[e] * y + c[e];
                if (edge_value < 0)
                    covered = 1'b0;
                if ((edge_value == 0 || edge_value == -1) && (a[e] != 0 || b[e] != 0))
                    tie = 1'b1;
            end
            mask[8*p + s] = covered;
            if (tie && s < int'(value.count)) begin
                if (covered)
                    tie_samples_kept++;
                else
                    tie_samples_dropped++;
            end
        end
    return mask;
endfunction

function automatic logic [63:0] quad_record(transfer_t transfer, logic [31:0] mask, int block, int column, int row);
    logic [12:0] quad_x = {transfer.tile_x, 3'b000} + 13'(4 * (block & 1) + column);
    logic [12:0] quad_y = {transfer.tile_y, 3'b000} + 13'(4 * (block >> 1) + row);
    return {transfer.triangle_id, quad_y, quad_x, mask};
endfunction

function automatic void block_quad_counts(transfer_t transfer, registers_t value, output int counts [4]);
    for (int block = 0; block < 4; block++) begin
        counts[block] = 0;
        for (int q = 0; q < 16; q++)
            if (quad_mask(transfer, value, block, q % 4, q / 4) != 0)
                counts[block]++;
    end
endfunction

// ----------------------------------------------------------------------
// Scoreboard
// ----------------------------------------------------------------------
logic [31:0] vector_words [0:VECTOR_WORDS-1];

accepted_t   pending_q[$];
expected_t   expected_q[$];
longint      accept_edges[$];
int          transfers_accepted = 0;
int          transfers_sent = 0;
int          last_accepted_serial = -1;
longint      quads_delivered = 0;
int          quads_expected = 0;
int          max_latency = -1;
int          quads_of_transfer [longint];
longint      last_quad_edge = -1;
int          commit_edge_acceptances = 0;
int          after_commit_acceptances = 0;

function automatic void expand_transfer(accepted_t item);
    registers_t value = registers_at(item.accept_edge);
    int         index = 0;
    int         vector_count;
    if (write_committed_at(item.accept_edge))
        commit_edge_acceptances++;
    if (write_committed_at(item.accept_edge - 1))
        after_commit_acceptances++;
    if (item.transfer.vector_offset >= 0) begin
        int         offset = item.transfer.vector_offset;
        registers_t sent = '{count: vector_words[offset][3:0], pos_lo: vector_words[offset+1], pos_hi: vector_words[offset+2]};
        if (value != sent)
            report_error($sformatf("vector at word %0d was sent with other register values", offset));
        vector_count = int'(vector_words[offset+15]);
    end
    for (int block = 0; block < 4; block++) begin
        bit first = 1'b1;
        for (int q = 0; q < 16; q++) begin
            logic [31:0] mask = quad_mask(item.transfer, value, block, q % 4, q / 4);
            if (mask != 0) begin
                logic [63:0] record = quad_record(item.transfer, mask, block, q % 4, q / 4);
                expected_q.push_back('{record: record, accept_edge: item.accept_edge, block: block,
                                       passes: passes_of(value), first_of_block: first,
                                       probe_latency: item.transfer.probe_latency});
                if (item.transfer.vector_offset >= 0) begin
                    int word = item.transfer.vector_offset + 16 + 2 * index;
                    if (index >= vector_count || {vector_words[word+1], vector_words[word]} != record)
                        report_error($sformatf("vector at word %0d disagrees with the testbench model at quad %0d",
                                               item.transfer.vector_offset, index));
                end
                first = 1'b0;
                index++;
                quads_expected++;
            end
        end
    end
    if (item.transfer.vector_offset >= 0 && index != vector_count)
        report_error($sformatf("vector at word %0d lists %0d quads, the testbench model %0d",
                               item.transfer.vector_offset, vector_count, index));
endfunction

function automatic void check_quad(logic [63:0] record, int lane);
    expected_t item;
    if (expected_q.size() == 0) begin
        report_error($sformatf("extra quad on lane %0d: %h", lane, record));
        return;
    end
    item = expected_q.pop_front();
    quads_of_transfer[item.accept_edge]++;
    if (record !== item.record)
        report_error($sformatf("lane %0d quad %h, expected %h (transfer of edge %0d, block %0d)",
                               lane, record, item.record, item.accept_edge, item.block));
    if (item.first_of_block && item.probe_latency) begin
        // The record was loaded into the output register at the previous
        // edge and written into the buffer no later than the edge before,
        // so this bounds the latency from above. It counts from the
        // block's first pass.
        int latency = int'(edge_count - 2 - (item.accept_edge + item.passes * item.block + 1));
        if (latency > max_latency)
            max_latency = latency;
    end
endfunction

always @(posedge clk) begin
    while (pending_q.size() > 0 && pending_q[0].accept_edge + 3 <= edge_count)
        expand_transfer(pending_q.pop_front());
    if (quad_ready === 1'b1)
        for (int lane = 0; lane < 4; lane++)
            if (quad_valid[lane] === 1'b1) begin
                check_quad(quad_data[64*lane +: 64], lane);
                quads_delivered++;
                last_quad_edge = edge_count;
            end

    // A core reset drops everything in flight after the quads of its first cycle
    if (rst_n === 1'b0) begin
        pending_q.delete();
        expected_q.delete();
    end
end

// ----------------------------------------------------------------------
// Setup port driver
// ----------------------------------------------------------------------
transfer_t  send_q[$];
transfer_t  driven_transfer;
int         setup_gap_percent = 0;

task automatic drive_setup_fields(transfer_t transfer);
    setup_edge_a      = transfer.edge_a;
    setup_edge_b      = transfer.edge_b;
    setup_edge_c      = transfer.edge_c;
    setup_triangle_id = transfer.triangle_id;
    setup_tile_x      = transfer.tile_x;
    setup_tile_y      = transfer.tile_y;
endtask

initial begin : setup_driver
    forever begin
        bit accepted;
        @(posedge clk);
        accepted = setup_valid && setup_ready === 1'b1;
        if (accepted) begin
            pending_q.push_back('{transfer: driven_transfer, accept_edge: edge_count});
            accept_edges.push_back(edge_count);
            transfers_accepted++;
            last_accepted_serial = driven_transfer.serial;
        end

        // The coarse stage keeps a transfer offered until it is taken
        @(negedge clk);
        if (accepted || !setup_valid) begin
            if (send_q.size() > 0 && !chance(setup_gap_percent)) begin
                driven_transfer = send_q.pop_front();
                drive_setup_fields(driven_transfer);
                setup_valid = 1'b1;
            end else begin
                drive_setup_fields(random_transfer());
                setup_valid = 1'b0;
            end
        end
    end
end

// ----------------------------------------------------------------------
// Quad port driver
// ----------------------------------------------------------------------
int quad_ready_percent = 100;
int quad_ready_hold = 1;
bit quad_ready_waits = 1'b0;

// A waiting consumer raises quad_ready only in a cycle whose quad_valid
// is not 0, which the quad port allows.
initial begin : quad_ready_driver
    forever begin
        @(negedge clk);
        if (quad_ready_waits) begin
            quad_ready = quad_valid != 4'b0000 && chance(quad_ready_percent);
        end else begin
            quad_ready = chance(quad_ready_percent);
            repeat (int'(random_range(1, quad_ready_hold)) - 1)
                @(negedge clk);
        end
    end
end

// ----------------------------------------------------------------------
// AXI4-Lite master
// ----------------------------------------------------------------------
// The master runs on core_clk and acts only at the edges that axi_phase
// announces, which are the rising edges of axi_clk.
event         axi_driven;
longint       axi_edges = 0;
longint       previous_axi_edge = -1;
bit           previous_axi_reset = 1'b1;
int           axi_reset_edges_left = 0;
bit           axi_reset_hold = 1'b1;

// Write request and state
logic [11:0]  write_address;
logic [31:0]  write_data;
logic [3:0]   write_strobe;
int           write_aw_delay;
int           write_w_delay;
int           write_b_delay;
bit           write_busy = 1'b0;
bit           write_aborted;
logic [1:0]   write_response;
logic [1:0]   write_expected_response;
bit           write_aw_done;
bit           write_w_done;
bit           write_b_seen;
longint       write_both_edge;
int           write_age;
int           write_b_age;

// Read request and state
logic [11:0]  read_address;
int           read_ar_delay;
int           read_r_delay;
bit           read_busy = 1'b0;
bit           read_aborted;
logic [31:0]  read_data;
bit           read_ar_done;
bit           read_r_seen;
longint       read_ar_edge;
int           read_age;
int           read_r_age;

int           aw_idle_edges = 0;
int           w_idle_edges = 0;
int           ar_idle_edges = 0;
int           writes_done = 0;
int           reads_done = 0;
int           read_commit_collisions = 0;

// The register is written at the edge that raised bvalid, the previous one
function automatic void note_write_commit();
    registers_t old_value = registers_at(previous_axi_edge);
    registers_t new_value = write_effect(write_address, write_data, write_strobe, old_value, write_expected_response);
    write_b_seen = 1'b1;
    if (axi_edges != write_both_edge + 2)
        report_error("bvalid not raised at the first axi_clk edge after the address and data handshakes");
    if (write_expected_response == OKAY)
        log_registers(previous_axi_edge, new_value, 1'b1);
endfunction

task automatic axi_sample();
    bit reset_edge = !s_axi_aresetn;
    bit aw_fire = s_axi_awvalid && s_axi_awready === 1'b1;
    bit w_fire = s_axi_wvalid && s_axi_wready === 1'b1;
    bit ar_fire = s_axi_arvalid && s_axi_arready === 1'b1;

    if (previous_axi_reset && axi_edges > 0 &&
        {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid} !== 5'b00000)
        report_error("a valid or ready output high after an AXI reset edge");

    if (reset_edge) begin
        if (write_busy && write_aw_done && write_w_done && !write_b_seen && s_axi_bvalid === 1'b1)
            note_write_commit();
        log_registers(edge_count, REGISTER_DEFAULTS, 1'b0);
        if (write_busy) begin
            write_aborted = 1'b1;
            write_busy = 1'b0;
        end
        if (read_busy) begin
            read_aborted = 1'b1;
            read_busy = 1'b0;
        end
        if (axi_reset_edges_left > 0)
            axi_reset_edges_left--;
        aw_idle_edges = 0;
        w_idle_edges = 0;
        ar_idle_edges = 0;
        return;
    end

    // Write channels
    if (write_busy) begin
        if (write_aw_done && s_axi_awready !== 1'b0)
            report_error("awready high while a write is outstanding");
        if (write_w_done && s_axi_wready !== 1'b0)
            report_error("wready high while a write is outstanding");
        if (s_axi_bvalid === 1'b1) begin
            if (!(write_aw_done && write_w_done)) begin
                report_error("bvalid before both the AW and the W handshake");
            end else if (!write_b_seen) begin
                note_write_commit();
            end
            if (write_b_seen && s_axi_bready) begin
                if (s_axi_bresp !== write_expected_response)
                    report_error($sformatf("bresp %b, expected %b (address %h, data %h, strobe %b)",
                                           s_axi_bresp, write_expected_response, write_address, write_data, write_strobe));
                write_response = s_axi_bresp;
                write_busy = 1'b0;
                writes_done++;
            end
        end else if (write_aw_done && write_w_done && !write_b_seen && axi_edges > write_both_edge + 1) begin
            report_error("bvalid not raised at the first axi_clk edge after the address and data handshakes");
            write_b_seen = 1'b1;
        end
        if (aw_fire)
            write_aw_done = 1'b1;
        if (w_fire)
            write_w_done = 1'b1;
        if ((aw_fire || w_fire) && write_aw_done && write_w_done)
            write_both_edge = axi_edges;
        write_age++;
        if (write_b_seen)
            write_b_age++;
    end else if (s_axi_bvalid !== 1'b0) begin
        report_error("bvalid with no write outstanding");
    end

    // Read channels
    if (read_busy) begin
        if (read_ar_done && s_axi_arready !== 1'b0)
            report_error("arready high while a read is pending");
        if (s_axi_rvalid === 1'b1) begin
            if (!read_ar_done) begin
                report_error("rvalid before the AR handshake");
            end else if (s_axi_rready) begin
                logic [31:0] expected = register_value(read_address, registers_at(read_ar_edge));
                if (s_axi_rdata !== expected)
                    report_error($sformatf("rdata %h at address %h, expected %h", s_axi_rdata, read_address, expected));
                if (write_committed_at(read_ar_edge))
                    read_commit_collisions++;
                read_data = s_axi_rdata;
                read_busy = 1'b0;
                reads_done++;
            end
            read_r_seen = 1'b1;
        end else if (read_ar_done && read_ar_edge == previous_axi_edge) begin
            report_error("rvalid not raised in the cycle after the AR handshake");
        end
        if (ar_fire) begin
            read_ar_done = 1'b1;
            read_ar_edge = edge_count;
        end
        read_age++;
        if (read_r_seen)
            read_r_age++;
    end else if (s_axi_rvalid !== 1'b0) begin
        report_error("rvalid with no read outstanding");
    end

    // Ready when the holding register is empty
    aw_idle_edges = (!write_busy || !write_aw_done) ? aw_idle_edges + 1 : 0;
    w_idle_edges = (!write_busy || !write_w_done) ? w_idle_edges + 1 : 0;
    ar_idle_edges = (!read_busy || !read_ar_done) ? ar_idle_edges + 1 : 0;
    if (aw_idle_edges > 1 && s_axi_awready !== 1'b1)
        report_error("awready low with no write outstanding");
    if (w_idle_edges > 1 && s_axi_wready !== 1'b1)
        report_error("wready low with no write outstanding");
    if (ar_idle_edges > 1 && s_axi_arready !== 1'b1)
        report_error("arready low with no read pending");
endtask

task automatic axi_drive(bit after_reset_edge);
    logic [31:0] idle_word;

    s_axi_aresetn = !(axi_reset_hold || axi_reset_edges_left > 0);

    // Masters keep valid low in reset and raise it only after an edge
    // that saw the reset released.
    if (!s_axi_aresetn || after_reset_edge) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_arvalid = 1'b0;
        s_axi_bready = 1'b0;
        s_axi_rready = 1'b0;
        return;
    end

    s_axi_awvalid = write_busy && !write_aw_done && write_age >= write_aw_delay;
    idle_word = random_word();
    s_axi_awaddr = s_axi_awvalid ? write_address : idle_word[11:0];
    s_axi_wvalid = write_busy && !write_w_done && write_age >= write_w_delay;
    s_axi_wdata = s_axi_wvalid ? write_data : random_word();
    s_axi_wstrb = s_axi_wvalid ? write_strobe : idle_word[15:12];
    s_axi_bready = write_busy ? (write_b_delay == 0 || (write_b_seen && write_b_age >= write_b_delay)) : chance(50);
    s_axi_arvalid = read_busy && !read_ar_done && read_age >= read_ar_delay;
    s_axi_araddr = s_axi_arvalid ? read_address : idle_word[27:16];
    s_axi_rready = read_busy ? (read_r_delay == 0 || (read_r_seen && read_r_age >= read_r_delay)) : chance(50);
endtask

// axi_phase leaves a register that holds its power-up value until rst_n
// has been low at an edge, so edges are counted only from then on.
bit           axi_phase_defined = 1'b0;

always @(posedge clk)
    if (rst_n === 1'b0)
        axi_phase_defined <= 1'b1;

initial begin : axi_master
    bit reset_edge;
    forever begin
        @(posedge clk);
        if (axi_phase_defined && axi_phase === 1'b1) begin
            reset_edge = !s_axi_aresetn;
            axi_sample();
            previous_axi_edge = edge_count;
            previous_axi_reset = reset_edge;
            axi_edges++;
            @(negedge clk);
            axi_drive(reset_edge);
            -> axi_driven;
        end
    end
end

task automatic axi_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe,
                         int aw_delay, int w_delay, int b_delay,
                         output logic [1:0] response, output bit aborted);
    wait (!write_busy);
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_aw_delay = aw_delay;
    write_w_delay = w_delay;
    write_b_delay = b_delay;
    write_aw_done = 1'b0;
    write_w_done = 1'b0;
    write_b_seen = 1'b0;
    write_both_edge = 0;
    write_age = 0;
    write_b_age = 0;
    write_aborted = 1'b0;
    write_response = 2'bxx;
    write_busy = 1'b1;
    wait (!write_busy);
    response = write_response;
    aborted = write_aborted;
endtask

task automatic axi_read(logic [11:0] address, int ar_delay, int r_delay,
                        output logic [31:0] data, output bit aborted);
    wait (!read_busy);
    read_address = address;
    read_ar_delay = ar_delay;
    read_r_delay = r_delay;
    read_ar_done = 1'b0;
    read_r_seen = 1'b0;
    read_age = 0;
    read_r_age = 0;
    read_aborted = 1'b0;
    read_busy = 1'b1;
    wait (!read_busy);
    data = read_data;
    aborted = read_aborted;
endtask

int write_delay_limit = 1;

task automatic write_register(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, logic [1:0] expected);
    logic [1:0] response;
    bit         aborted;
    axi_write(address, data, strobe, int'(random_range(0, write_delay_limit)), int'(random_range(0, write_delay_limit)),
              int'(random_range(0, write_delay_limit)), response, aborted);
    if (aborted)
        report_error($sformatf("write to %h was cut by an AXI reset", address));
    else if (response !== expected)
        report_error($sformatf("write to %h answered %b, expected %b", address, response, expected));
endtask

task automatic read_register(logic [11:0] address, output logic [31:0] data);
    bit aborted;
    axi_read(address, int'(random_range(0, 1)), int'(random_range(0, 1)), data, aborted);
    if (aborted)
        report_error($sformatf("read of %h was cut by an AXI reset", address));
endtask

// ----------------------------------------------------------------------
// Register programming
// ----------------------------------------------------------------------
registers_t programmed = REGISTER_DEFAULTS;

task automatic program_registers(registers_t value);
    if (value.count != programmed.count)
        write_register(ADDRESS_COUNT, {28'd0, value.count}, 4'hF, OKAY);
    if (value.pos_lo != programmed.pos_lo)
        write_register(ADDRESS_POS_LO, value.pos_lo, 4'hF, OKAY);
    if (value.pos_hi != programmed.pos_hi)
        write_register(ADDRESS_POS_HI, value.pos_hi, 4'hF, OKAY);
    programmed = value;
endtask

function automatic registers_t positions_from(longint sx [8], longint sy [8], logic [3:0] count);
    registers_t value;
    value.count = count;
    for (int s = 0; s < 8; s++) begin
        logic [7:0] position = {sy[s][3:0], sx[s][3:0]};
        if (s < 4)
            value.pos_lo[8*s +: 8] = position;
        else
            value.pos_hi[8*(s-4) +: 8] = position;
    end
    return value;
endfunction

function automatic registers_t standard_positions();
    longint sx [8] = '{1, -1, 5, -3, -5, -7, 3, 7};
    longint sy [8] = '{-3, 3, 1, -5, 5, -1, 7, -7};
    return positions_from(sx, sy, 4'd8);
endfunction

function automatic registers_t random_registers();
    registers_t value;
    value.count = 4'(1 << random_range(0, 3));
    value.pos_lo = random_word();
    value.pos_hi = random_word();
    return value;
endfunction

// ----------------------------------------------------------------------
// Resets
// ----------------------------------------------------------------------
task automatic wait_cycles(int cycles);
    repeat (cycles) @(negedge clk);
endtask

task automatic wait_axi_edges(int count);
    repeat (count) @(axi_driven);
endtask

// Both resets from power-up or any state. s_axi_aresetn stays low for the
// minimum number of axi_clk edges after rst_n rises.
task automatic reset_both(int core_cycles);
    @(negedge clk);
    axi_reset_hold = 1'b1;
    s_axi_aresetn = 1'b0;
    rst_n = 1'b0;
    wait_cycles(core_cycles);
    rst_n = 1'b1;
    axi_reset_edges_left = AXI_RESET_EDGES;
    axi_reset_hold = 1'b0;
    wait (s_axi_aresetn);
    programmed = REGISTER_DEFAULTS;
endtask

task automatic reset_core(int core_cycles);
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(core_cycles);
    rst_n = 1'b1;
endtask

// Both resets again from an idle, ready state with a write response
// pending, so that every run sees setup_ready gated by rst_n and bvalid
// cleared by the AXI reset. With test_mode set, test_mode is high for one
// cycle inside the core reset, where axi_clk then follows clk.
task automatic warm_reset(bit with_test_mode);
    logic [1:0] response;
    bit         aborted;
    wait (setup_ready === 1'b1);
    fork
        axi_write(ADDRESS_POS_HI, random_word(), 4'hF, 0, 0, 1000, response, aborted);
        begin
            wait (s_axi_bvalid === 1'b1);
            wait_cycles(int'(random_range(1, 3)));
            if (setup_ready !== 1'b1)
                report_error("setup_ready low before the reset, so its gating by rst_n is not exercised");
            axi_reset_hold = 1'b1;
            s_axi_aresetn = 1'b0;
            rst_n = 1'b0;
            wait_cycles(2);
            test_mode = with_test_mode;
            wait_cycles(1);
            test_mode = 1'b0;
            wait_cycles(CORE_RESET_CYCLES - 3);
            rst_n = 1'b1;
            axi_reset_edges_left = AXI_RESET_EDGES;
            axi_reset_hold = 1'b0;
            wait (s_axi_aresetn);
            programmed = REGISTER_DEFAULTS;
        end
    join
    if (!aborted)
        report_error("a write response held across both resets was not cut");
endtask

// The first transfer after a core reset must be taken in the cycle after
// the second axi_clk edge. Called at the falling edge that releases rst_n.
task automatic expect_ready_after_reset();
    int announced = 0;
    int guard = 0;
    @(posedge clk);
    while (announced < 2 && guard < 20) begin
        @(posedge clk);
        if (axi_phase === 1'b1)
            announced++;
        guard++;
    end
    @(posedge clk);
    if (setup_ready !== 1'b1)
        report_error("setup_ready low in the cycle after the second axi_clk edge after a reset");
    else if (!setup_valid)
        report_error("no transfer was offered in the first ready cycle after a reset");
endtask

// ----------------------------------------------------------------------
// Transfers
// ----------------------------------------------------------------------
function automatic transfer_t with_edge(transfer_t transfer, int e, longint a, longint b, longint c);
    transfer.edge_a[32*e +: 32] = a[31:0];
    transfer.edge_b[32*e +: 32] = b[31:0];
    transfer.edge_c[32*e +: 32] = c[31:0];
    return transfer;
endfunction

function automatic transfer_t blank_transfer();
    transfer_t transfer;
    transfer.edge_a = '0;
    transfer.edge_b = '0;
    transfer.edge_c = '0;
    transfer.triangle_id = 6'(random_range(0, 63));
    transfer.tile_x = 10'(random_range(0, 1023));
    transfer.tile_y = 10'(random_range(0, 1023));
    transfer.vector_offset = -1;
    transfer.probe_latency = 1'b0;
    transfer.serial = -1;
    return transfer;
endfunction

// Edges of a triangle, oriented so that its inside is non-negative
function automatic transfer_t triangle(longint x [3], longint y [3]);
    transfer_t transfer = blank_transfer();
    longint    a [3];
    longint    b [3];
    longint    c [3];
    longint    sign = 1;
    for (int e = 0; e < 3; e++) begin
        int next = (e + 1) % 3;
        a[e] = y[e] - y[next];
        b[e] = x[next] - x[e];
        c[e] = x[e] * y[next] - x[next] * y[e];
    end
    if (a[0] * x[2] + b[0] * y[2] + c[0] < 0)
        sign = -1;
    for (int e = 0; e < 3; e++)
        transfer = with_edge(transfer, e, sign * a[e], sign * b[e], sign * c[e]);
    return transfer;
endfunction

function automatic longint extreme_value();
    case (random_range(0, 5))
        0:       return INT32_MIN;
        1:       return INT32_MIN + 1;
        2:       return -1;
        3:       return 0;
        4:       return 1;
        default: return INT32_MAX;
    endcase
endfunction

function automatic longint random_int32();
    return longint'($signed(random_word()));
endfunction

function automatic transfer_t random_transfer();
    transfer_t transfer = blank_transfer();
    longint    kind = random_range(0, 99);
    if (kind < 45) begin
        longint x [3];
        longint y [3];
        longint low = chance(50) ? 0 : -384;
        longint high = (low == 0) ? 255 : 639;
        for (int v = 0; v < 3; v++) begin
            x[v] = random_range(low, high);
            y[v] = random_range(low, high);
        end
        transfer = triangle(x, y);
    end else if (kind < 55) begin
        for (int e = 0; e < 3; e++)
            transfer = with_edge(transfer, e, random_int32(), random_int32(), random_int32());
    end else if (kind < 65) begin
        for (int e = 0; e < 3; e++)
            transfer = with_edge(transfer, e, random_int32() >>> random_range(8, 31),
                                 random_int32() >>> random_range(8, 31), random_int32());
    end else if (kind < 75) begin
        for (int e = 0; e < 3; e++)
            transfer = with_edge(transfer, e, random_range(-64, 64), random_range(-64, 64), random_range(-20000, 20000));
    end else if (kind < 82) begin
        for (int e = 0; e < 3; e++)
            transfer = with_edge(transfer, e, extreme_value(), extreme_value(), extreme_value());
    end else if (kind < 90) begin
        // One edge through sample positions, the others always covered
        longint x = random_range(0, 255);
        longint y = random_range(0, 255);
        longint a = random_range(-3, 3);
        longint b = random_range(-3, 3);
        transfer = with_edge(transfer, 0, a, b, -(a * x + b * y));
        transfer = with_edge(transfer, 1, 0, 0, 1);
        transfer = with_edge(transfer, 2, 0, 0, 1);
    end else if (kind < 95) begin
        for (int e = 0; e < 3; e++)
            transfer = with_edge(transfer, e, 0, 0, 1);
    end else begin
        transfer = with_edge(transfer, 0, 0, 0, random_range(-1, 0));
    end
    return transfer;
endfunction

// Small triangle near the tile centre: at most four quads in any block
function automatic transfer_t sparse_transfer(registers_t value);
    transfer_t transfer;
    int        counts [4];
    for (int attempt = 0; attempt < 100; attempt++) begin
        longint x [3];
        longint y [3];
        longint centre_x = random_range(104, 152);
        longint centre_y = random_range(104, 152);
        longint radius = random_range(30, 64);
        for (int v = 0; v < 3; v++) begin
            x[v] = centre_x + random_range(-radius, radius);
            y[v] = centre_y + random_range(-radius, radius);
        end
        transfer = triangle(x, y);
        block_quad_counts(transfer, value, counts);
        if (counts[0] <= 4 && counts[1] <= 4 && counts[2] <= 4 && counts[3] <= 4)
            return transfer;
    end
    return with_edge(blank_transfer(), 0, 0, 0, 0);
endfunction

// Every sample of the tile covered
function automatic transfer_t full_transfer();
    transfer_t transfer = blank_transfer();
    for (int e = 0; e < 3; e++)
        transfer = with_edge(transfer, e, random_range(-100, 100), random_range(-100, 100), 32'sh4000_0000);
    return transfer;
endfunction

// Block 0 fully covered, blocks 1 to 3 empty
function automatic transfer_t first_block_transfer();
    transfer_t transfer = blank_transfer();
    transfer = with_edge(transfer, 0, -1, 0, 128);
    transfer = with_edge(transfer, 1, 0, -1, 128);
    transfer = with_edge(transfer, 2, 0, 0, 1);
    return transfer;
endfunction

// At one sample per pixel centre, quads 0 to 4 of block 0 and quad 0 of
// block 1: x + 4y <= 180 in tile sixteenths
function automatic transfer_t light_transfer();
    transfer_t transfer = blank_transfer();
    transfer = with_edge(transfer, 0, -1, -4, 181);
    transfer = with_edge(transfer, 1, 0, 0, 1);
    transfer = with_edge(transfer, 2, 0, 0, 1);
    transfer.tile_x = '0;
    transfer.tile_y = '0;
    return transfer;
endfunction

// At one sample per pixel centre, quads 1, 2, 3, 6, 7 and 11 of block 0 and quads 4 and 8 of block 1
function automatic transfer_t stream_a_transfer();
    transfer_t transfer = blank_transfer();
    transfer = with_edge(transfer, 0, 5, -14, 1891);
    transfer = with_edge(transfer, 1, 7, -7, -308);
    transfer = with_edge(transfer, 2, -13, 1, 1741);
    transfer.tile_x = '0;
    transfer.tile_y = '0;
    return transfer;
endfunction

// At one sample per pixel centre, quads 6 to 14 of block 0, quad 4 of block 1 and quad 0 of block 2
function automatic transfer_t stream_b_transfer();
    transfer_t transfer = blank_transfer();
    transfer = with_edge(transfer, 0, -7, -10, 1580);
    transfer = with_edge(transfer, 1, -16, -9, 4245);
    transfer = with_edge(transfer, 2, 1, 7, -456);
    transfer.tile_x = '0;
    transfer.tile_y = '0;
    return transfer;
endfunction

// Quads 1, 2, 3, 6, 7, 11 and 15 of block 0 and quads 0, 4, 5, 8, 9 and 12
// of block 1 at one sample per pixel centre
function automatic transfer_t stream_c_transfer();
    transfer_t transfer = blank_transfer();
    transfer = with_edge(transfer, 0, 135, -108, -4779);
    transfer = with_edge(transfer, 1, -35, 165, 1650);
    transfer = with_edge(transfer, 2, -100, -57, 21624);
    transfer.tile_x = '0;
    transfer.tile_y = '0;
    return transfer;
endfunction

// Quad 15 of block 0, quads 0, 1, 2, 4, 5, 6, 8, 9, 12 and 13 of block 1,
// quads 3, 7, 10, 11 and 14 of block 2 and quad 0 of block 3 at one sample
// per pixel centre
function automatic transfer_t stream_e_transfer();
    transfer_t transfer = blank_transfer();
    transfer = with_edge(transfer, 0, 410, 135, -63080);
    transfer = with_edge(transfer, 1, -364, -188, 80808);
    transfer = with_edge(transfer, 2, -46, 53, 10212);
    transfer.tile_x = '0;
    transfer.tile_y = '0;
    return transfer;
endfunction

// At eight samples on the pixel centre, every quad of block 0 but 12,
// quads 0, 1, 4, 5, 8 and 12 of block 1 and quads 1, 2, 3, 5, 6 and 10 of
// block 2
function automatic transfer_t stream_f_transfer();
    transfer_t transfer = blank_transfer();
    transfer = with_edge(transfer, 0, 540, -221, 8168);
    transfer = with_edge(transfer, 1, -484, -308, 97944);
    transfer = with_edge(transfer, 2, -56, 529, 167172);
    transfer.tile_x = '0;
    transfer.tile_y = '0;
    return transfer;
endfunction

// At eight samples on the pixel centre, all of block 0, quads 0 to 14 of
// block 1 and quads 0 and 1 of block 2
function automatic transfer_t stream_g1_transfer();
    transfer_t transfer = blank_transfer();
    transfer = with_edge(transfer, 0, -257, 645, 145548);
    transfer = with_edge(transfer, 1, -205, -957, 141114);
    transfer = with_edge(transfer, 2, 462, 312, 91512);
    transfer.tile_x = '0;
    transfer.tile_y = '0;
    return transfer;
endfunction

// At eight samples on the pixel centre, all of block 0, quads 0 to 14 of
// block 1, quad 3 of block 2 and quad 0 of block 3
function automatic transfer_t stream_g2_transfer();
    transfer_t transfer = blank_transfer();
    transfer = with_edge(transfer, 0, 27, 861, 33582);
    transfer = with_edge(transfer, 1, 178, -446, 43848);
    transfer = with_edge(transfer, 2, -205, -415, 87870);
    transfer.tile_x = '0;
    transfer.tile_y = '0;
    return transfer;
endfunction

// Transfers of the alternating streams, at tile (0, 0)
function automatic transfer_t stream_transfer(longint a [3], longint b [3], longint c [3]);
    transfer_t transfer = blank_transfer();
    for (int e = 0; e < 3; e++)
        transfer = with_edge(transfer, e, a[e], b[e], c[e]);
    transfer.tile_x = '0;
    transfer.tile_y = '0;
    return transfer;
endfunction

// Quads 1 to 3, 5 to 7, 9 to 11 and 13 to 15 of block 3 at one sample per
// pixel centre
function automatic transfer_t stream_w12a_transfer();
    longint a [3] = '{3328, -3328, 0};
    longint b [3] = '{0, -3296, 3296};
    longint c [3] = '{-532480, 11923456, -421888};
    return stream_transfer(a, b, c);
endfunction

// Quads 0 to 2, 4 to 6, 8 to 10 and 12 to 14 of block 0 at one sample per
// pixel centre
function automatic transfer_t stream_w12b_transfer();
    longint a [3] = '{-3328, 3328, 0};
    longint b [3] = '{0, 3296, -3296};
    longint c [3] = '{319488, 10227712, 421888};
    return stream_transfer(a, b, c);
endfunction

// All of block 3 at the pixel centre
function automatic transfer_t stream_w16a_transfer();
    longint a [3] = '{3328, -3328, 0};
    longint b [3] = '{0, -3328, 3328};
    longint c [3] = '{-425984, 11927552, -425984};
    return stream_transfer(a, b, c);
endfunction

// All of block 0 at the pixel centre
function automatic transfer_t stream_w16b_transfer();
    longint a [3] = '{-3328, 3328, 0};
    longint b [3] = '{0, 3328, -3328};
    longint c [3] = '{425984, 10223616, 425984};
    return stream_transfer(a, b, c);
endfunction

// All of blocks 2 and 3 at eight samples on the pixel centre
function automatic transfer_t stream_p2a_transfer();
    longint a [3] = '{0, -3328, 3328};
    longint b [3] = '{6656, -3328, -3328};
    longint c [3] = '{-851968, 11927552, 11075584};
    return stream_transfer(a, b, c);
endfunction

// At one sample per pixel centre, all of block 0, quads 0, 1, 2, 4, 5, 8, 9
// and 12 of block 1 and quads 0 to 6, 8, 9 and 12 of block 2
function automatic transfer_t stream_ha_transfer();
    longint a [3] = '{-379, 563, -184};
    longint b [3] = '{-356, 66, 290};
    longint c [3] = '{89882, 17828, 67704};
    return stream_transfer(a, b, c);
endfunction

// Quads 8, 13 and 14 of block 0, quad 3 of block 2 and quad 6 of block 3 at
// one sample per pixel centre
function automatic transfer_t stream_hb_transfer();
    longint a [3] = '{-118, 70, 48};
    longint b [3] = '{271, -190, -81};
    longint c [3] = '{-21474, 18060, 6864};
    return stream_transfer(a, b, c);
endfunction

task automatic send(transfer_t transfer);
    transfer.serial = transfers_sent;
    transfers_sent++;
    send_q.push_back(transfer);
endtask

task automatic send_and_wait(transfer_t transfer);
    int serial = transfers_sent;
    send(transfer);
    wait (last_accepted_serial >= serial);
endtask

task automatic wait_drained(int limit);
    int cycles = 0;
    while (send_q.size() > 0 || setup_valid || pending_q.size() > 0 || expected_q.size() > 0) begin
        @(negedge clk);
        cycles++;
        if (cycles > limit) begin
            report_error($sformatf("traffic did not drain: %0d to send, %0d pending, %0d quads expected",
                                   send_q.size(), pending_q.size(), expected_q.size()));
            send_q.delete();
            return;
        end
    end
endtask

// ----------------------------------------------------------------------
// Run: workload
// ----------------------------------------------------------------------
function automatic int accepted_between(longint first_edge, longint last_edge);
    int count = 0;
    foreach (accept_edges[i])
        if (accept_edges[i] >= first_edge && accept_edges[i] < last_edge)
            count++;
    return count;
endfunction

// Period of a repeated transfer from its 10th acceptance on
task automatic check_stream_period(string name, string figure, transfer_t transfer);
    int longest_period = 0;
    int shortest_period = 1000;
    int first_index = accept_edges.size();

    for (int i = 0; i < 60; i++)
        send(transfer);
    wait_drained(2000);
    for (int i = first_index + 10; i < accept_edges.size(); i++) begin
        int period = int'(accept_edges[i] - accept_edges[i-1]);
        if (period > longest_period)
            longest_period = period;
        if (period < shortest_period)
            shortest_period = period;
    end
    $display("FIGURE %s %0d", figure, longest_period);
    if (longest_period != 4 || shortest_period != 4)
        report_error($sformatf("%s took %0d to %0d cycles per transfer, expected 4",
                               name, shortest_period, longest_period));
endtask

// A stream repeats its pattern of one or two transfers. With Q surviving
// quads in the pattern and P passes, every transfer must take exactly 4P
// cycles when Q <= 16P per transfer of the pattern, and the output must
// carry four quads in every steady cycle when the stream is heavier.
task automatic check_stream(string name, string figure, transfer_t pattern [$], registers_t value,
                            logic [15:0] listed [$]);
    int     quads [$];
    int     total = 0;
    int     passes;
    int     first_index;
    int     longest_period = 0;
    int     shortest_period = 1000;
    longint period_sum = 0;
    int     periods = 0;
    longint window_start;
    longint first_count;
    int     quad_rate;
    string  load;

    program_registers(value);
    passes = passes_of(programmed);

    // Survivors against the listed ones
    if (listed.size() != 4 * pattern.size())
        report_error($sformatf("%s: %0d survivor masks listed for %0d transfers", name, listed.size(), pattern.size()));
    foreach (pattern[t]) begin
        string label = (pattern.size() == 1) ? name : $sformatf("%s transfer %c", name, 8'("a" + t));
        int    count = 0;
        for (int block = 0; block < 4; block++) begin
            logic [15:0] found = '0;
            for (int q = 0; q < 16; q++)
                found[q] = quad_mask(pattern[t], value, block, q % 4, q / 4) != 0;
            if (found != listed[4*t + block])
                report_error($sformatf("%s: block %0d survivors %h, listed %h", label, block, found, listed[4*t + block]));
            count += $countones(listed[4*t + block]);
        end
        quads.push_back(count);
        total += count;
    end
    load = (pattern.size() == 1) ? $sformatf("%0d quads", total)
                                 : $sformatf("%0d quads in %0d transfers", total, pattern.size());

    first_index = transfers_accepted;
    if (total <= 16 * passes * pattern.size()) begin
        for (int i = 0; i < 60; i++)
            send(pattern[i % pattern.size()]);
        wait_drained(3000);
        for (int i = first_index + 10; i < accept_edges.size(); i++) begin
            int period = int'(accept_edges[i] - accept_edges[i-1]);
            if (period > longest_period)
                longest_period = period;
            if (period < shortest_period)
                shortest_period = period;
            period_sum += period;
            periods++;
        end
        $display("FIGURE %s_period_cycles %0d", figure, longest_period);
        if (longest_period != 4 * passes || shortest_period != 4 * passes)
            report_error($sformatf("%s (%s, %0d passes) took %0d to %0d cycles per transfer (mean %0.2f), expected %0d",
                                   name, load, passes, shortest_period, longest_period,
                                   real'(period_sum) / real'((periods > 0) ? periods : 1), 4 * passes));
    end else begin
        // Enough transfers to keep the output busy for about 600 cycles
        for (int i = 0; i < 2400 / total + 20; i++)
            foreach (pattern[t])
                send(pattern[t]);
        wait (transfers_accepted > first_index);
        window_start = accept_edges[first_index] + 100;
        wait (edge_count == window_start);
        @(negedge clk);
        first_count = quads_delivered;
        wait (edge_count == window_start + 400);
        @(negedge clk);
        quad_rate = int'((quads_delivered - first_count) * 100 / (4 * 400));
        $display("FIGURE %s_quad_rate_pct %0d", figure, quad_rate);
        if (quad_rate != 100)
            report_error($sformatf("%s (%s, %0d passes): %0d quads in 400 steady cycles, expected 1600",
                                   name, load, passes, quads_delivered - first_count));
        wait_drained(4000);
    end

    // Quads of every transfer
    for (int i = first_index; i < accept_edges.size(); i++)
        if (quads_of_transfer[accept_edges[i]] != quads[(i - first_index) % pattern.size()])
            report_error($sformatf("%s: transfer of edge %0d delivered %0d quads, expected %0d",
                                   name, accept_edges[i], quads_of_transfer[accept_edges[i]],
                                   quads[(i - first_index) % pattern.size()]));
endtask

task automatic run_workload();
    longint window_start;
    longint first_count;
    int     blocks;
    int     quad_rate;
    int     longest_period = 0;
    int     shortest_period = 1000;
    int     first_index;
    int     passes;

    reset_both(CORE_RESET_CYCLES);
    program_registers(standard_positions());
    passes = passes_of(programmed);

    // Sparse blocks, quad_ready high
    quad_ready_percent = 100;
    for (int i = 0; i < 130; i++) begin
        transfer_t transfer = sparse_transfer(programmed);
        transfer.probe_latency = 1'b1;
        send(transfer);
    end
    wait (transfers_accepted > 0);
    window_start = accept_edges[accept_edges.size() - 1] + 40;
    wait (edge_count > window_start + 400);
    blocks = 4 * accepted_between(window_start, window_start + 400);
    $display("FIGURE block_rate_pct %0d", blocks * 100 / 400);
    if (blocks != 400 / passes)
        report_error($sformatf("%0d blocks accepted in 400 steady cycles, expected %0d", blocks, 400 / passes));
    wait_drained(2000);
    $display("FIGURE max_block_latency %0d", max_latency);
    if (max_latency < 0 || max_latency > LATENCY_LIMIT)
        report_error($sformatf("block latency %0d, limit %0d", max_latency, LATENCY_LIMIT));

    // Fully covered blocks
    for (int i = 0; i < 40; i++)
        send(full_transfer());
    first_index = transfers_accepted;
    wait (transfers_accepted > first_index);
    window_start = edge_count + 60;
    wait (edge_count == window_start);
    @(negedge clk);
    first_count = quads_delivered;
    wait (edge_count == window_start + 400);
    @(negedge clk);
    quad_rate = int'((quads_delivered - first_count) * 100 / (4 * 400));
    $display("FIGURE quad_rate_pct %0d", quad_rate);
    if (quad_rate != 100)
        report_error($sformatf("%0d quads in 400 steady cycles, expected 1600", quads_delivered - first_count));
    wait_drained(3000);

    // One full block and three empty ones per transfer
    first_index = accept_edges.size();
    for (int i = 0; i < 50; i++)
        send(first_block_transfer());
    wait_drained(2000);
    for (int i = first_index + 10; i < accept_edges.size(); i++) begin
        int period = int'(accept_edges[i] - accept_edges[i-1]);
        if (period > longest_period)
            longest_period = period;
        if (period < shortest_period)
            shortest_period = period;
    end
    $display("FIGURE mixed_period_cycles %0d", longest_period);
    if (longest_period != 4 * passes || shortest_period != 4 * passes)
        report_error($sformatf("mixed stream took %0d to %0d cycles per transfer, expected %0d",
                               shortest_period, longest_period, 4 * passes));

    // Six quads per transfer at the reset sample count, one pass at any lanes
    program_registers(REGISTER_DEFAULTS);
    longest_period = 0;
    shortest_period = 1000;
    first_index = accept_edges.size();
    for (int i = 0; i < 60; i++)
        send(light_transfer());
    wait_drained(2000);
    for (int i = first_index + 10; i < accept_edges.size(); i++) begin
        int period = int'(accept_edges[i] - accept_edges[i-1]);
        if (period > longest_period)
            longest_period = period;
        if (period < shortest_period)
            shortest_period = period;
    end
    $display("FIGURE light_period_cycles %0d", longest_period);
    if (longest_period != 4 || shortest_period != 4)
        report_error($sformatf("light stream took %0d to %0d cycles per transfer, expected 4",
                               shortest_period, longest_period));

    // Stream A, eight quads per transfer
    program_registers(REGISTER_DEFAULTS);
    check_stream_period("stream A", "stream_a_period_cycles", stream_a_transfer());

    // Stream B, eleven quads per transfer
    program_registers(REGISTER_DEFAULTS);
    check_stream_period("stream B", "stream_b_period_cycles", stream_b_transfer());

    // Streams C to G2, survivors per block as 16-bit masks of q
    check_stream("stream C", "stream_c", '{stream_c_transfer()}, REGISTER_DEFAULTS,
                 '{16'h88CE, 16'h1331, 16'h0000, 16'h0000});
    check_stream("stream E", "stream_e", '{stream_e_transfer()}, REGISTER_DEFAULTS,
                 '{16'h8000, 16'h3377, 16'h4C88, 16'h0001});
    check_stream("stream F", "stream_f", '{stream_f_transfer()}, CENTRED_EIGHT,
                 '{16'hEFFF, 16'h1133, 16'h046E, 16'h0000});
    check_stream("stream G1", "stream_g1", '{stream_g1_transfer()}, CENTRED_EIGHT,
                 '{16'hFFFF, 16'h7FFF, 16'h0003, 16'h0000});
    check_stream("stream G2", "stream_g2", '{stream_g2_transfer()}, CENTRED_EIGHT,
                 '{16'hFFFF, 16'h7FFF, 16'h0008, 16'h0001});

    // Two transfers in turn, survivors of a, then of b
    check_stream("stream W12", "stream_w12", '{stream_w12a_transfer(), stream_w12b_transfer()}, REGISTER_DEFAULTS,
                 '{16'h0000, 16'h0000, 16'h0000, 16'hEEEE, 16'h7777, 16'h0000, 16'h0000, 16'h0000});
    check_stream("stream W16", "stream_w16", '{stream_w16a_transfer(), stream_w16b_transfer()}, REGISTER_DEFAULTS,
                 '{16'h0000, 16'h0000, 16'h0000, 16'hFFFF, 16'hFFFF, 16'h0000, 16'h0000, 16'h0000});
    check_stream("stream P2", "stream_p2", '{stream_p2a_transfer(), stream_w16b_transfer()}, CENTRED_EIGHT,
                 '{16'h0000, 16'h0000, 16'hFFFF, 16'hFFFF, 16'hFFFF, 16'h0000, 16'h0000, 16'h0000});
    check_stream("stream H", "stream_h", '{stream_ha_transfer(), stream_hb_transfer()}, REGISTER_DEFAULTS,
                 '{16'hFFFF, 16'h1337, 16'h137F, 16'h0000, 16'h6100, 16'h0000, 16'h0008, 16'h0040});
endtask

// ----------------------------------------------------------------------
// Run: random traffic
// ----------------------------------------------------------------------
task automatic run_random();
    reset_both(CORE_RESET_CYCLES + int'(random_range(0, 3)));
    program_registers(random_registers());
    for (int phase = 0; phase < 8; phase++) begin
        quad_ready_percent = int'(random_range(20, 100));
        quad_ready_hold = (phase % 2 == 0) ? 1 : int'(random_range(2, 24));
        setup_gap_percent = int'(random_range(0, 60));
        for (int i = 0; i < 40; i++)
            send(random_transfer());

        // New positions while the earlier transfers are in flight
        wait (send_q.size() < 20);
        program_registers(random_registers());
        wait (send_q.size() == 0);
    end
    quad_ready_percent = 70;
    quad_ready_hold = 1;
    wait_drained(5000);
endtask

// ----------------------------------------------------------------------
// Run: core reset alone
// ----------------------------------------------------------------------
task automatic run_reset_core();
    logic [31:0] data;

    reset_both(CORE_RESET_CYCLES);
    program_registers(random_registers());
    for (int round = 0; round < 8; round++) begin
        quad_ready_percent = (round == 3) ? 0 : int'(random_range(30, 100));
        setup_gap_percent = 0;
        for (int i = 0; i < 40; i++)
            send(random_transfer());
        wait_cycles(int'(random_range(20, 120)));
        reset_core(CORE_RESET_CYCLES);
        if (send_q.size() == 0)
            send(random_transfer());
        expect_ready_after_reset();
        quad_ready_percent = 80;
        wait_drained(5000);
    end

    // Register values survive a core reset
    read_register(ADDRESS_COUNT, data);
    read_register(ADDRESS_POS_LO, data);
    read_register(ADDRESS_POS_HI, data);
endtask

// ----------------------------------------------------------------------
// Run: AXI reset alone
// ----------------------------------------------------------------------
task automatic axi_reset_alone();
    axi_reset_edges_left = AXI_RESET_EDGES;
    axi_reset_hold = 1'b0;
    wait (!s_axi_aresetn);
    wait (s_axi_aresetn);
    programmed = REGISTER_DEFAULTS;
endtask

task automatic run_reset_axi();
    logic [1:0]  response;
    logic [31:0] data;
    bit          aborted;

    reset_both(CORE_RESET_CYCLES);
    program_registers(random_registers());
    quad_ready_percent = 80;
    setup_gap_percent = 0;

    // Reset in each cycle of a write, then a read, with traffic running
    for (int kind = 0; kind < 2; kind++)
        for (int offset = 0; offset < 6; offset++) begin
            for (int i = 0; i < 12; i++)
                send(random_transfer());
            wait_axi_edges(1);
            fork
                if (kind == 0)
                    axi_write(ADDRESS_POS_LO, random_word(), 4'hF, offset % 2, (offset + 1) % 2, 1, response, aborted);
                else
                    axi_read(ADDRESS_POS_HI, offset % 2, 1, data, aborted);
                begin
                    wait_axi_edges(offset);
                    axi_reset_alone();
                end
            join

            // First access after the reset ends
            if (offset % 2 == 0) begin
                read_register(ADDRESS_COUNT, data);
                if (data !== 32'd1)
                    report_error($sformatf("SAMPLE_COUNT %h after an AXI reset, expected 1", data));
            end else begin
                write_register(ADDRESS_COUNT, 32'd8, 4'hF, OKAY);
                programmed.count = 4'd8;
            end
            read_register(ADDRESS_ID, data);
            read_register(ADDRESS_POS_LO, data);
            read_register(ADDRESS_POS_HI, data);
            program_registers(random_registers());
            wait (send_q.size() == 0);
        end
    wait_drained(5000);
endtask

// ----------------------------------------------------------------------
// Run: both resets
// ----------------------------------------------------------------------
task automatic run_reset_both();
    logic [1:0]  response;
    logic [31:0] data;
    bit          aborted;
    logic [31:0] written;

    reset_both(CORE_RESET_CYCLES);

    // Joint resets from a busy state: the AXI reset falls before, with or
    // after rst_n, and ends two axi_clk edges after rst_n rises.
    for (int round = 0; round < 6; round++) begin
        program_registers(random_registers());
        quad_ready_percent = int'(random_range(0, 100));
        setup_gap_percent = 0;
        for (int i = 0; i < 30; i++)
            send(random_transfer());
        wait_cycles(int'(random_range(10, 80)));
        fork
            if (round % 2 == 0)
                axi_write(ADDRESS_POS_LO, random_word(), 4'hF, 0, 0, 3, response, aborted);
            else
                axi_read(ADDRESS_POS_HI, 0, 3, data, aborted);
            begin
                wait_axi_edges(1);
                wait_cycles(round % 2);
                case (round % 3)
                    0: begin
                        axi_reset_hold = 1'b1;
                        wait (!s_axi_aresetn);
                        reset_both(CORE_RESET_CYCLES);
                    end
                    1: reset_both(CORE_RESET_CYCLES);
                    default: begin
                        @(negedge clk);
                        rst_n = 1'b0;
                        wait_cycles(2);
                        axi_reset_hold = 1'b1;
                        s_axi_aresetn = 1'b0;
                        wait_cycles(CORE_RESET_CYCLES - 2);
                        rst_n = 1'b1;
                        axi_reset_edges_left = AXI_RESET_EDGES;
                        axi_reset_hold = 1'b0;
                        wait (s_axi_aresetn);
                        programmed = REGISTER_DEFAULTS;
                    end
                endcase
            end
        join

        // The first transfers after it use the default count and positions
        quad_ready_percent = 90;
        wait_drained(5000);
        read_register(ADDRESS_COUNT, data);
        if (data !== 32'd1)
            report_error($sformatf("SAMPLE_COUNT %h after both resets, expected 1", data));
    end

    // Core reset alone in each core cycle of an AXI write and read: every
    // announced axi_clk edge must occur, so no write is lost and no read
    // answered twice.
    program_registers(random_registers());
    quad_ready_percent = 90;
    for (int kind = 0; kind < 3; kind++)
        for (int offset = 0; offset < 12; offset++) begin
            written = random_word();
            for (int i = 0; i < 6; i++)
                send(random_transfer());
            wait_axi_edges(1);
            fork
                case (kind)
                    0:       axi_write(ADDRESS_POS_LO, written, 4'hF, 0, 0, 1, response, aborted);
                    1:       axi_write(ADDRESS_POS_LO, written, 4'hF, 0, 1, 0, response, aborted);
                    default: axi_read(ADDRESS_POS_LO, 0, 1, data, aborted);
                endcase
                begin
                    wait_cycles(offset);
                    reset_core(CORE_RESET_CYCLES);
                end
            join
            if (aborted)
                report_error("an AXI transaction was cut by a core reset");
            if (kind < 2) begin
                programmed.pos_lo = written;
                read_register(ADDRESS_POS_LO, data);
                if (data !== written)
                    report_error($sformatf("write of %h lost across a core reset, read %h", written, data));
            end
            wait_drained(3000);
        end
endtask

// ----------------------------------------------------------------------
// Run: AXI register map and collisions
// ----------------------------------------------------------------------
int commit_round_limit = 32;

task automatic run_axi();
    logic [11:0] reserved [7] = '{12'h010, 12'h014, 12'h01C, 12'h100, 12'h7FC, 12'h800, 12'hFFC};
    logic [1:0]  response;
    logic [31:0] data;
    logic [31:0] value;
    bit          aborted;
    int          aimed_rounds;

    reset_both(CORE_RESET_CYCLES);

    // Identification and reset values
    read_register(ADDRESS_ID, data);
    if (data !== ID_VALUE)
        report_error($sformatf("ID %h, expected %h", data, ID_VALUE));
    read_register(ADDRESS_COUNT, data);
    read_register(ADDRESS_POS_LO, data);
    read_register(ADDRESS_POS_HI, data);
    write_register(ADDRESS_ID, 32'hFFFF_FFFF, 4'hF, OKAY);
    read_register(ADDRESS_ID, data);

    // Every SAMPLE_COUNT value, with and without byte 0
    for (int count = 0; count < 16; count++) begin
        logic [1:0] expected = (count inside {1, 2, 4, 8}) ? OKAY : SLVERR;
        write_register(ADDRESS_COUNT, 32'hFFFF_FFF0 | count, 4'hF, expected);
        read_register(ADDRESS_COUNT, data);
        write_register(ADDRESS_COUNT, 32'hFFFF_FFF0 | count, 4'hE, OKAY);
        read_register(ADDRESS_COUNT, data);
    end

    // Byte strobes and the ignored address bits
    for (int strobe = 0; strobe < 16; strobe++) begin
        write_register(ADDRESS_POS_LO | 12'(strobe % 4), random_word(), 4'(strobe), OKAY);
        read_register(ADDRESS_POS_LO, data);
        write_register(ADDRESS_POS_HI, random_word(), 4'(strobe), OKAY);
        read_register(ADDRESS_POS_HI | 12'(strobe % 4), data);
    end

    // Reserved addresses
    foreach (reserved[i]) begin
        write_register(reserved[i], random_word(), 4'hF, OKAY);
        read_register(reserved[i], data);
    end

    // Channel orders and slow response acceptance
    for (int order = 0; order < 9; order++) begin
        value = random_word();
        axi_write(ADDRESS_POS_HI, value, 4'hF, order / 3, order % 3, order % 4, response, aborted);
        axi_read(ADDRESS_POS_HI, order % 2, order % 4, data, aborted);
    end

    // A write and a read of one register meet: the AR handshake lands
    // before, on and after the edge that commits the write
    for (int delay = 0; delay < 15; delay++) begin
        value = random_word();
        wait_axi_edges(1);
        fork
            axi_write(ADDRESS_POS_LO, value, 4'hF, delay / 5, 0, 0, response, aborted);
            axi_read(ADDRESS_POS_LO, delay % 5, 0, data, aborted);
        join
        fork
            axi_write(ADDRESS_COUNT, 32'(1 << (delay % 4)), 4'hF, 0, delay / 5, 0, response, aborted);
            axi_read(ADDRESS_COUNT, delay % 5, 0, data, aborted);
        join
    end
    if (read_commit_collisions == 0)
        report_error("no read met a write commit on the same edge");
    programmed.pos_lo = value;
    read_register(ADDRESS_COUNT, data);
    programmed.count = data[3:0];
    read_register(ADDRESS_POS_HI, data);
    programmed.pos_hi = data;

    // Position writes while transfers are in flight
    quad_ready_percent = 100;
    setup_gap_percent = 15;
    for (int i = 0; i < 24; i++) begin
        for (int j = 0; j < 3; j++)
            send(random_transfer());
        program_registers(random_registers());
    end
    wait_drained(4000);

    // Light transfers hold at most 16 quads, so they are taken every 4P
    // cycles. Round r starts them r mod 8 cycles after an axi_clk edge and
    // a SAMPLE_POS_LO write 8 cycles after it, so the commit edge sweeps
    // every phase of the period. The rounds go on until transfers have been
    // taken on a commit edge and on the edge after one.
    setup_gap_percent = 0;
    aimed_rounds = 0;
    while (commit_edge_acceptances == 0 || after_commit_acceptances == 0) begin
        if (aimed_rounds >= commit_round_limit) begin
            report_error($sformatf("transfers met a commit edge %0d times and the edge after %0d times in %0d aimed rounds",
                                   commit_edge_acceptances, after_commit_acceptances, aimed_rounds));
            break;
        end
        value = random_word();
        wait_axi_edges(1);
        fork
            begin
                wait_cycles(aimed_rounds % 8);
                for (int i = 0; i < 12; i++)
                    send(light_transfer());
            end
            begin
                wait_cycles(8);
                axi_write(ADDRESS_POS_LO, value, 4'hF, 0, 0, 0, response, aborted);
            end
        join
        if (aborted || response !== OKAY)
            report_error($sformatf("aimed write to SAMPLE_POS_LO answered %b", response));
        programmed.pos_lo = value;
        wait_drained(2000);
        aimed_rounds++;
    end
    $display("FIGURE aimed_commit_rounds %0d", aimed_rounds);

    // Output held with the buffer full, then released
    program_registers(standard_positions());
    setup_gap_percent = 0;
    quad_ready_percent = 0;
    for (int i = 0; i < 12; i++)
        send(full_transfer());
    wait_cycles(150);
    begin
        int taken = transfers_accepted;
        wait_cycles(50);
        if (transfers_accepted != taken)
            report_error("transfers accepted while the output was blocked for 150 cycles");
    end
    quad_ready_percent = 100;
    wait_drained(3000);
endtask

// ----------------------------------------------------------------------
// Run: compaction buffer windows and admission
// ----------------------------------------------------------------------
// The directed shapes below are half-planes whose bounds keep every sample
// of a quad on one side, so their survivor sets hold for any sample
// positions and count.
function automatic transfer_t with_side(transfer_t transfer, int e, int side, longint bound);
    case (side)
        0:       return with_edge(transfer, e, 1, 0, -bound);         // x >= bound
        1:       return with_edge(transfer, e, -1, 0, bound + 1);     // x <= bound
        2:       return with_edge(transfer, e, 0, 1, -bound);         // y >= bound
        default: return with_edge(transfer, e, 0, -1, bound + 1);     // y <= bound
    endcase
endfunction

function automatic transfer_t open_edges(transfer_t transfer);
    for (int e = 0; e < 3; e++)
        transfer = with_edge(transfer, e, 0, 0, 1);
    return transfer;
endfunction

// Rows 2 and 3 of blocks 2 and 3: eight survivors each, all in slots 8 to 15
function automatic transfer_t lower_rows_transfer();
    return with_side(open_edges(blank_transfer()), 0, 2, 192);
endfunction

// Column 0 of block 0: quads 0 and 4 in slots 0 to 7, quads 8 and 12 in slots 8 to 15
function automatic transfer_t first_column_transfer();
    transfer_t transfer = with_side(open_edges(blank_transfer()), 0, 1, 31);
    return with_side(transfer, 1, 3, 127);
endfunction

// Quads 0 and 1 of block 0
function automatic transfer_t first_quads_transfer();
    transfer_t transfer = with_side(open_edges(blank_transfer()), 0, 1, 62);
    return with_side(transfer, 1, 3, 30);
endfunction

// Columns 1 to 3 and rows 1 to 3 of block 3: nine survivors, the last in slot 15
function automatic transfer_t corner_block_transfer(longint bound);
    transfer_t transfer = with_side(open_edges(blank_transfer()), 0, 0, bound);
    return with_side(transfer, 1, 2, bound);
endfunction

// Quad 14 of block 0, and quad 13 as well when left is 32
function automatic transfer_t bottom_quads_transfer(longint left);
    transfer_t transfer = with_side(open_edges(blank_transfer()), 0, 0, left);
    transfer = with_side(transfer, 1, 2, 96);
    return with_edge(transfer, 2, -1, -1, 191);
endfunction

// Column 2 of block 0: quad 2 in slots 0 to 5, quads 6 and 10 in slots 6 to 13, quad 14
function automatic transfer_t column_quads_transfer();
    transfer_t transfer = with_side(open_edges(blank_transfer()), 0, 0, 64);
    transfer = with_side(transfer, 1, 1, 95);
    return with_side(transfer, 2, 3, 127);
endfunction

// Three sides of a random rectangle: from one quad to whole rows or columns
function automatic transfer_t rectangle_transfer();
    transfer_t transfer = open_edges(blank_transfer());
    int        open_side = int'(random_range(0, 3));
    int        e = 0;
    longint    low_x = 32 * random_range(0, 7) + random_range(-8, 8);
    longint    low_y = 32 * random_range(0, 7) + random_range(-8, 8);
    longint    high_x = low_x + 32 * random_range(0, 4) + random_range(0, 31);
    longint    high_y = low_y + 32 * random_range(0, 4) + random_range(0, 31);
    longint    bound [4] = '{low_x, high_x, low_y, high_y};
    for (int side = 0; side < 4; side++)
        if (side != open_side) begin
            transfer = with_side(transfer, e, side, bound[side]);
            e++;
        end
    return transfer;
endfunction

task automatic check_periods(int first_index, string stream);
    for (int i = first_index + 1; i < accept_edges.size(); i++) begin
        longint expected = 4 * passes_of(registers_at(accept_edges[i-1]));
        if (accept_edges[i] - accept_edges[i-1] != expected)
            report_error($sformatf("%s: transfer %0d taken %0d cycles after the one before, expected %0d",
                                   stream, i - first_index, accept_edges[i] - accept_edges[i-1], expected));
    end
endtask

// Fully covered transfers back to back, then none. The last block is
// refused and waits in the skid with no block behind it. Block 0's first
// quads are seen 14 + P cycles after the handshake (written at 13 + P, then
// the output register), and such a stream is heavier than the output, which
// must then carry four quads in every cycle, so the last of the 64 quads of
// each transfer is seen no later than 13 + P + 16 x transfers.
task automatic check_refused_last_block(string figure, int transfers);
    int     first_index;
    int     passes;
    longint handshake;
    longint bound;

    quad_ready_percent = 100;
    quad_ready_hold = 1;
    setup_gap_percent = 0;
    program_registers(standard_positions());
    passes = passes_of(programmed);
    wait_drained(3000);
    wait_cycles(20);

    first_index = transfers_accepted;
    for (int i = 0; i < transfers; i++)
        send(full_transfer());
    wait (transfers_accepted == first_index + transfers);
    handshake = accept_edges[first_index];
    bound = longint'(13 + passes + 16 * transfers);

    // Idle with the output free
    wait_cycles(100);
    $display("FIGURE %s %0d", figure, last_quad_edge - handshake);
    if (expected_q.size() != 0 || pending_q.size() != 0)
        report_error($sformatf("%s: %0d quads of %0d full transfers still missing after 100 idle cycles",
                               figure, expected_q.size(), transfers));
    else if (last_quad_edge - handshake > bound)
        report_error($sformatf("%s: last quad seen %0d cycles after the handshake, bound %0d",
                               figure, last_quad_edge - handshake, bound));
    for (int i = first_index; i < accept_edges.size(); i++)
        if (quads_of_transfer[accept_edges[i]] != 64)
            report_error($sformatf("%s: full transfer of edge %0d delivered %0d quads",
                                   figure, accept_edges[i], quads_of_transfer[accept_edges[i]]));

    // Nothing more with quad_ready toggling
    quad_ready_percent = 50;
    repeat (100) begin
        @(posedge clk);
        if (quad_valid !== 4'b0000)
            report_error($sformatf("%s: quad_valid %b with nothing left to send", figure, quad_valid));
    end
    quad_ready_percent = 100;
endtask

task automatic run_packing();
    int         first_index;
    registers_t value;

    reset_both(CORE_RESET_CYCLES);
    program_registers(random_registers());
    quad_ready_percent = 100;
    quad_ready_hold = 1;
    setup_gap_percent = 0;

    // A block offered while the head block takes its last four quads and
    // a next block with an empty lower half waits behind it is admitted in
    // that cycle, so this stream never stalls.
    first_index = accept_edges.size();
    for (int i = 0; i < 12; i++) begin
        send(lower_rows_transfer());
        send(first_quads_transfer());
    end
    wait_drained(2000);
    check_periods(first_index, "lower rows and first quads");

    // The head block's slot 15 beside the next block's slots 13 and 14,
    // with the output free and then held
    for (int i = 0; i < 8; i++) begin
        if (i >= 4)
            send(full_transfer());
        send(corner_block_transfer((i % 2 == 0) ? 160 : 224));
        send(bottom_quads_transfer((i / 2 % 2 == 0) ? 64 : 32));
        if (i >= 4) begin
            quad_ready_percent = 0;
            wait_cycles(int'(random_range(8, 30)));
            quad_ready_percent = 100;
        end
        wait_drained(2000);
    end

    // The head block's slot 15 beside a next block whose slot 14 is its
    // fifth survivor in the window, counted as one survivor in slots 0 to 5
    // and two in slots 6 to 13. Slot 14 must wait for the next beat.
    for (int i = 0; i < 4; i++) begin
        quad_ready_percent = (i < 2) ? 100 : 40;
        quad_ready_hold = (i < 2) ? 1 : int'(random_range(2, 4));
        send(corner_block_transfer(160));
        send(column_quads_transfer());
        wait_drained(2000);
    end

    // Rectangles of 1 to 16 quads per block behind random backpressure
    for (int phase = 0; phase < 6; phase++) begin
        quad_ready_percent = (phase == 0) ? 100 : int'(random_range(25, 90));
        quad_ready_hold = (phase % 2 == 0) ? 1 : int'(random_range(2, 12));
        for (int i = 0; i < 40; i++)
            send(rectangle_transfer());
        wait (send_q.size() == 0);
        program_registers(random_registers());
    end
    quad_ready_percent = 100;
    quad_ready_hold = 1;
    wait_drained(4000);

    // As the lower rows stream above, but the offered block has survivors
    // in both halves. Slots 8 to 15 of the next block are all that stay
    // held, so 16 slots are free and it is admitted without a stall. The
    // sample count keeps one pass at any lanes.
    value = random_registers();
    value.count = 4'(1 << random_range(0, 2));
    program_registers(value);
    first_index = accept_edges.size();
    for (int i = 0; i < 12; i++) begin
        send(lower_rows_transfer());
        send(first_column_transfer());
    end
    wait_drained(2000);
    check_periods(first_index, "lower rows and first column");

    // A consumer that waits for quad_valid must still get every quad,
    // because an empty output register loads whatever quad_ready is.
    quad_ready_waits = 1'b1;
    for (int phase = 0; phase < 2; phase++) begin
        quad_ready_percent = (phase == 0) ? 100 : int'(random_range(30, 90));
        for (int i = 0; i < 30; i++)
            send(rectangle_transfer());
        wait_drained(3000);
        if (expected_q.size() != 0)
            report_error("quads held back from a consumer that waits for quad_valid");
    end
    quad_ready_waits = 1'b0;
    quad_ready_percent = 100;

    // Refused last block, alone and after a stream
    check_refused_last_block("refused_single_last_quad_cycles", 1);
    check_refused_last_block("refused_stream_last_quad_cycles", 3);
endtask

// ----------------------------------------------------------------------
// Run: extreme coefficients, ties and vectors
// ----------------------------------------------------------------------
task automatic run_extreme();
    longint corner [6] = '{INT32_MIN, INT32_MIN + 1, -1, 0, 1, INT32_MAX};
    longint sx [8];
    longint sy [8];

    reset_both(CORE_RESET_CYCLES);
    quad_ready_percent = 90;
    for (int count_index = 0; count_index < 4; count_index++) begin
        logic [3:0] count = 4'(1 << count_index);

        // Extreme sample positions
        for (int s = 0; s < 8; s++) begin
            sx[s] = ((s + count_index) % 2 == 0) ? -8 : 7;
            sy[s] = ((s / 2 + count_index) % 2 == 0) ? -8 : 7;
        end
        program_registers(positions_from(sx, sy, count));

        // Coefficients at the 32-bit limits
        for (int i = 0; i < 24; i++) begin
            transfer_t transfer = blank_transfer();
            for (int e = 0; e < 3; e++)
                transfer = with_edge(transfer, e, corner[random_range(0, 5)], corner[random_range(0, 5)],
                                     corner[random_range(0, 5)]);
            send(transfer);
        end

        // Degenerate edges in every slot
        for (int e = 0; e < 3; e++)
            for (int c = -1; c <= 1; c++) begin
                transfer_t transfer = blank_transfer();
                for (int other = 0; other < 3; other++)
                    transfer = with_edge(transfer, other, 0, 0, 1);
                send(with_edge(transfer, e, 0, 0, c));
            end

        // Edges through sample positions: left and top keep them
        for (int s = 0; s < 8; s++) begin
            sx[s] = random_range(-8, 7);
            sy[s] = random_range(-8, 7);
        end
        program_registers(positions_from(sx, sy, count));
        for (int i = 0; i < 16; i++) begin
            transfer_t transfer = blank_transfer();
            longint    x = 8 + 16 * random_range(0, 15) + sx[random_range(0, int'(count) - 1)];
            longint    y = 8 + 16 * random_range(0, 15) + sy[random_range(0, int'(count) - 1)];
            longint    sign = (i / 4 % 2 == 0) ? 1 : -1;
            longint    a = random_range(-5, 5);
            longint    b = random_range(-5, 5);
            if (i % 4 == 0) begin
                a = 0;
                b = sign;
            end else if (i % 4 == 1) begin
                a = sign;
                b = 0;
            end else if (a == 0 && b == 0) begin
                a = sign;
            end
            transfer = with_edge(transfer, 0, a, b, -(a * x + b * y));
            transfer = with_edge(transfer, 1, 0, 0, 1);
            transfer = with_edge(transfer, 2, 0, 0, 1);
            send(transfer);
        end
        wait (send_q.size() == 0 && !setup_valid);
    end
    wait_drained(4000);
    if (tie_samples_kept == 0 || tie_samples_dropped == 0)
        report_error($sformatf("edge samples kept %0d times and dropped %0d times", tie_samples_kept, tie_samples_dropped));

    run_vector_file("tests/cases/model_extreme.hex");
endtask

task automatic run_vector_file(string path);
    int offset = 0;
    int count = 0;
    for (int i = 0; i < VECTOR_WORDS; i++)
        vector_words[i] = 32'hFFFF_FFFF;
    $readmemh(path, vector_words);
    quad_ready_percent = 90;
    forever begin
        transfer_t  transfer = blank_transfer();
        registers_t value;
        int         quads;
        if (offset + 16 > VECTOR_WORDS) begin
            report_error($sformatf("%s has no terminator", path));
            break;
        end
        if (vector_words[offset] == 32'd0) begin
            for (int i = 1; i < 16; i++)
                if (vector_words[offset+i] != 32'd0)
                    report_error($sformatf("%s: malformed terminator at word %0d", path, offset));
            break;
        end
        if (!(vector_words[offset] inside {32'd1, 32'd2, 32'd4, 32'd8}) || vector_words[offset+15] > 32'd64) begin
            report_error($sformatf("%s: missing or malformed record at word %0d", path, offset));
            break;
        end
        value = '{count: vector_words[offset][3:0], pos_lo: vector_words[offset+1], pos_hi: vector_words[offset+2]};
        transfer.edge_a = {vector_words[offset+5], vector_words[offset+4], vector_words[offset+3]};
        transfer.edge_b = {vector_words[offset+8], vector_words[offset+7], vector_words[offset+6]};
        transfer.edge_c = {vector_words[offset+11], vector_words[offset+10], vector_words[offset+9]};
        transfer.triangle_id = vector_words[offset+12][5:0];
        transfer.tile_x = vector_words[offset+13][9:0];
        transfer.tile_y = vector_words[offset+14][9:0];
        transfer.vector_offset = offset;
        quads = int'(vector_words[offset+15]);
        program_registers(value);
        send_and_wait(transfer);
        offset += 16 + 2 * quads;
        count++;
    end
    wait_drained(4000);
    if (count == 0)
        report_error($sformatf("no vectors read from %s", path));
    $display("%s: %0d transfers", path, count);
endtask

task automatic run_vectors();
    reset_both(CORE_RESET_CYCLES);
    run_vector_file("tests/cases/model_random.hex");
endtask

// ----------------------------------------------------------------------
// Run: two passes
// ----------------------------------------------------------------------
int back_to_back_pairs = 0;
int moved_low_pairs = 0;
int moved_high_pairs = 0;
int pass_change_pairs = 0;

// Transfers taken in the first cycle that the one before allows, and
// which of them changed positions or passes
task automatic count_back_to_back(int first_index);
    for (int i = first_index + 1; i < accept_edges.size(); i++) begin
        registers_t earlier = registers_at(accept_edges[i-1]);
        registers_t later = registers_at(accept_edges[i]);
        longint     hold = 4 * passes_of(earlier);
        longint     period = accept_edges[i] - accept_edges[i-1];
        if (period < hold)
            report_error($sformatf("transfer taken %0d cycles after one that holds the register for %0d", period, hold));
        if (period == hold) begin
            back_to_back_pairs++;
            if (later.pos_lo != earlier.pos_lo)
                moved_low_pairs++;
            if (later.pos_hi != earlier.pos_hi)
                moved_high_pairs++;
            if (passes_of(later) != passes_of(earlier))
                pass_change_pairs++;
        end
    end
endtask

// New positions, and with counts set every other write a new sample
// count, for as long as transfers are offered
task automatic rewrite_registers(bit with_counts);
    while (send_q.size() > 0 || setup_valid) begin
        registers_t value = programmed;
        if (with_counts && value.count == 4'd8)
            value.count = 4'(1 << random_range(0, 2));
        else if (with_counts)
            value.count = 4'd8;
        if (chance(50))
            value.pos_lo = random_word();
        else
            value.pos_hi = random_word();
        program_registers(value);
    end
endtask

task automatic run_two_pass();
    int first_index;

    if (SAMPLE_LANES >= 8)
        report_error($sformatf("two_pass needs fewer than eight lanes, the build has %0d", SAMPLE_LANES));
    reset_both(CORE_RESET_CYCLES);
    quad_ready_hold = 1;
    setup_gap_percent = 0;

    // Model vectors, each moving one position register, written with no
    // wait states so that most transfers follow the one before directly
    first_index = accept_edges.size();
    write_delay_limit = 0;
    run_vector_file("tests/cases/model_two_pass.hex");
    write_delay_limit = 1;
    count_back_to_back(first_index);
    $display("FIGURE vector_back_to_back_pairs %0d", back_to_back_pairs);

    // Positions, then sample counts, rewritten under a stream of transfers,
    // free and then behind random backpressure
    program_registers(standard_positions());
    for (int phase = 0; phase < 4; phase++) begin
        first_index = accept_edges.size();
        quad_ready_percent = (phase % 2 == 0) ? 100 : int'(random_range(30, 90));
        quad_ready_hold = (phase % 2 == 0) ? 1 : int'(random_range(2, 12));
        for (int i = 0; i < 40; i++)
            send(random_transfer());
        rewrite_registers(phase >= 2);
        wait_drained(4000);
        count_back_to_back(first_index);
    end

    $display("FIGURE back_to_back_pairs %0d", back_to_back_pairs);
    $display("FIGURE back_to_back_moved_low %0d", moved_low_pairs);
    $display("FIGURE back_to_back_moved_high %0d", moved_high_pairs);
    $display("FIGURE back_to_back_pass_changes %0d", pass_change_pairs);
    if (moved_low_pairs < TWO_PASS_MOVES || moved_high_pairs < TWO_PASS_MOVES || pass_change_pairs < TWO_PASS_MOVES)
        report_error($sformatf("back-to-back transfers moved samples 0 to 3 %0d times, 4 to 7 %0d times and changed passes %0d times, fewer than %0d",
                               moved_low_pairs, moved_high_pairs, pass_change_pairs, TWO_PASS_MOVES));
endtask

// ----------------------------------------------------------------------
// Run selection and verdict
// ----------------------------------------------------------------------
string   test_name = "workload";
longint  seed = 1;

initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("commit_rounds=%d", commit_round_limit));
    random_state = random_state ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);
    void'(random64());

    reset_both(CORE_RESET_CYCLES);
    warm_reset(test_name == "reset_both");

    case (test_name)
        "workload":   run_workload();
        "random":     run_random();
        "reset_core": run_reset_core();
        "reset_axi":  run_reset_axi();
        "reset_both": run_reset_both();
        "axi":        run_axi();
        "extreme":    run_extreme();
        "packing":    run_packing();
        "two_pass":   run_two_pass();
        "vectors":    run_vectors();
        default:      report_error($sformatf("unknown test %s", test_name));
    endcase

    // Nothing more may come out
    quad_ready_percent = 100;
    wait_cycles(40);
    if (expected_q.size() != 0 || pending_q.size() != 0)
        report_error($sformatf("%0d quads never came out", expected_q.size()));

    $display("run %s seed %0d: %0d transfers, %0d quads checked, %0d writes, %0d reads, %0d cycles",
             test_name, seed, transfers_accepted, quads_delivered, writes_done, reads_done, edge_count);
    $display("reads on a write commit edge %0d, transfers on a commit edge %0d and the edge after %0d",
             read_commit_collisions, commit_edge_acceptances, after_commit_acceptances);
    if (errors == 0 && port_errors == 0)
        $display("BENCH PASS");
    else
        $display("BENCH FAIL (%0d errors, %0d port rule errors)", errors, port_errors);
    $finish;
end

// ----------------------------------------------------------------------
// Watchdog
// ----------------------------------------------------------------------
initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("ERROR watchdog expired in run %s", test_name);
    $display("BENCH FAIL");
    $finish;
end

endmodule
