#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_handoff.py
# Port lists, pins and port timing of the hand-off views
# ----------------------------------------------------------------------
# Every item prints one PASS or FAIL line, and anything that cannot be
# read is a FAIL. Run with the Python that has the klayout module.
import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

# The model gives clock to output as a table over load, and its check
# times it at the 4 fF of the port budget, between the table's points at
# 2.88 and 5.76 fF. Linear interpolation there is within 0.5 ps on the
# output buffers (0.45 ps on RL03's slow model). Setup, hold and
# insertion are single values that the model copies from the timer.
TOLERANCE_PS = 1.0

# Test controls are held static in func, and scan shift is timed in its
# own mode, which the models do not cover.
UNTIMED = re.compile(r"^(scan_in|scan_out|scan_en|test_mode)(\[|$)")

# Pin and label datatypes of the kit's GDS layer map, by metal
METAL_LAYERS = {"M%d" % level: number for level, number in
                zip(range(1, 10), (19, 20, 30, 40, 50, 60, 70, 80, 90))}
PIN_DATATYPE = 251
LABEL_DATATYPE = 2

failures = 0
summary = []


def result(item, ok, detail):
    global failures
    if not ok:
        failures += 1
    line = "%s %s: %s" % ("PASS" if ok else "FAIL", item, detail)
    print(line, flush=True)
    summary.append(line)


def note(item, detail):
    line = "NOTE %s: %s" % (item, detail)
    print(line, flush=True)
    summary.append(line)


def checked(item, function, *arguments):
    try:
        return function(*arguments)
    except Exception as error:
        result(item, False, "error: %s" % error)
        return None


def expand(name, width):
    return [name] if width == 1 else ["%s[%d]" % (name, bit) for bit in range(width)]


# ----------------------------------------------------------------------
# Port lists
# ----------------------------------------------------------------------
def rtl_ports(level, work):
    design = json.load(open("designs/%s.json" % level))
    listing = work / ("%s_rtl_ports.txt" % level)
    script = "read_slang --top %s %s; tee -q -o %s portlist %s" % (
        level, " ".join(design["files"]), listing, level)
    subprocess.run(["yosys", "-q", "-p", script], check=True, capture_output=True, text=True)
    ports = {}
    for line in listing.read_text().splitlines():
        match = re.match(r"^(input|output|inout) \[(\d+):(\d+)\] (\S+)$", line)
        if match:
            direction, high, low, name = match.groups()
            if int(low) != 0:
                raise ValueError("%s: %s does not start at bit 0" % (level, name))
            for bit in expand(name, int(high) + 1):
                ports[bit] = direction
    if not ports:
        raise ValueError("yosys listed no ports of %s" % level)
    return ports


def netlist_ports(path, module):
    ports = {}
    inside = False
    for line in open(path):
        if line.startswith("module %s " % module) or line.startswith("module %s(" % module):
            inside = True
            continue
        if inside:
            match = re.match(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);", line)
            if match:
                direction, high, low, name = match.groups()
                width = int(high) - int(low) + 1 if high is not None else 1
                for bit in expand(name, width):
                    ports[bit] = direction
            elif line.startswith("endmodule") or re.match(r"^\s*wire\s", line):
                break
    return ports


def spef_ports(path):
    ports = {}
    section = False
    directions = {"I": "input", "O": "output", "B": "inout"}
    with open(path) as spef:
        for line in spef:
            if line.startswith("*PORTS"):
                section = True
                continue
            if section:
                if line.startswith("*D_NET") or (line.startswith("*") and not re.match(r"^\*\d", line)):
                    break
                fields = line.split()
                if len(fields) >= 2:
                    ports[fields[0].replace("\\", "")] = directions[fields[1]]
    return ports


def lef_pins(path):
    pins = {}
    name = None
    layer = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            name = words[1]
            pins[name] = {"direction": None, "use": "SIGNAL", "shapes": []}
        elif name is None:
            continue
        elif words[0] == "END" and len(words) > 1 and words[1] == name:
            name = None
        elif words[0] == "DIRECTION":
            pins[name]["direction"] = words[1].lower()
        elif words[0] == "USE":
            pins[name]["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            pins[name]["shapes"].append((layer, tuple(float(value) for value in words[1:5])))
    return pins


def lef_ports(pins):
    return {name: pin["direction"] for name, pin in pins.items() if pin["use"] == "SIGNAL"}


def liberty_ports(path):
    ports = {}
    text = open(path).read()
    for match in re.finditer(r'\n\s*pin\("([^"]+)"\)\s*\{\s*direction\s*:\s*(\w+);', text):
        ports[match.group(1)] = match.group(2)
    return ports


def compare_ports(view, found, expected):
    missing = sorted(set(expected) - set(found))
    extra = sorted(set(found) - set(expected))
    turned = sorted(name for name in set(found) & set(expected)
                    if found[name] is not None and found[name] != expected[name])
    problems = []
    if missing:
        problems.append("missing %d (%s)" % (len(missing), ", ".join(missing[:6])))
    if extra:
        problems.append("extra %d (%s)" % (len(extra), ", ".join(extra[:6])))
    if turned:
        problems.append("direction differs on %d (%s)" % (len(turned), ", ".join(turned[:6])))
    buses = len({re.sub(r"\[\d+\]$", "", name) for name in expected})
    carried = "names, directions and widths" if any(found.values()) else "names and widths (no directions in the view)"
    detail = "; ".join(problems) if problems else "%d ports, %d bits, %s as in the RTL" % (buses, len(expected), carried)
    result("ports %s" % view, not problems, detail)


def gds_shapes(path):
    import klayout.db as db
    options = db.LoadLayoutOptions()
    layer_map = db.LayerMap()
    index = 0
    for number in METAL_LAYERS.values():
        for datatype in (PIN_DATATYPE, LABEL_DATATYPE):
            layer_map.map(db.LayerInfo(number, datatype), index)
            index += 1
    options.set_layer_map(layer_map, False)
    layout = db.Layout()
    layout.read(str(path), options)
    top = layout.top_cell()
    boxes = set()
    labels = []
    numbers = {number: name for name, number in METAL_LAYERS.items()}
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        metal = numbers[info.layer]
        for shape in top.shapes(layer_index).each():
            if shape.is_text() and info.datatype == LABEL_DATATYPE:
                labels.append((metal, shape.text_string, shape.text_pos.x, shape.text_pos.y))
            elif shape.is_box() and info.datatype == PIN_DATATYPE:
                box = shape.box
                boxes.add((metal, box.left, box.bottom, box.right, box.top))
    return top.name, layout.dbu, boxes, labels


# ----------------------------------------------------------------------
# LEF against GDS
# ----------------------------------------------------------------------
def check_pins(views, pins):
    cell, dbu, boxes, labels = gds_shapes(views / "mauke_fr.gds")
    if cell != "mauke_fr":
        raise ValueError("the GDS's top cell is %s" % cell)

    def in_dbu(rect):
        return tuple(int(round(value / dbu)) for value in rect)

    problems = []
    signal_shapes = 0
    supply_shapes = {}
    for name, pin in sorted(pins.items()):
        for layer, rect in pin["shapes"]:
            left, bottom, right, top = in_dbu(rect)
            if (layer, left, bottom, right, top) not in boxes:
                problems.append("%s on %s has no GDS pin shape at (%.3f, %.3f)" % (name, layer, rect[0], rect[1]))
            if pin["use"] == "SIGNAL":
                signal_shapes += 1
                if not any(metal == layer and text == name and left <= x <= right and bottom <= y <= top
                           for metal, text, x, y in labels):
                    problems.append("%s on %s has no GDS label on its shape" % (name, layer))
            else:
                supply_shapes[name] = supply_shapes.get(name, 0) + 1
        if pin["use"] != "SIGNAL":
            rects = [(layer, in_dbu(rect)) for layer, rect in pin["shapes"]]
            if not any(metal == layer and left <= x <= right and bottom <= y <= top
                       for metal, text, x, y in labels if text == name
                       for layer, (left, bottom, right, top) in rects):
                problems.append("supply %s has no GDS label on its LEF shapes" % name)

    # Every signal label in the GDS belongs to a LEF pin of its layer
    for metal, text, x, y in labels:
        if text in pins and pins[text]["use"] != "SIGNAL":
            continue
        if text not in pins or metal not in {layer for layer, rect in pins[text]["shapes"]}:
            problems.append("GDS label %s on %s has no LEF pin there" % (text, metal))

    if set(supply_shapes) != {"VDD", "VSS"}:
        problems.append("supply pins %s, expected VDD and VSS" % ", ".join(sorted(supply_shapes)) or "none")
    detail = "; ".join(problems[:8]) + (" and %d more" % (len(problems) - 8) if len(problems) > 8 else "")
    result("pins", not problems, detail if problems else
           "%d signal pin shapes and their labels, VDD %d and VSS %d supply shapes, as in the GDS" %
           (signal_shapes, supply_shapes.get("VDD", 0), supply_shapes.get("VSS", 0)))


# ----------------------------------------------------------------------
# Liberty against the routed top's timing
# ----------------------------------------------------------------------
def port_timing(view, corner, views, arguments, work):
    output = work / ("%s_%s.tsv" % (view, corner.lower()))
    environment = dict(os.environ, PORT_TIMING_VIEW=view, PORT_TIMING_CORNER=corner,
                       PORT_TIMING_OUTPUT=str(output), PORT_TIMING_KIT=str(work / "kit" / corner),
                       PORT_TIMING_TILE_LIBERTY=str(Path(arguments.tile_views) / ("mauke_tile_%s.lib" % corner.lower())),
                       PORT_TIMING_NETLIST=str(views / "mauke_fr.v"), PORT_TIMING_SPEF=str(views / "mauke_fr.spef"),
                       PORT_TIMING_LIBERTY=str(views / ("mauke_fr_%s.lib" % corner.lower())))
    if output.exists():
        output.unlink()
    log = work / ("%s_%s.log" % (view, corner.lower()))
    with open(log, "w") as channel:
        status = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", "scripts/handoff/port_timing.tcl"],
                                env=environment, stdout=channel, stderr=subprocess.STDOUT, timeout=1800).returncode
    if status != 0 or not output.exists():
        raise RuntimeError("the %s session failed, see %s" % (view, log))
    slacks = {}
    insertion = None
    for line in output.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "port":
            slacks[fields[1]] = (fields[2], fields[3], fields[4])
        elif fields[0] == "insertion":
            insertion = [float(value) for value in fields[2:6]]
    return slacks, insertion


def model_insertion(path):
    text = open(path).read()
    clock = re.search(r'\n    pin\("clk"\)\s*\{(.*?)\n    \}', text, re.S)
    if not clock:
        raise ValueError("no clk pin in %s" % path.name)
    values = {}
    for group in re.finditer(r"timing_type : (min|max)_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\(\"([-0-9.]+)\"\);\s*\}\s*"
                             r"cell_fall\(scalar\)\s*\{\s*values\(\"([-0-9.]+)\"\);", clock.group(1)):
        values[group.group(1)] = (float(group.group(2)), float(group.group(3)))
    if set(values) != {"min", "max"}:
        raise ValueError("no min and max clock tree path on clk in %s" % path.name)
    return [values["min"][0], values["max"][0], values["min"][1], values["max"][1]]


def check_timing(corner, views, arguments, work):
    netlist, netlist_insertion = port_timing("netlist", corner, views, arguments, work)
    model, _ = port_timing("model", corner, views, arguments, work)

    problems = []
    compared = 0
    largest = (0.0, "")
    earliest = (0.0, "")
    untimed = set()
    for name in sorted(netlist):
        if UNTIMED.match(name):
            untimed.add(re.sub(r"\[\d+\]$", "", name))
            continue
        if name not in model:
            problems.append("%s missing from the model" % name)
            continue
        direction, netlist_max, netlist_min = netlist[name]
        _, model_max, model_min = model[name]
        sides = [("setup", netlist_max, model_max), ("hold", netlist_min, model_min)] if direction == "input" \
            else [("clock to output", netlist_max, model_max)]
        for side, expected, found in sides:
            if expected == "none" and found == "none":
                continue
            if "none" in (expected, found):
                problems.append("%s %s: %s in the netlist, %s in the model" % (name, side, expected, found))
                continue
            difference = float(found) - float(expected)
            compared += 1
            if abs(difference) > abs(largest[0]):
                largest = (difference, "%s %s" % (name, side))
            if abs(difference) > TOLERANCE_PS:
                problems.append("%s %s slack %s ps, netlist %s ps" % (name, side, found, expected))
        # The model holds the latest clock to output only, which also
        # serves its hold checks.
        if direction == "output" and "none" not in (netlist_min, model_min):
            offset = float(model_min) - float(netlist_min)
            if offset > earliest[0]:
                earliest = (offset, name)

    insertion = model_insertion(views / ("mauke_fr_%s.lib" % corner.lower()))
    labels = ("earliest rise", "latest rise", "earliest fall", "latest fall")
    for label, found, expected in zip(labels, insertion, netlist_insertion or []):
        if abs(found - expected) > TOLERANCE_PS:
            problems.append("clk insertion %s %.2f ps, netlist %.2f ps" % (label, found, expected))
    if netlist_insertion is None:
        problems.append("the netlist session gave no insertion")

    detail = "; ".join(problems[:8]) + (" and %d more" % (len(problems) - 8) if len(problems) > 8 else "")
    result("timing %s" % corner, not problems, detail if problems else
           "%d port slacks within %.1f ps of the netlist's (largest %+.2f ps, %s); clk insertion %.2f to %.2f ps "
           "at the rising edge as the netlist's" % (compared, TOLERANCE_PS, largest[0], largest[1], insertion[0], insertion[1]))
    note("timing %s" % corner, "the model's clock to output is the latest arrival; the earliest is up to %.2f ps sooner (%s)"
         % (earliest[0], earliest[1]))
    note("timing %s" % corner, "not compared: %s (test ports, static in func)" % ", ".join(sorted(untimed)))


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--tile-views", required=True)
    parser.add_argument("--results", required=True)
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    arguments = parser.parse_args()

    views = Path(arguments.views)
    work = Path(arguments.results)
    work.mkdir(parents=True, exist_ok=True)

    needed = ["mauke_fr.gds", "mauke_fr.lef", "mauke_fr.v", "mauke_tile.v", "mauke_fr.spef", "mauke_tile.spef"]
    needed += ["mauke_fr_%s.lib" % corner.lower() for corner in arguments.corners]
    missing = [name for name in needed if not (views / name).is_file() or (views / name).stat().st_size == 0]
    result("views", not missing, "missing or empty: %s" % ", ".join(missing) if missing else "%d files in %s" % (len(needed), views))
    if missing:
        finish(work)

    top = checked("ports RTL", rtl_ports, "mauke_fr", work)
    tile = checked("ports RTL", rtl_ports, "mauke_tile", work)
    pins = checked("ports mauke_fr.lef", lef_pins, views / "mauke_fr.lef")
    if top:
        readers = [("mauke_fr.v", lambda: netlist_ports(views / "mauke_fr.v", "mauke_fr")),
                   ("mauke_fr.spef", lambda: spef_ports(views / "mauke_fr.spef")),
                   ("mauke_fr.gds", lambda: {text: None for metal, text, x, y in gds_shapes(views / "mauke_fr.gds")[3]
                                             if text not in ("VDD", "VSS")})]
        if pins:
            readers.insert(1, ("mauke_fr.lef", lambda: lef_ports(pins)))
        readers += [("mauke_fr_%s.lib" % corner.lower(), lambda corner=corner: liberty_ports(views / ("mauke_fr_%s.lib" % corner.lower())))
                    for corner in arguments.corners]
        for view, reader in readers:
            found = checked("ports %s" % view, reader)
            if found is not None:
                compare_ports(view, found, top)
    if tile:
        for view, reader in [("mauke_tile.v", lambda: netlist_ports(views / "mauke_tile.v", "mauke_tile")),
                             ("mauke_tile.spef", lambda: spef_ports(views / "mauke_tile.spef"))]:
            found = checked("ports %s" % view, reader)
            if found is not None:
                compare_ports(view, found, tile)
    note("ports", "the SDC files are not compared: sign-off's sdc check holds their names to the layout")

    if pins:
        checked("pins", check_pins, views, pins)

    subprocess.run(["tclsh"], input="source flow/common/kit.tcl\n" + "".join(
        "kit_liberty %s {RVT LVT SLVT} %s\n" % (corner, work / "kit" / corner) for corner in arguments.corners),
        text=True, check=True, env=dict(os.environ, FLOW_HOME=os.environ.get("FLOW_HOME", "/opt/orfs/flow")))
    for corner in arguments.corners:
        checked("timing %s" % corner, check_timing, corner, views, arguments, work)
    finish(work)


def finish(work):
    line = "check-handoff: %d failed" % failures
    print(line)
    summary.append(line)
    (work / "summary.txt").write_text("\n".join(summary) + "\n")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
