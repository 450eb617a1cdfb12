#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# view_check.py  Hand-off views against the block they describe
# ----------------------------------------------------------------------------

import gzip
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import klayout.db

ROOT      = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM  = FLOW_HOME / "platforms" / "asap7"
SESSION   = Path("scripts") / "view_check.tcl"

CORNERS    = ["slow", "fast"]
INTERFACES = ["src_", "me_", "dec_", "bits_", "apb_", "scan_"]
CLOCKS     = ["clk", "pclk"]
SIDES      = {"late": "", "early": "_early"}
VIEWS      = ["mdu.gds", "mdu.lef", "mdu.v", "mdu_func.sdc", "mdu_shift.sdc"] + \
             [f"mdu_{corner}.spef" for corner in CORNERS] + \
             [f"mdu_{corner}{suffix}.lib" for corner in CORNERS for suffix in SIDES.values()]

# Pin plan: edge of each port by name
EDGES = [("src_", "west"), ("me_", "west"), ("dec_", "east"), ("bits_", "east"), ("apb_", "north"),
         ("clk", "north"), ("pclk", "north"), ("rst_n", "north"), ("presetn", "north"), ("scan_", "south")]
CLOCK_GAP_UM = 5.0

# Every arc is the timer's own figure for the same netlist, parasitics,
# libraries, derates and port conditions, written to 1e-5 ps.
CHECK_TOLERANCE = 0.05


class Failure(Exception):
    pass


class Report:

    def __init__(self, quiet=False):
        self.failures = []
        self.quiet = quiet

    def line(self, ok, item, detail):
        if not self.quiet:
            print(f"{'PASS' if ok else 'FAIL':4} {item:26} {detail}", flush=True)
        if not ok:
            self.failures.append((item, detail))

    def note(self, item, detail):
        if not self.quiet:
            print(f"{'':4} {item:26} {detail}", flush=True)


def setting(name, default):
    value = os.environ.get(name, "").strip()
    return value or default


# ============================================================================
# Block sessions
# ============================================================================

def corner_libraries(out):
    libraries = {corner: setting(f"MDU_VIEW_CHECK_LIBS_{corner.upper()}", "") for corner in CORNERS}
    if not all(libraries.values()):
        result = subprocess.run(["make", "-s", "--no-print-directory", "-f", str(FLOW_HOME / "Makefile"),
                                 "DESIGN_CONFIG=flow/config.mk", f"WORK_HOME={out / 'orfs'}",
                                 "print-SLOW_LIB_FILES", "print-FAST_LIB_FILES"],
                                cwd=ROOT, capture_output=True, text=True)
        for line in result.stdout.splitlines():
            match = re.match(r"^(SLOW|FAST)_LIB_FILES: (.*)$", line)
            if match and not libraries[match.group(1).lower()]:
                libraries[match.group(1).lower()] = match.group(2).strip()
    for corner, files in libraries.items():
        if not files:
            raise Failure(f"no libraries for corner {corner}")
    return libraries


def session(step, table, log, settings):
    env = dict(os.environ, MDU_VIEW_CHECK_STEP=step, MDU_VIEW_CHECK_OUT=str(table),
               MDU_PLATFORM_DIR=str(PLATFORM), **settings)
    if table.exists():
        table.unlink()
    with open(log, "w") as handle:
        status = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(SESSION)],
                                cwd=ROOT, env=env, stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0 or not table.exists():
        raise Failure(f"{step} session failed (status {status}), see {log}")
    return [parse_tcl_list(line) for line in table.read_text().splitlines() if line.strip()]


def parse_tcl_list(text):
    items = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
        elif text[index] == "{":
            depth = 1
            start = index + 1
            index += 1
            while depth:
                depth += {"{": 1, "}": -1}.get(text[index], 0)
                index += 1
            inner = text[start:index - 1]
            items.append(parse_tcl_list(inner) if "{" in inner or " " in inner else inner)
        else:
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            items.append(re.sub(r"\\(.)", r"\1", text[index:end]))
            index = end
    return items


def read_block(rows):
    block = {"pins": {}, "keepouts": [], "obstructions": [], "macros": {}}
    for row in rows:
        kind = row[0]
        if kind == "dbu":
            block["dbu"] = int(row[1])
        elif kind == "die":
            block["die"] = tuple(int(value) for value in row[1:5])
        elif kind == "keepout":
            block["keepouts"].append(tuple(int(value) for value in row[1:5]))
        elif kind == "obstruction":
            block["obstructions"].append((row[1], tuple(int(value) for value in row[2:6])))
        elif kind == "macro":
            block["macros"][row[1]] = tuple(int(value) for value in row[2:6])
        elif kind == "pin":
            boxes = row[4]
            if boxes and isinstance(boxes[0], str):
                boxes = [boxes]
            block["pins"][row[1]] = {
                "direction": row[2], "use": row[3],
                "boxes": sorted((box[0], tuple(int(value) for value in box[1:5])) for box in boxes),
            }
    return block


def signal_pins(block):
    return {name: pin for name, pin in block["pins"].items() if pin["use"] not in ("POWER", "GROUND")}


# ============================================================================
# LEF
# ============================================================================

def read_lef(path, dbu):
    macro = {"size": None, "pins": {}, "obs": {}}
    pin = None
    layer = None
    in_obs = False
    for raw in Path(path).read_text().splitlines():
        words = raw.replace(";", " ").split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "SIZE":
            macro["size"] = (round(float(words[1]) * dbu), round(float(words[3]) * dbu))
        elif keyword == "PIN":
            pin = {"direction": None, "use": None, "rects": []}
            macro["pins"][words[1]] = pin
        elif keyword == "OBS":
            in_obs = True
            pin = None
        elif keyword == "END" and len(words) == 1 and in_obs:
            in_obs = False
        elif keyword == "END" and pin is not None and len(words) == 2 and words[1] in macro["pins"]:
            pin = None
        elif keyword == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif keyword == "USE" and pin is not None:
            pin["use"] = words[1]
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT":
            box = tuple(round(float(value) * dbu) for value in words[1:5])
            if in_obs:
                macro["obs"].setdefault(layer, []).append(box)
            elif pin is not None:
                pin["rects"].append((layer, box))
    for pin in macro["pins"].values():
        pin["rects"].sort()
    return macro


def edge_of(box, die):
    x0, y0, x1, y1 = box
    found = [edge for edge, touches in (("west", x0 <= die[0]), ("east", x1 >= die[2]),
                                        ("south", y0 <= die[1]), ("north", y1 >= die[3])) if touches]
    return "+".join(found) or "inside"


def planned_edge(name):
    for prefix, edge in EDGES:
        if name == prefix or (prefix.endswith("_") and name.startswith(prefix)):
            return edge
    return None


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def union_area(rects):
    xs = sorted({x for rect in rects for x in (rect[0], rect[2])})
    ys = sorted({y for rect in rects for y in (rect[1], rect[3])})
    area = 0
    for i in range(len(xs) - 1):
        for j in range(len(ys) - 1):
            if any(rect[0] <= xs[i] and rect[2] >= xs[i + 1] and rect[1] <= ys[j] and rect[3] >= ys[j + 1]
                   for rect in rects):
                area += (xs[i + 1] - xs[i]) * (ys[j + 1] - ys[j])
    return area


def keepouts(block):
    return [box for box in block["keepouts"] if any(box == other for _, other in block["obstructions"])]


def keepout_layers(block):
    return sorted({layer for layer, box in block["obstructions"] if box in keepouts(block)})


def check_lef(report, lef_path, block):
    dbu  = block["dbu"]
    die  = block["die"]
    lef  = read_lef(lef_path, dbu)
    size = (die[2] - die[0], die[3] - die[1])
    report.line(lef["size"] == size, "lef size",
                f"{lef['size'][0] / dbu:g} x {lef['size'][1] / dbu:g} um, die {size[0] / dbu:g} x {size[1] / dbu:g}"
                if lef["size"] else "no SIZE")

    # Signal pins
    # Each pin must have the database's shapes and sit on its planned edge.
    # The source and candidate pins face their buffers, and clk lies
    # within a few microns west of the keep-out.
    spans = {"src_": ("u_src_buf0", "u_src_buf1"), "me_": ("u_pred_buf0", "u_pred_buf1")}
    keepout = (keepouts(block) or [None])[0]
    counts = {}
    wrong = 0
    for name, pin in sorted(signal_pins(block).items()):
        view = lef["pins"].get(name)
        if view is None or not view["rects"]:
            report.line(False, f"pin {name}", "missing from the LEF")
            wrong += 1
            continue
        edges  = sorted({edge_of(box, die) for _, box in view["rects"]})
        layers = sorted({layer for layer, _ in view["rects"]})
        problems = []
        if view["rects"] != pin["boxes"]:
            problems.append(f"shapes {view['rects']} against the database's {pin['boxes']}")
        if view["direction"] != pin["direction"]:
            problems.append(f"direction {view['direction']} against {pin['direction']}")
        if edges != [planned_edge(name)]:
            problems.append(f"on {'/'.join(edges)}, planned {planned_edge(name)}")
        for prefix, macros in spans.items():
            if name.startswith(prefix):
                low  = min(block["macros"][macro][1] for macro in macros)
                high = max(block["macros"][macro][3] for macro in macros)
                if not all(low <= (box[1] + box[3]) / 2 <= high for _, box in view["rects"]):
                    problems.append(f"outside the y span {low / dbu:g} to {high / dbu:g} of {'/'.join(macros)}")
        if name == "clk" and keepout:
            gap = (keepout[0] - max(box[2] for _, box in view["rects"])) / dbu
            if not 0 <= gap <= CLOCK_GAP_UM:
                problems.append(f"{gap:g} um west of the keep-out")
        if keepout and any(overlaps(box, keepout) for _, box in view["rects"]):
            problems.append("inside the keep-out")
        if problems:
            report.line(False, f"pin {name}", "; ".join(problems))
            wrong += 1
            continue
        key = (edges[0], "/".join(layers))
        counts[key] = counts.get(key, 0) + 1
    extra = sorted(set(lef["pins"]) - set(block["pins"]))
    for name in extra:
        report.line(False, f"pin {name}", "in the LEF but not in the block")
    signals = len(signal_pins(block))
    report.line(not wrong and not extra and signals > 0, "lef signal pins",
                f"{signals - wrong} of {signals} as placed and planned: "
                + ", ".join(f"{edge} {layer} {count}" for (edge, layer), count in sorted(counts.items())))
    clock = lef["pins"].get("clk")
    if clock and keepout and clock["rects"]:
        report.note("lef clk", f"{(keepout[0] - max(box[2] for _, box in clock['rects'])) / dbu:g} um west "
                               "of the keep-out")

    # Supply pins
    for name, pin in sorted(block["pins"].items()):
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        view = lef["pins"].get(name)
        if view is None:
            report.line(False, f"lef supply {name}", "missing from the LEF")
            continue
        layers = sorted({layer for layer, _ in view["rects"]})
        ok = view["use"] == pin["use"] and layers == ["M9"] and view["rects"] == pin["boxes"]
        report.line(ok, f"lef supply {name}",
                    f"{view['use']}, {len(view['rects'])} straps on {'/'.join(layers) or 'no layer'}, "
                    f"database {len(pin['boxes'])} on {'/'.join(sorted({layer for layer, _ in pin['boxes']}))}")

    # Obstructions
    # The layers that the floorplan obstructs over the keep-out must be
    # open there and obstructed everywhere else. Every other layer covers
    # the die.
    opened = keepout_layers(block)
    if not opened:
        report.line(False, "lef keep-out", "the floorplan has no keep-out with routing obstructions")
    die_area = size[0] * size[1]
    for keepout in keepouts(block):
        keepout_area = (keepout[2] - keepout[0]) * (keepout[3] - keepout[1])
        for layer in opened:
            rects = lef["obs"].get(layer, [])
            over  = [rect for rect in rects if overlaps(rect, keepout)]
            area  = union_area(rects)
            ok = not over and area == die_area - keepout_area
            report.line(ok, f"lef keep-out {layer}",
                        f"{len(rects)} obstructions, {area / dbu**2:.1f} of {(die_area - keepout_area) / dbu**2:.1f} "
                        f"um2 outside the keep-out, {len(over)} over it")
    closed = []
    for layer, rects in sorted(lef["obs"].items()):
        if layer in opened:
            continue
        closed.append(layer)
        report.line(union_area(rects) == die_area, f"lef obstruction {layer}",
                    f"{union_area(rects) / dbu**2:.1f} of {die_area / dbu**2:.1f} um2")
    missing = [f"M{level}" for level in range(1, 10) if f"M{level}" not in lef["obs"]]
    report.line(not missing, "lef routing layers",
                f"obstructed outside the keep-out on {' '.join(opened)}, over the die on {' '.join(closed)}"
                + (f"; none on {' '.join(missing)}" if missing else ""))
    return lef


# ============================================================================
# GDS, netlist and constraints
# ============================================================================

def check_gds(report, gds_path, block):
    layout = klayout.db.Layout()
    layout.read(str(gds_path))
    tops = [cell.name for cell in layout.top_cells()]
    box = layout.top_cells()[0].dbbox() if tops else None
    die = [value / block["dbu"] for value in block["die"]]
    found = [round(value, 3) for value in (box.left, box.bottom, box.right, box.top)] if box else None
    report.line(tops == ["mdu"] and found == die, "gds",
                f"top cells {' '.join(tops) or 'none'}, extent {found}, die {die}")


def check_netlist(report, netlist_path, block):
    text = Path(netlist_path).read_text()
    match = re.search(r"^module\s+mdu\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not match:
        report.line(False, "netlist", "no module mdu")
        return
    bits = set()
    for _, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);",
                                             match.group(2), re.M):
        for name in (name.strip().lstrip("\\") for name in names.split(",")):
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                bits.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
            else:
                bits.add(name)
    signals = set(signal_pins(block))
    report.line(signals <= bits and not bits - set(block["pins"]), "netlist",
                f"module mdu with {len(bits)} port bits for {len(signals)} signal pins; "
                f"missing {sorted(signals - bits)[:4]}, unknown {sorted(bits - set(block['pins']))[:4]}")


def check_sdc(report, views):
    def mode_of(text):
        clocks = {name: float(period) for name, period in
                  re.findall(r"create_clock -name (\S+)\s+-period (\S+)", text)}
        case = re.search(r"set_case_analysis (\S+) \[get_ports \{?scan_en\}?\]", text)
        return clocks, case.group(1) if case else None

    for mode in ("func", "shift"):
        text = (views / f"mdu_{mode}.sdc").read_text()
        found = mode_of(text)
        expected = mode_of(Path(f"constraints/{mode}.sdc").read_text())
        referenced = len(re.findall(r"-reference_pin", text))
        report.line(found == expected and referenced > 0, f"sdc {mode}",
                    f"clocks {found[0]}, scan_en held at {found[1]}, {referenced} port budgets from a "
                    f"reference register; constraints/{mode}.sdc {expected[0]}, {expected[1]}")


# ============================================================================
# Liberty
# ============================================================================

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|[{}();:,]|[^\s{}();:,"]+', re.S)


def read_liberty(path):
    tokens = [token for token in LIBERTY_TOKEN.findall(Path(path).read_text()) if not token.startswith("/*")]
    position = 0

    def group():
        nonlocal position
        node = {"attributes": {}, "groups": []}
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                node["attributes"][name] = tokens[position + 1].strip('"')
                position += 2
                if tokens[position] == ";":
                    position += 1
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
                    child = group()
                    position += 1
                    child["type"] = name
                    child["name"] = arguments[0] if arguments else ""
                    node["groups"].append(child)
                else:
                    node["attributes"].setdefault(name, []).append(arguments)
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
            else:
                position += 1
        return node

    library = group()["groups"][0]
    cells = [child for child in library["groups"] if child["type"] == "cell"]
    pins = {}

    def collect(node):
        for child in node["groups"]:
            if child["type"] == "pin":
                pins[child["name"]] = child
            elif child["type"] == "bus":
                collect(child)
    for cell in cells:
        collect(cell)
    return library, [cell["name"] for cell in cells], pins


def library_header(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    header = {}
    with opener(path, "rt") as handle:
        for line in handle:
            match = re.match(r"\s*(nom_voltage|nom_temperature)\s*:\s*([-0-9.eE]+)", line)
            if match:
                header.setdefault(match.group(1), float(match.group(2)))
            if len(header) == 2:
                break
    return header


def numbers(text):
    return [float(value) for value in text.replace(" ", "").split(",") if value]


def table_value(table, load):
    values = numbers(table["attributes"]["values"][0][0])
    if len(values) == 1:
        return values[0]
    index = numbers(table["attributes"]["index_1"][0][0])
    segment = max(0, min(len(index) - 2, sum(1 for point in index if point <= load) - 1))
    x0, x1 = index[segment], index[segment + 1]
    return values[segment] + (values[segment + 1] - values[segment]) * (load - x0) / (x1 - x0)


def liberty_arcs(pins):
    arcs = {}
    counts = {}
    for name, pin in pins.items():
        for timing in (child for child in pin["groups"] if child["type"] == "timing"):
            kind = timing["attributes"].get("timing_type", "combinational")
            counts[kind] = counts.get(kind, 0) + 1
            related = timing["attributes"].get("related_pin", "")
            tables = {child["type"]: child for child in timing["groups"]}
            arcs.setdefault(name, []).append((kind, related, tables))
    return arcs, counts


# ============================================================================
# Timing comparison
# ============================================================================

def interface(port):
    return next((prefix for prefix in INTERFACES if port.startswith(prefix)), None)


def block_timing(rows):
    checks  = {}
    outputs = {}
    clocks  = {}
    parasitics = (0, -1, ["none read"])
    for row in rows:
        if row[0] in ("setup", "hold"):
            kind, port, edge, related, capture, value = row[:6]
            entry = checks.setdefault((port, kind, edge), {})
            if related != "-":
                key = (related, f"{kind}_{'rising' if capture == 'rise' else 'falling'}")
                entry[key] = max(entry.get(key, float("-inf")), float(value))
        elif row[0] == "output":
            port, edge, related, launch, side, value = row[1:7]
            entry = outputs.setdefault((port, edge), {})
            if related != "-":
                key = (related, "rising_edge" if launch == "rise" else "falling_edge")
                old = entry.setdefault(key, {}).get(side)
                entry[key][side] = float(value) if old is None else (max if side == "max" else min)(old, float(value))
        elif row[0] == "clock":
            clocks[(row[1], row[2])] = (float(row[3]), float(row[4]))
        elif row[0] == "parasitics":
            parasitics = (int(row[1]), int(row[2]), row[3] if isinstance(row[3], list) else [row[3]] if row[3] else [])
    return checks, outputs, clocks, parasitics


def check_timing(report, corner, side, liberty_path, rows, libraries, block):
    library, cells, pins = read_liberty(liberty_path)
    arcs, counts = liberty_arcs(pins)
    library_name = f"mdu_{corner}{SIDES[side]}"
    heading = corner if side == "late" else f"{corner} {side}"
    report.note(f"{heading} liberty", f"library {library['name']}, cells {' '.join(cells)}, "
                + ", ".join(f"{kind} {count}" for kind, count in sorted(counts.items())))

    # Corner and ports
    expected = library_header(libraries.split()[0])
    found = {key: float(library["attributes"].get(key, "nan")) for key in expected}
    report.line(library["name"] == library_name and cells == ["mdu"] and found == expected,
                f"{heading} liberty corner",
                f"{library['name']} at {found.get('nom_voltage')} V, {found.get('nom_temperature')} C; "
                f"the {corner} cells {expected.get('nom_voltage')} V, {expected.get('nom_temperature')} C")
    directions = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}
    signals = signal_pins(block)
    absent = sorted(name for name in signals if name not in pins)
    turned = sorted(name for name in signals if name in pins
                    and pins[name]["attributes"].get("direction") != directions.get(signals[name]["direction"]))
    extra = sorted(set(pins) - set(block["pins"]))
    supplies = sorted(set(pins) & (set(block["pins"]) - set(signals)))
    report.line(not absent and not turned and not extra, f"{heading} liberty pins",
                f"{len(pins) - len(supplies)} signal pins for {len(signals)} ports, supplies {' '.join(supplies) or 'none'}"
                + "".join(f"; {label} {names[:4]}" for label, names in (("missing", absent), ("turned", turned),
                                                                        ("unknown", extra)) if names))

    # Parasitics
    # Only a driver with nothing to drive, such as an unread input or the
    # tree's dummy loads, may lack parasitics.
    checks, outputs, clocks, (nets, bare, loaded) = block_timing(rows)
    if side == "late":
        report.line(bare >= 0 and not loaded, f"{corner} spef",
                    f"{nets} nets, {bare} drivers without parasitics in mdu_{corner}.spef, {len(loaded)} of them "
                    f"with loads {loaded[:4]}")
    largest = 0.0
    compared = {}

    # Clock tree
    for clock in CLOCKS:
        details = []
        ok = True
        for edge in ("rise", "fall"):
            view = {}
            for kind, _, tables in arcs.get(clock, []):
                if kind in ("min_clock_tree_path", "max_clock_tree_path") and f"cell_{edge}" in tables:
                    view[kind[:3]] = table_value(tables[f"cell_{edge}"], 0.0)
            latency = clocks.get((clock, edge))
            if latency is None or set(view) != {"min", "max"}:
                ok = False
                details.append(f"{edge}: Liberty {view or 'none'}, block {latency or 'none'}")
                continue
            differences = [abs(view["min"] - latency[0]), abs(view["max"] - latency[1])]
            largest = max(largest, *differences)
            ok = ok and max(differences) <= CHECK_TOLERANCE
            details.append(f"{edge} {view['min']:.2f} to {view['max']:.2f} (block {latency[0]:.2f} to {latency[1]:.2f})")
        report.line(ok, f"{heading} {clock} tree", ", ".join(details))

    # Setup and hold
    inputs = sorted({key[0] for key in checks}, key=lambda port: (INTERFACES.index(interface(port)), port))
    for port in inputs:
        details = []
        summary = []
        ok = True
        for kind in ("setup", "hold"):
            for edge in ("rise", "fall"):
                block_values = checks.get((port, kind, edge), {})
                view = {}
                for arc_kind, related, tables in arcs.get(port, []):
                    if arc_kind.startswith(kind + "_") and f"{edge}_constraint" in tables:
                        view[(related, arc_kind)] = table_value(tables[f"{edge}_constraint"], 0.0)
                if set(view) != set(block_values):
                    ok = False
                    details.append(f"{kind} {edge}: Liberty {sorted(view) or 'none'}, block {sorted(block_values) or 'none'}")
                    continue
                for key in sorted(view):
                    difference = view[key] - block_values[key]
                    largest = max(largest, abs(difference))
                    compared[(interface(port), kind)] = compared.get((interface(port), kind), 0) + 1
                    summary.append(f"{kind} {edge} {key[0]} {view[key]:.2f}")
                    if abs(difference) > CHECK_TOLERANCE:
                        ok = False
                        details.append(f"{kind} {edge} {key[0]}: Liberty {view[key]:.2f}, block {block_values[key]:.2f}")
        report.line(ok, f"{heading} {port}", "; ".join(details) if not ok else
                    (", ".join(summary) or "no setup or hold in either"))

    # Clock to output
    # The late view holds the latest delay of each edge at the pin's own
    # load, the early view the earliest, each with the driver's table
    # beyond it.
    ports = sorted({key[0] for key in outputs}, key=lambda port: (INTERFACES.index(interface(port)), port))
    bound = "max" if side == "late" else "min"
    spread = (0.0, None)
    for port in ports:
        details = []
        ok = True
        capacitance = float(pins[port]["attributes"].get("capacitance", 0.0)) if port in pins else 0.0
        for edge in ("rise", "fall"):
            block_values = outputs.get((port, edge), {})
            view = {}
            for kind, related, tables in arcs.get(port, []):
                if kind in ("rising_edge", "falling_edge") and f"cell_{edge}" in tables:
                    view[(related, kind)] = table_value(tables[f"cell_{edge}"], capacitance)
            if set(view) != set(block_values) or not all(bound in block_values[key] for key in view):
                ok = False
                details.append(f"{edge}: Liberty {sorted(view) or 'none'}, block {sorted(block_values) or 'none'}")
                continue
            for key in sorted(view):
                figure = block_values[key][bound]
                largest = max(largest, abs(view[key] - figure))
                compared[(interface(port), "output")] = compared.get((interface(port), "output"), 0) + 1
                ok = ok and abs(view[key] - figure) <= CHECK_TOLERANCE
                gap = block_values[key]["max"] - block_values[key].get("min", block_values[key]["max"])
                if gap > spread[0]:
                    spread = (gap, f"{port} {edge}")
                details.append(f"{edge} {view[key]:.2f} (block {figure:.2f})")
        report.line(ok, f"{heading} {port}", f"at {capacitance:.2f} fF: " + (", ".join(details) or "no arc in either"))

    # Every interface must have been timed in both directions of check.
    for prefix in INTERFACES:
        setup, hold = compared.get((prefix, "setup"), 0), compared.get((prefix, "hold"), 0)
        report.line(setup > 0 and hold > 0, f"{heading} {prefix}* compared",
                    f"{setup} setup, {hold} hold and {compared.get((prefix, 'output'), 0)} clock-to-output figures")
    report.note(f"{heading} largest difference", f"{largest:.3f} ps (tolerance {CHECK_TOLERANCE} ps)")
    if side == "early" and spread[1]:
        report.note(f"{corner} output spread", f"latest clock-to-output exceeds the earliest by up to "
                                               f"{spread[0]:.2f} ps ({spread[1]})")


# ============================================================================
# Self-test copies
# ============================================================================

def moved_pin_lef(lef_path, copy_path, name, block):
    die = block["die"]
    dbu = block["dbu"]
    lines = Path(lef_path).read_text().splitlines()
    inside = False
    for index, line in enumerate(lines):
        words = line.split()
        if words[:2] == ["PIN", name]:
            inside = True
        elif words[:2] == ["END", name]:
            inside = False
        elif inside and words and words[0] == "RECT":
            x0, y0, x1, y1 = (float(value) for value in words[1:5])
            east = die[2] / dbu
            lines[index] = f"{line[:line.index('RECT')]}RECT  {east - (x1 - x0):g} {y0:g} {east:g} {y1:g} ;"
    Path(copy_path).write_text("\n".join(lines) + "\n")


def closed_keepout_lef(lef_path, copy_path, block):
    die = [value / block["dbu"] for value in block["die"]]
    opened = keepout_layers(block)
    lines = []
    in_obs = False
    layer = None
    for line in Path(lef_path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if words == ["OBS"]:
            in_obs = True
        elif words == ["END"]:
            in_obs = False
        elif in_obs and words and words[0] == "LAYER":
            layer = words[1]
            if layer in opened:
                lines.append(line)
                lines.append(f"     RECT  {die[0]:g} {die[1]:g} {die[2]:g} {die[3]:g} ;")
                continue
        elif in_obs and words and words[0] == "RECT" and layer in opened:
            continue
        lines.append(line)
    Path(copy_path).write_text("\n".join(lines) + "\n")


def shifted_arc_liberty(liberty_path, copy_path, port, kind, shift):
    text = Path(liberty_path).read_text()
    start = text.index(f'pin("{port}")')
    timing = text.index(f"timing_type : {kind}", start)
    table = re.compile(r'values\("([-0-9., ]+)"\)').search(text, timing)
    values = numbers(table.group(1))
    shifted = ",".join(f"{value + shift:.5f}" for value in values)
    Path(copy_path).write_text(text[:table.start(1)] + shifted + text[table.end(1):])
    return values[0], values[0] + shift


# ============================================================================
# Main
# ============================================================================

def sample_ports(block):
    buses = {}
    for name in signal_pins(block):
        match = re.match(r"^(.*)\[(\d+)\]$", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        buses.setdefault(base, []).append(bit)
    sample = []
    for prefix in INTERFACES:
        for base in sorted(base for base in buses if base.startswith(prefix)):
            bits = sorted(bit for bit in buses[base] if bit is not None)
            if not bits:
                sample.append(base)
                continue
            for bit in sorted({bits[0], bits[len(bits) // 2], bits[-1]}):
                sample.append(f"{base}[{bit}]")
    return sample


def main():
    views     = Path(setting("MDU_VIEW_CHECK_VIEWS", "build/mdu/views"))
    odb       = Path(setting("MDU_VIEW_CHECK_ODB", "build/mdu/final.odb"))
    floorplan = Path(setting("MDU_VIEW_CHECK_FLOORPLAN_ODB", "build/mdu/floorplan.odb"))
    selftest  = setting("MDU_VIEW_CHECK_SELFTEST", "0") == "1"
    out       = Path(setting("MDU_VIEW_CHECK_OUT", "build/view_check")) / ("selftest" if selftest else "design")
    jobs      = int(setting("MDU_VIEW_CHECK_JOBS", "2"))
    title     = "VIEW CHECK SELFTEST" if selftest else "VIEW CHECK"
    os.chdir(ROOT)
    out.mkdir(parents=True, exist_ok=True)
    corners = CORNERS[:1] if selftest else CORNERS
    report = Report()

    try:
        models = [views / "work" / f"mdu_{corner}_model.lib" for corner in corners] if selftest else []
        for path in [odb, floorplan] + [views / name for name in VIEWS] + models:
            if not path.is_file() or path.stat().st_size == 0:
                raise Failure(f"{path} does not exist or is empty")
        libraries = corner_libraries(out)

        # The Liberty is written without the ports' driving cells and loads,
        # so the block is timed from the mode's SDC less those lines.
        lines = re.sub(r"\\\n\s*", " ", (views / "mdu_func.sdc").read_text()).splitlines()
        ideal_sdc = out / "func_ideal_ports.sdc"
        ideal_sdc.write_text("".join(line + "\n" for line in lines
                                     if not re.match(r"\s*set_(driving_cell|load) ", line)))

        block = read_block(session("pins", out / "pins.txt", out / "pins.log", {
            "MDU_VIEW_CHECK_FLOORPLAN_ODB": str(floorplan), "MDU_VIEW_CHECK_ODB": str(odb)}))
        sample = sample_ports(block)
        (out / "ports.txt").write_text("\n".join(sample) + "\n")

        def timing(corner):
            return session("timing", out / f"timing_{corner}.txt", out / f"timing_{corner}.log", {
                "MDU_VIEW_CHECK_LIBS": libraries[corner], "MDU_VIEW_CHECK_ODB": str(odb),
                "MDU_VIEW_CHECK_SPEF": str(views / f"mdu_{corner}.spef"),
                "MDU_VIEW_CHECK_SDC": str(ideal_sdc), "MDU_VIEW_CHECK_PORTS": str(out / "ports.txt")})
        with ThreadPoolExecutor(max_workers=max(1, jobs)) as pool:
            tables = dict(zip(corners, pool.map(timing, corners)))
    except Failure as failure:
        print(f"FAIL {'inputs':26} {failure}")
        print(f"{title} FAIL")
        return 1

    if not selftest:
        report.note("database", f"{odb}, floorplan {floorplan}, views {views}")
        report.note("ports", f"{len(sample)} sampled: {' '.join(sample)}")
        check_gds(report, views / "mdu.gds", block)
        check_lef(report, views / "mdu.lef", block)
        check_netlist(report, views / "mdu.v", block)
        check_sdc(report, views)
        for corner in corners:
            for side, suffix in SIDES.items():
                check_timing(report, corner, side, views / f"mdu_{corner}{suffix}.lib", tables[corner],
                             libraries[corner], block)
        print(f"{title} {'FAIL' if report.failures else 'PASS'}")
        return 1 if report.failures else 0

    # Self-test
    # Each broken copy must fail for the reason it was broken, and on no
    # item that passes on the unbroken views.
    corner = corners[0]
    cases = []
    moved = next(name for name in sample if name.startswith("src_data"))
    moved_lef = out / "moved_pin.lef"
    moved_pin_lef(views / "mdu.lef", moved_lef, moved, block)
    cases.append((f"pin {moved} moved to the east edge", [f"pin {moved}", "lef signal pins"],
                  lambda check: check_lef(check, moved_lef, block)))
    closed_lef = out / "closed_keepout.lef"
    closed_keepout_lef(views / "mdu.lef", closed_lef, block)
    cases.append(("keep-out obstructed on every layer", [f"lef keep-out {layer}" for layer in keepout_layers(block)],
                  lambda check: check_lef(check, closed_lef, block)))
    shifted_port = next(name for name in sample if name.startswith("me_data"))
    shifted_lib = out / f"shifted_arc_{corner}.lib"
    before, after = shifted_arc_liberty(views / f"mdu_{corner}.lib", shifted_lib, shifted_port, "setup_rising",
                                        2 * CHECK_TOLERANCE)
    cases.append((f"{shifted_port} setup moved from {before:.5f} to {after:.5f} ps", [f"{corner} {shifted_port}"],
                  lambda check: check_timing(check, corner, "late", shifted_lib, tables[corner], libraries[corner],
                                             block)))
    model_lib = views / "work" / f"mdu_{corner}_model.lib"
    timed = [f"{corner} {name}" for name in sample] + [f"{corner} {clock} tree" for clock in CLOCKS]
    cases.append(("timing model as written, without derates", timed,
                  lambda check: check_timing(check, corner, "late", model_lib, tables[corner], libraries[corner],
                                             block)))
    early_port = next(name for name in sample if name.startswith("dec_data"))
    early_lib = out / f"shifted_arc_{corner}_early.lib"
    before, after = shifted_arc_liberty(views / f"mdu_{corner}_early.lib", early_lib, early_port, "rising_edge",
                                        -2 * CHECK_TOLERANCE)
    cases.append((f"{early_port} earliest clock-to-output table moved from {before:.5f} to {after:.5f} ps",
                  [f"{corner} early {early_port}"],
                  lambda check: check_timing(check, corner, "early", early_lib, tables[corner], libraries[corner],
                                             block)))

    clean = Report(quiet=True)
    check_lef(clean, views / "mdu.lef", block)
    for side, suffix in SIDES.items():
        check_timing(clean, corner, side, views / f"mdu_{corner}{suffix}.lib", tables[corner], libraries[corner],
                     block)
    known = {item for item, _ in clean.failures}
    if known:
        print(f"selftest: {len(known)} items fail on the unbroken views too and are left out: {sorted(known)[:4]}")
    failures = 0
    for name, expected, run in cases:
        check = Report(quiet=True)
        run(check)
        new = [(item, detail) for item, detail in check.failures if item not in known]
        hits = [(item, detail) for item, detail in new if item in expected]
        if hits and len(hits) == len(new):
            item, detail = hits[0]
            more = f" and {len(hits) - 1} more" if len(hits) > 1 else ""
            print(f"selftest {name}: failed as intended, 'FAIL {item:26} {detail[:90]}'{more}")
        else:
            print(f"selftest {name}: did not fail on {expected} alone, failures {new[:3]}")
            failures += 1
    print(f"{title} {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
