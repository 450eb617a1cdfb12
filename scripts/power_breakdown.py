# ----------------------------------------------------------------------------
# power_breakdown.py  Power by group and unit from sign-off's table
# ----------------------------------------------------------------------------
# Run as: python3 scripts/power_breakdown.py --signoff DIR --cells CELLS.tsv

import argparse
import collections
import glob
import json
import re
import sys
import tomllib

SCRIPT = "scripts/power_breakdown.py"
TOLERANCE_MW = 0.01


def read_instances(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"power_breakdown: {path} has an unknown header")
        for line in handle:
            name, cell, *watts = line.rstrip("\n").split("\t")
            rows[name] = (cell, *(float(value) * 1e3 for value in watts))
    return rows


def read_cells(path):
    cells = {}
    with open(path) as handle:
        keys = handle.readline().rstrip("\n").split("\t")
        for line in handle:
            row = dict(zip(keys, line.rstrip("\n").split("\t")))
            cells[row["instance"]] = row
    return cells


def read_signoff_groups(path):
    group_of = {}
    with open(path) as handle:
        for line in handle:
            if match := re.match(r"^GROUP (\w+) (\S+)$", line):
                group_of[match[2]] = match[1]
    return group_of


def clock_pin_energy(paths):
    """{(macro, pin): pJ per transition} for pins with a clock-slew energy table."""
    energy = {}
    for path in paths:
        text = open(path).read()
        macro = re.search(r"\bcell\s*\(\s*(\w+)\s*\)", text)[1]
        starts = [(match.start(), match[1]) for match in re.finditer(r"\b(?:pin|bus)\s*\(\s*(\w+)\s*\)", text)]
        for (start, pin), (end, _) in zip(starts, starts[1:] + [(len(text), None)]):
            body = text[start:end]
            if "_clkslew" not in body:
                continue
            values = [float(re.search(r'values\s*\(\s*"\s*([\d.eE+-]+)', part)[1])
                      for part in re.split(r"(?=\b(?:rise|fall)_power\s*\()", body)[1:]]
            energy[(macro, pin)] = sum(values) / len(values)
    return energy


def read_pin_rates(path):
    """Transitions per second of each SRAM clock pin in sign-off's activity."""
    rates = {}
    pattern = re.compile(r'^set "::so::activity\(([\w.]+\.u_macro\.(?:clk|rclk|wclk))\)" \{(\S+) (\S+)\}')
    with open(path) as handle:
        for line in handle:
            if ".u_macro." in line and (match := pattern.match(line)):
                rates[match[1]] = float(match[2])
    return rates


def table(headers, rows, title):
    """A reST simple table, numbers to the right."""
    text = [[str(cell) for cell in row] for row in [headers] + rows]
    widths = [max(len(row[i]) for row in text) for i in range(len(headers))]
    numeric = [all(re.fullmatch(r"[-+]?[\d,.]+%?|-|", row[i]) for row in text[1:]) for i in range(len(headers))]

    def line(row):
        cells = [cell.rjust(width) if right else cell.ljust(width) for cell, width, right in zip(row, widths, numeric)]
        return "  ".join(cells).rstrip()

    rule = "  ".join("=" * width for width in widths)
    print(title)
    print()
    print(rule)
    print(line(text[0]))
    print(rule)
    for row in text[1:]:
        print(line(row))
    print(rule)
    print()


def mw(value):
    return f"{value:.2f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="sign-off folder of the design (report.json, power/, activity/)")
    parser.add_argument("--cells", required=True, help="output of scripts/power_clock_cells.tcl on the same database")
    parser.add_argument("--limits", default="signoff/mdu.limits.toml")
    args = parser.parse_args()

    figures = json.load(open(f"{args.signoff}/report.json"))["figures"]
    instances = read_instances(f"{args.signoff}/power/instances.tsv")
    cells = read_cells(args.cells)
    signoff_group = read_signoff_groups(f"{args.signoff}/power/clocks.log")
    allowance = tomllib.load(open(args.limits, "rb"))["power"]["macro_mw"]
    energy = clock_pin_energy(sorted(glob.glob(f"{args.signoff}/power/macro*.lib")))
    rates = read_pin_rates(f"{args.signoff}/activity/activity.tcl")

    # Clock tree links
    children = collections.defaultdict(list)
    for name, row in cells.items():
        if row["kind"] in ("clock", "flop", "sram_pin"):
            children[row["parent"]].append(name)

    memo = {}

    def sink_units(name):
        if name not in memo:
            row = cells[name]
            if row["kind"] == "flop":
                memo[name] = {row["unit"]}
            elif row["kind"] == "sram_pin":
                memo[name] = {name.split(".")[0]}
            elif row["role"] == "load":
                memo[name] = sink_units(row["parent"]) if row["parent"] in cells else set()
            else:
                memo[name] = set().union(*(sink_units(child) for child in children[name] if cells[child]["role"] != "load"))
        return memo[name]

    # Group and unit of each instance
    def group_of(name):
        row = cells.get(name)
        if row is None:
            return "physical"
        kind, role, region = row["kind"], row["role"], row["region"]
        if kind == "sram":
            return "SRAM, Liberty"
        if kind == "flop":
            return {"tree": "registers, free-running", "pclk": "registers, pclk"}.get(region, "registers, gated")
        if kind == "cell":
            return "logic"
        if region == "pclk":
            return "clock, pclk tree"
        if role == "gate":
            return "clock, stall gates" if name.startswith("u_stall.") else "clock, SRAM gates"
        if region.startswith("leaf:"):
            return "clock, below gates, dummy loads" if role == "load" else "clock, below gates, buffers"
        if name.startswith("sram_clkbuf_"):
            return "clock, above gates, SRAM clock buffers"
        return "clock, above gates, dummy loads" if role == "load" else "clock, above gates, buffers"

    def unit_of(name):
        row = cells.get(name)
        if row is None:
            return None
        if row["kind"] == "clock":
            units = sink_units(name)
            return units.pop() if len(units) == 1 else "clock network, shared"
        return row["unit"] if row["unit"] != "-" else "mdu"

    parts = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    units = collections.defaultdict(lambda: collections.defaultdict(float))
    flops = collections.Counter()
    crossing = collections.defaultdict(float)
    for name, (cell, internal, switching, leakage, total) in instances.items():
        group = group_of(name)
        part = parts[group]
        part[0] += 1
        part[1] += internal
        part[2] += switching
        part[3] += leakage
        part[4] += total
        # The timer lists the SRAMs among the registers, and sign-off moves them to a group of their own
        crossing[("macro" if group == "SRAM, Liberty" else signoff_group.get(name, "combinational"), group)] += total
        if group == "physical":
            continue
        unit = unit_of(name)
        column = "registers" if group.startswith("registers") else "clock" if group.startswith("clock") else \
            "SRAM" if group.startswith("SRAM") else "logic"
        units[unit][column] += total
        if column == "registers":
            flops[unit] += 1
        if column == "SRAM":
            units[unit]["allowance"] += allowance.get(cell, 0.0)

    sram_names = [name for name, row in cells.items() if row["kind"] == "sram"]
    allowance_mw = sum(allowance.get(instances[name][0], 0.0) for name in sram_names)
    table_total = sum(row[4] for row in instances.values())

    # Group table
    order = ["clock, above gates, buffers", "clock, above gates, dummy loads", "clock, above gates, SRAM clock buffers",
             "clock, stall gates", "clock, SRAM gates", "clock, below gates, buffers", "clock, below gates, dummy loads",
             "clock, pclk tree",
             "registers, free-running", "registers, gated", "registers, pclk", "logic", "SRAM, Liberty"]
    rows = []
    for group in order + sorted(set(parts) - set(order) - {"physical"}):
        count, internal, switching, leakage, total = parts[group]
        rows.append([group, f"{count:,}", mw(internal), mw(switching), mw(leakage), mw(total), f"{100 * total / figures['power_mw']:.1f}%"])
    rows.append([f"SRAM allowance, {len(sram_names)} x power.macro_mw", "-", "-", "-", "-", mw(allowance_mw),
                 f"{100 * allowance_mw / figures['power_mw']:.1f}%"])
    sums = [sum(parts[group][i] for group in parts) for i in range(5)]
    rows.append(["total", f"{sums[0] - parts['physical'][0]:,}", mw(sums[1]), mw(sums[2]), mw(sums[3]), mw(sums[4] + allowance_mw), "100.0%"])
    table(["Group", "Cells", "Internal", "Switching", "Leakage", "Total (mW)", "Share"], rows,
          f"Power by group, mW (generated by {SCRIPT})")

    # Clock network in three parts
    above = sum(parts[group][4] for group in order[:3])
    gates = parts["clock, stall gates"][4]
    sram_gates = parts["clock, SRAM gates"][4]
    below = sum(parts[group][4] for group in order[5:7])
    pclk = parts["clock, pclk tree"][4]
    table(["Clock network part", "Cells", "Power (mW)"], [
        ["tree above the stall gates (with dummy loads, SRAM clock buffers)", f"{sum(parts[group][0] for group in order[:3]):,}", mw(above)],
        ["stall gates and their clones", f"{parts['clock, stall gates'][0]:,}", mw(gates)],
        ["SRAM clock gates", f"{parts['clock, SRAM gates'][0]:,}", mw(sram_gates)],
        ["leaf buffers and dummy loads below the gates", f"{sum(parts[group][0] for group in order[5:7]):,}", mw(below)],
        ["pclk tree", f"{parts['clock, pclk tree'][0]:,}", mw(pclk)],
        ["clock network", f"{sum(parts[group][0] for group in order[:8]):,}", mw(above + gates + sram_gates + below + pclk)],
    ], f"Clock network, mW (generated by {SCRIPT})")

    # Stall gate regions
    region_rows = []
    for gate in sorted({row["region"] for row in cells.values() if row["region"].startswith("leaf:u_stall.")}):
        inside = [name for name, row in cells.items() if row["region"] == gate]
        clones = [name for name, row in cells.items() if row["role"] == "gate" and re.sub(r"_clone\d+$", "", name) == gate[5:]]
        region_flops = [name for name in inside if cells[name]["kind"] == "flop"]
        flop_units = {cells[name]["unit"] for name in region_flops}
        gate_mw = sum(instances[name][4] for name in clones)
        leaf_mw = sum(instances[name][4] for name in inside if cells[name]["kind"] == "clock")
        flop_mw = sum(instances[name][4] for name in region_flops)
        region_rows.append([gate[5:].replace(".u_gate.u_cell", ""), "/".join(sorted(flop_units)), len(clones), f"{len(region_flops):,}",
                            mw(gate_mw), mw(leaf_mw), mw(flop_mw), mw(gate_mw + leaf_mw + flop_mw)])
    free = [name for name, row in cells.items() if row["kind"] == "flop" and row["region"] == "tree"]
    region_rows.append(["none (free-running)", "several", 0, f"{len(free):,}", "-", "-", mw(sum(instances[name][4] for name in free)), "-"])
    table(["Stall gate", "Unit", "Clones", "Flops", "Gates", "Below gates", "Flops (mW)", "Total (mW)"], region_rows,
          f"Gated regions, mW (generated by {SCRIPT})")

    # SRAMs and their clock pins
    sram_rows = []
    for name in sorted(sram_names):
        cell, internal, switching, leakage, total = instances[name]
        pins = sorted(pin for macro, pin in energy if macro == cell)
        pin_mw = {pin: rates.get(f"{name}.{pin}", 0.0) * energy[(cell, pin)] * 1e-9 for pin in pins}
        sram_rows.append([name, cell, " ".join(f"{pin} {mw(value)}" for pin, value in pin_mw.items()),
                          mw(internal + switching - sum(pin_mw.values())), mw(leakage), mw(total),
                          mw(allowance.get(cell, 0.0)), mw(total + allowance.get(cell, 0.0))])
    table(["SRAM", "Macro", "Clock pins (mW)", "Other pins", "Leakage", "Liberty", "Allowance", "Sign-off (mW)"], sram_rows,
          f"SRAM power, mW, estimates from typical-only Liberty (generated by {SCRIPT})")

    # Units
    unit_rows = []
    for unit, part in sorted(units.items(), key=lambda item: -sum(item[1].values())):
        total = sum(part.values())
        unit_rows.append([unit, f"{flops[unit]:,}" if flops[unit] else "-", mw(part["registers"]), mw(part["clock"]), mw(part["logic"]),
                          mw(part["SRAM"]), mw(part["allowance"]), mw(total), f"{100 * total / figures['power_mw']:.1f}%"])
    grand = sum(sum(part.values()) for part in units.values())
    unit_rows.append(["total", f"{sum(flops.values()):,}", *(mw(sum(part[key] for part in units.values()))
                      for key in ("registers", "clock", "logic", "SRAM", "allowance")), mw(grand), "100.0%"])
    table(["Unit", "Flops", "Registers", "Clock", "Logic", "SRAM", "Allowance", "Total (mW)", "Share"], unit_rows,
          f"Power by top-level unit, mW (generated by {SCRIPT})")

    # Sign-off's own groups against these
    cross_rows = []
    split = []
    for signoff, key in (("clock", "clock_power_mw"), ("sequential", "sequential_power_mw"),
                         ("combinational", "combinational_power_mw"), ("macro", "macro_power_mw")):
        inside = {group: value for (group_name, group), value in crossing.items() if group_name == signoff and abs(value) > 0.0005}
        summed = sum(inside.values()) + (allowance_mw if signoff == "macro" else 0.0)
        kinds = collections.Counter(group.split(",")[0] for group in inside)
        labels = [f"{kind} ({count})" if count > 1 else kind for kind, count in sorted(kinds.items())]
        cross_rows.append([signoff, mw(figures[key]), mw(summed), ", ".join(labels + (["SRAM allowance"] if signoff == "macro" else []))])
        split += [group for group in inside if any(other != signoff and name == group for other, name in crossing)]
    table(["Sign-off group", "report.json", "Sum here", "Groups here"], cross_rows,
          f"Sign-off's groups against these, mW (generated by {SCRIPT})")

    # Checks
    grouped = sum(part[4] for group, part in parts.items() if group != "physical")
    signoff_sums = {signoff: sum(value for (group_name, _), value in crossing.items() if group_name == signoff)
                    for signoff in ("clock", "sequential", "combinational", "macro")}
    checks = [
        ("groups, instance table", table_total, grouped),
        ("instance table and allowance, power_mw", figures["power_mw"], table_total + allowance_mw),
        ("units, power_mw", figures["power_mw"], grand),
        ("internal_power_mw", figures["internal_power_mw"], sums[1]),
        ("switching_power_mw", figures["switching_power_mw"], sums[2]),
        ("leakage_power_mw", figures["leakage_power_mw"], sums[3]),
        ("clock_power_mw", figures["clock_power_mw"], signoff_sums["clock"]),
        ("sequential_power_mw", figures["sequential_power_mw"], signoff_sums["sequential"]),
        ("combinational_power_mw", figures["combinational_power_mw"], signoff_sums["combinational"]),
        ("macro_power_mw", figures["macro_power_mw"], signoff_sums["macro"] + allowance_mw),
    ]
    failed = 0
    for group in sorted(set(split)):
        print(f"CHECK {group} lies in more than one of sign-off's groups FAIL")
        failed += 1
    for label, expected, found in checks:
        ok = abs(expected - found) <= TOLERANCE_MW
        failed += not ok
        print(f"CHECK {label}: {found:.3f} mW against {expected:.3f} mW {'PASS' if ok else 'FAIL'}")
    if parts["physical"][4] > TOLERANCE_MW:
        print(f"CHECK cells outside the classification draw {parts['physical'][4]:.3f} mW FAIL")
        failed += 1
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
