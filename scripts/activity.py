import argparse
import collections
import os
import re
import sys

# The counters of tests/activity print one line for each clock gate cell and SRAM port.
COUNT_FIELDS = ["core_edges", "core_closed", "core_unknown", "ring_edges", "ring_closed", "ring_unknown",
                "clock_edges", "passed", "clock_unknown"]
COUNT_LINE = re.compile(r"activity: (\S+) " + " ".join(rf"{field} (\d+)" for field in COUNT_FIELDS) + r"\s*$")
COUNTERS = {"u_activity": None, "u_port0_activity": 0, "u_port1_activity": 1}
ROOT_CLOCKS = {"clk": "core", "ring_clk": "ring"}

GATE_CELL = re.compile(r"^sky130_fd_sc_hd__s?dlclkp_\d+$")
SRAM_CELL = re.compile(r"^sky130_sram_")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "COUT", "SUM", "HI", "LO", "Z", "dout0", "dout1"}
REGISTER_CLOCK_PINS = ("CLK", "CLK_N", "GATE", "GATE_N")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
TSV_COLUMNS = ["kind", "instance", "port", "unit", "clock", "in_front", "bits", "edges", "closed", "closed_fraction",
               "effective_closed", "effective_fraction", "unknown"]
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "parameter", "localparam"}


class Failure(Exception):
    pass


# NETLIST
def tokens_of(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return [match.group(0) for match in TOKEN.finditer(text)]


def name_of(token):
    return token[1:] if token.startswith("\\") else token


def nets_of(tokens):
    """Scalar nets of a connection, one for each bit of a concatenation, with None for a constant."""
    if not tokens:
        return []
    if tokens[0] == "{" and tokens[-1] == "}":
        nets = []
        depth = 0
        item = []
        for token in tokens[1:-1]:
            if token == "," and depth == 0:
                nets.extend(nets_of(item))
                item = []
                continue
            depth += {"{": 1, "}": -1}.get(token, 0)
            item.append(token)
        nets.extend(nets_of(item))
        return nets
    if len(tokens) == 1:
        return [None] if re.match(r"\d", tokens[0]) else [name_of(tokens[0])]
    if len(tokens) == 4 and tokens[1] == "[" and tokens[2].isdigit() and tokens[3] == "]":
        return [f"{name_of(tokens[0])}[{tokens[2]}]"]
    raise Failure(f"unparsed connection {' '.join(tokens)}")


def read_netlist(path):
    tokens = tokens_of(path)
    statements = []
    current = []
    for token in tokens:
        if token == "endmodule":
            if current:
                raise Failure(f"unparsed statement before endmodule: {' '.join(current[:8])}")
            statements.append(["endmodule"])
        elif token == ";":
            statements.append(current)
            current = []
        else:
            current.append(token)
    if current:
        raise Failure(f"unparsed statement at the end: {' '.join(current[:8])}")

    netlist = {"module": None, "inputs": set(), "instances": {}, "aliases": {}}
    modules = 0
    for statement in statements:
        head = statement[0]
        if head == "module":
            modules += 1
            netlist["module"] = name_of(statement[1])
        elif head == "endmodule":
            continue
        elif head == "input":
            netlist["inputs"].update(name_of(token) for token in statement[1:] if re.match(r"[A-Za-z_\\]", token))
        elif head in DECLARATIONS:
            continue
        elif head == "assign":
            equals = statement.index("=")
            left = nets_of(statement[1:equals])
            right = nets_of(statement[equals + 1:])
            if len(left) != len(right):
                raise Failure(f"unparsed assign {' '.join(statement)}")
            for target, source in zip(left, right):
                netlist["aliases"][target] = source
        else:
            name, pins = connections_of(statement)
            netlist["instances"][name] = (head, pins)
    if modules != 1:
        raise Failure(f"{path} holds {modules} modules; the count needs a flat netlist")
    return netlist


def connections_of(statement):
    cell = statement[0]
    position = 1
    if statement[position] == "#":
        depth = 0
        while True:
            position += 1
            depth += {"(": 1, ")": -1}.get(statement[position], 0)
            if depth == 0:
                break
    name = name_of(statement[position])
    position += 1
    if statement[position] != "(" or statement[-1] != ")":
        raise Failure(f"unparsed instance of {cell}: {' '.join(statement[:8])}")
    pins = {}
    body = statement[position + 1:-1]
    index = 0
    while index < len(body):
        if body[index] == ",":
            index += 1
            continue
        if body[index] != "." or body[index + 2] != "(":
            raise Failure(f"unparsed connection of {name}: {' '.join(body[index:index + 6])}")
        pin = body[index + 1]
        depth = 0
        end = index + 2
        while True:
            depth += {"(": 1, ")": -1}.get(body[end], 0)
            if depth == 0:
                break
            end += 1
        pins[pin] = nets_of(body[index + 3:end])
        index = end + 1
    return name, pins


def pass_input(pins):
    """The input net of a buffer or inverter, else None."""
    names = set(pins) - {"VPWR", "VGND", "VPB", "VNB"}
    if names in ({"A", "X"}, {"A", "Y"}) and len(pins["A"]) == 1:
        return pins["A"][0]
    return None


def register_clock_pin(pins):
    if "Q" not in pins and "Q_N" not in pins:
        return None
    for pin in REGISTER_CLOCK_PINS:
        if pin in pins:
            return pin
    return None


class ClockTree:
    def __init__(self, netlist):
        self.netlist = netlist
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        for name, (cell, pins) in netlist["instances"].items():
            for pin, nets in pins.items():
                for bit, net in enumerate(nets):
                    if net is None:
                        continue
                    if pin in OUTPUT_PINS:
                        self.drivers[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin if len(nets) == 1 else f"{pin}[{bit}]"))
        for target, source in netlist["aliases"].items():
            self.drivers[target] = ("assign", source)
            if source is not None:
                self.loads[source].append(("assign", target))

    def net(self, name, pin):
        nets = self.netlist["instances"][name][1].get(pin)
        if not nets or len(nets) != 1 or nets[0] is None:
            raise Failure(f"pin {pin} of {name} is not connected to a net")
        return nets[0]

    def kind(self, name):
        cell, pins = self.netlist["instances"][name]
        if GATE_CELL.match(cell):
            return "gate"
        if SRAM_CELL.match(cell):
            return "sram"
        if pass_input(pins) is not None:
            return "pass"
        if register_clock_pin(pins):
            return "register"
        return "other"

    def source(self, net, what):
        """The root clock port or the gate that a clock net comes from, through buffers, inverters and assigns."""
        seen = set()
        while net not in seen:
            seen.add(net)
            if net is None:
                raise Failure(f"the clock of {what} is tied to a constant")
            if net.split("[")[0] in self.netlist["inputs"]:
                if net not in ROOT_CLOCKS:
                    raise Failure(f"the clock of {what} comes from input {net}, which the counters do not sample")
                return ("root", net)
            if net not in self.drivers:
                raise Failure(f"the clock of {what} comes from net {net}, which has no driver")
            name, pin = self.drivers[net]
            if name == "assign":
                net = pin
                continue
            kind = self.kind(name)
            if kind == "gate" and pin == "GCLK":
                return ("gate", name)
            if kind == "pass":
                net = pass_input(self.netlist["instances"][name][1])
                continue
            raise Failure(f"the clock of {what} comes from pin {pin} of {name}, which is neither a buffer nor a clock gate")
        raise Failure(f"the clock of {what} runs in a loop")

    def behind(self, gate):
        """Registers, gates and SRAM ports whose clock pin is on the gate's output, directly or through buffers."""
        registers = []
        gates = []
        ports = []
        nets = [self.net(gate, "GCLK")]
        seen = set()
        while nets:
            net = nets.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in self.loads[net]:
                if name == "assign":
                    nets.append(pin)
                    continue
                kind = self.kind(name)
                pins = self.netlist["instances"][name][1]
                if kind == "pass" and pin == "A":
                    nets.extend(pins.get("X", pins.get("Y")))
                elif kind == "register" and pin == register_clock_pin(pins):
                    registers.append(name)
                elif kind == "gate" and pin == "CLK":
                    gates.append(name)
                elif kind == "sram" and pin in ("clk0", "clk1"):
                    ports.append((name, int(pin[-1])))
                else:
                    raise Failure(f"the clock of gate {gate} reaches pin {pin} of {name}, which is not a clock pin")
        return registers, gates, ports


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def unit_of(name, top):
    return name.split(".")[0] if "." in name else top


# COUNTS
def read_counts(path, scope):
    counts = {}
    for number, line in enumerate(open(path, errors="replace"), 1):
        if not line.startswith("activity:"):
            continue
        match = COUNT_LINE.match(line)
        if not match:
            raise Failure(f"{path}:{number}: unparsed count line: {line.strip()}")
        path_name = match.group(1)
        values = dict(zip(COUNT_FIELDS, (int(value) for value in match.groups()[1:])))
        instance, _, counter = path_name.rpartition(".")
        if not instance.startswith(scope + ".") or counter not in COUNTERS:
            raise Failure(f"{path}:{number}: count line outside {scope}: {path_name}")
        key = (instance[len(scope) + 1:], COUNTERS[counter])
        if key in counts:
            raise Failure(f"{path}:{number}: second count line for {path_name}")
        counts[key] = values
    return counts


def label(key):
    instance, port = key
    return instance if port is None else f"{instance} port {port}"


# REPORT
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="flat Verilog netlist that was simulated")
    parser.add_argument("--log", required=True, help="simulator log with the count lines")
    parser.add_argument("--out", required=True, help="folder for activity.tsv and activity.txt")
    parser.add_argument("--scope", default="iliamna_fec_tb.dut", help="instance path of the block in the testbench")
    args = parser.parse_args()

    try:
        netlist = read_netlist(args.netlist)
        counts = read_counts(args.log, args.scope)
        rows, summary = activity(netlist, counts)
    except (Failure, OSError) as error:
        print(f"activity: FAIL {error}", file=sys.stderr)
        return 1

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "activity.tsv"), "w") as table:
        table.write("\t".join(TSV_COLUMNS) + "\n")
        for row in rows:
            table.write("\t".join(str(row[column]) for column in TSV_COLUMNS) + "\n")
    text = "\n".join([f"netlist {args.netlist}", f"log {args.log}", ""] + summary) + "\n"
    with open(os.path.join(args.out, "activity.txt"), "w") as report:
        report.write(text)
    print(text, end="")
    return 0



def activity(netlist, counts):
    tree = ClockTree(netlist)
    top = netlist["module"]
    instances = netlist["instances"]
    gates = sorted((name for name in instances if tree.kind(name) == "gate"), key=natural)
    srams = sorted((name for name in instances if tree.kind(name) == "sram"), key=natural)
    registers = [name for name in instances if tree.kind(name) == "register"]
    keys = [(gate, None) for gate in gates] + [(sram, port) for sram in srams for port in (0, 1)]
    if not keys:
        raise Failure("the netlist has no clock gate and no SRAM macro")

    # EVERY GATE AND PORT COUNTED ONCE
    missing = [label(key) for key in keys if key not in counts]
    extra = [label(key) for key in counts if key not in set(keys)]
    if missing or extra:
        raise Failure(f"no count line for {len(missing)} of the netlist's gates and ports ({', '.join(missing[:5])}), "
                      f"and count lines for {len(extra)} instances that the netlist lacks ({', '.join(extra[:5])})")

    # CLOCK SOURCES AND LOADS
    sources = {}
    for gate in gates:
        sources[(gate, None)] = tree.source(tree.net(gate, "CLK"), f"gate {gate}")
    for sram in srams:
        for port in (0, 1):
            sources[(sram, port)] = tree.source(tree.net(sram, f"clk{port}"), f"{sram} port {port}")
    behind = {gate: tree.behind(gate) for gate in gates}

    def root_of(key):
        kind, name = sources[key]
        return name if kind == "root" else root_of((name, None))

    # EDGES AND CONSISTENCY
    figures = {}
    for key in keys:
        count = counts[key]
        root = ROOT_CLOCKS[root_of(key)]
        edges = count[f"{root}_edges"]
        closed = count[f"{root}_closed"]
        unknown = count[f"{root}_unknown"]
        if edges == 0 or count["core_edges"] == 0:
            raise Failure(f"{label(key)} counted no edges of the {root} clock")
        if closed + unknown > edges or count["passed"] + count["clock_unknown"] > count["clock_edges"]:
            raise Failure(f"{label(key)} has more closed or passed edges than edges")
        kind, name = sources[key]
        if kind == "root":
            if count["clock_edges"] != edges or count["passed"] + count["clock_unknown"] + closed != edges:
                raise Failure(f"{label(key)} is clocked from {name}, but its clock pin counts disagree with that clock")
        else:
            parent = counts[(name, None)]
            if not parent["passed"] <= count["clock_edges"] <= parent["passed"] + parent["clock_unknown"]:
                raise Failure(f"{label(key)} is behind gate {name}, but saw {count['clock_edges']} clock edges where the gate "
                              f"passed {parent['passed']}")
        effective = edges - count["passed"] - count["clock_unknown"]
        figures[key] = {"edges": edges, "closed": closed, "unknown": unknown, "effective": effective, "clock": root_of(key),
                        "in_front": name if kind == "gate" else "-"}

    # ROWS
    rows = []
    for key in keys:
        instance, port = key
        figure = figures[key]
        if port is None:
            flops, _, ports = behind[instance]
            units = sorted({unit_of(flop, top) for flop in flops} | {unit_of(sram, top) for sram, _ in ports})
            unit = ",".join(units) if units else unit_of(instance, top)
            bits = len(flops)
        else:
            unit = unit_of(instance, top)
            bits = "-"
        rows.append({"kind": "gate" if port is None else "port", "instance": instance, "port": "-" if port is None else port,
                     "unit": unit, "clock": figure["clock"], "in_front": figure["in_front"], "bits": bits,
                     "edges": figure["edges"], "closed": figure["closed"],
                     "closed_fraction": f"{figure['closed'] / figure['edges']:.4f}", "effective_closed": figure["effective"],
                     "effective_fraction": f"{figure['effective'] / figure['edges']:.4f}", "unknown": figure["unknown"]})

    # TOTALS BY UNIT
    gated = {}
    for gate in gates:
        figure = figures[(gate, None)]
        for flop in behind[gate][0]:
            gated[flop] = (figure["closed"] / figure["edges"], figure["effective"] / figure["edges"])
    units = collections.defaultdict(lambda: {"registers": 0, "gated": 0, "own": 0.0, "effective": 0.0})
    for flop in registers:
        for unit in (unit_of(flop, top), "all"):
            units[unit]["registers"] += 1
            if flop in gated:
                units[unit]["gated"] += 1
                units[unit]["own"] += gated[flop][0]
                units[unit]["effective"] += gated[flop][1]

    core_edges = max(counts[key]["core_edges"] for key in keys)
    ring_edges = max(counts[key]["ring_edges"] for key in keys)
    total = units["all"]
    summary = [f"core clock edges {core_edges}, ring clock edges {ring_edges}",
               f"clock gates {len(gates)}, SRAM ports {2 * len(srams)}",
               f"register bits behind a gate {total['gated']} of {total['registers']}",
               ""]
    summary.append("Registers by unit (closed fractions weighted by bits, over the gated bits and over all bits)")
    summary.append(f"{'unit':<28} {'bits':>6} {'gated':>6} {'own':>7} {'effective':>9} {'all bits':>9}")
    for unit in sorted(units, key=lambda name: (name == "all", name)):
        entry = units[unit]
        own = entry["own"] / entry["gated"] if entry["gated"] else 0.0
        effective = entry["effective"] / entry["gated"] if entry["gated"] else 0.0
        overall = entry["effective"] / entry["registers"] if entry["registers"] else 0.0
        summary.append(f"{unit:<28} {entry['registers']:>6} {entry['gated']:>6} {own:>7.4f} {effective:>9.4f} {overall:>9.4f}")
    summary.append("")
    summary.append("Clock gates")
    summary.append(f"{'gate':<52} {'unit':<20} {'bits':>5} {'own':>7} {'effective':>9}")
    for row in rows:
        if row["kind"] == "gate":
            summary.append(f"{row['instance']:<52} {row['unit']:<20} {row['bits']:>5} {row['closed_fraction']:>7} "
                           f"{row['effective_fraction']:>9}")
    summary.append("")
    summary.append("SRAM ports (not selected)")
    summary.append(f"{'macro':<52} {'port':>4} {'own':>7} {'effective':>9}")
    for row in rows:
        if row["kind"] == "port":
            summary.append(f"{row['instance']:<52} {row['port']:>4} {row['closed_fraction']:>7} {row['effective_fraction']:>9}")
    return rows, summary


if __name__ == "__main__":
    sys.exit(main())
