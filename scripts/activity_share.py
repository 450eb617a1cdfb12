# ----------------------------------------------------------------------------
# activity_share.py  Register loads and SRAM port use on the workload
# ----------------------------------------------------------------------------
# Run as: python3 scripts/activity_share.py --signoff DIR --work DIR
#     or: python3 scripts/activity_share.py --signoff DIR --vcd VCD --coverage DAT --log LOG

import argparse
import collections
import glob
import json
import os
import re
import subprocess
import sys

from power_breakdown import clock_pin_energy, table

SCRIPT = "scripts/activity_share.py"
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TOP = "mdu_tb"
DUT = "mdu_tb.dut"

SRAM_PORTS = [
    ("u_src_buf0", "read", "ren", "ren_in", "rclk"),
    ("u_src_buf0", "write", "wen", "wen_in", "wclk"),
    ("u_src_buf1", "read", "ren", "ren_in", "rclk"),
    ("u_src_buf1", "write", "wen", "wen_in", "wclk"),
    ("u_pred_buf0", "read", "ren", "ren_in", "rclk"),
    ("u_pred_buf0", "write", "wen", "wen_in", "wclk"),
    ("u_pred_buf1", "read", "ren", "ren_in", "rclk"),
    ("u_pred_buf1", "write", "wen", "wen_in", "wclk"),
    ("u_line_buf", "chip enable", "ce", "ce_in", "clk"),
    ("u_line_buf", "write", "we", "we_in", None),
    ("u_map0", "chip enable", "ce", "ce_in", "clk"),
    ("u_map1", "chip enable", "ce", "ce_in", "clk"),
]

# The bench may not change, so the dump comes from a module bound into it
TRACE_BIND = """\
module power_trace;
  initial begin
    string path;
    if ($value$plusargs("vcd=%s", path)) begin
      $dumpfile(path);
      $dumpvars(0, mdu_tb.dut);
    end
  end
endmodule

bind mdu_tb power_trace u_power_trace ();
"""

# Switching tracing off for the bench's file would drop the DUT's instance too
TRACE_CONFIG = """\
`verilator_config
tracing_off -file "*sim/models/*"
"""


# ============================================================================
# Build and run
# ============================================================================

def build_and_run(root, work, jobs):
    os.makedirs(work, exist_ok=True)
    bind, config = os.path.join(work, "power_trace.sv"), os.path.join(work, "power_trace.vlt")
    open(bind, "w").write(TRACE_BIND)
    open(config, "w").write(TRACE_CONFIG)
    design = json.load(open(os.path.join(root, "design.json")))
    bench = design["bench"]
    period = design["clocks"][0]["period_ns"]
    build = ["verilator", "--binary", "--timing", "-Wno-fatal", "-j", str(jobs),
             "--timescale", bench.get("timescale") or "1ns/1ps", "--top-module", bench["top"],
             "--trace", "--coverage-line", "-f", "sim/rtl.f", *bench["files"], "tb/mdu_bind.sv",
             config, bind, "--Mdir", os.path.join(work, "obj"), "-o", bench["top"]]
    vcd, coverage, log = (os.path.join(work, name) for name in ("workload.vcd", "coverage.dat", "run.log"))
    run = [os.path.join(work, "obj", bench["top"]), "+test=workload", f"+period_ns={period}", f"+vcd={vcd}",
           f"+verilator+coverage+file+{coverage}"]
    with open(os.path.join(work, "build.log"), "w") as stream:
        stream.write(" ".join(build) + "\n")
        stream.flush()
        if subprocess.run(build, cwd=root, stdout=stream, stderr=subprocess.STDOUT).returncode:
            sys.exit(f"activity_share: the build failed, see {work}/build.log")
    with open(log, "w") as stream:
        subprocess.run(run, cwd=root, stdout=stream, stderr=subprocess.STDOUT)
    if "BENCH PASS" not in open(log).read():
        sys.exit(f"activity_share: the workload run did not pass, see {log}")
    return vcd, coverage, log


# ============================================================================
# Netlist registers
# ============================================================================

def read_flops(path):
    """[(name without the cell type suffix, cell type suffix, watts)] of every flop in sign-off's table."""
    flops = []
    with open(path) as handle:
        handle.readline()
        for line in handle:
            name, cell, _, _, _, total = line.rstrip("\n").split("\t")
            if re.match(r"(DFF|SDF|ASYNC)", cell):
                base, _, kind = name.partition("$")
                flops.append((base, kind, float(total)))
    return flops


# ============================================================================
# VCD
# ============================================================================

def read_header(stream):
    """{path below the DUT: (id, width)} and the id of the bench clock."""
    variables, scopes, clock = {}, [], None
    for line in stream:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scopes.append(words[2])
        elif words[0] == "$upscope":
            scopes.pop()
        elif words[0] == "$var":
            width, code, name = int(words[2]), words[3], words[4]
            path = ".".join(scopes + [name])
            if path == f"{TOP}.clk":
                clock = code
            if path.startswith(DUT + "."):
                variables[path[len(DUT) + 1:]] = (code, width)
        elif words[0] == "$enddefinitions":
            return variables, clock
    sys.exit("activity_share: the VCD has no end of definitions")


def match_register(base, variables):
    """The VCD variable that holds a netlist flop, found by dropping bit indices.

    Synthesis names a flop of a two-dimensional unpacked array by its first
    index and a bit index that runs on through the second one.
    """
    name = base
    while True:
        if name in variables:
            return name
        if match := re.fullmatch(r"(.*\[\d+\])\[(\d+)\]", name):
            first = variables.get(f"{match[1]}[0]")
            if first and f"{match[1]}[{int(match[2]) // first[1]}]" in variables:
                return f"{match[1]}[{int(match[2]) // first[1]}]"
        trimmed = re.sub(r"\[\d+\]$", "", name)
        if trimmed == name:
            return None
        name = trimmed


def scan(stream, clock, registers, enables):
    """Cycles, changed cycles per register group and per element, and enable-high cycles.

    A register changes at the clock edge, so a change is charged to the cycle
    that edge starts. An enable is sampled as it stood before the edge.
    """
    members = collections.defaultdict(list)
    for element, (code, group) in registers.items():
        members[code].append((element, group))
    watched = set(members) | set(enables.values()) | {clock}
    value, pending = {}, {}
    cycles, time = 0, 0
    element_changes, group_changes, group_last = collections.Counter(), collections.Counter(), {}
    high = collections.Counter()

    def settle():
        nonlocal cycles
        if pending.get(clock) == "1" and value.get(clock) == "0":
            cycles += 1
            for port, code in enables.items():
                high[port] += value.get(code) == "1"
        for code, new in pending.items():
            if time > 0 and code in members and value.get(code) != new:
                for element, group in members[code]:
                    element_changes[element] += 1
                    if group_last.get(group) != cycles:
                        group_last[group] = cycles
                        group_changes[group] += 1
        value.update(pending)
        pending.clear()

    for line in stream:
        head = line[0]
        if head == "#":
            settle()
            time = int(line[1:])
        elif head in "01":
            code = line[1:].rstrip("\n")
            if code in watched:
                pending[code] = head
        elif head == "b":
            bits, code = line[1:].split()
            if code in watched:
                pending[code] = bits.lstrip("0") or "0"
    settle()
    return cycles, element_changes, group_changes, high


# ============================================================================
# Enables from line coverage
# ============================================================================

def read_coverage(path):
    """{(hierarchy, file): [(key line, comment, statement lines, count)]}"""
    points = collections.defaultdict(list)
    with open(path, encoding="latin-1") as handle:
        for line in handle:
            if not line.startswith("C '"):
                continue
            key, count = line[3:].rsplit("'", 1)
            fields = dict(item.split("\x02", 1) for item in key.split("\x01")[1:])
            if "S" not in fields or fields["o"].startswith("cond_"):
                continue
            lines = set()
            for part in fields["S"].split(","):
                low, _, high = part.partition("-")
                lines.update(range(int(low), int(high or low) + 1))
            points[(fields["h"], fields["f"])].append((int(fields["l"]), fields["o"], lines, int(count)))
    return points


def enable_cycles(register, scope, points, sources, root, cycles):
    """Cycles with the register's load condition true, or None where that is not plain.

    A statement's count is that of the innermost branch that holds it, and a
    statement in a reset branch does not count. Inside a loop that count
    grows with the trip count, so a loop body is replaced by the branch that
    holds the loop. A condition inside a loop is left out.
    """
    hierarchy = f"{DUT}.{scope}" if scope else DUT
    found = [key for key in points if key[0] == hierarchy]
    if len(found) != 1:
        return None
    file = found[0][1]
    if file not in sources:
        sources[file] = open(os.path.join(root, file)).read().splitlines()
    text = sources[file]
    branches = points[found[0]]
    pattern = re.compile(rf"^\s*{re.escape(register)}\s*(\[(?:[^\[\]]|\[[^\[\]]*\])*\]\s*)*<=")
    statements = [number for number, line in enumerate(text, 1) if pattern.match(line)]
    if not statements:
        return None

    def holder(line, own=True):
        held = [branch for branch in branches if line in branch[2] and (own or branch[0] != line)]
        return min(held, key=lambda branch: len(branch[2])) if held else None

    def is_loop(branch):
        return branch[1] == "block" and re.match(r"\s*for\b", text[branch[0] - 1])

    counted = {}
    for line in statements:
        branch = holder(line)
        if branch is None:
            return None
        if branch[1] == "if" and re.match(r"\s*if\s*\(\s*(rst|prst|free_rst)\s*\)", text[branch[0] - 1]):
            continue
        while branch and is_loop(branch):
            branch = holder(branch[0], own=False)
        if branch is None:
            return None
        outer = holder(branch[0], own=False) if branch[1] != "block" else None
        if outer and is_loop(outer):
            return None
        counted[(branch[0], branch[1], min(branch[2]))] = branch[3]
    if not counted:
        return None
    return min(sum(counted.values()), cycles)


# ============================================================================
# Sign-off activity and gate checks
# ============================================================================

def read_gate_level(path):
    """{SRAM pin: (transitions per second, duty)} in sign-off's activity."""
    activity = {}
    pattern = re.compile(r'^set "::so::activity\(([\w.]+\.u_macro\.\w+)\)" \{(\S+) (\S+)\}')
    with open(path) as handle:
        for line in handle:
            if ".u_macro." in line and (match := pattern.match(line)):
                activity[match[1]] = (float(match[2]), float(match[3]))
    return activity


def read_gate_checks(path):
    checks = {}
    if path and os.path.exists(path):
        for line in open(path):
            if match := re.match(rf"GATE CHECK {DUT}\.(\w+)\.u_(read_|write_)?gate_check open cycles (\d+)", line):
                checks[(match[1], (match[2] or "").rstrip("_") or "chip enable")] = int(match[3])
    return checks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="sign-off folder of the design (power/, activity/)")
    parser.add_argument("--work", help="build and run the traced workload here")
    parser.add_argument("--root", default=ROOT, help="sources to build from")
    parser.add_argument("--jobs", type=int, default=4, help="build jobs")
    parser.add_argument("--vcd")
    parser.add_argument("--coverage")
    parser.add_argument("--log", help="the run's log, for its GATE CHECK lines")
    parser.add_argument("--top", type=int, default=0, help="list only this many register groups, by flop power")
    args = parser.parse_args()

    if args.work:
        args.vcd, args.coverage, args.log = build_and_run(args.root, args.work, args.jobs)
    if not args.vcd:
        sys.exit("activity_share: give --work or --vcd")

    # Netlist flops onto RTL registers
    with open(args.vcd) as stream:
        variables, clock = read_header(stream)
        flops = read_flops(f"{args.signoff}/power/instances.tsv")
        groups = {}
        registers = {}
        unmatched = []
        for base, kind, watts in flops:
            element = match_register(base, variables)
            if element is None:
                unmatched.append(base)
                continue
            group = re.sub(r"(\[\d+\])+$", "", element)
            if "." not in group:
                group = f"mdu.{group}"
            entry = groups.setdefault(group, {"flops": 0, "watts": 0.0, "enabled": 0, "elements": set()})
            entry["flops"] += 1
            entry["watts"] += watts
            entry["enabled"] += bool(re.match(r"_S?DFFC?E_", kind))
            entry["elements"].add(element)
            registers[element] = (variables[element][0], group)
        enables = {(unit, port): variables[f"{unit}.{signal}"][0] for unit, port, signal, *_ in SRAM_PORTS}
        cycles, element_changes, group_changes, high = scan(stream, clock, registers, enables)

    # SRAM ports
    gate_level = read_gate_level(f"{args.signoff}/activity/activity.tcl")
    energy = clock_pin_energy(sorted(glob.glob(f"{args.signoff}/power/macro*.lib")))
    checks = read_gate_checks(args.log)
    masters = {}
    with open(f"{args.signoff}/power/instances.tsv") as handle:
        for line in handle:
            name, cell = line.split("\t", 2)[:2]
            if name.endswith(".u_macro"):
                masters[name.split(".")[0]] = cell
    rows = []
    pin_total = use_total = 0.0
    for unit, port, signal, pin, clock_pin in SRAM_PORTS:
        duty = gate_level.get(f"{unit}.u_macro.{pin}", (None, None))[1]
        check = checks.get((unit, port)) if clock_pin else None
        share = high[(unit, port)] / cycles
        if clock_pin:
            rate = gate_level[f"{unit}.u_macro.{clock_pin}"][0]
            now = rate * energy[(masters[unit], clock_pin)] * 1e-9
            pin_columns = [clock_pin, f"{now:.2f}", f"{now * share:.2f}"]
            pin_total += now
            use_total += now * share
        else:
            pin_columns = ["-", "-", "-"]
        rows.append([unit, port, signal, f"{high[(unit, port)]:,}", f"{100 * share:.1f}%",
                     f"{100 * duty:.1f}%" if duty is not None else "-", f"{check:,}" if check is not None else "-", *pin_columns])
    rows.append(["total", "-", "-", "-", "-", "-", "-", "-", f"{pin_total:.2f}", f"{use_total:.2f}"])
    table(["SRAM", "Port", "Enable", "Cycles high", "Share", "Gate level", "Gate check", "Clock pin", "Pin (mW)", "At use (mW)"], rows,
          f"SRAM port use on the workload, {cycles:,} cycles (generated by {SCRIPT})")

    # Register groups
    points = read_coverage(args.coverage) if args.coverage else {}
    sources = {}
    results = []
    for group, entry in groups.items():
        scope, _, register = group.rpartition(".")
        scope = "" if scope == "mdu" else scope
        enabled = enable_cycles(register, scope, points, sources, args.root, cycles) if points else None
        elements = sorted(entry["elements"])
        element_share = sum(element_changes[element] for element in elements) / (len(elements) * cycles)
        results.append({"unit": group.split(".")[0], "name": group.partition(".")[2] or group, "flops": entry["flops"],
                        "mw": entry["watts"] * 1e3, "netlist_enable": entry["enabled"] / entry["flops"],
                        "enable": None if enabled is None else enabled / cycles, "changed": group_changes[group] / cycles,
                        "elements": len(elements), "element_changed": element_share})

    # Units
    def weighted(members, key):
        flop_count = sum(result["flops"] for result in members)
        return f"{100 * sum(result['flops'] * result[key] for result in members) / flop_count:.1f}%" if flop_count else "-"

    def unit_row(unit, members):
        with_enable = [result for result in members if result["enable"] is not None and result["netlist_enable"] > 0]
        return [unit, len(members), f"{sum(result['flops'] for result in members):,}", f"{sum(result['mw'] for result in members):.2f}",
                f"{sum(result['flops'] for result in members if result['netlist_enable'] == 0):,}",
                weighted(with_enable, "enable"), weighted(members, "changed")]

    by_unit = collections.defaultdict(list)
    for result in results:
        by_unit[result["unit"]].append(result)
    rows = [unit_row(unit, members) for unit, members in sorted(by_unit.items(), key=lambda item: -sum(result["mw"] for result in item[1]))]
    rows.append(unit_row("total", results))
    table(["Unit", "Groups", "Flops", "Flops (mW)", "No enable", "Enable high", "New value"], rows,
          f"Register loads by unit, flop-weighted, {cycles:,} cycles (generated by {SCRIPT})")

    # Groups
    listed = sorted(results, key=lambda result: -result["mw"])
    if args.top:
        listed = listed[:args.top]
    rows = []
    for result in sorted(listed, key=lambda result: (result["unit"], -result["mw"])):
        share = result["netlist_enable"]
        rows.append([result["unit"], result["name"], f"{result['flops']:,}", f"{result['mw']:.3f}",
                     "yes" if share == 1 else "no" if share == 0 else f"{100 * share:.0f}%",
                     "-" if result["enable"] is None else f"{100 * result['enable']:.1f}%",
                     f"{100 * result['changed']:.1f}%",
                     f"{100 * result['element_changed']:.1f}%" if result["elements"] > 1 else "-"])
    title = f"the {len(listed)} register groups of most flop power" if args.top else f"all {len(listed)} register groups"
    table(["Unit", "Register", "Flops", "mW", "Enable", "Enable high", "New value", "Per element"], rows,
          f"Register loads, {title}, {cycles:,} cycles (generated by {SCRIPT})")

    print(f"flops matched to RTL registers: {len(flops) - len(unmatched):,} of {len(flops):,}")
    if unmatched:
        print(f"not matched: {', '.join(sorted(unmatched)[:10])}{' ...' if len(unmatched) > 10 else ''}")
    print(f"groups with an enable share from line coverage: {sum(result['enable'] is not None for result in results)} of {len(results)}")


if __name__ == "__main__":
    main()
