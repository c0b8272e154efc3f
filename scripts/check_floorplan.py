import argparse
import csv
import fnmatch
import json
import re
import sys

# TARGETS
# The outline was fixed at RTL freeze for 45% of the core less the keep-out. Later netlists keep it, so their utilization
# is only reported; taps, buffers and the tree add a few points once placed.
FROZEN_DIE = (3019.2, 2012.8)
UTILIZATION = (0.44, 0.55)
KEEPOUT = 300.0
TOP_LAYER = 4
PIN_SIDES = {
    "west": ["sample_*", "descriptor_*"],
    "east": ["byte_*", "status_*"],
    "north": ["clk", "rst_n", "ring_*", "scan_*", "test_mode"],
}
ROWS = {"north": ("MX", ["FS2", "FS3", "DIFF0", "SURV"]), "south": ("R0", ["FS0", "FS1", "DIFF1", "RSBUF"])}
CHAINS = 8
RING_CHAIN = 7
# First synchronizer stages, named as the scan stitch finds them
FIRST_STAGE = re.compile(r"(^|\.)stage1(\$.*)?$")
GRID = 0.005
PIN_CELL_DISTANCE = 20.0
PIN_LOAD_PF = 0.010
LAYER_ORDER = {"met1": 1, "met2": 2, "met3": 3, "met4": 4, "met5": 5}


def read_lef(paths):
    sizes = {}
    classes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0] == "CLASS":
                classes[macro] = words[1]
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes, classes


def read_def(path):
    design = {"components": {}, "pins": {}, "pin_boxes": {}, "nets": {}, "wire_layers": set(), "blockages": []}
    section = None
    statement = ""
    for line in open(path):
        stripped = line.strip()
        if not stripped:
            continue
        words = stripped.split()
        if section is None:
            if words[0] == "UNITS":
                design["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", stripped)]
                design["die"] = numbers
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
                section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            statement = ""
            continue
        statement += " " + stripped
        if not stripped.endswith(";"):
            continue
        text = statement.strip()
        statement = ""
        if section == "COMPONENTS":
            match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
            unplaced = re.match(r"-\s+(\S+)\s+(\S+)", text)
            if match:
                name, master, status, x, y, orient = match.groups()
                design["components"][name.replace("\\", "")] = (master, status, int(x), int(y), orient)
            elif unplaced:
                design["components"][unplaced.group(1).replace("\\", "")] = (unplaced.group(2), "UNPLACED", 0, 0, "N")
        elif section == "PINS":
            match = re.match(r"-\s+(\S+)", text)
            layer = re.search(r"\+\s+LAYER\s+(\S+)", text)
            place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
            if match and place and not re.search(r"\+\s+USE\s+(POWER|GROUND)", text):
                name = match.group(1).replace("\\", "")
                design["pins"][name] = (layer.group(1) if layer else None, int(place.group(1)), int(place.group(2)))
                direction = re.search(r"\+\s+DIRECTION\s+(\S+)", text)
                design.setdefault("directions", {})[name] = direction.group(1) if direction else None
                shape = re.search(r"\+\s+LAYER\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
                orient = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*-?\d+\s+-?\d+\s*\)\s+(\S+)", text)
                if shape and orient and orient.group(1) == "N":
                    x, y = int(place.group(1)), int(place.group(2))
                    x1, y1, x2, y2 = (int(value) for value in shape.groups())
                    design["pin_boxes"][name] = (x + x1, y + y1, x + x2, y + y2)
        elif section == "NETS":
            design["wire_layers"].update(re.findall(r"(?:ROUTED|NEW)\s+(met\d|li1)", text))
            match = re.match(r"-\s+(\S+)\s*(.*?)(?:\s\+\s|;)", text + " ;")
            if match:
                name = match.group(1).replace("\\", "")
                pairs = [(a.replace("\\", ""), b.replace("\\", "")) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))]
                design["nets"][name] = {"pins": [b for a, b in pairs if a == "PIN"], "terms": [(a, b) for a, b in pairs if a != "PIN"],
                                        "use": (re.search(r"\+\s+USE\s+(\S+)", text) or [None, None])[1]}
        elif section == "BLOCKAGES":
            design["blockages"].append(text)
    return design


def read_pin_loads(path):
    # Bus pins stand inside bus groups of the view, one pin group a bit.
    loads = {}
    pin = None
    for line in open(path):
        match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
        if match:
            pin = match.group(1).replace("\\", "")
            continue
        match = re.match(r"\s*capacitance\s*:\s*([0-9.eE+-]+)", line)
        if match and pin is not None:
            loads[pin] = float(match.group(1))
            pin = None
    return loads


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--geometry", required=True, help="geometry.json of the floorplan stage")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--chains", help="chains.tsv of the scan stitch")
    parser.add_argument("--flow", nargs="*", default=[], help="flow scripts whose routing layers are checked")
    parser.add_argument("--pins", help="pins.json of the pin map")
    parser.add_argument("--liberty", action="append", default=[], help="CORNER=PATH of a hand-off timing view")
    args = parser.parse_args()

    sizes, classes = read_lef(args.lef)
    design = read_def(args.def_file)
    plan = json.load(open(args.geometry))
    dbu = design["dbu"]
    failures = []

    def fail(message):
        failures.append(message)

    # DIE AND UTILIZATION
    die = [value / dbu for value in design["die"]]
    width = die[2] - die[0]
    height = die[3] - die[1]
    if abs(width / height - 1.5) > 0.01:
        fail(f"die {width:.2f} x {height:.2f} um is not 3:2")
    core = plan["core"]
    keepout = plan["keepout"]
    usable = (core[2] - core[0]) * (core[3] - core[1]) - (core[2] - keepout[0]) * (keepout[3] - core[1])
    area = 0.0
    unknown = set()
    for name, (master, status, x, y, orient) in design["components"].items():
        if master not in sizes:
            unknown.add(master)
            continue
        if status == "UNPLACED":
            fail(f"{name} is not placed")
        if master.startswith("sky130_fd_sc_hd__fill_"):
            continue
        area += sizes[master][0] * sizes[master][1]
    if unknown:
        fail(f"masters missing from the LEF files: {', '.join(sorted(unknown)[:5])}")
    utilization = area / usable
    if not UTILIZATION[0] <= utilization <= UTILIZATION[1]:
        fail(f"utilization {utilization:.3f} outside {UTILIZATION[0]} to {UTILIZATION[1]}")
    if abs(width - FROZEN_DIE[0]) > GRID or abs(height - FROZEN_DIE[1]) > GRID:
        fail(f"die {width:.2f} x {height:.2f} um is not the frozen outline {FROZEN_DIE[0]} x {FROZEN_DIE[1]} um")
    planned = plan.get("planned_utilization")
    if planned is None:
        fail("the floorplan gives no planned utilization")

    # KEEP-OUT
    if abs((keepout[2] - keepout[0]) - KEEPOUT) > GRID or abs((keepout[3] - keepout[1]) - KEEPOUT) > GRID:
        fail(f"keep-out {keepout} is not {KEEPOUT} um square")
    if abs(keepout[2] - die[2]) > GRID or abs(keepout[1] - die[1]) > GRID:
        fail("keep-out is not at the south-east corner")
    for name, (master, status, x, y, orient) in design["components"].items():
        if master not in sizes or status == "UNPLACED":
            continue
        left = x / dbu
        bottom = y / dbu
        cell_width, cell_height = sizes[master]
        if orient in ("R90", "R270", "MXR90", "MYR90"):
            cell_width, cell_height = cell_height, cell_width
        if left < keepout[2] and left + cell_width > keepout[0] and bottom < keepout[3] and bottom + cell_height > keepout[1]:
            fail(f"{name} lies in the keep-out")
    if not any("PLACEMENT" in text for text in design["blockages"]):
        fail("no placement blockage in the DEF")
    for layer in LAYER_ORDER:
        if not any(f"LAYER {layer}" in text for text in design["blockages"]):
            fail(f"no routing blockage on {layer}")

    # PINS
    for side, patterns in PIN_SIDES.items():
        for pin, (layer, x, y) in design["pins"].items():
            base = pin.split("[")[0]
            if not any(fnmatch.fnmatch(base, pattern) for pattern in patterns):
                continue
            px = x / dbu
            py = y / dbu
            found = {"west": px <= die[0] + 1.0, "east": px >= die[2] - 1.0, "north": py >= die[3] - 1.0}
            if not found[side]:
                fail(f"pin {pin} at {px:.2f} {py:.2f} is not on the {side} edge")
    for patterns in PIN_SIDES.values():
        for pattern in patterns:
            if not any(fnmatch.fnmatch(pin.split("[")[0], pattern) for pin in design["pins"]):
                fail(f"no pin matches {pattern}")

    # PIN MAP
    # Every pin has exactly the planned layer and shape.
    if args.pins:
        pin_plan = {pin["name"]: pin for pin in json.load(open(args.pins))["pins"]}
        for name in sorted(set(design["pins"]) - set(pin_plan)):
            fail(f"pin {name} is not in the pin map")
        for name, pin in pin_plan.items():
            if name not in design["pins"]:
                fail(f"pin {name} of the pin map is not in the DEF")
                continue
            box = design["pin_boxes"].get(name)
            wanted = tuple(round(value * dbu) for value in pin["box"])
            if design["pins"][name][0] != pin["layer"] or box is None or any(abs(a - b) > 1 for a, b in zip(box, wanted)):
                shown = "none" if box is None else " ".join(f"{value / dbu:.3f}" for value in box)
                fail(f"pin {name} on {design['pins'][name][0]} at {shown}, the pin map has {pin['layer']} at "
                     + " ".join(f"{value:.3f}" for value in pin["box"]))

    # PIN BUFFERS
    # An input pin drives exactly one cell and an output pin is driven by exactly one, a buffer fixed within 20 um of the
    # pin (from the pin's centre to the cell's centre, along x and y).
    pin_cells = {}
    if args.pins:
        nets_of_pin = {}
        for net_name, net in design["nets"].items():
            for pin in net["pins"]:
                nets_of_pin[pin] = net
        for name in sorted(design["pins"]):
            net = nets_of_pin.get(name)
            box = design["pin_boxes"].get(name)
            if net is None or box is None:
                fail(f"pin {name} has no net or no shape in the DEF")
                continue
            wanted_pin = "A" if design["directions"].get(name) == "INPUT" else "X"
            if len(net["terms"]) != 1 or len(net["pins"]) != 1:
                fail(f"pin {name} connects {len(net['terms'])} cells and {len(net['pins'])} pins")
                continue
            cell, cell_pin = net["terms"][0]
            master, status, x, y, orient = design["components"].get(cell, (None, None, 0, 0, None))
            if master is None or not re.fullmatch(r"sky130_fd_sc_hd__(clk)?buf_\d+", master) or cell_pin != wanted_pin:
                fail(f"pin {name} reaches {cell}/{cell_pin} ({master}), not a buffer's {wanted_pin}")
                continue
            if status != "FIXED":
                fail(f"pin {name}: its buffer {cell} is {status}, not fixed")
            cell_width, cell_height = sizes[master]
            centre_x = (box[0] + box[2]) / 2 / dbu
            centre_y = (box[1] + box[3]) / 2 / dbu
            distance = abs(x / dbu + cell_width / 2 - centre_x) + abs(y / dbu + cell_height / 2 - centre_y)
            pin_cells[name] = (cell, master, distance)
            if distance > PIN_CELL_DISTANCE:
                fail(f"pin {name}: its buffer {cell} stands {distance:.2f} um from the pin")
        clock_cell = pin_cells.get("clk")
        if clock_cell and not clock_cell[1].startswith("sky130_fd_sc_hd__clkbuf_"):
            fail(f"the clk pin drives {clock_cell[1]}, not a clock buffer at the root of the tree")
        if pin_cells:
            name, (cell, master, distance) = max(pin_cells.items(), key=lambda item: item[1][2])
            print(f"check_floorplan: {len(pin_cells)} pin buffers, farthest {distance:.2f} um ({name}, {cell})")

    # PIN LOADS
    # The hand-off timing views give each input pin's capacitance, wire to its buffer included.
    for entry in args.liberty:
        corner, path = entry.split("=", 1)
        loads = read_pin_loads(path)
        inputs = [name for name, direction in design.get("directions", {}).items() if direction == "INPUT"]
        missing = [name for name in inputs if name not in loads]
        if missing:
            fail(f"{corner}: the timing view gives no capacitance for {', '.join(missing[:5])}")
        measured = {name: loads[name] for name in inputs if name in loads}
        if not measured:
            fail(f"{corner}: no input pin capacitance read from {path}")
            continue
        largest = max(measured, key=measured.get)
        print(f"check_floorplan: {corner} largest input pin load {measured[largest]:.4f} pF ({largest})")
        for name, value in sorted(measured.items()):
            if value > PIN_LOAD_PF:
                fail(f"{corner}: input pin {name} presents {value:.4f} pF")

    # MACROS
    placed = {macro["role"]: macro for macro in plan["macros"]}
    for row, (orient, roles) in ROWS.items():
        for role in roles:
            if role not in placed:
                fail(f"macro {role} is missing from the floorplan")
                continue
            instance = placed[role]["instance"]
            if instance not in design["components"]:
                fail(f"macro {role} ({instance}) is not in the DEF")
                continue
            master, status, x, y, actual = design["components"][instance]
            if actual not in (orient, {"MX": "FS", "R0": "N"}[orient]):
                fail(f"macro {role} is {actual}, the {row} row wants {orient}")
            if status not in ("FIXED", "FIRM"):
                fail(f"macro {role} is {status}, not fixed")
    for name, (master, status, x, y, orient) in design["components"].items():
        if classes.get(master) != "BLOCK":
            continue
        if orient not in ("N", "FS", "R0", "MX"):
            fail(f"macro {name} is rotated ({orient})")
        for value in (x, y):
            if round(value / dbu / GRID, 6) % 1:
                fail(f"macro {name} is off the {GRID} um grid")

    # ROUTING LAYERS
    for layer in design["wire_layers"]:
        if LAYER_ORDER.get(layer, 0) > TOP_LAYER:
            fail(f"signal wires on {layer}")
    for script in args.flow:
        for match in re.finditer(r"set_routing_layers\s+(.*)", open(script).read()):
            for top in re.findall(r"met\d+-met(\d+)", match.group(1)):
                if int(top) > TOP_LAYER:
                    fail(f"{script} routes signals up to met{top}")

    # SCAN CHAINS
    if args.chains:
        chains = {}
        for row in csv.DictReader(open(args.chains), delimiter="\t"):
            chains.setdefault(int(row["chain"]), []).append(row)
        if sorted(chains) != list(range(CHAINS)):
            fail(f"chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
        for chain, rows in chains.items():
            clocks = {row["clock"] for row in rows}
            wanted = "ring_clk" if chain == RING_CHAIN else "clk"
            if clocks != {wanted}:
                fail(f"chain {chain} runs on {', '.join(sorted(clocks))}, not {wanted}")
            if FIRST_STAGE.search(rows[-1]["instance"].replace("\\", "")):
                fail(f"chain {chain} ends on the synchronizer stage {rows[-1]['instance']}")
            for row in rows:
                if row["instance"].replace("\\", "") not in design["components"]:
                    fail(f"chain {chain} names {row['instance']}, which the DEF lacks")
                    break

    print(f"check_floorplan: die {width:.2f} x {height:.2f} um, planned utilization {planned}, utilization {utilization:.3f}, "
          f"{len(design['components'])} instances, {len(design['pins'])} pins")
    for message in failures:
        print(f"check_floorplan: FAIL {message}")
    if failures:
        sys.exit(1)
    print("check_floorplan: PASS")


if __name__ == "__main__":
    main()
