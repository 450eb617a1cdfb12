# ----------------------------------------------------------------------------
# cone.py  Functional patch between two synthesized netlists
# ----------------------------------------------------------------------------

import argparse
import collections
import gzip
import random
import re

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fake)")
TIES       = {"TIEHIx1_ASAP7_75t_L": -1, "TIELOx1_ASAP7_75t_L": 0}
MASK       = (1 << 64) - 1


# ============================================================================
# Libraries
# ============================================================================

def read_liberty(paths):
    outputs = collections.defaultdict(set)
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        for line in opener(path, "rt"):
            match = re.match(r'\s*(cell|pin|bus)\s*\(\s*"?([^\s")]+)', line)
            if match:
                if match.group(1) == "cell":
                    cell = match.group(2)
                else:
                    pin = match.group(2)
                continue
            match = re.match(r"\s*direction\s*:\s*(\w+)", line)
            if match and match.group(1) == "output":
                outputs[cell].add(pin)
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match:
                functions[(cell, pin)] = match.group(1)
    return outputs, functions


# Liberty functions as Python on 64 patterns at once
class Functions:
    def __init__(self, functions):
        self.code = {}
        for key, text in functions.items():
            text = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
            text = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", text)
            self.code[key] = compile(text.strip(), key[0], "eval")

    def __call__(self, master, pin, inputs):
        if (master, pin) not in self.code:
            raise SystemExit(f"cone: no Liberty function for {master} {pin}")
        return eval(self.code[(master, pin)], {}, {"v": inputs}) & MASK


# ============================================================================
# Netlists
# ============================================================================

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhdo][\w]+|\d+|\S")


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.widths = {}
        self.cells = {}
        self.driver = {}
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)", "", text, flags=re.S)
        body = text[text.index("module"):text.index("endmodule")]
        for statement in body.split(";")[1:]:
            tokens = TOKEN.findall(statement)
            if not tokens:
                continue
            if tokens[0] in ("input", "output", "inout", "wire"):
                self.declare(tokens)
            elif tokens[0] == "assign":
                raise SystemExit(f"cone: {path} has assign statements")
            else:
                self.cell(tokens)

    @staticmethod
    def name(token):
        return token[1:] if token.startswith("\\") else token

    def declare(self, tokens):
        rest = tokens[1:]
        msb = None
        if rest[0] == "[":
            msb, lsb = int(rest[1]), int(rest[3])
            rest = rest[5:]
        for token in rest:
            if token == ",":
                continue
            wire = self.name(token)
            if msb is not None:
                self.widths[wire] = (msb, lsb)
            if tokens[0] != "wire":
                for bit in self.bits(wire):
                    self.ports[bit] = tokens[0]

    def bits(self, wire, msb=None, lsb=None):
        if msb is None:
            if wire not in self.widths:
                return [wire]
            msb, lsb = self.widths[wire]
        step = -1 if msb >= lsb else 1
        return [f"{wire}[{i}]" for i in range(msb, lsb + step, step)]

    def expression(self, tokens):
        bits = []
        i = 0
        while i < len(tokens):
            token = tokens[i]
            if token in "{},":
                i += 1
            elif "'" in token:
                width, value = token.split("'")
                digits = value[1:].replace("_", "")
                if re.search(r"[xXzZ]", digits):
                    bits += ["x"] * int(width)
                else:
                    number = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[value[0]])
                    bits += [str((number >> k) & 1) for k in range(int(width) - 1, -1, -1)]
                i += 1
            elif i + 1 < len(tokens) and tokens[i + 1] == "[":
                wire = self.name(token)
                if tokens[i + 3] == ":":
                    bits += self.bits(wire, int(tokens[i + 2]), int(tokens[i + 4]))
                    i += 6
                else:
                    bits.append(f"{wire}[{tokens[i + 2]}]")
                    i += 4
            else:
                bits += self.bits(self.name(token))
                i += 1
        return bits

    def cell(self, tokens):
        pins = {}
        i = tokens.index("(") + 1
        while i < len(tokens):
            if tokens[i] != ".":
                i += 1
                continue
            pin = tokens[i + 1]
            depth, j = 1, i + 3
            while depth:
                depth += {"(": 1, ")": -1}.get(tokens[j], 0)
                j += 1
            bits = self.expression(tokens[i + 3:j - 1])
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for k, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - k}]"] = bit
            i = j
        self.cells[self.name(tokens[1])] = (tokens[0], pins)

    def link(self, outputs):
        self.outputs = {}
        for name, (master, pins) in self.cells.items():
            self.outputs[name] = set()
            for pin, bit in pins.items():
                if re.sub(r"\[\d+\]$", "", pin) in outputs[master]:
                    self.driver[bit] = (name, pin)
                    self.outputs[name].add(pin)

    def inputs(self, cell):
        return {p: b for p, b in self.cells[cell][1].items() if p not in self.outputs[cell]}

    def sequential(self):
        return [c for c, (m, _) in self.cells.items() if SEQUENTIAL.match(m)]


# Registers keep their names through synthesis, but the suffix that Yosys
# appends ($_DFF_P_, $_DFFE_PP_ ...) follows the inferred enable or reset
# and can change with the RTL.
def register_name(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def anonymous(name):
    return re.match(r"^_\d+_$", name) is not None


# ============================================================================
# Simulation
# ============================================================================

# Register outputs and inputs take the same random value in both netlists
# when their labels agree. Bits are evaluated on demand and kept.
class Simulator:
    def __init__(self, netlist, labels, functions):
        self.netlist = netlist
        self.labels = labels
        self.functions = functions

    def run(self, values, bits):
        memo = {"0": 0, "1": MASK, "x": 0}
        for start in bits:
            stack = [start]
            while stack:
                bit = stack[-1]
                if bit in memo:
                    stack.pop()
                    continue
                driver = self.netlist.driver.get(bit)
                if driver is None:
                    memo[bit] = values.setdefault(("port", bit), random.getrandbits(64))
                    stack.pop()
                    continue
                cell, pin = driver
                master = self.netlist.cells[cell][0]
                if master in TIES:
                    memo[bit] = TIES[master] & MASK
                elif SEQUENTIAL.match(master):
                    memo[bit] = values.setdefault(("seq", self.labels[cell], pin), random.getrandbits(64))
                else:
                    inputs = self.netlist.inputs(cell)
                    missing = [b for b in inputs.values() if b not in memo]
                    if missing:
                        stack.extend(missing)
                        continue
                    memo[bit] = self.functions(master, pin, {p: memo[b] for p, b in inputs.items()})
                stack.pop()
        return memo


def signatures(netlists, labels, functions, pins, patterns, seed):
    random.seed(seed)
    result = {side: collections.defaultdict(list) for side in netlists}
    simulators = {side: Simulator(netlists[side], labels[side], functions) for side in netlists}
    for _ in range(patterns):
        values = {}
        for side in netlists:
            memo = simulators[side].run(values, [b for _, _, b in pins[side]])
            for key, pin, bit in pins[side]:
                result[side][(key, pin)].append(memo[bit])
    return result


# Unnamed registers are paired by the simulated values at their inputs,
# a few at a time, since one may feed another.
def register_labels(netlists, functions, patterns):
    labels = {side: {} for side in netlists}
    unpaired = {}
    for side, netlist in netlists.items():
        for cell in netlist.sequential():
            labels[side][cell] = ("anon", side, cell) if anonymous(cell) else ("reg", register_name(cell))
        unpaired[side] = [c for c in netlist.sequential() if anonymous(c)]
    while unpaired["base"] and unpaired["new"]:
        pins = {side: [(cell, p, b) for cell in unpaired[side]
                       for p, b in sorted(netlists[side].inputs(cell).items())] for side in netlists}
        values = signatures(netlists, labels, functions, pins, patterns, 7)
        found = {}
        for cell in unpaired["base"]:
            key = (netlists["base"].cells[cell][0],
                   tuple(tuple(values["base"][(cell, p)]) for _, p, _ in
                         [x for x in pins["base"] if x[0] == cell]))
            found.setdefault(key, cell)
        paired = 0
        for cell in list(unpaired["new"]):
            key = (netlists["new"].cells[cell][0],
                   tuple(tuple(values["new"][(cell, p)]) for _, p, _ in
                         [x for x in pins["new"] if x[0] == cell]))
            if key in found and found[key] in unpaired["base"]:
                base_cell = found.pop(key)
                labels["base"][base_cell] = labels["new"][cell] = ("anon", base_cell)
                unpaired["base"].remove(base_cell)
                unpaired["new"].remove(cell)
                paired += 1
        if not paired:
            break
    return labels, unpaired


# ============================================================================
# Structural hashing
# ============================================================================

class Hasher:
    def __init__(self, table, netlist, labels):
        self.table = table
        self.netlist = netlist
        self.labels = labels
        self.memo = {}

    def key(self, key):
        return self.table.setdefault(key, len(self.table))

    def bit(self, start):
        stack = [start]
        while stack:
            bit = stack[-1]
            if bit in self.memo:
                stack.pop()
                continue
            driver = self.netlist.driver.get(bit)
            if bit in ("0", "1", "x") or driver is None:
                self.memo[bit] = self.key(("source", bit))
                stack.pop()
                continue
            cell, pin = driver
            master = self.netlist.cells[cell][0]
            if master in TIES:
                self.memo[bit] = self.key(("source", str(TIES[master] & 1)))
            elif SEQUENTIAL.match(master):
                self.memo[bit] = self.key(("seq", self.labels[cell], pin))
            else:
                inputs = sorted(self.netlist.inputs(cell).items())
                missing = [b for _, b in inputs if b not in self.memo]
                if missing:
                    stack.extend(missing)
                    continue
                self.memo[bit] = self.key(("gate", master, pin, tuple((p, self.memo[b]) for p, b in inputs)))
            stack.pop()
        return self.memo[start]


# ============================================================================
# Patch
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="netlist that the layout was built from")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--layout", required=True, help="instance and master of each cell of the layout")
    parser.add_argument("--liberty", required=True, nargs="+")
    parser.add_argument("--out", required=True, help="Tcl patch")
    parser.add_argument("--report", required=True)
    parser.add_argument("--patterns", type=int, default=32, help="random patterns of 64 bits")
    args = parser.parse_args()

    outputs, liberty_functions = read_liberty(args.liberty)
    functions = Functions(liberty_functions)
    layout = {}
    for line in open(args.layout):
        name = line.split()[0]
        layout[name.replace("\\", "")] = name
    netlists = {"base": Netlist(args.base), "new": Netlist(args.new)}
    for netlist in netlists.values():
        netlist.link(outputs)
    base, new = netlists["base"], netlists["new"]
    report = open(args.report, "w")

    labels, unpaired = register_labels(netlists, functions, 4)
    for side in netlists:
        for cell in unpaired[side]:
            report.write(f"unnamed register without a match in the other netlist: {side} {cell}\n")

    # Sinks: inputs of registers, clock gates and macros, and output ports
    sinks = {}
    for side, netlist in netlists.items():
        sinks[side] = {}
        for cell in netlist.sequential():
            for pin, bit in netlist.inputs(cell).items():
                sinks[side][(labels[side][cell], pin)] = (cell, bit)
        for bit, direction in netlist.ports.items():
            if direction == "output":
                sinks[side][(("port", bit), "")] = (bit, bit)
    registers = {side: {labels[side][c]: c for c in netlists[side].sequential()} for side in netlists}
    only_base = sorted(set(registers["base"]) - set(registers["new"]))
    only_new = sorted(set(registers["new"]) - set(registers["base"]))
    if only_new:
        raise SystemExit("cone: registers without a place in the layout: "
                         + " ".join(registers["new"][k] for k in only_new))

    # Sinks whose structure differs, then those whose function differs.
    # The mapper restructures logic that the RTL change never reaches, so
    # structure alone flags thousands of inputs. Random patterns keep those
    # whose value differs, and sign-off's equivalence proves the rest.
    table = {}
    hashers = {side: Hasher(table, netlists[side], labels[side]) for side in netlists}
    differing = sorted(k for k in sinks["new"] if k in sinks["base"] and
                       hashers["new"].bit(sinks["new"][k][1]) != hashers["base"].bit(sinks["base"][k][1]))
    pins = {side: [(key[0], key[1], sinks[side][key][1]) for key in differing] for side in netlists}
    values = signatures(netlists, labels, functions, pins, args.patterns, 1)
    changed = [key for key in differing if values["new"][key] != values["base"][key]]
    changed += sorted(k for k in sinks["new"] if k not in sinks["base"])

    # Base nets by hash, each with a driver that the layout still has
    base_nets = collections.defaultdict(list)
    for bit, (cell, pin) in base.driver.items():
        if cell in layout:
            base_nets[hashers["base"].bit(bit)].append(("pin", layout[cell], pin))
    for bit, direction in base.ports.items():
        if direction == "input":
            base_nets[hashers["base"].bit(bit)].append(("port", bit))

    # The cone: new gates back from each changed sink to nets that the
    # layout has. Synthesis buffers are left out, as the flow removes them
    # at the floorplan, and the repair buffers the new nets again.
    gates = {}
    sources = {}
    aliases = {}
    stack = [sinks["new"][key][1] for key in reversed(changed)]
    while stack:
        bit = stack.pop()
        if bit in sources or bit in gates or bit in aliases:
            continue
        found = sorted(base_nets.get(hashers["new"].bit(bit), []))
        driver = new.driver.get(bit)
        if bit in ("0", "1"):
            sources[bit] = ("const", bit)
        elif found:
            sources[bit] = found[0]
        elif driver is None or SEQUENTIAL.match(new.cells[driver[0]][0]):
            raise SystemExit(f"cone: {bit} of the new netlist has no counterpart in the layout")
        elif new.cells[driver[0]][0].startswith("BUF"):
            aliases[bit] = new.inputs(driver[0])["A"]
            stack.append(aliases[bit])
        else:
            gates[bit] = driver[0]
            stack.extend(b for _, b in sorted(new.inputs(driver[0]).items(), reverse=True))
    cells = list(dict.fromkeys(gates.values()))

    def eco_name(cell):
        return "eco_" + cell.strip("_")

    def reference(bit):
        while bit in aliases:
            bit = aliases[bit]
        if bit in gates:
            return ["net", f"{eco_name(gates[bit])}_{new.driver[bit][1]}"]
        return list(sources[bit])

    def tcl(words):
        return " ".join("{" + w + "}" for w in words)

    # Tcl patch
    with open(args.out, "w") as out:
        out.write("# Written by eco/cone.py from\n")
        out.write(f"#   {args.base}\n#   {args.new}\n")
        for cell in cells:
            out.write(f"eco_cell {tcl([eco_name(cell), new.cells[cell][0]])}\n")
        for cell in cells:
            for pin, bit in sorted(new.cells[cell][1].items()):
                if pin in new.outputs[cell]:
                    out.write(f"eco_connect {tcl([eco_name(cell), pin, 'net', f'{eco_name(cell)}_{pin}'])}\n")
                else:
                    out.write(f"eco_connect {tcl([eco_name(cell), pin] + reference(bit))}\n")
        for key in changed:
            if key[0][0] == "port":
                raise SystemExit(f"cone: output {key[0][1]} changes, which the patch does not handle")
            base_cell = sinks["base"][key][0] if key in sinks["base"] else registers["base"][key[0]]
            if base_cell not in layout:
                raise SystemExit(f"cone: {base_cell} is not in the layout")
            out.write(f"eco_sink {tcl([layout[base_cell], key[1]] + reference(sinks['new'][key][1]))}\n")

    # Report
    report.write(f"registers, clock gates and macros: base {len(registers['base'])}, "
                 f"new {len(registers['new'])}\n")
    for key in only_base:
        report.write(f"only in the base netlist: {registers['base'][key]}\n")
    report.write(f"sink pins: {len(sinks['new'])}, of which {len(differing)} differ in structure "
                 f"and {len(changed)} in function ({args.patterns * 64} random patterns)\n")
    for key in changed:
        report.write(f"changed: {sinks['new'][key][0]} {key[1]}\n")
    masters = collections.Counter(new.cells[c][0] for c in cells)
    report.write(f"cone: {len(cells)} new cells, {sum(1 for s in sources.values() if s[0] != 'const')} "
                 f"layout nets read\n")
    for master, count in sorted(masters.items()):
        report.write(f"  {count:5d} {master}\n")
    print(f"cone: {len(changed)} sink pins changed, {len(cells)} new cells")


if __name__ == "__main__":
    main()
