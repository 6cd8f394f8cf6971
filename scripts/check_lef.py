#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_lef.py
# Hand-off abstract against the GDS and the port map
# ----------------------------------------------------------------------------

# Run with a Python that has the klayout module ($PYTHON_EXE). The die is the bounding box of the
# GDS top cell.

import argparse
import re
import sys
from collections import Counter

import klayout.db as kdb

TOP_SIGNAL_LAYERS = {"west": "M4", "east": "M4", "north": "M5"}
SUPPLY_PINS = {"VDD", "VSS"}
SUPPLY_LAYER = "M7"
HIGHEST_LAYER = "M7"
SCAN_CHAINS = 15
SCAN_WINDOW_UM = 4.0

# Port map of the specification (floorplan section): interface, edge and placement along it
PORT_RULES = [
    (r"ch_\w+(\[\d+\])?", "west", "any"),
    (r"rpt_\w+(\[\d+\])?", "east", "any"),
    (r"(reg_\w+(\[\d+\])?|clk|ctl_clk|rst_n|ctl_rst_n|scan_in\[15\]|scan_out\[15\])", "north", "middle third"),
    (r"scan_(in|out)\[(\d|1[0-4])\]", "north", "scan strip"),
    (r"(scan_en|test_mode)", "north", "any"),
]

TOLERANCE_UM = 0.0005


def netlist_ports(path, cell):
    with open(path) as source:
        text = source.read()
    match = re.search(r"^module\s+" + re.escape(cell) + r"\b.*?^endmodule", text, re.S | re.M)
    if not match:
        sys.exit(f"check_lef: no module {cell} in {path}")
    ports = []
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);",
                                               match.group(0), re.M):
        for name in (name.strip() for name in names.split(",")):
            if width:
                high, low = (int(value) for value in re.findall(r"\d+", width))
                step = 1 if high >= low else -1
                ports += [f"{name}[{index}]" for index in range(low, high + step, step)]
            else:
                ports.append(name)
    if not ports:
        sys.exit(f"check_lef: no ports read from {cell} in {path}")
    return ports


def layers_above(tech_lef, highest):
    with open(tech_lef) as source:
        text = source.read()
    order = re.findall(r"^LAYER\s+(\S+)\s*\n\s*TYPE\s+(ROUTING|CUT)\s*;", text, re.M)
    names = [name for name, _ in order]
    if highest not in names:
        sys.exit(f"check_lef: {highest} is not a routing layer of {tech_lef}")
    return names[names.index(highest) + 1:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="the block's abstract")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--netlist", required=True, help="the handed-off netlist, for the port list")
    parser.add_argument("--cell", default="cqi_engine")
    options = parser.parse_args()

    failures = []

    # ------------------------------------------------------------------------
    # Die from the GDS
    # ------------------------------------------------------------------------

    gds = kdb.Layout()
    gds.read(options.gds)
    tops = [cell for cell in gds.top_cells() if cell.name == options.cell]
    if len(tops) != 1:
        sys.exit(f"check_lef: no top cell {options.cell} in {options.gds}")
    die = tops[0].dbbox()
    if die.empty():
        sys.exit(f"check_lef: top cell {options.cell} of {options.gds} is empty")

    # ------------------------------------------------------------------------
    # Abstract read with the technology LEF
    # ------------------------------------------------------------------------

    abstract = kdb.Layout()
    load = kdb.LoadLayoutOptions()
    config = load.lefdef_config
    config.lef_files = [options.tech_lef]
    config.produce_cell_outlines = True
    config.produce_lef_pins = True
    config.produce_obstructions = True
    config.pin_property_name = "pin"
    abstract.read(options.lef, load)
    macro = abstract.cell(options.cell)
    if macro is None:
        sys.exit(f"check_lef: no macro {options.cell} in {options.lef}")

    outline = None
    pins = {}
    drawn = Counter()
    for index in abstract.layer_indexes():
        info = abstract.get_info(index)
        for shape in macro.shapes(index).each():
            if not (shape.is_box() or shape.is_polygon() or shape.is_path()):
                continue
            drawn[info.name] += 1
            box = shape.dbbox()
            if info.name == "OUTLINE":
                outline = box if outline is None else outline + box
                continue
            name = shape.property("pin")
            if name is not None and info.name.endswith(".PIN"):
                pins.setdefault(name, []).append((info.name.split(".")[0], box))
    if outline is None:
        sys.exit(f"check_lef: {options.lef} gives {options.cell} no size")
    width, height = outline.width(), outline.height()

    print(f"LEF {options.lef}: {options.cell} {width:.3f} x {height:.3f} um, origin ({outline.left:.3f}, {outline.bottom:.3f})")
    print(f"GDS {options.gds}: top cell bounding box ({die.left:.3f}, {die.bottom:.3f}) to "
          f"({die.right:.3f}, {die.top:.3f}), {die.width():.3f} x {die.height():.3f} um")

    # ------------------------------------------------------------------------
    # Size
    # ------------------------------------------------------------------------

    for label, lef_value, gds_value in (("width", width, die.width()), ("height", height, die.height()),
                                        ("left edge", outline.left, die.left), ("bottom edge", outline.bottom, die.bottom)):
        if abs(lef_value - gds_value) > TOLERANCE_UM:
            failures.append(f"size: LEF {label} {lef_value:.4f} um, GDS {gds_value:.4f} um")

    # ------------------------------------------------------------------------
    # Signal pins
    # ------------------------------------------------------------------------

    def edges_of(box):
        touched = []
        if abs(box.left - outline.left) <= TOLERANCE_UM:
            touched.append("west")
        if abs(box.right - outline.right) <= TOLERANCE_UM:
            touched.append("east")
        if abs(box.bottom - outline.bottom) <= TOLERANCE_UM:
            touched.append("south")
        if abs(box.top - outline.top) <= TOLERANCE_UM:
            touched.append("north")
        return touched

    ports = netlist_ports(options.netlist, options.cell)
    by_edge_layer = Counter()
    for port in ports:
        rule = next((rule for rule in PORT_RULES if re.fullmatch(rule[0], port)), None)
        if rule is None:
            failures.append(f"{port}: no interface of the port map")
            continue
        _, edge, placement = rule
        layer = TOP_SIGNAL_LAYERS[edge]
        shapes = pins.get(port)
        if not shapes:
            failures.append(f"{port}: no pin shape in the LEF")
            continue
        on_edge = [(shape_layer, box) for shape_layer, box in shapes if edge in edges_of(box)]
        for shape_layer, box in shapes:
            touched = edges_of(box)
            by_edge_layer[("/".join(touched) or "inside", shape_layer)] += 1
            if shape_layer != layer:
                failures.append(f"{port}: shape on {shape_layer}, the port map gives {layer}")
        if not on_edge:
            where = sorted({"/".join(edges_of(box)) or "inside" for _, box in shapes})
            failures.append(f"{port}: on {', '.join(where)}, the port map gives the {edge} edge")
            continue
        centre = (on_edge[0][1].left + on_edge[0][1].right) / 2 - outline.left
        if placement == "middle third" and not width / 3 - TOLERANCE_UM <= centre <= 2 * width / 3 + TOLERANCE_UM:
            failures.append(f"{port}: at x = {centre:.3f} um, outside the middle third of the north edge")
        elif placement == "scan strip":
            chain = int(re.search(r"\d+", port).group(0))
            target = (chain + 0.5) * width / SCAN_CHAINS
            if abs(centre - target) > SCAN_WINDOW_UM + TOLERANCE_UM:
                failures.append(f"{port}: at x = {centre:.3f} um, {abs(centre - target):.3f} um from its strip's centre")

    extra = sorted(set(pins) - set(ports) - SUPPLY_PINS)
    for name in extra:
        failures.append(f"{name}: LEF pin that is no port of the netlist")

    # ------------------------------------------------------------------------
    # Supply pins and layers above the block's own
    # ------------------------------------------------------------------------

    supply_counts = {}
    for name in sorted(SUPPLY_PINS):
        shapes = pins.get(name, [])
        if not shapes:
            failures.append(f"{name}: no pin shape in the LEF")
        layers = Counter(layer for layer, _ in shapes)
        supply_counts[name] = layers
        for layer in layers:
            if layer != SUPPLY_LAYER:
                failures.append(f"{name}: shapes on {layer} ({layers[layer]}), supply pins belong on {SUPPLY_LAYER}")

    forbidden = set(layers_above(options.tech_lef, HIGHEST_LAYER))
    for layer_purpose, count in sorted(drawn.items()):
        if layer_purpose.split(".")[0] in forbidden:
            failures.append(f"{layer_purpose}: drawn above {HIGHEST_LAYER} ({count} shapes)")

    # ------------------------------------------------------------------------
    # Summary
    # ------------------------------------------------------------------------

    print(f"signal ports in the netlist: {len(ports)}; LEF pins: {len(pins)}")
    print("signal pin shapes by edge and layer:")
    for (edge, layer), count in sorted(by_edge_layer.items()):
        print(f"  {edge:<8} {layer:<4} {count:5d}")
    for name, layers in supply_counts.items():
        print(f"supply pin {name} shapes: " + ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items())))
    print("layers drawn: " + ", ".join(f"{name} {count}" for name, count in sorted(drawn.items())))
    for line in failures:
        print(f"FAIL {line}")
    print(f"LEF CHECK {'FAIL' if failures else 'PASS'}: {len(failures)} misses")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
