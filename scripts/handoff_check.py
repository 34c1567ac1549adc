"""Reads a hand-off set back: outline and pins of LEF and GDS, each Liberty
view's port timing against the block's own extracted timing, and each mode's
SDC alone on the netlist."""
import argparse
import os
import re
import subprocess
import sys

import klayout.db as db

# Allowed difference between a Liberty view's port slack and the extracted
# netlist's, in ps, as (least, most) of model minus netlist. Input arcs must
# agree. The model writer keeps one clock-to-output table, which reads up to
# 20 ps later than the netlist's latest arrival (12 to 15 ps at SS, cause not
# traced). The same table serves hold, so at an output the view reads hold
# later than the netlist's earliest arrival, by up to 50 ps (38 ps measured).
TOLERANCE_PS = {
    ("input", "setup"): (-2.0, 2.0),
    ("input", "hold"): (-2.0, 2.0),
    ("output", "setup"): (-20.0, 2.0),
    ("output", "hold"): (-2.0, 50.0),
}

LAYER_NUMBERS = {"M4": 40, "M5": 50, "M8": 80, "M9": 90}
PIN_DATATYPE = 251
LABEL_DATATYPE = 2


def fail(message):
    print(f"Hand-off check: FAIL, {message}")
    sys.exit(1)


# INTERFACE DOCUMENT
def interface_ports(path):
    rows = []
    block = []
    in_table = False
    for line in open(path):
        if line.startswith(".. list-table::"):
            in_table = True
            block = []
            continue
        if in_table and line.strip() and not line.startswith(" "):
            in_table = False
            rows.extend(parse_rows(block))
        if in_table:
            block.append(line)
    if in_table:
        rows.extend(parse_rows(block))
    ports = {}
    for row in rows:
        if row[:6] == ["port", "dir", "width", "clock", "edge", "layer"] or len(row) < 6:
            continue
        name = row[0].strip("`")
        if not re.fullmatch(r"[a-z_]+", name) or row[1] not in ("in", "out", "inout"):
            continue
        ports[name] = {"dir": row[1], "width": int(row[2]), "edge": row[4], "layer": row[5]}
    if not ports:
        fail(f"no port table with an edge and a layer column in {path}")
    return ports


def parse_rows(lines):
    rows, row = [], None
    for line in lines:
        match = re.match(r"\s*(\*)?\s+- ?(.*)$", line)
        if not match:
            continue
        if match.group(1):
            row = []
            rows.append(row)
        if row is not None:
            row.append(match.group(2).strip())
    return rows


def expected_pins(ports):
    pins = {}
    for name, port in ports.items():
        bits = [name] if port["width"] == 1 else [f"{name}[{bit}]" for bit in range(port["width"])]
        for bit in bits:
            pins[bit] = port
    return pins


# LEF
def read_lef(path):
    size = None
    pins = {}
    pin = None
    layer = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"name": words[1], "rects": [], "dir": None}
            pins[words[1]] = pin
        elif words[0] == "DIRECTION" and pin:
            pin["dir"] = words[1]
        elif words[0] == "LAYER" and pin:
            layer = words[1]
        elif words[0] == "RECT" and pin:
            pin["rects"].append((layer, tuple(float(value) for value in words[1:5])))
        elif words[0] == "END" and pin and len(words) > 1 and words[1] == pin["name"]:
            pin = None
        elif words[0] == "OBS":
            pin = None
    if size is None:
        fail(f"no SIZE in {path}")
    return size, pins


def on_edge(rect, edge, width, height, grid=0.0005):
    left, bottom, right, top = rect
    inside = left > -grid and bottom > -grid and right < width + grid and top < height + grid
    touches = {"west": abs(left) < grid, "east": abs(right - width) < grid,
               "north": abs(top - height) < grid, "south": abs(bottom) < grid}
    return inside and touches.get(edge, False)


# GDS
def read_gds(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    top = tops[0]
    unit = layout.dbu
    shapes = {}
    labels = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in top.shapes(index).each():
            if info.datatype == PIN_DATATYPE and shape.is_box():
                box = shape.box
                shapes.setdefault(info.layer, []).append(
                    tuple(round(value * unit, 4) for value in (box.left, box.bottom, box.right, box.top)))
            elif info.datatype == LABEL_DATATYPE and shape.is_text():
                position = shape.text.trans.disp
                labels.setdefault(shape.text.string, []).append(
                    (info.layer, position.x * unit, position.y * unit))
    box = top.bbox()
    outline = tuple(round(value * unit, 4) for value in (box.left, box.bottom, box.right, box.top))
    return top.name, outline, shapes, labels


def check_layout(args):
    ports = interface_ports(args.interface)
    wanted = expected_pins(ports)
    (width, height), lef_pins = read_lef(args.lef)
    cell, outline, gds_shapes, gds_labels = read_gds(args.gds)
    problems = []

    if cell != "bpa":
        problems.append(f"GDS top cell is {cell}")
    if any(abs(a - b) > 0.001 for a, b in zip(outline, (0.0, 0.0, width, height))):
        problems.append(f"GDS outline {outline} against LEF SIZE {width} x {height}")

    signal_pins = {name: pin for name, pin in lef_pins.items() if name not in ("VDD", "VSS")}
    for name in sorted(set(wanted) - set(signal_pins)):
        problems.append(f"{name} is in doc/interface.rst but not in the LEF")
    for name in sorted(set(signal_pins) - set(wanted)):
        problems.append(f"{name} is in the LEF but not in doc/interface.rst")

    direction = {"in": "INPUT", "out": "OUTPUT", "inout": "INOUT"}
    matched = 0
    for name, pin in sorted(signal_pins.items()):
        if name not in wanted:
            continue
        port = wanted[name]
        if pin["dir"] != direction[port["dir"]]:
            problems.append(f"{name} is {pin['dir']} in the LEF")
        if len(pin["rects"]) != 1:
            problems.append(f"{name} has {len(pin['rects'])} LEF shapes")
            continue
        layer, rect = pin["rects"][0]
        if layer != port["layer"]:
            problems.append(f"{name} on {layer} in the LEF, {port['layer']} in doc/interface.rst")
        if not on_edge(rect, port["edge"], width, height):
            problems.append(f"{name} at {rect} is not on the {port['edge']} edge")
        gds_layer = LAYER_NUMBERS.get(layer)
        rounded = tuple(round(value, 4) for value in rect)
        if rounded not in gds_shapes.get(gds_layer, []):
            problems.append(f"{name}: no GDS pin shape on {layer} at {rect}")
            continue
        inside = [label for label in gds_labels.get(name, []) if label[0] == gds_layer
                  and rect[0] <= label[1] <= rect[2] and rect[1] <= label[2] <= rect[3]]
        if not inside:
            problems.append(f"{name}: no GDS label on {layer} inside its pin")
            continue
        matched += 1

    supply_shapes = 0
    for name in ("VDD", "VSS"):
        pin = lef_pins.get(name)
        if not pin:
            problems.append(f"no {name} pin in the LEF")
            continue
        for layer, rect in pin["rects"]:
            if layer not in ("M8", "M9"):
                problems.append(f"{name} shape on {layer}")
            if tuple(round(value, 4) for value in rect) not in gds_shapes.get(LAYER_NUMBERS.get(layer), []):
                problems.append(f"{name}: no GDS pin shape on {layer} at {rect}")
            supply_shapes += 1
        if not gds_labels.get(name):
            problems.append(f"no GDS label {name}")

    lef_shapes = sum(len(pin["rects"]) for pin in lef_pins.values())
    gds_count = sum(len(boxes) for boxes in gds_shapes.values())
    if gds_count != lef_shapes:
        problems.append(f"GDS has {gds_count} pin shapes, the LEF {lef_shapes}")

    for problem in problems[:20]:
        print(f"  {problem}")
    if problems:
        fail(f"{len(problems)} layout differences")
    edges = {}
    for name, port in wanted.items():
        edges.setdefault((port["edge"], port["layer"]), 0)
        edges[(port["edge"], port["layer"])] += 1
    print(f"Outline: LEF {width} x {height} um, GDS {outline[2]} x {outline[3]} um")
    print("Pins by edge: " + ", ".join(f"{edge} {layer} {count}" for (edge, layer), count in sorted(edges.items())))
    print(f"Layout: {matched} signal pins and {supply_shapes} supply shapes agree in LEF, GDS and doc/interface.rst")


# LIBERTY
def port_slacks(libraries, netlist, top, spef, out):
    env = dict(os.environ, HANDOFF_LIBS=" ".join(libraries), HANDOFF_NETLIST=netlist,
               HANDOFF_TOP=top, HANDOFF_OUT=out)
    if spef:
        env["HANDOFF_SPEF"] = spef
    else:
        env.pop("HANDOFF_SPEF", None)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "handoff_ports.tcl")
    log = out + ".log"
    with open(log, "w") as handle:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", script],
                                env=env, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.exists(out):
        fail(f"OpenSTA stopped, see {log}")
    errors = [line for line in open(log) if line.startswith("Error")]
    if errors:
        fail(f"OpenSTA reported {errors[0].strip()} ({log})")
    slacks = {}
    for line in open(out):
        words = line.split()
        if len(words) != 4:
            fail(f"unread line in {out}: {line.strip()}")
        slacks[words[0]] = (words[1], words[2], words[3])
    return slacks


def write_wrapper(netlist, path):
    text = open(netlist).read()
    match = re.search(r"module\s+bpa\s*\((.*?)\);(.*?)\n\s*(wire|endmodule|\w+_ASAP7)", text, re.S)
    if not match:
        fail(f"no module bpa header in {netlist}")
    declarations = re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", match.group(2), re.M)
    if not declarations:
        fail(f"no port declarations in {netlist}")
    lines = ["module handoff_top (" + ", ".join(name for _, _, name in declarations) + ");"]
    for direction, width, name in declarations:
        lines.append(f"  {direction} {width} {name};".replace("  ;", ";"))
    lines.append("  bpa block (" + ", ".join(f".{name}({name})" for _, _, name in declarations) + ");")
    lines.append("endmodule")
    open(path, "w").write("\n".join(lines) + "\n")


def check_timing(args, corner, libraries):
    folder = args.work
    flat = port_slacks(libraries, args.netlist, "bpa", os.path.join(args.set, f"bpa_{corner}.spef"),
                       os.path.join(folder, f"ports_netlist_{corner}.txt"))
    wrapper = os.path.join(folder, "handoff_top.v")
    write_wrapper(args.netlist, wrapper)
    model = port_slacks([os.path.join(args.set, f"bpa_{corner}.lib")], wrapper, "handoff_top", None,
                        os.path.join(folder, f"ports_model_{corner}.txt"))
    groups = {}
    problems = []
    for port in sorted(set(flat) | set(model)):
        if port not in flat or port not in model:
            problems.append(f"{port} is timed in only one of netlist and model")
            continue
        direction = flat[port][0]
        group = "est_*" if port.startswith("est_") else "rpt_*" if port.startswith("rpt_") else "ring and scan"
        for index, side in ((1, "setup"), (2, "hold")):
            netlist_slack, model_slack = flat[port][index], model[port][index]
            if (netlist_slack == "none") != (model_slack == "none"):
                problems.append(f"{port} {side}: netlist {netlist_slack}, model {model_slack}")
                continue
            if netlist_slack == "none":
                continue
            difference = float(model_slack) - float(netlist_slack)
            groups.setdefault((group, direction, side), []).append(
                (difference, port, float(netlist_slack), float(model_slack)))
            least, most = TOLERANCE_PS[(direction, side)]
            if not least <= difference <= most:
                problems.append(f"{port} {side}: netlist {netlist_slack} ps, model {model_slack} ps, "
                                f"outside {least:+.0f} to {most:+.0f} ps")
    print(f"Corner {corner}: worst port slack, netlist with SPEF against bpa_{corner}.lib (ps),")
    print("  port delays from the ideal clock edge, no derate, so the slack is no budget verdict")
    print(f"  {'ports':28} {'count':>5} {'netlist':>9} {'model':>9} {'model - netlist':>17} {'allowed':>13}")
    for key in [(group, direction, side) for group, direction in
                (("est_*", "input"), ("rpt_*", "output"), ("ring and scan", "input"), ("ring and scan", "output"))
                for side in ("setup", "hold")]:
        entries = groups.get(key)
        if not entries:
            problems.append(f"no timed {' '.join(key)} port at {corner}")
            continue
        least, most = TOLERANCE_PS[key[1:]]
        label = f"{key[0]} {key[1]}s {key[2]}"
        print(f"  {label:28} {len(entries):>5} {min(e[2] for e in entries):>9.1f} {min(e[3] for e in entries):>9.1f}"
              f" {min(e[0] for e in entries):>+8.1f} {max(e[0] for e in entries):>+8.1f} {least:>+6.0f} {most:>+6.0f}")
    for problem in problems[:20]:
        print(f"  {problem}")
    if problems:
        fail(f"{len(problems)} port timing differences at {corner}")


# MODE CONSTRAINTS
def check_sdc(args, corner, libraries):
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "handoff_sdc_read.tcl")
    for mode in ("func", "shift"):
        log = os.path.join(args.work, f"sdc_{mode}_{corner}.log")
        env = dict(os.environ, HANDOFF_LIBS=" ".join(libraries), HANDOFF_NETLIST=args.netlist,
                   HANDOFF_SPEF=os.path.join(args.set, f"bpa_{corner}.spef"),
                   HANDOFF_SDC=os.path.join(args.set, f"bpa_{mode}_{corner}.sdc"))
        with open(log, "w") as handle:
            result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", script],
                                    env=env, stdout=handle, stderr=subprocess.STDOUT)
        lines = open(log).read().splitlines()
        complaints = [line for line in lines if re.match(r"(Error|Warning)", line)
                      and not line.startswith("Warning 1212")]
        figures = [re.fullmatch(r"worst setup (-?[\d.]+) ps, worst hold (-?[\d.]+) ps", line) for line in lines]
        figures = [match for match in figures if match]
        if result.returncode != 0 or complaints or len(figures) != 1:
            fail(f"bpa_{mode}_{corner}.sdc did not read cleanly: {complaints[:1] or 'no result'} ({log})")
        setup, hold = (float(value) for value in figures[0].groups())
        print(f"bpa_{mode}_{corner}.sdc alone, netlist with SPEF: worst setup {setup:.1f} ps, worst hold {hold:.1f} ps")
        if setup < 0 or hold < 0:
            fail(f"bpa_{mode}_{corner}.sdc gives negative slack")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("set", help="hand-off folder")
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--work", required=True, help="folder for the check's own files")
    parser.add_argument("--slow-libs", required=True)
    parser.add_argument("--fast-libs", required=True)
    args = parser.parse_args()
    args.lef = os.path.join(args.set, "bpa.lef")
    args.gds = os.path.join(args.set, "bpa.gds")
    args.netlist = os.path.join(args.set, "bpa.v")
    os.makedirs(args.work, exist_ok=True)
    for name in ("bpa.lef", "bpa.gds", "bpa.v", "bpa_slow.lib", "bpa_fast.lib", "bpa_slow.spef",
                 "bpa_fast.spef", "bpa_func_slow.sdc", "bpa_func_fast.sdc", "bpa_shift_slow.sdc",
                 "bpa_shift_fast.sdc"):
        if not os.path.isfile(os.path.join(args.set, name)):
            fail(f"{name} is missing from {args.set}")
    check_layout(args)
    check_timing(args, "slow", args.slow_libs.split())
    check_timing(args, "fast", args.fast_libs.split())
    check_sdc(args, "slow", args.slow_libs.split())
    check_sdc(args, "fast", args.fast_libs.split())
    print(f"Hand-off check: PASS ({args.set})")


if __name__ == "__main__":
    main()
