// ----------------------------------------------------------------------
// mauke_tile_tb.sv
// Self-checking testbench of the fine-raster tile
// ----------------------------------------------------------------------
`timescale 1ns/1ps

module mauke_tile_tb;

// ----------------------------------------------------------------------
// Sizes and run lengths
// ----------------------------------------------------------------------
localparam int LANES           = 8;              // the tile's default SAMPLE_LANES
localparam int MASK_BITS       = 4 * LANES;
localparam int INCREMENT_BITS  = 111 * LANES;
localparam int RUN_CYCLES      = 4000;
localparam int ERROR_PRINTS    = 20;

localparam longint INT32_MIN   = -64'sd2147483648;
localparam longint INT32_MAX   = 64'sd2147483647;

// One quad's worth of input, kept as the definition it was derived from
typedef struct packed {
    logic [95:0]  edge_a;
    logic [95:0]  edge_b;
    logic [125:0] adjusted_c;
    logic [63:0]  positions;                     // byte s = {sy_s, sx_s}
    logic [15:0]  origin_x;                      // pixel 0 centre, sixteenths
    logic [15:0]  origin_y;
} source_t;

// The northbound bus as driven, for stimulus that is not derived from a source
typedef struct packed {
    logic [125:0]              base;
    logic [95:0]               edge_a;
    logic [95:0]               edge_b;
    logic [INCREMENT_BITS-1:0] increment;
} bus_t;

// ----------------------------------------------------------------------
// Ports and device under test
// ----------------------------------------------------------------------
logic                        clk = 1'b0;
logic                        rst_n = 1'b0;
logic                        stall = 1'b0;
logic                        test_mode = 1'b0;
logic                        scan_en = 1'b0;
logic [1:0]                  scan_in = 2'b00;
// scan_out is not checked. It is tied low in RTL, and in gate simulation
// it carries the scan chains, whose contents the testbench does not model.
wire  [1:0]                  scan_out;
logic                        northbound_in_valid = 1'b0;
logic [125:0]                northbound_in_base = '0;
logic [95:0]                 northbound_in_edge_a = '0;
logic [95:0]                 northbound_in_edge_b = '0;
logic [INCREMENT_BITS-1:0]   northbound_in_increment = '0;
wire                         northbound_out_valid;
wire  [125:0]                northbound_out_base;
wire  [95:0]                 northbound_out_edge_a;
wire  [95:0]                 northbound_out_edge_b;
wire  [INCREMENT_BITS-1:0]   northbound_out_increment;
logic [3*MASK_BITS-1:0]      southbound_in_mask = '0;
wire  [4*MASK_BITS-1:0]      southbound_out_mask;

mauke_tile dut (
    .clk                      (clk),
    .rst_n                    (rst_n),
    .stall                    (stall),
    .test_mode                (test_mode),
    .scan_en                  (scan_en),
    .scan_in                  (scan_in),
    .scan_out                 (scan_out),
    .northbound_in_valid      (northbound_in_valid),
    .northbound_in_base       (northbound_in_base),
    .northbound_in_edge_a     (northbound_in_edge_a),
    .northbound_in_edge_b     (northbound_in_edge_b),
    .northbound_in_increment  (northbound_in_increment),
    .northbound_out_valid     (northbound_out_valid),
    .northbound_out_base      (northbound_out_base),
    .northbound_out_edge_a    (northbound_out_edge_a),
    .northbound_out_edge_b    (northbound_out_edge_b),
    .northbound_out_increment (northbound_out_increment),
    .southbound_in_mask       (southbound_in_mask),
    .southbound_out_mask      (southbound_out_mask)
);

// ----------------------------------------------------------------------
// Clock
// ----------------------------------------------------------------------
real period_ns = 0.8888;

initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
end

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

function automatic bit chance(int percent);
    return random_range(0, 99) < percent;
endfunction

// ----------------------------------------------------------------------
// Reference arithmetic from the definition
// ----------------------------------------------------------------------
function automatic longint field_a(source_t source, int edge_index);
    return longint'($signed(source.edge_a[32*edge_index +: 32]));
endfunction

function automatic longint field_b(source_t source, int edge_index);
    return longint'($signed(source.edge_b[32*edge_index +: 32]));
endfunction

function automatic longint field_c(source_t source, int edge_index);
    return longint'($signed(source.adjusted_c[42*edge_index +: 42]));
endfunction

function automatic longint offset_x(source_t source, int sample);
    return longint'($signed(source.positions[8*sample +: 4]));
endfunction

function automatic longint offset_y(source_t source, int sample);
    return longint'($signed(source.positions[8*sample+4 +: 4]));
endfunction

function automatic logic [125:0] column_base(source_t source);
    logic [125:0] base;
    for (int e = 0; e < 3; e++) begin
        longint value = field_a(source, e) * longint'(source.origin_x)
                      + field_b(source, e) * longint'(source.origin_y)
                      + field_c(source, e);
        base[42*e +: 42] = value[41:0];
    end
    return base;
endfunction

function automatic logic [INCREMENT_BITS-1:0] sample_increments(source_t source);
    logic [INCREMENT_BITS-1:0] increments;
    for (int e = 0; e < 3; e++)
        for (int s = 0; s < LANES; s++) begin
            longint value = field_a(source, e) * offset_x(source, s)
                          + field_b(source, e) * offset_y(source, s);
            increments[37*(LANES*e+s) +: 37] = value[36:0];
        end
    return increments;
endfunction

function automatic logic [125:0] row_step(logic [125:0] base, logic [95:0] edge_b);
    logic [125:0] stepped;
    for (int e = 0; e < 3; e++) begin
        logic [41:0] b_wide = {{10{edge_b[32*e+31]}}, edge_b[32*e +: 32]};
        stepped[42*e +: 42] = base[42*e +: 42] + (b_wide << 5);
    end
    return stepped;
endfunction

int tie_samples_covered;
int tie_samples_uncovered;

// Mask bit LANES*p + s, from E = A*(x + sx) + B*(y + sy) + C'
function automatic logic [MASK_BITS-1:0] own_mask(source_t source);
    logic [MASK_BITS-1:0] mask = '0;
    for (int p = 0; p < 4; p++)
        for (int s = 0; s < LANES; s++) begin
            bit covered = 1'b1;
            bit tie = 1'b0;
            for (int e = 0; e < 3; e++) begin
                longint x = longint'(source.origin_x) + 16 * (p & 1) + offset_x(source, s);
                longint y = longint'(source.origin_y) + 16 * (p >> 1) + offset_y(source, s);
                longint value = field_a(source, e) * x + field_b(source, e) * y + field_c(source, e);
                if (value < 0)
                    covered = 1'b0;
                if ((value == 0 || value == -1) && (field_a(source, e) != 0 || field_b(source, e) != 0))
                    tie = 1'b1;
            end
            mask[LANES*p + s] = covered;
            if (tie && covered)
                tie_samples_covered++;
            if (tie && !covered)
                tie_samples_uncovered++;
        end
    return mask;
endfunction

function automatic longint bus_field(logic [125:0] word, int index, int width);
    logic [63:0] value = 64'(word >> (width * index));
    return longint'(value << (64 - width)) >>> (64 - width);
endfunction

function automatic longint bus_increment(logic [INCREMENT_BITS-1:0] increments, int edge_index, int sample);
    logic [36:0] value = increments[37*(LANES*edge_index+sample) +: 37];
    return longint'($signed(value));
endfunction

// Edge value of one pixel and sample as the bus carries it: E_p + inc
function automatic longint bus_value(bus_t bus, int edge_index, int pixel, int sample);
    return bus_field(bus.base, edge_index, 42)
         + 16 * (pixel & 1) * longint'($signed(bus.edge_a[32*edge_index +: 32]))
         + 16 * (pixel >> 1) * longint'($signed(bus.edge_b[32*edge_index +: 32]))
         + bus_increment(bus.increment, edge_index, sample);
endfunction

// Sign tests decided by a sum of -1, 0 or +1 that the mask shows, because
// the other two edges pass
int boundary_passed [3][LANES][4];
int boundary_failed [3][LANES][4];

function automatic logic [MASK_BITS-1:0] bus_mask(bus_t bus, bit record);
    logic [MASK_BITS-1:0] mask = '0;
    for (int p = 0; p < 4; p++)
        for (int s = 0; s < LANES; s++) begin
            longint value [3];
            for (int e = 0; e < 3; e++) begin
                value[e] = bus_value(bus, e, p, s);
                if (value[e] >= (64'sd1 << 41) || value[e] < -(64'sd1 << 41))
                    report_error($sformatf("testbench: edge %0d sum %0d does not fit in 42 bits", e, value[e]));
            end
            mask[LANES*p + s] = value[0] >= 0 && value[1] >= 0 && value[2] >= 0;
            for (int e = 0; e < 3; e++)
                if (record && value[(e + 1) % 3] >= 0 && value[(e + 2) % 3] >= 0) begin
                    if (value[e] == 0 || value[e] == 1)
                        boundary_passed[e][s][p]++;
                    else if (value[e] == -1)
                        boundary_failed[e][s][p]++;
                end
        end
    return mask;
endfunction

// ----------------------------------------------------------------------
// Stimulus sources
// ----------------------------------------------------------------------
function automatic longint extreme_value();
    case (random_range(0, 5))
        0: return INT32_MIN;
        1: return INT32_MIN + 1;
        2: return -1;
        3: return 0;
        4: return 1;
        default: return INT32_MAX;
    endcase
endfunction

function automatic longint random_int32();
    return longint'($signed(random64()) >>> 32);
endfunction

function automatic source_t random_source(bit extreme);
    source_t source;
    int      kind;
    bit      single_edge;
    longint  a;
    longint  b;
    longint  c;

    // Quad position inside the tile (block, column, row)
    source.origin_x = 16'(128 * random_range(0, 1) + 32 * random_range(0, 3) + 8);
    source.origin_y = 16'(128 * random_range(0, 1) + 32 * random_range(0, 3) + 8);

    // Sample positions, all extreme in some sources
    for (int s = 0; s < 8; s++) begin
        longint sx = (extreme && chance(60)) ? (chance(50) ? -8 : 7) : random_range(-8, 7);
        longint sy = (extreme && chance(60)) ? (chance(50) ? -8 : 7) : random_range(-8, 7);
        source.positions[8*s +: 8] = {sy[3:0], sx[3:0]};
    end

    // Often only edge 0 decides, so masks are not mostly empty
    single_edge = chance(50);

    for (int e = 0; e < 3; e++) begin
        kind = extreme ? int'(random_range(0, 9)) : int'(random_range(0, 10));
        if (single_edge && e > 0) begin
            a = 0;
            b = 0;
            c = 1;
        end else if (kind <= 3) begin
            a = extreme_value();
            b = extreme_value();
            c = extreme_value();
        end else if (kind <= 5) begin
            a = random_int32();
            b = random_int32();
            c = random_int32();
        end else if (kind == 6) begin
            a = random_int32() >>> random_range(0, 31);
            b = random_int32() >>> random_range(0, 31);
            c = random_int32();
        end else if (kind <= 8) begin
            // Line through one sample of this quad, so E is zero there
            longint sample = random_range(0, 7);
            longint pixel = random_range(0, 3);
            longint x = longint'(source.origin_x) + 16 * (pixel & 1) + offset_x(source, int'(sample));
            longint y = longint'(source.origin_y) + 16 * (pixel >> 1) + offset_y(source, int'(sample));
            a = random_range(-3, 3);
            b = random_range(-3, 3);
            c = -(a * x + b * y);
        end else if (kind == 9) begin
            a = 0;
            b = 0;
            c = random_range(-1, 1);
        end else begin
            a = random_range(-64, 64);
            b = random_range(-64, 64);
            c = random_range(-20000, 20000);
        end
        source.edge_a[32*e +: 32] = a[31:0];
        source.edge_b[32*e +: 32] = b[31:0];

        // Top-left rule: keep C on left and top edges, lower it elsewhere
        if (!(a > 0 || (a == 0 && b > 0)))
            c = c - 1;
        source.adjusted_c[42*e +: 42] = c[41:0];
    end
    return source;
endfunction

// ----------------------------------------------------------------------
// Carry stimulus
// ----------------------------------------------------------------------
// Sums near zero at every scale, split into large operands of opposite
// sign, so that long carry and borrow runs reach every group boundary of
// the 42-bit sign test. Any sum that fits in 42 bits is a legal tile input.
function automatic longint random_bits(int bits);
    return longint'(random64()) >>> (63 - bits);
endfunction

function automatic longint boundary_target(int scale);
    case (random_range(0, 9))
        0, 1, 2: return random_range(-1, 1);
        3:       return (longint'(1) << scale) + random_range(-1, 1);
        4:       return -(longint'(1) << scale) + random_range(-1, 1);
        default: return random_bits(scale);
    endcase
endfunction

function automatic bus_t carry_bus(int rotation);
    bus_t    bus;
    int      test_edge = int'(random_range(0, 2));
    longint  base;
    longint  a;
    longint  b;
    longint  increment;
    int      scale;

    for (int e = 0; e < 3; e++) begin
        bit directed = (e == test_edge) || chance(25);
        scale = int'(random_range(0, 41));

        // Operands
        if (!directed) begin
            // Always non-negative, so the tested edge decides the mask
            base = random_range(64'sd1 << 39, (64'sd1 << 40) - 1);
            a = random_int32();
            b = random_int32();
        end else if (scale <= 33) begin
            base = random_bits(int'(random_range(0, 34)));
            a = random_bits(int'(random_range(0, 29)));
            b = random_bits(int'(random_range(0, 29)));
        end else begin
            base = random_bits(scale - 1);
            a = random_int32() >>> random_range(0, 31);
            b = random_int32() >>> random_range(0, 31);
        end
        bus.base[42*e +: 42] = base[41:0];
        bus.edge_a[32*e +: 32] = a[31:0];
        bus.edge_b[32*e +: 32] = b[31:0];

        // One pixel per lane gets the target sum, rotating over the cycles
        for (int s = 0; s < LANES; s++) begin
            int pixel = (s + rotation) % 4;
            if (directed && scale <= 33)
                increment = boundary_target(scale) - (base + 16 * (pixel & 1) * a + 16 * (pixel >> 1) * b);
            else
                increment = random_bits(int'(random_range(0, 35)));
            bus.increment[37*(LANES*e+s) +: 37] = increment[36:0];
        end
    end
    return bus;
endfunction

// ----------------------------------------------------------------------
// Reference state of the tile
// ----------------------------------------------------------------------
bit                     reset_known = 1'b0;
logic                   reset_model;
bit                     valid_known = 1'b0;
logic                   valid_model;
bit                     data_known = 1'b0;
bus_t                   data_model;
source_t                data_source;
bit                     data_direct;
bit                     south_known = 1'b0;
logic [4*MASK_BITS-1:0] south_model;
bus_t                   driven_bus;
source_t                driven_source;
bit                     driven_direct;

int errors;
int checked_cycles;
int held_cycles;
int loaded_cycles;
int covered_bits;
int uncovered_bits;

function automatic void report_error(string message);
    errors++;
    if (errors <= ERROR_PRINTS)
        $display("ERROR %0t ns: %s", $realtime, message);
endfunction

// Outputs are compared with the model before every edge, then the model
// takes the edge. Nothing is compared until reset has made it known.
always @(posedge clk) begin
    logic [125:0]          expected_base;
    logic [MASK_BITS-1:0]  mask;
    bit                    enable_valid;
    bit                    enable_data;
    bit                    enable_south;

    // Compare
    if (valid_known && northbound_out_valid !== valid_model)
        report_error($sformatf("northbound_out_valid %b, expected %b", northbound_out_valid, valid_model));
    if (data_known) begin
        expected_base = row_step(data_model.base, data_model.edge_b);
        if (northbound_out_edge_a !== data_model.edge_a)
            report_error($sformatf("northbound_out_edge_a %h, expected %h", northbound_out_edge_a, data_model.edge_a));
        if (northbound_out_edge_b !== data_model.edge_b)
            report_error($sformatf("northbound_out_edge_b %h, expected %h", northbound_out_edge_b, data_model.edge_b));
        if (northbound_out_increment !== data_model.increment)
            report_error("northbound_out_increment differs from the input register");
        if (northbound_out_base !== expected_base)
            report_error($sformatf("northbound_out_base %h, expected %h (row step)", northbound_out_base, expected_base));
    end
    if (south_known && southbound_out_mask !== south_model)
        report_error($sformatf("southbound_out_mask %h, expected %h", southbound_out_mask, south_model));
    if (valid_known && data_known && south_known)
        checked_cycles++;

    // Advance the model
    enable_valid = !stall || !reset_model;
    enable_data  = (!stall && northbound_in_valid) || !reset_model;
    enable_south = !stall || !reset_model;
    if (reset_known) begin
        if (!reset_model) begin
            valid_model <= 1'b0;
            valid_known <= 1'b1;
        end else if (enable_valid) begin
            valid_model <= northbound_in_valid;
        end
        if (enable_south) begin
            if (data_direct) begin
                mask = bus_mask(data_model, 1'b1);
            end else begin
                mask = own_mask(data_source);
                if (data_known && bus_mask(data_model, 1'b0) != mask)
                    report_error("testbench: bus sums and the edge definition disagree");
            end
            south_model <= {southbound_in_mask, mask};
            south_known <= data_known;
            foreach (mask[i]) begin
                if (mask[i])
                    covered_bits++;
                else
                    uncovered_bits++;
            end
        end
        if (enable_data) begin
            data_model <= driven_bus;
            data_source <= driven_source;
            data_direct <= driven_direct;
            data_known <= 1'b1;
            loaded_cycles++;
        end else if (reset_model && northbound_in_valid) begin
            held_cycles++;
        end
    end
    reset_model <= rst_n;
    reset_known <= 1'b1;
end

// ----------------------------------------------------------------------
// Stimulus
// ----------------------------------------------------------------------
task automatic drive_inputs(bit extreme, bit direct, int rotation, int valid_percent, int stall_percent);
    driven_source = random_source(extreme);
    driven_direct = direct;
    if (direct) begin
        driven_bus = carry_bus(rotation);
    end else begin
        driven_bus.base = column_base(driven_source);
        driven_bus.edge_a = driven_source.edge_a;
        driven_bus.edge_b = driven_source.edge_b;
        driven_bus.increment = sample_increments(driven_source);
    end
    northbound_in_valid = chance(valid_percent);
    northbound_in_edge_a = driven_bus.edge_a;
    northbound_in_edge_b = driven_bus.edge_b;
    northbound_in_base = driven_bus.base;
    northbound_in_increment = driven_bus.increment;
    for (int j = 0; j < 3 * MASK_BITS; j += 32) begin
        longint unsigned word = random64();
        southbound_in_mask[j +: 32] = word[31:0];
    end
    stall = chance(stall_percent);
endtask

// ----------------------------------------------------------------------
// Run
// ----------------------------------------------------------------------
string   test_name = "random";
longint  seed = 1;
bit      extreme;
bit      carry;

initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = random_state ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);
    void'(random64());
    if (test_name != "random" && test_name != "extreme" && test_name != "carry") begin
        $display("ERROR unknown test %s", test_name);
        $display("BENCH FAIL");
        $finish;
    end
    extreme = (test_name == "extreme");
    carry = (test_name == "carry");

    // Reset with stall high, so forced enables are seen to load
    rst_n = 1'b0;
    repeat (4) begin
        @(negedge clk);
        drive_inputs(extreme, carry, 0, 50, 100);
    end

    for (int cycle = 0; cycle < RUN_CYCLES; cycle++) begin
        @(negedge clk);
        if (cycle % 400 < 300) begin
            drive_inputs(extreme, carry && chance(85), cycle, 60, 30);
        end else begin
            // Stall bursts with valid data on the input
            drive_inputs(extreme, carry && chance(85), cycle, 80, 85);
        end
        rst_n = !(cycle % 700 >= 350 && cycle % 700 < 350 + int'(cycle / 700) % 3 + 1);
    end
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    @(posedge clk);

    // Stimulus sanity
    if (checked_cycles < RUN_CYCLES / 2)
        report_error($sformatf("only %0d cycles were compared", checked_cycles));
    if (covered_bits == 0 || uncovered_bits == 0)
        report_error("the masks never showed both covered and uncovered samples");
    if (!carry && (tie_samples_covered == 0 || tie_samples_uncovered == 0))
        report_error("no sample on an edge was seen both kept and dropped");
    if (carry)
        for (int e = 0; e < 3; e++)
            for (int s = 0; s < LANES; s++)
                for (int p = 0; p < 4; p++)
                    if (boundary_passed[e][s][p] == 0 || boundary_failed[e][s][p] == 0)
                        report_error($sformatf("edge %0d lane %0d pixel %0d: sums of 0 or 1 seen %0d times, of -1 %0d times",
                                               e, s, p, boundary_passed[e][s][p], boundary_failed[e][s][p]));
    if (held_cycles == 0)
        report_error("no valid input was held off by stall");

    $display("tile run %s seed %0d: %0d cycles compared, %0d loads, %0d valid inputs held by stall",
             test_name, seed, checked_cycles, loaded_cycles, held_cycles);
    $display("mask bits %0d covered, %0d uncovered; edge samples %0d kept, %0d dropped",
             covered_bits, uncovered_bits, tie_samples_covered, tie_samples_uncovered);
    if (carry) begin
        int fewest;
        fewest = boundary_passed[0][0][0];
        foreach (boundary_passed[e, s, p]) begin
            if (boundary_passed[e][s][p] < fewest)
                fewest = boundary_passed[e][s][p];
            if (boundary_failed[e][s][p] < fewest)
                fewest = boundary_failed[e][s][p];
        end
        $display("sign tests decided by a sum of -1, 0 or 1: at least %0d of each kind per edge, lane and pixel", fewest);
    end
    if (errors == 0)
        $display("BENCH PASS");
    else
        $display("BENCH FAIL (%0d errors)", errors);
    $finish;
end

// ----------------------------------------------------------------------
// Watchdog
// ----------------------------------------------------------------------
initial begin
    repeat (RUN_CYCLES + 1000) @(posedge clk);
    $display("ERROR watchdog expired");
    $display("BENCH FAIL");
    $finish;
end

endmodule
