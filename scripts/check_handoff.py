import argparse
import csv
import math
import re
import sys
from pathlib import Path

# TOLERANCES
# A view is timed from tables sampled at three to seven slews and loads, with a lumped load on each pin, so it cannot
# match the flat figure exactly. The limit is the hold uncertainty (50 ps), because a view that reads further off
# could hide a hold miss at the top.
SLACK_TOLERANCE = 0.050
# The hand-off SPEF must be extracted as sign-off extracts it, from the same database, so only the rounding of the
# written values may differ.
SPEF_RELATIVE = 0.005
SPEF_CAP_FLOOR = 1e-4
SPEF_RES_FLOOR = 0.5
GRID = 0.0005  # half a database unit, in um


class Failures:
    def __init__(self):
        self.items = []
        self.undecided = 0

    def add(self, item, message):
        self.items.append(f"{item}: {message}")
        print(f"FAIL {item}: {message}")


def read_text(path, what):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise SystemExit(f"FAIL read {what}: {error}")


# LEF
def read_abstract(path, top):
    macro = {"pins": {}, "obs": {}}
    section = None
    pin = None
    layer = None
    inside = False
    for number, line in enumerate(read_text(path, "abstract LEF").splitlines(), 1):
        words = line.replace(";", " ; ").split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        if keyword == "MACRO":
            inside = words[1] == top
            continue
        if not inside:
            continue
        if keyword == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif keyword == "ORIGIN":
            macro["origin"] = (float(words[1]), float(words[2]))
        elif keyword == "PIN":
            pin = {"name": words[1], "shapes": [], "direction": None, "use": None}
            macro["pins"][words[1]] = pin
            section = "pin"
        elif keyword == "OBS":
            section = "obs"
        elif keyword == "DIRECTION" and section == "pin":
            pin["direction"] = words[1]
        elif keyword == "USE" and section == "pin":
            pin["use"] = words[1]
        elif keyword == "LAYER" and len(words) >= 2 and words[1] != ";" and "ANTENNA" not in line:
            layer = words[1]
            if section == "obs":
                macro["obs"].setdefault(layer, [])
        elif keyword == "RECT":
            box = tuple(round(float(value), 4) for value in words[1:5])
            if section == "pin":
                pin["shapes"].append((layer, box))
            elif section == "obs":
                macro["obs"][layer].append(box)
            else:
                raise SystemExit(f"FAIL read abstract LEF: line {number} has a RECT outside a pin or obstruction")
        elif keyword == "END" and len(words) > 1 and section == "pin" and words[1] == pin["name"]:
            section = None
        elif keyword == "END" and len(words) == 1 and section == "obs":
            section = None
        elif keyword == "END" and len(words) > 1 and words[1] == top:
            inside = False
    if "size" not in macro:
        raise SystemExit(f"FAIL read abstract LEF: no MACRO {top} with a SIZE in {path}")
    return macro


def routing_layers(path):
    layers = []
    name = None
    for line in read_text(path, "technology LEF").splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            name = words[1]
        elif len(words) >= 2 and words[0] == "TYPE" and words[1].rstrip(";") == "ROUTING" and name:
            layers.append(name)
        elif len(words) >= 2 and words[0] == "END" and words[1] == name:
            name = None
    if not layers:
        raise SystemExit(f"FAIL read technology LEF: no routing layer in {path}")
    return layers


# DEF
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def read_layout(path):
    design = {"pins": {}, "blockages": []}
    section = None
    statement = ""
    with open(path) as stream:
        for line in stream:
            stripped = line.strip()
            if not stripped:
                continue
            words = stripped.split()
            if section is None:
                if words[0] == "UNITS":
                    design["dbu"] = float(words[3])
                elif words[0] == "DIEAREA":
                    design["die"] = [int(value) for value in re.findall(r"-?\d+", stripped)]
                elif words[0] in ("PINS", "BLOCKAGES"):
                    section = words[0]
                elif words[0] == "NETS":
                    break
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            text = statement.strip()
            statement = ""
            if section == "PINS":
                read_pin(design, text)
            else:
                design["blockages"].append(text)
    if "dbu" not in design or "die" not in design or not design["pins"]:
        raise SystemExit(f"FAIL read layout DEF: no UNITS, DIEAREA or PINS in {path}")
    return design


def read_pin(design, text):
    name = re.match(r"-\s+(\S+)", text).group(1).replace("\\", "")
    use = re.search(r"\+\s+USE\s+(\S+)", text)
    pin = {"use": use.group(1) if use else "SIGNAL", "shapes": []}
    for port in re.split(r"\+\s+PORT\b", text)[1:] or [text]:
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", port)
        if not place:
            raise SystemExit(f"FAIL read layout DEF: pin {name} has a port without a place")
        origin_x, origin_y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
        turn = ORIENTATIONS[orientation]
        layers = re.findall(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
        for layer, x1, y1, x2, y2 in layers:
            corners = [turn(int(x1), int(y1)), turn(int(x2), int(y2))]
            xs = [origin_x + corner[0] for corner in corners]
            ys = [origin_y + corner[1] for corner in corners]
            pin["shapes"].append((layer, (min(xs), min(ys), max(xs), max(ys))))
    design["pins"][name] = pin


def keepout_of(design):
    die = design["die"]
    hard = []
    for text in design["blockages"]:
        if text.startswith("- PLACEMENT") and "SOFT" not in text and "PARTIAL" not in text:
            hard.append([int(value) for value in re.findall(r"-?\d+", text)])
    if len(hard) != 1:
        raise SystemExit(f"FAIL read layout DEF: expected one hard placement blockage for the keep-out, found {len(hard)}")
    box = hard[0]
    if box[2] != die[2] or box[1] != die[1]:
        raise SystemExit("FAIL read layout DEF: the hard placement blockage is not at the south-east corner of the die")
    return box


def union_area(boxes):
    xs = sorted({value for box in boxes for value in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered = 0.0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def check_abstract(args, failures):
    macro = read_abstract(args.lef, args.top)
    design = read_layout(args.layout)
    dbu = design["dbu"]
    die = [value / dbu for value in design["die"]]
    keepout = [value / dbu for value in keepout_of(design)]

    # OUTLINE
    width, height = die[2] - die[0], die[3] - die[1]
    if die[0] != 0 or die[1] != 0:
        failures.add("lef outline", f"the die starts at ({die[0]}, {die[1]}), not at the origin")
    if abs(macro["size"][0] - width) > GRID or abs(macro["size"][1] - height) > GRID:
        failures.add("lef outline", f"SIZE {macro['size'][0]} BY {macro['size'][1]} differs from the die {width} x {height}")
    if any(abs(value) > GRID for value in macro.get("origin", (0.0, 0.0))):
        failures.add("lef outline", f"ORIGIN {macro['origin']} is not 0 0")

    # SIGNAL PINS
    edges = {"west": 0, "east": 0, "north": 0, "south": 0}
    layout_signals = {name for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    lef_signals = {name for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(layout_signals - lef_signals):
        failures.add(f"lef pin {name}", "is in the layout but not in the abstract")
    for name in sorted(lef_signals - layout_signals):
        failures.add(f"lef pin {name}", "is in the abstract but not in the layout")
    for name in sorted(layout_signals & lef_signals):
        expected = sorted((layer, tuple(round(value / dbu, 4) for value in box)) for layer, box in design["pins"][name]["shapes"])
        found = sorted(macro["pins"][name]["shapes"])
        if len(expected) != len(found) or any(
            a[0] != b[0] or max(abs(p - q) for p, q in zip(a[1], b[1])) > GRID for a, b in zip(expected, found)
        ):
            failures.add(f"lef pin {name}", f"abstract {found} differs from the layout {expected}")
            continue
        layer, box = found[0]
        touching = [
            edge
            for edge, touches in (
                ("west", abs(box[0] - die[0]) <= GRID),
                ("east", abs(box[2] - die[2]) <= GRID),
                ("south", abs(box[1] - die[1]) <= GRID),
                ("north", abs(box[3] - die[3]) <= GRID),
            )
            if touches
        ]
        if len(touching) != 1:
            failures.add(f"lef pin {name}", f"{box} touches {len(touching)} die edges")
            continue
        edges[touching[0]] += 1
        if box[2] > keepout[0] + GRID and box[1] < keepout[3] - GRID:
            failures.add(f"lef pin {name}", "lies in the keep-out")
    print("lef signal pins: " + ", ".join(f"{edge} {count}" for edge, count in edges.items()) + f", {len(lef_signals)} in all")

    # SUPPLY PINS
    for use in ("POWER", "GROUND"):
        layout_names = sorted(name for name, pin in design["pins"].items() if pin["use"] == use)
        lef_names = sorted(name for name, pin in macro["pins"].items() if pin["use"] == use)
        if layout_names != lef_names or not lef_names:
            failures.add(f"lef supply {use.lower()}", f"abstract has {lef_names}, layout has {layout_names}")
            continue
        for name in lef_names:
            expected = sorted((layer, tuple(round(value / dbu, 4) for value in box)) for layer, box in design["pins"][name]["shapes"])
            found = sorted(macro["pins"][name]["shapes"])
            layers = sorted({layer for layer, box in found})
            if layers != ["met5"]:
                failures.add(f"lef supply {name}", f"on {layers}, not on met5 alone")
            if len(expected) != len(found) or any(
                a[0] != b[0] or max(abs(p - q) for p, q in zip(a[1], b[1])) > GRID for a, b in zip(expected, found)
            ):
                failures.add(f"lef supply {name}", f"{len(found)} abstract shapes differ from the {len(expected)} layout pin shapes")
            print(f"lef supply {name}: {len(found)} shapes on {', '.join(layers)}")

    # OBSTRUCTION
    full = (die[2] - die[0]) * (die[3] - die[1])
    keepout_area = (keepout[2] - keepout[0]) * (keepout[3] - keepout[1])
    routing = routing_layers(args.tech_lef)
    for layer in routing:
        if layer not in macro["obs"]:
            failures.add(f"lef obstruction {layer}", "routing layer has no obstruction")
    for layer, boxes in sorted(macro["obs"].items()):
        if not boxes:
            failures.add(f"lef obstruction {layer}", "layer has no rectangle")
            continue
        outside = [box for box in boxes if box[0] < die[0] - GRID or box[1] < die[1] - GRID or box[2] > die[2] + GRID or box[3] > die[3] + GRID]
        inside = [box for box in boxes if box[2] > keepout[0] + GRID and box[0] < keepout[2] - GRID and box[3] > keepout[1] + GRID and box[1] < keepout[3] - GRID]
        covered = union_area(boxes)
        if outside:
            failures.add(f"lef obstruction {layer}", f"{outside[0]} leaves the outline")
        if inside:
            failures.add(f"lef obstruction {layer}", f"{inside[0]} enters the keep-out")
        if abs(covered - (full - keepout_area)) > 1.0:
            failures.add(f"lef obstruction {layer}", f"covers {covered:.1f} um2, not the outline less the keep-out ({full - keepout_area:.1f} um2)")
    print(f"lef obstruction: {len(macro['obs'])} layers ({', '.join(sorted(macro['obs']))}), keep-out ({keepout[0]}, {keepout[1]}) to ({keepout[2]}, {keepout[3]}) open")


# LIBERTY
class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind, name=None):
        return [group for group in self.groups if group.kind == kind and (name is None or (group.args and group.args[0] == name))]


TOKEN = re.compile(r'\s+|\\\n|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def parse_liberty(text, what):
    tokens = [token for token in TOKEN.findall(text) if token.strip() and token != "\\\n" and not token.startswith("/*")]
    position = 0
    root = Group("file", [])
    stack = [root]

    def value(token):
        return token[1:-1] if token.startswith('"') else token

    try:
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                stack.pop()
                position += 1
                continue
            if token == ";":
                position += 1
                continue
            following = tokens[position + 1]
            if following == ":":
                words = []
                position += 2
                while tokens[position] not in (";", "}") and tokens[position + 1] != ":":
                    words.append(value(tokens[position]))
                    position += 1
                stack[-1].attributes[token] = " ".join(words)
            elif following == "(":
                position += 2
                arguments = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        arguments.append(value(tokens[position]))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    group = Group(token, arguments)
                    stack[-1].groups.append(group)
                    stack.append(group)
                    position += 1
                else:
                    stack[-1].attributes.setdefault(token, []).append(arguments)
            else:
                raise ValueError(f"unexpected {token!r} before {following!r}")
    except (IndexError, ValueError) as error:
        raise SystemExit(f"FAIL read {what}: {error}")
    if len(stack) != 1 or not root.groups:
        raise SystemExit(f"FAIL read {what}: unbalanced groups")
    return root.groups[0]


def numbers(text):
    return [float(value) for value in text.replace("\\", " ").replace(",", " ").split()]


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.args[0]) if group.args else None
        self.variables = []
        self.indices = []
        for axis in ("1", "2"):
            variable = template.attributes.get(f"variable_{axis}") if template else None
            index = group.attributes.get(f"index_{axis}") or (template.attributes.get(f"index_{axis}") if template else None)
            if variable and index:
                self.variables.append(variable)
                self.indices.append(numbers(index[0][0]))
        rows = [numbers(row) for row in group.attributes["values"][0]]
        if len(self.indices) == 2:
            self.values = rows
        else:
            self.values = [value for row in rows for value in row]
        if len(self.indices) == 2 and (len(rows) != len(self.indices[0]) or any(len(row) != len(self.indices[1]) for row in rows)):
            raise SystemExit(f"FAIL read Liberty: table {group.kind} does not match its indices")

    def lookup(self, **point):
        def bracket(index, x):
            if len(index) == 1:
                return 0, 0, 0.0
            upper = 1
            while upper < len(index) - 1 and x > index[upper]:
                upper += 1
            lower = upper - 1
            return lower, upper, (x - index[lower]) / (index[upper] - index[lower])

        if not self.indices:
            return self.values[0]
        try:
            coordinates = [point[variable] for variable in self.variables]
        except KeyError as missing:
            raise SystemExit(f"FAIL Liberty table needs {missing}")
        if len(self.indices) == 1:
            low, high, fraction = bracket(self.indices[0], coordinates[0])
            return self.values[low] + fraction * (self.values[high] - self.values[low])
        i0, i1, fx = bracket(self.indices[0], coordinates[0])
        j0, j1, fy = bracket(self.indices[1], coordinates[1])
        v = self.values
        return (v[i0][j0] * (1 - fx) * (1 - fy) + v[i1][j0] * fx * (1 - fy) + v[i0][j1] * (1 - fx) * fy + v[i1][j1] * fx * fy)


def cell_of(library, name, what):
    templates = {group.args[0]: group for group in library.find("lu_table_template")}
    cells = library.find("cell", name)
    if len(cells) != 1:
        raise SystemExit(f"FAIL read {what}: no cell {name}")
    return cells[0], templates


def kit_cell(path, name):
    text = read_text(path, "kit Liberty")
    start = text.find(f'cell ("{name}")')
    if start < 0:
        start = text.find(f"cell({name})")
    if start < 0:
        raise SystemExit(f"FAIL read kit Liberty: no cell {name} in {path}")
    depth = 0
    end = text.index("{", start)
    while True:
        character = text[end]
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
            if depth == 0:
                break
        end += 1
    header = text[: text.find("cell (")]
    library = parse_liberty(header + text[start : end + 1] + "\n}\n", "kit Liberty")
    return cell_of(library, name, "kit Liberty")


# HAND-OFF CONSTRAINTS
def read_constraints(path):
    text = read_text(path, "hand-off SDC").replace("\\\n", " ")
    sdc = {"clocks": {}, "delays": {}, "loads": {}, "drivers": {}, "derates": {}}

    def option(line, name):
        match = re.search(rf"-{name}\s+(\S+)", line)
        return match.group(1) if match else None

    def objects(line, kind):
        return [braced or bare for braced, bare in re.findall(rf"\[{kind}\s+(?:\{{([^}}]*)\}}|([^\s\]]+))\]", line)]

    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        command = words[0]
        if command == "create_clock":
            sdc["clocks"][option(line, "name")] = {"period": float(option(line, "period")), "port": objects(line, "get_ports")[0]}
        elif command == "set_clock_uncertainty":
            side = "setup" if "-setup" in words else "hold"
            sdc["clocks"][words[-1]][side] = float(words[2])
        elif command in ("set_input_delay", "set_output_delay"):
            clock = objects(line, "get_clocks")[0]
            reference = objects(line, "get_pins")
            for port in objects(line, "get_ports"):
                for side in ("min", "max"):
                    if f"-{side}" in words or ("-min" not in words and "-max" not in words):
                        sdc["delays"][(port, side)] = {
                            "direction": "input" if command == "set_input_delay" else "output",
                            "value": float(words[1]),
                            "clock": clock,
                            "reference": reference[0] if reference else None,
                        }
        elif command == "set_load":
            for port in objects(line, "get_ports"):
                sdc["loads"][port] = float(option(line, "pin_load") or words[1])
        elif command == "set_driving_cell":
            for port in objects(line, "get_ports"):
                sdc["drivers"][port] = (option(line, "lib_cell"), option(line, "pin").strip("{}"))
        elif command == "set_timing_derate" and len(words) == 3 and words[1] in ("-early", "-late"):
            sdc["derates"][words[1][1:]] = float(words[2])
    for name, clock in sdc["clocks"].items():
        if "setup" not in clock or "hold" not in clock:
            raise SystemExit(f"FAIL read hand-off SDC: clock {name} has no setup or hold uncertainty")
    if not sdc["delays"]:
        raise SystemExit("FAIL read hand-off SDC: no port delays")
    return sdc


# FLAT SIGN-OFF TIMING
def read_flat(path):
    flat = {"setup": {}, "hold": {}, "sinks": {}, "references": {}}
    rows = 0
    with open(path) as stream:
        for row in csv.reader(stream, delimiter="\t", quoting=csv.QUOTE_NONE):
            if not row:
                continue
            if row[0] == "slack":
                if len(row) != 7:
                    raise SystemExit(f"FAIL read {path}: slack row with {len(row)} fields")
                side, kind, slack, endpoint, startpoint = row[1], row[2], float(row[4]), row[5], row[6]
                rows += 1
                if kind.startswith(("recovery", "removal")):
                    continue
                check = "setup" if side == "max" else "hold"
                for port in (endpoint, startpoint):
                    if port and "/" not in port:
                        flat[check][port] = min(slack, flat[check].get(port, math.inf))
            elif row[0] == "sink":
                flat["sinks"][row[2]] = float(row[3])
            elif row[0] == "reference":
                flat["references"][row[1]] = (row[2], float(row[3]))
    if not rows or not flat["sinks"]:
        raise SystemExit(f"FAIL read {path}: no slack or sink rows")
    return flat


def check_liberty(args, failures):
    sdc = read_constraints(args.sdc)
    early, late = sdc["derates"].get("early", 1.0), sdc["derates"].get("late", 1.0)
    clock_of_port = {clock["port"]: name for name, clock in sdc["clocks"].items()}
    references = {delay["clock"]: delay["reference"] for delay in sdc["delays"].values()}
    views = {}
    for corner, kit in args.corner:
        view, templates = cell_of(parse_liberty(read_text(f"{args.handoff}/{args.top}.{corner}.lib", f"{corner} view"), f"{corner} view"), args.top, f"{corner} view")
        flat = read_flat(f"{args.signoff}/timing/func/{corner}/sta.tsv")
        pins = {pin.args[0]: pin for pin in view.find("pin") + [bit for bus in view.find("bus") for bit in bus.find("pin")]}
        views[corner] = {}

        # DRIVING CELLS
        drivers = {}
        for port, (cell_name, output) in sdc["drivers"].items():
            if cell_name not in drivers:
                cell, kit_templates = kit_cell(kit, cell_name)
                arcs = [timing for pin in cell.find("pin", output) for timing in pin.find("timing")]
                if len(arcs) != 1:
                    raise SystemExit(f"FAIL read kit Liberty: {cell_name}/{output} has {len(arcs)} timing arcs")
                drivers[cell_name] = (arcs[0], kit_templates)

        def capacitance(port, edge):
            attributes = pins[port].attributes
            return float(attributes.get(f"{edge}_capacitance", attributes.get("capacitance", 0.0)))

        # A driving cell adds only the part of its delay that grows with the load, as in the flat run.
        def drive(port, edge):
            if port not in sdc["drivers"]:
                return 0.0, 0.0
            arc, kit_templates = drivers[sdc["drivers"][port][0]]
            delay = Table(arc.find(f"cell_{edge}")[0], kit_templates)
            loaded = {"input_net_transition": 0.0, "total_output_net_capacitance": capacitance(port, edge)}
            unloaded = {"input_net_transition": 0.0, "total_output_net_capacitance": 0.0}
            return (Table(arc.find(f"{edge}_transition")[0], kit_templates).lookup(**loaded),
                    delay.lookup(**loaded) - delay.lookup(**unloaded))

        # CORNER OF THE VIEW
        temperature = float(view_library_attribute(args, corner, "nom_temperature"))
        voltage = float(view_library_attribute(args, corner, "nom_voltage"))
        named = re.match(r"\w+_(n?)(\d+)C_(\d)v(\d+)$", corner)
        if not named:
            raise SystemExit(f"FAIL corner name {corner} gives no temperature and voltage")
        expected = (-1 if named.group(1) else 1) * float(named.group(2)), float(f"{named.group(3)}.{named.group(4)}")
        if abs(temperature - expected[0]) > 0.5 or abs(voltage - expected[1]) > 0.005:
            failures.add(f"liberty {corner}", f"view is for {temperature} C and {voltage} V")

        # PORT SLACK
        # The setup and hold arcs of a view already carry the derates and its clock-to-output arcs do not, so the SDC's
        # derate is applied to the latter, as a top would apply it. The register outside the block is clocked at the flat
        # arrival of the SDC's reference pin.
        worst = {"exact": (0.0, None), "bound": (0.0, None)}
        undecided = []
        missing = []
        compared = 0
        for port, pin in sorted(pins.items()):
            direction = pin.attributes.get("direction")
            if direction not in ("input", "output") or port in clock_of_port:
                continue
            budgets = {side: sdc["delays"].get((port, side)) for side in ("max", "min")}
            if not budgets["max"] or not budgets["min"]:
                if pin.find("timing"):
                    print(f"liberty {corner} {port}: arcs but no budget in the hand-off SDC, not compared")
                continue
            clock = budgets["max"]["clock"]
            period = sdc["clocks"][clock]["period"]
            uncertainty = sdc["clocks"][clock]
            reference = references[clock]
            if reference not in flat["sinks"]:
                failures.add(f"liberty {corner} {port}", f"reference pin {reference} has no flat clock arrival")
                continue
            latency = flat["sinks"][reference]
            clock_slew, clock_delay = drive(sdc["clocks"][clock]["port"], "rise")
            timings = [timing for timing in pin.find("timing") if timing.attributes.get("related_pin") == sdc["clocks"][clock]["port"]]
            found = {}
            for side in ("max", "min"):
                delay = budgets[side]["value"]
                if direction == "input":
                    kind = "setup_rising" if side == "max" else "hold_rising"
                    arcs = [timing for timing in timings if timing.attributes.get("timing_type") == kind]
                    if len(arcs) != 1:
                        failures.add(f"liberty {corner} {port}", f"{len(arcs)} {kind} arcs to {sdc['clocks'][clock]['port']}")
                        continue
                    slacks = []
                    for edge in ("rise", "fall"):
                        slew, drive_delay = drive(port, edge)
                        check = Table(arcs[0].find(f"{edge}_constraint")[0], templates).lookup(
                            related_pin_transition=clock_slew, constrained_pin_transition=slew)
                        if side == "max":
                            slacks.append(period - uncertainty["setup"] + clock_delay * early - delay - latency * late - drive_delay * late - check)
                        else:
                            slacks.append(delay + latency * early + drive_delay * early - check - uncertainty["hold"] - clock_delay * late)
                else:
                    arcs = [timing for timing in timings if timing.attributes.get("timing_type") == "rising_edge"
                            and ("sdf_cond" in timing.attributes) == (side == "min")]
                    if len(arcs) != 1:
                        failures.add(f"liberty {corner} {port}", f"{len(arcs)} {'early' if side == 'min' else 'late'} clock-to-output arcs")
                        continue
                    slacks = []
                    for edge in ("rise", "fall"):
                        # The load axis of an output starts at the pin's own capacitance, which is the block's net.
                        load = sdc["loads"].get(port, 0.0) + capacitance(port, edge)
                        arrival = Table(arcs[0].find(f"cell_{edge}")[0], templates).lookup(
                            input_net_transition=clock_slew, total_output_net_capacitance=load)
                        if side == "max":
                            slacks.append(period - uncertainty["setup"] + latency * late - delay - (clock_delay + arrival) * late)
                        else:
                            slacks.append((clock_delay + arrival) * early - latency * early - uncertainty["hold"] + delay)
                    found[side] = arrivals_of(arcs[0], templates, clock_slew, sdc["loads"].get(port, 0.0) + capacitance(port, "rise"))
                slack = min(slacks)
                check = "setup" if side == "max" else "hold"
                figure = flat[check].get(port)
                if figure is None:
                    missing.append(f"{port} {check}")
                    continue
                compared += 1
                difference = slack - figure
                # Each output is an endpoint, so its flat figure is exact. An input's figure is the worst slack of the
                # endpoints at which it starts the worst path, so the port may have a worse path elsewhere.
                exact = direction == "output"
                label = "exact" if exact else "bound"
                if abs(difference) > abs(worst[label][0]):
                    worst[label] = (difference, f"{port} {check}")
                if exact and abs(difference) > SLACK_TOLERANCE:
                    failures.add(f"liberty {corner} {port}", f"{check} slack {slack:.3f} ns from the view, {figure:.3f} ns flat ({difference:+.3f})")
                elif not exact and difference > SLACK_TOLERANCE:
                    failures.add(f"liberty {corner} {port}", f"{check} slack {slack:.3f} ns from the view is above the flat bound {figure:.3f} ns ({difference:+.3f})")
                elif not exact and difference < -SLACK_TOLERANCE:
                    undecided.append(f"{port} {check} ({slack:.3f} from the view, flat bound {figure:.3f})")
            if direction == "output" and len(found) == 2:
                views[corner][port] = found
        print(f"liberty {corner}: {compared} port figures compared; largest difference {worst['exact'][0]:+.3f} ns on outputs ({worst['exact'][1]}), "
              f"{worst['bound'][0]:+.3f} ns on inputs ({worst['bound'][1]}); reference arrivals "
              + ", ".join(f"{clock} {flat['sinks'][pin]:.3f} ns" for clock, pin in sorted(references.items()) if pin in flat["sinks"]))
        failures.undecided += len(missing) + len(undecided)
        if missing:
            print(f"liberty {corner}: not decided, {len(missing)} input figures have no flat path in the sign-off reports: {', '.join(missing)}")
        if undecided:
            print(f"liberty {corner}: not decided, {len(undecided)} input figures lie below the flat bound by more than the tolerance: {'; '.join(undecided)}")

    # FAST VIEW
    # A session with both corners loaded writes the slow clock-to-output into the fast view, so every late arrival of the
    # second corner must lie below the early one of the first.
    if len(views) == 2:
        slow, fast = list(views)
        for port in sorted(views[fast]):
            if port in views[slow] and views[fast][port]["max"] >= views[slow][port]["min"]:
                failures.add(f"liberty {fast} {port}", f"clock-to-output {views[fast][port]['max']:.3f} ns is not below the {slow} {views[slow][port]['min']:.3f} ns")
        print(f"liberty {fast}: clock-to-output of {len(views[fast])} outputs compared with {slow}")


def arrivals_of(arc, templates, slew, load):
    return max(Table(arc.find(f"cell_{edge}")[0], templates).lookup(input_net_transition=slew, total_output_net_capacitance=load) for edge in ("rise", "fall"))


def view_library_attribute(args, corner, name):
    match = re.search(rf"^\s*{name}\s*:\s*([-\d.]+)", read_text(f"{args.handoff}/{args.top}.{corner}.lib", f"{corner} view"), re.M)
    if not match:
        raise SystemExit(f"FAIL read {corner} view: no {name}")
    return match.group(1)


# NETLIST
def read_netlist(path, physical):
    text = read_text(path, "netlist")
    text = re.sub(r"//[^\n]*", "", text)
    modules = re.findall(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if len(modules) != 1:
        raise SystemExit(f"FAIL read {path}: {len(modules)} modules, expected one flat module")
    name, ports, body = modules[0]
    instances = {}
    assigns = set()
    skipped = 0
    identifier = r"(?:\\\S+|[A-Za-z_][\w$]*)"
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or re.match(r"(input|output|inout|wire|supply0|supply1)\b", statement):
            continue
        if statement.startswith("assign"):
            assigns.add(normalize(statement[6:].replace(" ", "")))
            continue
        match = re.match(rf"({identifier})\s+({identifier})\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise SystemExit(f"FAIL read {path}: cannot read the statement {statement[:80]!r}")
        master, instance, connections = match.groups()
        if master in physical:
            skipped += 1
            continue
        pins = {}
        for pin, net in re.findall(rf"\.({identifier})\s*\(\s*((?:\\\S+|[^()\s])*?)\s*\)", connections):
            pins[pin] = normalize(net)
        instances[normalize(instance)] = (master, pins)
    return name, sorted(normalize(port) for port in ports.replace("\n", " ").split(",")), instances, assigns, skipped


def normalize(name):
    return name.strip().replace("\\", "").replace(" ", "")


def physical_masters(paths):
    masters = set()
    for path in paths:
        master = None
        for line in read_text(path, "cell LEF").splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 3 and words[0] == "CLASS" and words[1] == "CORE" and words[2].rstrip(";") in ("SPACER", "WELLTAP"):
                masters.add(master)
    if not masters:
        raise SystemExit("FAIL read cell LEF: no fill or tap masters")
    return masters


def check_netlist(args, failures):
    physical = physical_masters(args.cell_lef)
    handoff = read_netlist(f"{args.handoff}/{args.top}.v", physical)
    signoff = read_netlist(f"{args.signoff}/layout/final.v", physical)
    if handoff[0] != signoff[0]:
        failures.add("netlist", f"module {handoff[0]} is not {signoff[0]}")
    if handoff[1] != signoff[1]:
        failures.add("netlist", "the port lists differ")
    if handoff[3] != signoff[3]:
        failures.add("netlist", f"{len(handoff[3] ^ signoff[3])} assignments differ")
    missing = sorted(set(signoff[2]) - set(handoff[2]))
    extra = sorted(set(handoff[2]) - set(signoff[2]))
    for name in missing[:5]:
        failures.add(f"netlist instance {name}", "is in the sign-off netlist only")
    for name in extra[:5]:
        failures.add(f"netlist instance {name}", "is in the hand-off netlist only")
    differing = [name for name in sorted(set(handoff[2]) & set(signoff[2])) if handoff[2][name] != signoff[2][name]]
    for name in differing[:5]:
        failures.add(f"netlist instance {name}", f"{handoff[2][name][0]} differs in its master or connections")
    if missing or extra or differing:
        failures.add("netlist", f"{len(missing)} instances missing, {len(extra)} extra, {len(differing)} differ")
    connections = sum(len(pins) for master, pins in handoff[2].values())
    print(f"netlist: {len(handoff[2])} instances and {connections} pin connections compared with the sign-off netlist "
          f"({handoff[4]} and {signoff[4]} fill and tap cells set aside); a structural match of two netlists written from one "
          f"database is an exact proof of equality")


# PARASITICS
UNITS = {"PF": 1.0, "FF": 1e-3, "NF": 1e3, "OHM": 1.0, "KOHM": 1e3}


def read_parasitics(path):
    names = {}
    nets = {}
    scale = {"C": 1.0, "R": 1.0}
    net = None
    section = None
    with open(path) as stream:
        for line in stream:
            if not line.strip() or line.startswith("//"):
                continue
            words = line.split()
            keyword = words[0]
            if keyword in ("*C_UNIT", "*R_UNIT"):
                scale[keyword[1]] = float(words[1]) * UNITS[words[2].upper()]
            elif keyword == "*NAME_MAP":
                section = "map"
            elif section == "map" and keyword.startswith("*") and len(words) == 2 and keyword[1:].isdigit():
                names[keyword] = normalize(words[1])
            elif keyword == "*D_NET":
                name = names.get(words[1], normalize(words[1]))
                net = [float(words[2]) * scale["C"], 0.0]
                if name in nets:
                    raise SystemExit(f"FAIL read {path}: net {name} twice")
                nets[name] = net
                section = "net"
            elif keyword == "*RES":
                section = "res"
            elif keyword in ("*CONN", "*CAP", "*INDUC"):
                section = keyword
            elif keyword == "*END":
                net = None
                section = None
            elif section == "res" and net is not None:
                net[1] += float(words[3]) * scale["R"]
    if not nets:
        raise SystemExit(f"FAIL read {path}: no nets")
    return nets


def check_parasitics(args, failures):
    for corner, kit in args.corner:
        handoff = read_parasitics(f"{args.handoff}/{args.top}.{corner}.spef")
        signoff = read_parasitics(f"{args.signoff}/parasitics/{corner}.spef")
        missing = sorted(set(signoff) - set(handoff))
        extra = sorted(set(handoff) - set(signoff))
        if missing or extra:
            failures.add(f"spef {corner}", f"{len(missing)} nets only in sign-off ({', '.join(missing[:3])}), {len(extra)} only in the hand-off ({', '.join(extra[:3])})")
        worst = {"C": (0.0, None), "R": (0.0, None)}
        over = {"C": 0, "R": 0}
        for name in set(handoff) & set(signoff):
            for index, quantity, floor in ((0, "C", SPEF_CAP_FLOOR), (1, "R", SPEF_RES_FLOOR)):
                ours, theirs = handoff[name][index], signoff[name][index]
                difference = ours - theirs
                if abs(difference) > max(floor, SPEF_RELATIVE * abs(theirs)):
                    over[quantity] += 1
                relative = difference / theirs if theirs else (0.0 if not difference else math.inf)
                if abs(relative) > abs(worst[quantity][0]) and abs(difference) > floor:
                    worst[quantity] = (relative, name)
        totals = [sum(net[index] for net in nets.values()) for nets in (handoff, signoff) for index in (0, 1)]
        print(f"spef {corner}: {len(handoff)} nets against {len(signoff)}; total C {totals[0]:.3f} / {totals[2]:.3f} pF, "
              f"total R {totals[1] / 1e3:.1f} / {totals[3] / 1e3:.1f} kohm (hand-off / sign-off); "
              f"{over['C']} nets off in C, largest {worst['C'][0]:+.2%} ({worst['C'][1]}), "
              f"{over['R']} off in R, largest {worst['R'][0]:+.2%} ({worst['R'][1]})")
        for quantity in ("C", "R"):
            if over[quantity]:
                failures.add(f"spef {corner}", f"{over[quantity]} nets differ in {'capacitance' if quantity == 'C' else 'resistance'} by more than {SPEF_RELATIVE:.1%}")


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--handoff", required=True, help="folder of the hand-off views")
    parser.add_argument("--signoff", required=True, help="folder of the sign-off run")
    parser.add_argument("--layout", required=True, help="DEF of the layout that the views were written from")
    parser.add_argument("--lef", help="abstract LEF to check, by default the one among the views")
    parser.add_argument("--sdc", required=True, help="functional mode SDC of the hand-off")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", action="append", required=True)
    parser.add_argument("--corner", nargs=2, action="append", required=True, metavar=("NAME", "KIT_LIBERTY"),
                        help="slow corner first, then the fast one")
    parser.add_argument("--only", default="lef,liberty,netlist,spef")
    args = parser.parse_args()
    args.lef = args.lef or f"{args.handoff}/{args.top}.lef"

    failures = Failures()
    checks = {"lef": check_abstract, "liberty": check_liberty, "netlist": check_netlist, "spef": check_parasitics}
    for name in args.only.split(","):
        if name not in checks:
            raise SystemExit(f"FAIL unknown check {name}")
        checks[name](args, failures)
    decided = f"; {failures.undecided} input figures not decided, listed above" if failures.undecided else ""
    if failures.items:
        print(f"handoff check: FAIL, {len(failures.items)} items{decided}")
        return 1
    print(f"handoff check: PASS{decided}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
