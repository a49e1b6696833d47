#!/usr/bin/env python3
# ----------------------------------------------------------------------
# scan_shift.py
# Scan chain trace and shift simulation of a netlist
# ----------------------------------------------------------------------
import argparse
import glob
import gzip
import json
import os
import re
import shutil
import subprocess
import sys
import time

KIT_GROUPS = ("AO", "OA", "SIMPLE", "INVBUF", "SEQ")
KIT_VTS    = ("RVT", "LVT", "SLVT")
SHIFT_NS   = 10


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------
# Cell functions are the same at every corner, so the TT views are read
def kit_liberty_files(flow_home):
    library = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM")
    files = []
    for group in KIT_GROUPS:
        for vt in KIT_VTS:
            found = sorted(glob.glob(os.path.join(library, f"asap7sc7p5t_{group}_{vt}_TT_nldm_*.lib*")))
            if len(found) != 1:
                raise CheckError(f"expected one TT Liberty file for {group} {vt} in {library}, found {len(found)}")
            files.append(found[0])
    return files


def read_liberty(files):
    cells = {}
    cell = None
    pin = None
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        for match in re.finditer(r'\b(cell|pin|ff|latch|statetable)\s*\(([^)]*)\)\s*\{'
                                 r'|\b(direction|function|next_state|clocked_on|clock_gating_integrated_cell)\s*:\s*("[^"]*"|[^;\s]+)\s*;',
                                 text):
            group, argument, attribute, value = match.groups()
            value = value.strip('"') if value else value
            if group == "cell":
                cell = {"pins": {}, "functions": {}, "ff": None, "latch": False, "clock_gate": False}
                cells[argument.strip().strip('"')] = cell
                pin = None
            elif cell is None:
                continue
            elif group == "pin":
                pin = argument.strip().strip('"')
            elif group == "ff":
                cell["ff"] = {"states": [name.strip() for name in argument.split(",")]}
                pin = None
            elif group in ("latch", "statetable"):
                cell["latch"] = True
                pin = None
            elif attribute == "direction" and pin is not None:
                cell["pins"][pin] = value
            elif attribute == "function" and pin is not None:
                cell["functions"][pin] = value
            elif attribute in ("next_state", "clocked_on") and cell["ff"] is not None:
                cell["ff"][attribute] = value
            elif attribute == "clock_gating_integrated_cell":
                cell["clock_gate"] = True
    if not cells:
        raise CheckError("no cells read from Liberty")
    return cells


def evaluate(expression, values):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*&+|^]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def factor():
        token = take()
        if token == "!":
            value = not factor()
        elif token == "(":
            value = disjunction()
            if take() != ")":
                raise CheckError(f"unbalanced Liberty function {expression}")
        elif token in ("0", "1"):
            value = token == "1"
        elif token in values:
            value = values[token]
        else:
            raise CheckError(f"unknown name {token} in Liberty function {expression}")
        while peek() == "'":
            take()
            value = not value
        return value

    def exclusive():
        value = factor()
        while peek() == "^":
            take()
            value = value != factor()
        return value

    def conjunction():
        value = exclusive()
        while peek() not in (None, ")", "+", "|"):
            if peek() in ("*", "&"):
                take()
            value = exclusive() and value
        return value

    def disjunction():
        value = conjunction()
        while peek() in ("+", "|"):
            take()
            value = conjunction() or value
        return value

    result = disjunction()
    if position != len(tokens):
        raise CheckError(f"unparsed Liberty function {expression}")
    return result


def classify(name, cell):
    inputs  = [pin for pin, direction in cell["pins"].items() if direction == "input"]
    outputs = [pin for pin, direction in cell["pins"].items() if direction == "output"]
    if cell["ff"] is not None and "SI" in inputs:
        ff = cell["ff"]
        shifted = {}
        for bit in (False, True):
            states = set()
            for data in (False, True):
                values = {pin: False for pin in inputs}
                values.update({"SE": True, "SI": bit, "D": data})
                state = evaluate(ff["next_state"], values)
                states.add(state)
            if len(states) != 1:
                raise CheckError(f"{name}: next state depends on D with SE high")
            state = states.pop()
            values = {ff["states"][0]: state}
            if len(ff["states"]) > 1:
                values[ff["states"][1]] = not state
            shifted[bit] = {pin: evaluate(cell["functions"][pin], values) for pin in outputs}
        inversion = {}
        for pin in outputs:
            if shifted[False][pin] == shifted[True][pin]:
                raise CheckError(f"{name}: output {pin} does not follow SI")
            inversion[pin] = int(shifted[True][pin] is False)
        return {"kind": "scan_flop", "outputs": inversion}
    if cell["ff"] is not None or cell["latch"] or cell["clock_gate"]:
        return {"kind": "sequential"}
    if len(inputs) == 1 and len(outputs) == 1 and outputs[0] in cell["functions"]:
        low  = evaluate(cell["functions"][outputs[0]], {inputs[0]: False})
        high = evaluate(cell["functions"][outputs[0]], {inputs[0]: True})
        if low != high:
            return {"kind": "buffer", "input": inputs[0], "output": outputs[0], "inversion": int(low)}
    return {"kind": "logic"}


# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)|(\d+)|(\S)")


class Module:
    def __init__(self, name):
        self.name   = name
        self.ports  = []
        self.ranges = {}
        self.kinds  = {}
        self.instances = []
        self.aliases   = []


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = []
    for match in TOKEN.finditer(text):
        escaped, identifier, sized, number, symbol = match.groups()
        if escaped is not None:
            tokens.append(("id", escaped))
        elif identifier is not None:
            tokens.append(("id", identifier))
        elif sized is not None:
            tokens.append(("const", sized))
        elif number is not None:
            tokens.append(("num", number))
        else:
            tokens.append(("sym", symbol))
    return tokens


def parse_netlist(path, modules):
    with open(path) as stream:
        tokens = tokenize(stream.read())
    position = 0

    def expect(value):
        nonlocal position
        if tokens[position][1] != value:
            raise CheckError(f"{path}: expected '{value}', found '{tokens[position][1]}'")
        position += 1

    def until(value):
        nonlocal position
        start = position
        while tokens[position][1] != value:
            position += 1
        position += 1
        return tokens[start:position - 1]

    while position < len(tokens):
        if tokens[position] != ("id", "module"):
            raise CheckError(f"{path}: unexpected '{tokens[position][1]}' outside a module")
        position += 1
        module = Module(tokens[position][1])
        position += 1
        if tokens[position][1] == "(":
            position += 1
            module.ports = [value for kind, value in until(")") if kind == "id"]
        expect(";")
        while tokens[position] != ("id", "endmodule"):
            statement = until(";")
            head = statement[0][1]
            if head in ("input", "output", "inout", "wire"):
                body = statement[1:]
                bounds = None
                if body and body[0][1] == "[":
                    close = [value for _, value in body].index("]")
                    numbers = [int(value) for kind, value in body[1:close] if kind == "num"]
                    bounds = (numbers[0], numbers[1])
                    body = body[close + 1:]
                for kind, value in body:
                    if kind == "id":
                        if bounds is not None:
                            module.ranges[value] = bounds
                        if head != "wire":
                            module.kinds[value] = head
            elif head == "assign":
                equal = [value for _, value in statement].index("=")
                module.aliases.append((statement[1:equal], statement[equal + 1:]))
            elif statement[0][0] == "id" and len(statement) > 2 and statement[1][0] == "id":
                connections = {}
                index = 3
                while index < len(statement):
                    if statement[index][1] == ".":
                        pin = statement[index + 1][1]
                        depth = 0
                        start = index + 3
                        index = start
                        while True:
                            value = statement[index][1]
                            if value == "(":
                                depth += 1
                            elif value == ")":
                                if depth == 0:
                                    break
                                depth -= 1
                            index += 1
                        connections[pin] = statement[start:index]
                    index += 1
                module.instances.append((head, statement[1][1], connections))
            else:
                raise CheckError(f"{path}: unparsed statement in {module.name}: {' '.join(value for _, value in statement[:8])}")
        position += 1
        modules[module.name] = module


def bits_of(name, module):
    if name in module.ranges:
        high, low = module.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


def expand(tokens, module):
    bits = []
    index = 0
    while index < len(tokens):
        kind, value = tokens[index]
        if value in ("{", "}", ","):
            index += 1
        elif kind == "const":
            width, base, digits = re.fullmatch(r"(\d*)'[sS]?([bBhHdDoO])(\S+)", value).groups()
            digits = digits.replace("_", "")
            radix = {"b": 2, "h": 16, "d": 10, "o": 8}[base.lower()]
            number = int(digits, radix) if re.fullmatch(r"[0-9a-fA-F]+", digits) else None
            width = int(width) if width else 32
            for position in range(width - 1, -1, -1):
                bits.append("constant_x" if number is None else f"constant_{(number >> position) & 1}")
            index += 1
        elif kind == "id":
            if index + 1 < len(tokens) and tokens[index + 1][1] == "[":
                close = index + [value for _, value in tokens[index:]].index("]")
                numbers = [int(value) for kind, value in tokens[index + 2:close] if kind == "num"]
                if len(numbers) == 1:
                    bits.append(f"{value}[{numbers[0]}]")
                else:
                    step = -1 if numbers[0] >= numbers[1] else 1
                    bits.extend(f"{value}[{bit}]" for bit in range(numbers[0], numbers[1] + step, step))
                index = close + 1
            else:
                bits.extend(bits_of(value, module))
                index += 1
        else:
            raise CheckError(f"{module.name}: unexpected '{value}' in a connection")
    return bits


# Bit-level connectivity of one module
class Graph:
    def __init__(self, module, modules, library):
        self.module = module
        parent = {}

        def find(bit):
            while parent.get(bit, bit) != bit:
                bit = parent[bit]
            return bit

        for left, right in module.aliases:
            left_bits  = expand(left, module)
            right_bits = expand(right, module)
            if len(left_bits) != len(right_bits):
                raise CheckError(f"{module.name}: assign with unequal widths")
            for a, b in zip(left_bits, right_bits):
                root_a, root_b = find(a), find(b)
                if root_a != root_b:
                    parent[root_a] = root_b
        self.find = find

        self.loads   = {}
        self.outputs = {}
        self.pin_net = {}
        for master, name, connections in module.instances:
            if master in modules:
                directions = {}
                child = modules[master]
                for port in child.ports:
                    for bit in bits_of(port, child):
                        directions[bit] = child.kinds.get(port)
                pin_bits = {pin: bits_of(pin, child) for pin in connections}
            elif master in library:
                directions = library[master]["pins"]
                pin_bits = {pin: [pin] for pin in connections}
            else:
                raise CheckError(f"{module.name}: no model or netlist for cell {master} ({name})")
            for pin, expression in connections.items():
                nets = expand(expression, module)
                if not nets:
                    continue
                if len(nets) != len(pin_bits[pin]):
                    raise CheckError(f"{module.name}: {name}.{pin} has {len(nets)} bits for {len(pin_bits[pin])}")
                for pin_bit, net in zip(pin_bits[pin], nets):
                    net = find(net)
                    self.pin_net[(name, pin_bit)] = net
                    direction = directions.get(pin_bit)
                    if direction == "input":
                        self.loads.setdefault(net, []).append((master, name, pin_bit))
        self.instances = {name: master for master, name, _ in module.instances}
        for port in module.ports:
            if module.kinds.get(port) == "output":
                for bit in bits_of(port, module):
                    self.outputs.setdefault(find(bit), []).append(bit)


# ----------------------------------------------------------------------
# Chain trace
# ----------------------------------------------------------------------
class Tracer:
    def __init__(self, top, modules, library):
        self.top      = top
        self.modules  = modules
        self.library  = library
        self.kinds    = {name: classify(name, cell) for name, cell in library.items()}
        self.graphs   = {}

    def graph(self, name):
        if name not in self.graphs:
            self.graphs[name] = Graph(self.modules[name], self.modules, self.library)
        return self.graphs[name]

    # Scan inputs and top scan outputs that a net reaches through buffers
    # and inverters. Other loads are functional and end the search.
    def follow(self, path, net, parity):
        found = []
        frontier = [(path, net, parity)]
        seen = set()
        while frontier:
            path, net, parity = frontier.pop()
            module = self.top if not path else self.instance_master(path)
            graph = self.graph(module)
            net = graph.find(net)
            if (path, net) in seen:
                continue
            seen.add((path, net))
            for master, name, pin in graph.loads.get(net, []):
                if master in self.modules:
                    frontier.append((path + (name,), pin, parity))
                    continue
                kind = self.kinds[master]
                if kind["kind"] == "scan_flop" and pin == "SI":
                    found.append(("flop", path + (name,), master, parity))
                elif kind["kind"] == "buffer" and pin == kind["input"]:
                    output = graph.pin_net.get((name, kind["output"]))
                    if output is not None:
                        frontier.append((path, output, parity ^ kind["inversion"]))
            for port in graph.outputs.get(net, []):
                if not path:
                    if port.startswith("scan_out"):
                        found.append(("port", port, None, parity))
                else:
                    parent = path[:-1]
                    parent_net = self.graph(self.top if not parent else self.instance_master(parent)).pin_net.get((path[-1], port))
                    if parent_net is not None:
                        frontier.append((parent, parent_net, parity))
        return found

    def instance_master(self, path):
        module = self.top
        for name in path:
            module = self.graph(module).instances[name]
        return module

    def trace(self, scan_input):
        graph = self.graph(self.top)
        flops = []
        visited = set()
        net, parity = graph.find(scan_input), 0
        path = ()
        while True:
            found = self.follow(path, net, parity)
            if not found:
                where = "/".join(flops[-1]) if flops else scan_input
                raise CheckError(f"chain {scan_input} ends at {where} after {len(flops)} flops without reaching a scan output")
            if len(found) > 1:
                names = ", ".join("/".join(item[1]) if item[0] == "flop" else item[1] for item in found[:4])
                raise CheckError(f"chain {scan_input} forks after {len(flops)} flops into {names}")
            kind, where, master, parity = found[0]
            if kind == "port":
                return flops, where, parity
            if where in visited:
                raise CheckError(f"chain {scan_input} loops at {'/'.join(where)}")
            visited.add(where)
            flops.append(where)
            outputs = self.kinds[master]["outputs"]
            connected = [(pin, inversion) for pin, inversion in outputs.items()
                         if (where[-1], pin) in self.graph(self.instance_master(where[:-1])).pin_net]
            if len(connected) != 1:
                raise CheckError(f"chain {scan_input}: {'/'.join(where)} has {len(connected)} connected outputs")
            pin, inversion = connected[0]
            path = where[:-1]
            net = self.graph(self.instance_master(path)).pin_net[(where[-1], pin)]
            parity ^= inversion

    def all_flops(self, path=(), module=None):
        module = module or self.top
        scan, other = [], []
        for name, master in self.graph(module).instances.items():
            if master in self.modules:
                inner_scan, inner_other = self.all_flops(path + (name,), master)
                scan.extend(inner_scan)
                other.extend(inner_other)
            elif self.kinds[master]["kind"] == "scan_flop":
                scan.append(path + (name,))
            elif self.library[master]["ff"] is not None or (self.library[master]["latch"] and not self.library[master]["clock_gate"]):
                other.append(path + (name,))
        return scan, other


# ----------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------
def bench_wire(bit):
    name, _, index = bit.partition("[")
    return f"{name}_w[{index}" if index else f"{name}_w"


def write_bench(path, top, module, chains):
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", "",
             "    reg clk = 1'b0;", "", f"    always #{SHIFT_NS // 2} clk = ~clk;", ""]
    for port in module.ports:
        high, low = module.ranges.get(port, (0, 0))
        width = abs(high - low) + 1
        lines.append(f"    wire [{width - 1}:0] {port}_w;")
    lines.append("")

    for port in module.ports:
        kind = module.kinds.get(port)
        if kind != "input" or port in ("clk", "scan_in"):
            continue
        value = "1'b1" if port in ("test_mode", "scan_en") else "{" + f"{len(bits_of(port, module))}" + "{1'b0}}"
        lines.append(f"    assign {port}_w = {value};")
    lines.append("    assign clk_w = clk;")
    lines.append("")

    connections = ",\n".join(f"        .{port:<26}({port}_w)" for port in module.ports)
    lines.append(f"    {top} dut (\n{connections}\n    );")
    lines.append("")

    for index, chain in enumerate(chains):
        input_bit  = chain["scan_in"]
        output_bit = chain["scan_out"]
        lines.append(f"    scan_shift_chain #(")
        lines.append(f"        .NAME   (\"{input_bit}\"),")
        lines.append(f"        .LENGTH ({chain['length']}),")
        lines.append(f"        .INVERT ({chain['inversion']}),")
        lines.append(f"        .SEED   (32'h{0x5EED0001 + 0x01010101 * index:08X})")
        lines.append(f"    ) chain_{index} (")
        lines.append(f"        .clk      (clk),")
        lines.append(f"        .scan_in  ({bench_wire(input_bit)}),")
        lines.append(f"        .scan_out ({bench_wire(output_bit)})")
        lines.append(f"    );")
        lines.append("")

    cycles = max(2 * chain["length"] + 64 for chain in chains) + 2
    lines.append("    initial begin")
    lines.append(f"        #({cycles} * {SHIFT_NS});")
    lines.append(f"        $display(\"SHIFT END %0d cycles\", {cycles});")
    lines.append("        $finish;")
    lines.append("    end")
    lines.append("")
    lines.append("endmodule")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    return cycles


# ----------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------
# read_liberty leaves out the clock gates, whose function is a
# statetable. Their model is the kit's: a latch open while CLK is low,
# holding ENA | SE, ANDed with CLK.
CLOCK_GATE_MODEL = """module {name} (GCLK, ENA, SE, CLK);
    output GCLK;
    input  ENA;
    input  SE;
    input  CLK;

    reg enable_latch;

    always @(CLK or ENA or SE)
        if (!CLK)
            enable_latch = ENA | SE;

    assign GCLK = CLK & enable_latch;
endmodule
"""


def write_cell_models(path, liberty_files, library, used, log):
    command = ["yosys", "-q", "-l", log, "-p",
               f"read_liberty -ignore_miss_func {' '.join(liberty_files)}; write_verilog -noattr {path}.part"]
    result = subprocess.run(command, capture_output=True, text=True, env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode != 0:
        raise CheckError(f"yosys could not write the cell models: {result.stderr.strip()[-400:]}")
    with open(f"{path}.part", "a") as stream:
        for name in sorted(used):
            if library[name]["clock_gate"]:
                if set(library[name]["pins"]) - {"IQ"} != {"GCLK", "ENA", "SE", "CLK"}:
                    raise CheckError(f"clock gate {name} has pins {sorted(library[name]['pins'])}")
                stream.write(CLOCK_GATE_MODEL.format(name=name))
    os.replace(f"{path}.part", path)
    with open(path) as stream:
        written = set(re.findall(r"^module\s+(\S+?)\s*\(", stream.read(), flags=re.M))
    missing = sorted(set(used) - written)
    if missing:
        raise CheckError(f"no simulation model for {', '.join(missing[:6])}")


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Scan chain trace and shift simulation")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--simulator", choices=("icarus", "verilator"), default="icarus")
    arguments = parser.parse_args()

    verdict = f"SCAN SHIFT {arguments.top}"
    started = time.time()
    try:
        for tool in ("yosys",) + (("iverilog", "vvp") if arguments.simulator == "icarus" else ("verilator",)):
            if shutil.which(tool) is None:
                raise CheckError(f"{tool} not found")
        for path in arguments.netlist:
            if not os.path.isfile(path):
                raise CheckError(f"netlist {path} not found")
        if "FLOW_HOME" not in os.environ:
            raise CheckError("FLOW_HOME is not set")
        os.makedirs(arguments.build, exist_ok=True)

        # Netlists and kit cells
        liberty_files = kit_liberty_files(os.environ["FLOW_HOME"])
        library = read_liberty(liberty_files)
        modules = {}
        for path in arguments.netlist:
            parse_netlist(path, modules)
        if arguments.top not in modules:
            raise CheckError(f"module {arguments.top} is not in the netlists")

        # Chains
        tracer = Tracer(arguments.top, modules, library)
        top = modules[arguments.top]
        scan_inputs = bits_of("scan_in", top) if "scan_in" in top.kinds else []
        if not scan_inputs:
            raise CheckError(f"{arguments.top} has no scan_in port")
        chains = []
        on_chain = set()
        for scan_input in sorted(scan_inputs, key=lambda bit: int(re.search(r"\[(\d+)\]", bit).group(1)) if "[" in bit else 0):
            flops, scan_output, inversion = tracer.trace(scan_input)
            expected_output = scan_input.replace("scan_in", "scan_out", 1)
            if scan_output != expected_output:
                raise CheckError(f"chain {scan_input} ends at {scan_output}, not {expected_output}")
            overlap = on_chain.intersection(flops)
            if overlap:
                raise CheckError(f"chain {scan_input} shares {len(overlap)} flops with an earlier chain")
            on_chain.update(flops)
            chains.append({"scan_in": scan_input, "scan_out": scan_output,
                           "length": len(flops), "inversion": inversion,
                           "first": "/".join(flops[0]) if flops else None,
                           "last": "/".join(flops[-1]) if flops else None})

        scan_flops, other_flops = tracer.all_flops()
        off_chain = sorted("/".join(flop) for flop in set(scan_flops) - on_chain)
        with open(os.path.join(arguments.build, "scan_chains.json"), "w") as stream:
            json.dump({"top": arguments.top, "netlists": arguments.netlist, "chains": chains,
                       "scan_flops": len(scan_flops), "off_chain": off_chain,
                       "unscanned": sorted("/".join(flop) for flop in other_flops)}, stream, indent=2)

        print(f"{'chain':<12} {'output':<12} {'flops':>6} {'inversion':>10}")
        for chain in chains:
            print(f"{chain['scan_in']:<12} {chain['scan_out']:<12} {chain['length']:>6} {chain['inversion']:>10}")
        print(f"scan flops {len(scan_flops)}, on chains {len(on_chain)}, other sequential cells {len(other_flops)}")
        if off_chain:
            raise CheckError(f"{len(off_chain)} scan flops are on no chain, first {off_chain[0]}")
        if other_flops:
            raise CheckError(f"{len(other_flops)} flops have no scan input, first {'/'.join(other_flops[0])}")

        # Cell models and bench
        used = set()
        for module in modules.values():
            used.update(master for master, _, _ in module.instances if master not in modules)
        models = os.path.join(arguments.build, "cell_models.v")
        write_cell_models(models, liberty_files, library, used, os.path.join(arguments.build, "cell_models.log"))
        bench = os.path.join(arguments.build, "scan_shift_tb.v")
        cycles = write_bench(bench, arguments.top, top, chains)

        # Simulation
        here = os.path.dirname(os.path.abspath(__file__))
        sources = [bench, os.path.join(here, "scan_shift_chain.v"), models] + arguments.netlist
        if arguments.simulator == "icarus":
            program = os.path.join(arguments.build, "scan_shift.vvp")
            compile_command = ["iverilog", "-g2005", "-o", program, "-s", "scan_shift_tb"] + sources
            run_command = ["vvp", "-n", program]
        else:
            objects = os.path.join(arguments.build, "obj_dir")
            compile_command = ["verilator", "--binary", "--timing", "-j", "1", "-O1", "-Wno-lint", "-Wno-style",
                               "--Mdir", objects, "--top-module", "scan_shift_tb", "-o", "scan_shift_sim"] + sources
            run_command = [os.path.join(objects, "scan_shift_sim")]
        result = subprocess.run(compile_command, capture_output=True, text=True, timeout=arguments.timeout)
        with open(os.path.join(arguments.build, "compile.log"), "w") as stream:
            stream.write(" ".join(compile_command) + "\n" + result.stdout + result.stderr)
        if result.returncode != 0:
            raise CheckError(f"{compile_command[0]} failed: {(result.stdout + result.stderr).strip()[-400:]}")

        log = os.path.join(arguments.build, "simulation.log")
        try:
            result = subprocess.run(run_command, capture_output=True, text=True, timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"simulation did not end within {arguments.timeout} s")
        with open(log, "w") as stream:
            stream.write(result.stdout + result.stderr)
        if result.returncode != 0:
            raise CheckError(f"{run_command[0]} exited with {result.returncode}, see {log}")

        # Results
        if result.stderr.strip():
            raise CheckError(f"the simulator wrote to stderr, see {log}")
        finish = r"\S+:\d+: \$finish called at " if arguments.simulator == "icarus" else r"- "
        for line in result.stdout.splitlines():
            if line.startswith("MISMATCH"):
                print(line)
            elif not re.match(rf"CHAIN |SHIFT END |{finish}", line):
                raise CheckError(f"unexpected simulator line: {line[:120]}")
        results = {}
        for match in re.finditer(r"^CHAIN (\S+) length (\d+) inversion (\d+) compared (\d+) errors (\d+)$", result.stdout, flags=re.M):
            results[match.group(1)] = tuple(int(value) for value in match.groups()[1:])
        if not re.search(rf"^SHIFT END {cycles} cycles$", result.stdout, flags=re.M):
            raise CheckError(f"simulation ended early, see {log}")
        failed = []
        for chain in chains:
            outcome = results.get(chain["scan_in"])
            if outcome is None:
                raise CheckError(f"no result for chain {chain['scan_in']}, see {log}")
            length, inversion, compared, errors = outcome
            if (length, inversion, compared) != (chain["length"], chain["inversion"], chain["length"] + 64):
                raise CheckError(f"chain {chain['scan_in']}: result line does not match the bench, see {log}")
            print(f"{chain['scan_in']:<12} shifted {compared} bits, {errors} errors")
            if errors:
                failed.append(chain["scan_in"])
        if failed:
            raise CheckError(f"{len(failed)} of {len(chains)} chains shift wrongly: {', '.join(failed)}")

        lengths = "/".join(str(chain["length"]) for chain in chains)
        print(f"{verdict}: PASS, {len(chains)} chains of {lengths} flops, {len(scan_flops)} scan flops, "
              f"{cycles} cycles at {SHIFT_NS} ns, {arguments.simulator}, {time.time() - started:.0f} s")
        return 0
    except CheckError as error:
        print(f"{verdict}: FAIL, {error}")
        return 1
    except Exception as error:
        print(f"{verdict}: FAIL, the check crashed: {type(error).__name__}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
