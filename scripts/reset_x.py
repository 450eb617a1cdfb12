#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# reset_x.py  Four-state reset simulation of the RTL
# ----------------------------------------------------------------------------

# Icarus cannot parse the RTL (packed array parameters), so Yosys
# elaborates it with read_slang into one flat netlist of word-level cells,
# with the macros and the clock gate left as black boxes and no initial
# values. Icarus then runs that netlist with the project's macro and clock
# gate models. The macro models are copied without their initial block, so
# the memories start unknown as real macros do.

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT   = Path(__file__).resolve().parent.parent
WORK   = ROOT / "build" / "own_sim"
MODELS = ROOT / "sim" / "models"
BENCH  = ROOT / "tb" / "reset_x_tb.sv"
BLACK_BOXES = ["fakeram_256x128", "fakeregfile_64x64", "fakeregfile_128x64", "ICGx1_ASAP7_75t_L"]


class Failure(Exception):
    pass


def run(command, log, timeout, env=None):
    began = time.time()
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=timeout, env=env)
        except subprocess.TimeoutExpired:
            raise Failure(f"{command[0]} timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        raise Failure(f"{command[0]} failed, see {log}")
    return time.time() - began


# The intake state loses its reset, so src_ready is unknown once the
# reset is released
def break_rtl(files, work):
    sources = [Path(path) for path in files if Path(path).name == "mdu_src_in.sv"]
    if len(sources) != 1:
        raise Failure("the design's files hold no single mdu_src_in.sv")
    source = sources[0]
    text = source.read_text()
    broken, count = re.subn(r"(if \(rst\) begin\s*\n\s*state\s*<= )DROP;", r"\1state_next;", text)
    if count != 1:
        raise Failure("the reset of the source intake state was not found")
    copy = work / "mdu_src_in.sv"
    copy.write_text(broken)
    return [copy if Path(path) == source else path for path in files]


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of the RTL")
    parser.add_argument("--lanes", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=600, help="simulation limit in seconds")
    parser.add_argument("--design", default="design.json",
                        help="design.json whose top and files are elaborated, from the repository root")
    parser.add_argument("--work", default=str(WORK), help="folder for the netlist, bench and logs")
    parser.add_argument("--break", dest="broken", action="store_true",
                        help="remove one reset in a copy of the RTL, which must then fail")
    args = parser.parse_args()

    work = Path(args.work).resolve() / ("reset_x_break" if args.broken else "reset_x")
    work.mkdir(parents=True, exist_ok=True)
    for tool in ("yosys", "iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise Failure(f"{tool} is not on PATH")

    design = json.loads((ROOT / args.design).read_text())
    files = [ROOT / path for path in design["files"]]
    if args.broken:
        files = break_rtl(files, work)
        print("reset_x: self-test, reset of u_src_in.state removed")

    # Elaboration. Memories are mapped to flops and multiplexers, because a
    # memory write with an unknown enable or address is simply skipped in
    # Verilog. write_verilog turns a $pmux into a casez function, which takes
    # the default for an unknown select, so pmuxtree makes ?: chains instead.
    netlist = work / "mdu_rtl.v"
    models = sorted(MODELS.glob("*.sv"))
    blackboxes = " ".join(f"--blackboxed-module {name}" for name in BLACK_BOXES)
    script = (f"read_slang {' '.join(str(path) for path in models + files)} "
              f"--top {design['top']} -G LANES={args.lanes} {blackboxes}; "
              f"hierarchy -top {design['top']}; proc; flatten; memory -nomap; memory_map; opt_clean; "
              f"bwmuxmap; pmuxtree; write_verilog -noattr {netlist}")
    seconds = run(["yosys", "-q", "-p", script], work / "yosys.log", 900, dict(os.environ, TMPDIR="/tmp"))
    print(f"reset_x: elaborated in {seconds:.0f} s")

    if re.search(r"^\s*initial\b", netlist.read_text(), re.M):
        raise Failure(f"{netlist} gives initial values")

    # Macro models without their defined start
    simulated = []
    for model in models:
        text = model.read_text()
        if model.stem.startswith("fake"):
            text, count = re.subn(r"\n\s*// Defined start\n\s*initial begin.*?\n  end\n", "\n", text, flags=re.S)
            if count != 1:
                raise Failure(f"the initial block of {model.name} was not found")
        copy = work / model.name
        copy.write_text(text)
        simulated.append(copy)

    # Simulation
    compiled = work / "reset_x.vvp"
    seconds = run(["iverilog", "-g2012", "-o", str(compiled), "-s", "reset_x_tb", str(BENCH), str(netlist)]
                  + [str(path) for path in simulated], work / "iverilog.log", 900)
    print(f"reset_x: compiled in {seconds:.0f} s")
    seconds = run(["vvp", "-n", str(compiled)], work / "vvp.log", args.timeout)
    output = (work / "vvp.log").read_text(errors="replace")
    print(f"reset_x: simulated in {seconds:.0f} s, log {work / 'vvp.log'}")

    findings = [line for line in output.splitlines() if re.match(r"(X|not 0) ", line)]
    summary = re.search(r"^reset_x_tb: (\d+) checks, (\d+) failures, core checked 1, apb checked 1$", output, re.M)
    for line in findings:
        print(line)
    if summary:
        print(f"reset_x: {summary.group(1)} checks, {summary.group(2)} failed")
    else:
        print("reset_x: the simulation did not finish with both domains checked")
    passed = bool(summary) and summary.group(2) == "0" and not findings

    if args.broken:
        print("reset_x: the broken input " + ("passed" if passed else "failed"))
        if summary and any(line.startswith("X src_ready") for line in findings):
            print("reset_x: self-test, src_ready was unknown as it must be")
            print("RESET X SELF-TEST PASS")
            return 0
        print("reset_x: self-test, the removed reset was not caught")
        print("RESET X SELF-TEST FAIL")
        return 1

    print("RESET X PASS" if passed else "RESET X FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Failure, OSError, ValueError, KeyError) as error:
        print(f"reset_x: {error}")
        print("RESET X FAIL")
        sys.exit(1)
