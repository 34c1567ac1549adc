import argparse
import os
import re
import subprocess
import sys

CORNERS = (("slow", "SS"), ("fast", "FF"))
OUTPUT_LOAD_FF = 4.0
TRACK_OFFSET_UM = 0.012
TRACK_PITCH_UM = 0.048
SITE_UM = 0.054
ROW_UM = 0.270


def fail(message):
    print(f"Integration figures: FAIL, {message}")
    sys.exit(1)


def need(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    return path


# LIBERTY
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[^\s(){}:;,"]+|[(){}:;,]')


def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return TOKEN.findall(text)


def parse_liberty(path):
    tokens = liberty_tokens(open(path).read())
    position = 0

    def group_body():
        nonlocal position
        body = {"attributes": {}, "groups": []}
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                value = tokens[position + 1]
                position += 2
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                body["attributes"][name] = value.strip('"')
            elif tokens[position] == "(":
                position += 1
                arguments = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        arguments.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    child = group_body()
                    position += 1
                    child["type"] = name
                    child["name"] = arguments[0] if arguments else ""
                    body["groups"].append(child)
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    body["attributes"][name] = arguments
            else:
                fail(f"unreadable Liberty statement at '{name}' in {path}")
        return body

    if tokens[:1] != ["library"]:
        fail(f"{path} is not a Liberty library")
    position = 1
    while tokens[position] != "{":
        position += 1
    position += 1
    library = group_body()
    library["type"] = "library"
    return library


def numbers(values):
    text = ",".join(values) if isinstance(values, list) else values
    return [float(value) for value in text.replace('"', "").split(",") if value.strip()]


def interpolate(index, values, at):
    if len(index) == 1 or len(values) == 1:
        return values[0]
    for low in range(len(index) - 1):
        if at <= index[low + 1] or low == len(index) - 2:
            high = low + 1
            share = (at - index[low]) / (index[high] - index[low])
            return values[low] + share * (values[high] - values[low])


class View:
    def __init__(self, path):
        self.path = path
        library = parse_liberty(path)
        units = library["attributes"]
        time_unit = units.get("time_unit", "1ns")
        self.time_scale = {"1ps": 1.0, "1ns": 1000.0}.get(time_unit)
        load_unit = units.get("capacitive_load_unit", ["1", "pf"])
        self.load_scale = float(load_unit[0]) * {"ff": 1.0, "pf": 1000.0}.get(load_unit[1].lower(), 0.0)
        if self.time_scale is None or not self.load_scale:
            fail(f"units {time_unit} and {load_unit} of {path} are not read")
        cells = [group for group in library["groups"] if group["type"] == "cell"]
        if len(cells) != 1:
            fail(f"{path} has {len(cells)} cells")
        self.pins = {}
        for group in cells[0]["groups"]:
            if group["type"] == "pin":
                self.pins[group["name"]] = group
            elif group["type"] == "bus":
                for pin in group["groups"]:
                    if pin["type"] == "pin":
                        self.pins[pin["name"]] = pin
        if not self.pins:
            fail(f"no pins in {path}")

    def pin(self, name):
        if name not in self.pins:
            fail(f"no pin {name} in {self.path}")
        return self.pins[name]

    def arcs(self, name, kind, clock=None):
        found = [group for group in self.pin(name)["groups"] if group["type"] == "timing"
                 and group["attributes"].get("timing_type") == kind
                 and (clock is None or group["attributes"].get("related_pin") == clock)]
        if not found:
            fail(f"no {kind} arc{' to ' + clock if clock else ''} on {name} in {self.path}")
        return found

    def table(self, arc, kind):
        tables = [group for group in arc["groups"] if group["type"] == kind]
        if len(tables) != 1 or "values" not in tables[0]["attributes"]:
            fail(f"no {kind} table in an arc of {self.path}")
        table = tables[0]["attributes"]
        values = [value * self.time_scale for value in numbers(table["values"])]
        index = [value * self.load_scale for value in numbers(table.get("index_1", ["0"]))]
        return index, values

    def constraint(self, name, kind, clock):
        """The larger of the rise and fall constraint, in ps."""
        return max(max(self.table(arc, edge)[1]) for arc in self.arcs(name, kind, clock)
                   for edge in ("rise_constraint", "fall_constraint"))

    def edges(self, name, kind, clock):
        """Rise and fall constraint of one arc, in ps."""
        arc = self.arcs(name, kind, clock)[0]
        return [self.table(arc, edge)[1][0] for edge in ("rise_constraint", "fall_constraint")]

    def clock_to_output(self, name, clock, load):
        delays = []
        for arc in self.arcs(name, "rising_edge", clock):
            for edge in ("cell_rise", "cell_fall"):
                index, values = self.table(arc, edge)
                delays.append(interpolate(index, values, load))
        return min(delays), max(delays)

    def clock_tree(self, clock, kind):
        return self.table(self.arcs(clock, kind)[0], "cell_rise")[1][0]

    def capacitance(self, name):
        if "capacitance" not in self.pin(name)["attributes"]:
            fail(f"no capacitance on {name} in {self.path}")
        return float(self.pin(name)["attributes"]["capacitance"]) * self.load_scale

    def worst_slew(self):
        worst = None
        for name, pin in self.pins.items():
            if pin["attributes"].get("direction") != "output":
                continue
            for arc in (group for group in pin["groups"] if group["type"] == "timing"):
                for edge in ("rise_transition", "fall_transition"):
                    if any(group["type"] == edge for group in arc["groups"]):
                        index, values = self.table(arc, edge)
                        if worst is None or values[-1] > worst[0]:
                            worst = (values[-1], index[-1], name)
        if worst is None:
            fail(f"no output transition table in {self.path}")
        return worst


# LEF
def read_lef(path):
    size = None
    pins = {}
    obstructions = {}
    shapes = None
    layer = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            shapes = pins.setdefault(words[1], [])
        elif words[0] == "OBS":
            shapes = obstructions.setdefault("OBS", [])
        elif words[0] == "LAYER" and shapes is not None:
            layer = words[1]
        elif words[0] == "RECT" and shapes is not None:
            shapes.append((layer, tuple(float(value) for value in words[1:5])))
        elif words[0] == "END" and len(words) > 1 and words[1] != "PORT" and shapes is not None:
            shapes = None
        elif words[0] == "END" and len(words) == 1 and "OBS" in obstructions:
            shapes = None
    if size is None:
        fail(f"no SIZE in {path}")
    return size, pins, obstructions.get("OBS", [])


def centre(rect):
    return (rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2


def edge_of(rect, width, height, grid=0.0005):
    if abs(rect[0]) < grid:
        return "west"
    if abs(rect[2] - width) < grid:
        return "east"
    if abs(rect[3] - height) < grid:
        return "north"
    if abs(rect[1]) < grid:
        return "south"
    return None


def span(values):
    return f"{min(values):.3f} to {max(values):.3f}" if len(values) > 1 else f"{values[0]:.3f}"


def pitches(values):
    ordered = sorted(values)
    steps = sorted({round(b - a, 3) for a, b in zip(ordered, ordered[1:])})
    return "/".join(f"{step:.3f}" for step in steps)


def bus(pins, stem):
    found = sorted((name for name in pins if re.fullmatch(re.escape(stem) + r"(\[\d+\])?", name)),
                   key=lambda name: int(re.search(r"\d+", name[len(stem):]).group()) if "[" in name else -1)
    if not found:
        fail(f"no pin {stem} in the LEF")
    return found


def outline_and_pins(lef_path):
    (width, height), pins, obstructions = read_lef(lef_path)
    lines = [f"SIZE {width:.3f} x {height:.3f} um ({width * height:,.1f} um2), "
             f"{width / SITE_UM:,.0f} sites of {SITE_UM:.3f} um by {height / ROW_UM:,.0f} rows of {ROW_UM:.3f} um"]
    signals = {}
    for name, shapes in pins.items():
        if name in ("VDD", "VSS"):
            continue
        if len(shapes) != 1:
            fail(f"pin {name} has {len(shapes)} shapes in the LEF")
        signals[name] = shapes[0]
    if not signals:
        fail(f"no signal pins in {lef_path}")

    edges = {}
    for name, (layer, rect) in signals.items():
        edge = edge_of(rect, width, height)
        if edge is None:
            fail(f"pin {name} is on no die edge")
        edges.setdefault(edge, []).append((name, layer, rect))
    off_track = []
    lines.append(f"{'edge':6} {'layer':5} {'pins':>5}  {'pin (x by y) um':15} span of pin centres (um)")
    for edge in ("west", "east", "north", "south"):
        members = edges.get(edge, [])
        if not members:
            lines.append(f"{edge:6} {'':5} {'none':>5}")
            continue
        layers = "/".join(sorted({layer for _, layer, _ in members}))
        sizes = "/".join(sorted({f"{rect[2] - rect[0]:.3f} x {rect[3] - rect[1]:.3f}" for _, _, rect in members}))
        axis = 1 if edge in ("west", "east") else 0
        positions = [centre(rect)[axis] for _, _, rect in members]
        lines.append(f"{edge:6} {layers:5} {len(members):>5}  {sizes:15} {'xy'[axis]} {span(positions)}, "
                     f"pitch {pitches(positions)}")
        for name, _, rect in members:
            position = centre(rect)[axis]
            if abs((position - TRACK_OFFSET_UM) / TRACK_PITCH_UM - round((position - TRACK_OFFSET_UM) / TRACK_PITCH_UM)) > 0.01:
                off_track.append(name)
    lines.append(f"pins with the centre off the M4/M5 tracks ({TRACK_OFFSET_UM:.3f} + {TRACK_PITCH_UM:.3f}k um): "
                 f"{len(off_track)}{' (' + ', '.join(sorted(off_track)[:5]) + ')' if off_track else ''}")

    def y_of(stem):
        return span([centre(signals[name][1])[1] for name in bus(signals, stem)])

    def x_of(stem):
        return span([centre(signals[name][1])[0] for name in bus(signals, stem)])

    lines.append("west, y: " + ", ".join(f"{stem} {y_of(stem)}" for stem in ("est_tvalid", "est_tuser", "est_tdata")))
    lines.append("east, y: " + ", ".join(f"{stem} {y_of(stem)}" for stem in
                                         ("rpt_tvalid", "rpt_tlast", "rpt_tuser", "rpt_tdata")))
    lines.append("north, x: " + ", ".join(f"{stem} {x_of(stem)}" for stem in ("scan_en", "rst_n", "clk")))
    ring = [name for stem in ("ring_clk", "ring_rst_n", "ring_in_valid", "ring_in_data", "ring_out_valid",
                              "ring_out_data") for name in bus(signals, stem)] + ["scan_in[15]", "scan_out[15]"]
    missing = [name for name in ring if name not in signals]
    if missing:
        fail(f"ring pins {', '.join(missing)} are not in the LEF")
    ring_x = [centre(signals[name][1])[0] for name in ring]
    lines.append(f"north, x: ring group ({len(ring)} pins) {span(ring_x)}, pitch {pitches(ring_x)}")

    if not obstructions:
        fail(f"no OBS in {lef_path}")
    by_layer = {}
    for layer, rect in obstructions:
        box = by_layer.get(layer, rect)
        by_layer[layer] = (min(box[0], rect[0]), min(box[1], rect[1]), max(box[2], rect[2]), max(box[3], rect[3]))
    margins = {}
    for layer, box in by_layer.items():
        key = (box[0], box[1], width - box[2], height - box[3])
        margins.setdefault(key, []).append(layer)
    for (west, south, east, north), layers in sorted(margins.items(), key=lambda item: item[1]):
        lines.append(f"OBS on {', '.join(sorted(layers, key=lambda name: (len(name), name)))}: "
                     f"open along the edges by west {west:.3f}, south {south:.3f}, east {east:.3f}, north {north:.3f} um")
    return lines, (width, height), signals, pins


def power_straps(pins):
    lines = []
    for name in ("VSS", "VDD"):
        if name not in pins:
            fail(f"no {name} pin in the LEF")
        for layer in sorted({layer for layer, _ in pins[name]}, reverse=True):
            rects = [rect for shape_layer, rect in pins[name] if shape_layer == layer]
            vertical = (rects[0][2] - rects[0][0]) < (rects[0][3] - rects[0][1])
            axis = 0 if vertical else 1
            starts = sorted(rect[axis] for rect in rects)
            widths = {round(rect[axis + 2] - rect[axis], 3) for rect in rects}
            lengths = sorted({(rect[1 - axis], rect[3 - axis]) for rect in rects})
            extent = "/".join(f"{low:.3f} to {high:.3f}" for low, high in lengths)
            lines.append(f"{layer} {name}: {len(rects)} {'vertical' if vertical else 'horizontal'} straps "
                         f"{'/'.join(f'{value:.3f}' for value in sorted(widths))} um wide, first edge "
                         f"{'xy'[axis]} {starts[0]:.3f}, pitch {pitches(starts)}, {'yx'[axis]} {extent}")
    return lines


def port_arcs(views):
    """Lines of the Liberty figures, and the est_* and rpt_* ports."""
    lines = []
    inputs = {name for name, pin in views["slow"].pins.items() if pin["attributes"].get("direction") == "input"}
    outputs = {name for name, pin in views["slow"].pins.items() if pin["attributes"].get("direction") == "output"}

    def group(pattern, members):
        found = sorted(name for name in members if re.fullmatch(pattern, name))
        if not found:
            fail(f"no port of the views matches {pattern}")
        return found

    rows = [("est_*", group(r"est_.*", inputs), "clk", "in"),
            ("rpt_*", group(r"rpt_.*", outputs), "clk", "out"),
            ("ring_in_*", group(r"ring_in_.*", inputs), "ring_clk", "in"),
            ("ring_out_*", group(r"ring_out_.*", outputs), "ring_clk", "out"),
            ("scan_in[14:0]", group(r"scan_in\[(\d|1[0-4])\]", inputs), "clk", "in"),
            ("scan_out[14:0]", group(r"scan_out\[(\d|1[0-4])\]", outputs), "clk", "out")]
    lines.append(f"Liberty views, setup and hold the larger of rise and fall, clock to output at {OUTPUT_LOAD_FF:.0f} fF (ps)")
    lines.append(f"{'ports':16} {'arc':16} {'SS':>16} {'FF':>16}  worst port SS / FF")
    for label, ports, clock, direction in rows:
        if direction == "in":
            for kind, name in (("setup_rising", "setup, worst"), ("hold_rising", "hold, worst")):
                cells, worst = [], []
                for corner, _ in CORNERS:
                    values = {port: views[corner].constraint(port, kind, clock) for port in ports}
                    port = max(values, key=values.get)
                    cells.append(f"{values[port]:.1f}")
                    worst.append(port)
                lines.append(f"{label:16} {name:16} {cells[0]:>16} {cells[1]:>16}  {' / '.join(worst)} ({len(ports)} ports)")
        else:
            cells = []
            for corner, _ in CORNERS:
                delays = [views[corner].clock_to_output(port, clock, OUTPUT_LOAD_FF) for port in ports]
                cells.append(f"{min(low for low, _ in delays):.1f} to {max(high for _, high in delays):.1f}")
            lines.append(f"{label:16} {'clock to output':16} {cells[0]:>16} {cells[1]:>16}  ({len(ports)} ports)")
    for port, clock in (("scan_en", "clk"), ("rst_n", "clk"), ("ring_rst_n", "ring_clk")):
        rise, fall = views["slow"].edges(port, "setup_rising", clock)
        kinds = sorted({arc["attributes"].get("timing_type") for arc in views["slow"].pin(port)["groups"]
                        if arc["type"] == "timing"})
        lines.append(f"{port} setup arc to {clock} at SS: rise {rise:.1f} ps, fall {fall:.1f} ps (arcs: {', '.join(kinds)})")
    slew, load, port = views["slow"].worst_slew()
    lines.append(f"worst output slew at the largest load of the tables at SS: {slew:.1f} ps at {load:.2f} fF ({port})")
    return lines, rows[0][1], rows[1][1]


# OPENSTA SESSIONS
def run_sta(args, corner, part, libraries, reference):
    out = os.path.join(args.work, f"{part}_{corner}.txt")
    log = out.replace(".txt", ".log")
    if os.path.exists(out):
        os.remove(out)
    env = dict(os.environ, FIGURES_LIBS=" ".join(libraries), FIGURES_NETLIST=os.path.join(args.set, "bpa.v"),
               FIGURES_SPEF=os.path.join(args.set, f"bpa_{corner}.spef"), FIGURES_CORNER=corner,
               FIGURES_PART=part, FIGURES_SDC=args.sdc, FIGURES_CHAINS=args.chains,
               FIGURES_MODE_SDC=os.path.join(args.set, f"bpa_func_{corner}.sdc"),
               FIGURES_REFERENCE=" ".join(f"{clock} {{{pin}}}" for clock, pin in reference.items()),
               FIGURES_OUT=out)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "integration_figures.tcl")
    with open(log, "w") as handle:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "2", "-exit", script],
                                env=env, stdout=handle, stderr=subprocess.STDOUT)
    errors = [line.strip() for line in open(log) if line.startswith("Error")]
    if result.returncode != 0 or errors or not os.path.exists(out):
        fail(f"OpenSTA stopped on the {part} figures at {corner}: {errors[:1] or 'no result'} ({log})")
    records = [line.rstrip("\n").split("\t") for line in open(out) if line.strip()]
    failures = [record[1] for record in records if record[0] == "fail"]
    if failures:
        fail(f"{failures[0]} at {corner} ({len(failures)} problems, {out})")
    if not records:
        fail(f"no {part} figures at {corner} ({out})")
    return records


def select(records, key, *fields):
    return [record[1 + len(fields):] for record in records
            if record[0] == key and tuple(record[1:1 + len(fields)]) == fields]


def one(records, key, *fields):
    found = select(records, key, *fields)
    if len(found) != 1 or not found[0] or not all(found[0]):
        fail(f"no {key} {' '.join(fields)} figure")
    return found[0]


def reference_pins(path):
    found = {}
    for text in open(path):
        clock = re.search(r"-clock \[get_clocks \{?(\w+)\}?\]", text)
        pin = re.search(r"-reference_pin \[get_pins \{([^}]+)\}\]", text)
        if clock and pin:
            found.setdefault(clock.group(1), set()).add(pin.group(1))
    for clock in ("clk", "ring_clk"):
        if len(found.get(clock, ())) != 1:
            fail(f"{path} names {len(found.get(clock, ()))} reference pins for {clock}")
    return {clock: found[clock].pop() for clock in ("clk", "ring_clk")}


def port_limit():
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_check.tcl")
    match = re.search(r"^set port_limit ([\d.]+)", open(path).read(), re.M)
    if not match:
        fail(f"no port_limit in {path}")
    return float(match.group(1))


def port_budgets(path):
    found = {}
    for direction in ("input", "output"):
        match = re.search(rf"^set_{direction}_delay \{{\*\}}\$core_clock -max ([\d.]+)", open(path).read(), re.M)
        if not match:
            fail(f"no -max {direction} budget of clk in {path}")
        found[direction] = float(match.group(1))
    return found


def clock_report(path):
    rows = {}
    for line in open(need(path)):
        words = line.split()
        if len(words) == 6 and words[0] in ("clk", "ring_clk") and words[1].isdigit():
            rows[words[0]] = [float(value) for value in words[2:]]
    if set(rows) != {"clk", "ring_clk"}:
        fail(f"no clock table in {path}")
    return rows


def signed(value):
    return f"{value:+.1f}"


def spread(values):
    return f"{signed(min(values))} to {signed(max(values))}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("set", help="hand-off folder")
    parser.add_argument("--chains", required=True, help="scan chain file")
    parser.add_argument("--sdc", default="flow/bpa_func.sdc")
    parser.add_argument("--slow-libs", required=True)
    parser.add_argument("--fast-libs", required=True)
    parser.add_argument("--work", required=True, help="folder for the sessions' own files")
    parser.add_argument("--clock-reports", default="", help="stem of the clock-check-final reports, if any")
    args = parser.parse_args()
    for name in ("bpa.lef", "bpa.v", "bpa_slow.lib", "bpa_fast.lib", "bpa_slow.spef", "bpa_fast.spef",
                 "bpa_func_slow.sdc", "bpa_func_fast.sdc"):
        need(os.path.join(args.set, name))
    need(args.chains)
    need(args.sdc)
    libraries = {"slow": args.slow_libs.split(), "fast": args.fast_libs.split()}
    for corner, files in libraries.items():
        if not files:
            fail(f"no {corner} libraries")
        for path in files:
            need(path)
    os.makedirs(args.work, exist_ok=True)
    report = []

    def heading(title):
        report.extend(["", title, "-" * len(title)])

    def line(text):
        report.append(f"  {text}")

    # SOURCES
    views = {corner: View(os.path.join(args.set, f"bpa_{corner}.lib")) for corner, _ in CORNERS}
    outline, (width, height), signals, lef_pins = outline_and_pins(os.path.join(args.set, "bpa.lef"))
    straps = power_straps(lef_pins)
    port_lines, est_ports, rpt_ports = port_arcs(views)
    budgets = port_budgets(args.sdc)
    reference = reference_pins(os.path.join(args.set, "bpa_func_slow.sdc"))
    chains = {}
    with open(args.chains) as handle:
        if not handle.readline().startswith("chain"):
            fail(f"{args.chains} has no header line")
        for text in handle:
            if text.strip():
                chains.setdefault(int(text.split("\t")[0]), 0)
                chains[int(text.split("\t")[0])] += 1
    if not chains:
        fail(f"no flops in {args.chains}")
    clocks = {corner: run_sta(args, corner, "clocks", libraries[corner], reference) for corner, _ in CORNERS}
    margins = {corner: run_sta(args, corner, "margins", libraries[corner], reference) for corner, _ in CORNERS}

    # HAND-OFF SET
    report.append(f"Integration figures of {os.path.abspath(args.set)}")
    report.append(f"scan chains from {os.path.abspath(args.chains)}")
    heading("Hand-off set")
    for clock in ("clk", "ring_clk"):
        line(f"bpa_func_slow.sdc reference register of {clock}: {reference[clock]}")
    for corner, tag in CORNERS:
        for clock in ("clk", "ring_clk"):
            _, offset = (float(value) for value in one(clocks[corner], "reference", "driven", clock,
                                                          reference[clock]))
            line(f"{clock} reference register from the {clock} mean at {tag} (BUFx4 edge): {signed(offset)} ps")

    # OUTLINE AND PINS
    heading("Outline and pins")
    for text in outline:
        line(text)
    heading("Power")
    for text in straps:
        line(text)

    # CLOCKS
    heading("Clocks")
    line("latency of the rising edge at the flops with a BUFx4 edge at the pin (ps)")
    line(f"{'clock':9} {'corner':6} {'sinks':>6} {'min':>7} {'mean':>7} {'max':>7} {'skew':>7}")
    means = {}
    for clock in ("clk", "ring_clk"):
        for corner, tag in CORNERS:
            for edge in ("driven", "ideal"):
                sinks, low, mean, high = (float(value) for value in one(clocks[corner], "tree", edge, clock))
                means[(clock, corner, edge)] = mean
                if edge == "driven":
                    line(f"{clock:9} {tag:6} {sinks:>6.0f} {low:>7.1f} {mean:>7.1f} {high:>7.1f} {high - low:>7.1f}")
    if args.clock_reports:
        line(f"from the clock check reports {args.clock_reports}_*.rpt (ps)")
        for corner, tag in CORNERS:
            rows = clock_report(f"{args.clock_reports}_{corner}.rpt")
            for clock in ("clk", "ring_clk"):
                low, mean, high, skew = rows[clock]
                line(f"{clock:9} {tag:6} {'':>6} {low:>7.1f} {mean:>7.1f} {high:>7.1f} {skew:>7.1f}")
    for clock in ("clk", "ring_clk"):
        line(f"{clock} mean with an ideal edge at the pin: " + ", ".join(
            f"{means[(clock, corner, 'ideal')]:.1f} ps at {tag}" for corner, tag in CORNERS))
    line("clk mean from SS to FF shrinks by a factor of "
         f"{means[('clk', 'slow', 'driven')] / means[('clk', 'fast', 'driven')]:.2f} (BUFx4 edge), "
         f"{means[('clk', 'slow', 'ideal')] / means[('clk', 'fast', 'ideal')]:.2f} (ideal edge)")
    for clock in ("clk", "ring_clk"):
        for corner, tag in CORNERS:
            view = views[corner]
            line(f"{clock} in bpa_{corner}.lib, rising edge: min_clock_tree_path "
                 f"{view.clock_tree(clock, 'min_clock_tree_path'):.1f} ps, max_clock_tree_path "
                 f"{view.clock_tree(clock, 'max_clock_tree_path'):.1f} ps")
    for corner, tag in CORNERS:
        line(f"pin capacitance in bpa_{corner}.lib: clk {views[corner].capacitance('clk'):.2f} fF, "
             f"ring_clk {views[corner].capacitance('ring_clk'):.2f} fF")

    line("port registers about the mean of their clock (ps)")
    line(f"{'clock':9} {'corner':6} {'edge':6} {'input registers':>16} {'output registers':>17}")
    for edge in ("driven", "ideal"):
        for clock in ("clk", "ring_clk"):
            for corner, tag in CORNERS:
                cells = []
                for kind in ("input", "output"):
                    offsets = [float(record[-1]) for record in select(clocks[corner], "port_register", edge, kind, clock)]
                    if not offsets:
                        fail(f"no {kind} register of {clock} at {corner}")
                    cells.append(spread(offsets))
                line(f"{clock:9} {tag:6} {'BUFx4' if edge == 'driven' else 'ideal':6} {cells[0]:>16} {cells[1]:>17}")
    limit = port_limit()
    for corner, tag in CORNERS:
        offsets = {}
        for edge in ("driven", "ideal"):
            for kind, clock, pin, port, offset in select(clocks[corner], "port_register", edge):
                offsets.setdefault(edge, {})[pin] = (float(offset), clock, port)
        worst = max(offsets["driven"], key=lambda pin: abs(offsets["driven"][pin][0]))
        ideal = max(offsets["ideal"], key=lambda pin: abs(offsets["ideal"][pin][0]))
        line(f"{len(offsets['driven'])} port registers at {tag}, worst with a BUFx4 edge {worst} "
             f"({offsets['driven'][worst][2]}) at {signed(offsets['driven'][worst][0])} ps "
             f"({signed(offsets['ideal'][worst][0])} ps with an ideal edge), "
             f"margin to the flow's {limit:.0f} ps bar {limit - abs(offsets['driven'][worst][0]):+.1f} ps")
        line(f"worst port register at {tag} with an ideal edge: {ideal} ({offsets['ideal'][ideal][2]}) "
             f"at {signed(offsets['ideal'][ideal][0])} ps ({signed(offsets['driven'][ideal][0])} ps with a BUFx4 edge)")
    srams = [float(record[-1]) for record in select(clocks["slow"], "sram", "driven")]
    if not srams:
        fail("no SRAM clock pin")
    line(f"{len(srams)} SRAM clock pins about the clk mean at SS (BUFx4 edge): {spread(srams)} ps")

    # PORT TIMING
    heading("Port timing")
    for text in port_lines:
        line(text)

    line("budgets moved to the pin with the ideal-edge clk mean, before uncertainty (ps)")
    for corner, tag in CORNERS:
        mean = means[("clk", corner, "ideal")]
        period = float(one(clocks[corner], "period", "clk")[0])
        line(f"{tag}: est_* stable from {period - budgets['input'] - mean:.1f} before to {mean:.1f} after the edge, "
             f"rpt_* clock to output allowed from {mean:.1f} to {mean + period - budgets['output']:.1f}")

    line("views against the block's own derated timing, zero port delays at the pin, no drivers (ps)")
    for corner, tag in CORNERS:
        period = float(one(clocks[corner], "period", "clk")[0])
        view = views[corner]
        setup, hold = [], []
        for port, setup_slack, hold_slack in select(clocks[corner], "derated_input"):
            setup.append(period - float(setup_slack) - view.constraint(port, "setup_rising", "clk"))
            hold.append(-float(hold_slack) - view.constraint(port, "hold_rising", "clk"))
        late, early = [], []
        for port, late_slack, early_slack in select(clocks[corner], "derated_output"):
            low, high = view.clock_to_output(port, "clk", OUTPUT_LOAD_FF)
            late.append(period - float(late_slack) - high)
            early.append(low - float(early_slack))
        if len(setup) != len(est_ports) or len(late) != len(rpt_ports):
            fail(f"{len(setup)} est_* and {len(late)} rpt_* ports timed in the block at {corner}")
        line(f"{tag}: est_* view setup looser by {min(setup):.1f} to {max(setup):.1f}, "
             f"hold looser by {min(hold):.1f} to {max(hold):.1f}")
        line(f"{tag}: rpt_* view clock to output shorter than the block's late figure by up to {max(late):.1f} "
             f"(least {min(late):.1f}), longer than its early figure by up to {max(early):.1f} (least {min(early):.1f})")

    # SCAN
    heading("Scan")
    clock_of = {int(record[1]): record[2:] for record in clocks["slow"] if record[0] == "chain_clock"}
    driver_of = {int(record[1]): record[2:] for record in clocks["slow"] if record[0] == "chain_driver"}
    line(f"{'chain':>5}  {'clock':9} {'flops':>6} {'scan_in x':>10} {'scan_out x':>11}  {'at scan_out':14} scan_out driver")
    for chain in sorted(chains):
        if len(clock_of.get(chain, [])) != 1:
            fail(f"chain {chain} runs on {clock_of.get(chain) or 'no clock'}")
        if not driver_of.get(chain):
            fail(f"no cell drives scan_out[{chain}]")
        pins = [f"scan_in[{chain}]", f"scan_out[{chain}]"]
        for pin in pins:
            if pin not in signals:
                fail(f"no pin {pin} in the LEF")
        x_in, x_out = (centre(signals[pin][1])[0] for pin in pins)
        line(f"{chain:>5}  {clock_of[chain][0]:9} {chains[chain]:>6} {x_in:>10.3f} {x_out:>11.3f}  "
             f"{'inverted' if chains[chain] % 2 else 'as shifted in':14} {'/'.join(driver_of[chain])}")
    line(f"{sum(chains.values()):,} flops in {len(chains)} chains")

    # MARGINS
    heading("Margins left to the parent")
    line("hand-off function SDC of each corner alone on the netlist and SPEF (ps)")

    def path(corner, key, side, *more):
        slack, start, end = one(margins[corner], key, side, *more)
        return f"{float(slack):+.1f} ({start} to {end})"

    line(f"worst setup at SS {path('slow', 'worst', 'max')}")
    line(f"worst setup at FF {path('fast', 'worst', 'max')}")
    line(f"worst hold at SS {path('slow', 'worst', 'min')}")
    line(f"worst hold at FF {path('fast', 'worst', 'min')}")
    line(f"worst register-to-register hold at FF {path('fast', 'register', 'min')}")
    line(f"SRAM write setup at SS {path('slow', 'sram_write', 'max')}")
    line(f"SRAM read setup at SS {path('slow', 'sram_read', 'max')}")
    line(f"SRAM write hold at FF {path('fast', 'sram_write', 'min')}")
    line(f"SRAM read hold at FF {path('fast', 'sram_read', 'min')}")
    line(f"rst_n bound at SS {path('slow', 'reset', 'rst_n')}")
    line(f"ring_rst_n bound at SS {path('slow', 'reset', 'ring_rst_n')}")

    print("\n".join(report))
    print("\nIntegration figures: done")


if __name__ == "__main__":
    main()
