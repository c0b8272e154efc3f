import argparse
import json
import math
import re
import sys

# SIZES AND MARGINS
UTILIZATION = 0.45
# The outline was fixed at RTL freeze: 732 rows give the 3019.2 x 2012.8 um die that solve_die found for the
# synthesized area of commit bc2ea29. Later runs keep it and report the utilization it then gives.
FROZEN_ROWS = 732
ASPECT = 1.5
# Core margins are whole sites and rows, so the rows start exactly at the core's corner.
MARGIN_X = 10.12
MARGIN_Y = 10.88
KEEPOUT = 300.0
CHANNEL = 60.0
SOFT_BELOW = 100.0
EQ_CHANNEL = 70.0
EQ_EAST_CHANNEL = 150.0
NORTH_BAND_MIN = 100.0
ROW_HEIGHT = 2.72
SITE_WIDTH = 0.46
GRID = 0.005
# Rows are tapped every 14 um, alternating between rows, so one tap cell stands in each 28 um of a row.
TAP_SHARE = 0.46 / 28.0
# Power straps go in VDD and VSS pairs, one pair placed along each inner edge of the keep-out.
STRAP_WIDTH = 1.6
STRAP_SPACING = 1.6
MET4_PITCH = 27.14
MET5_PITCH = 27.2
STRAP_CLEARANCE = 4.0
# SRAM top edges about 0.8 um above a multiple of 6.9 um routed clean; other offsets overflowed.
TOP_EDGE_PITCH = 6.9
TOP_EDGE_OFFSET = 0.8

LARGE = "sky130_sram_2kbyte_1rw1r_32x512_8"
SMALL = "sky130_sram_1kbyte_1rw1r_32x256_8"

# Memories by instance path, for the 256x32 macros; the four 512x32 ones are FS0 to FS3 in name order.
ROLES = {
    "EQ": r"(^|[._])(u_)?(eq|equalizer)[._]",
    "SURV": r"surv",
    "DIFF0": r"diff_?0",
    "DIFF1": r"diff_?1",
    "RSBUF": r"rsbuf|rs_buffer",
}


def snap(value, step=GRID):
    return round(round(value / step) * step, 3)


def snap_down(value, step):
    return round(math.floor(value / step + 1e-9) * step, 3)


def read_lef_sizes(paths):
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
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, classes


def read_instances(netlist, sizes):
    instances = []
    pattern = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
    for line in open(netlist):
        match = pattern.match(line)
        if match and match.group(1) in sizes:
            name = match.group(2)
            if name.startswith("\\"):
                name = name[1:]
            instances.append((name, match.group(1)))
    return instances


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def assign_roles(instances):
    roles = {}
    large = sorted((name for name, master in instances if master == LARGE), key=natural_key)
    if len(large) != 4:
        sys.exit(f"floorplan: expected 4 {LARGE}, found {len(large)}")
    for index, name in enumerate(large):
        roles[f"FS{index}"] = name
    small = [name for name, master in instances if master == SMALL]
    if len(small) != 5:
        sys.exit(f"floorplan: expected 5 {SMALL}, found {len(small)}")
    for role, expression in ROLES.items():
        found = [name for name in small if re.search(expression, name, re.IGNORECASE)]
        if len(found) != 1:
            sys.exit(f"floorplan: {role} matches {len(found)} instances ({', '.join(found)})")
        roles[role] = found[0]
    if len(set(roles.values())) != 9:
        sys.exit("floorplan: two roles match the same instance")
    return roles


def solve_die(cell_area, macro_area):
    # Utilization counts cells, taps and macros over the core less the keep-out.
    usable = (cell_area + macro_area * (1 - TAP_SHARE)) / (UTILIZATION - TAP_SHARE)
    core_area = usable + (KEEPOUT - MARGIN_X) * (KEEPOUT - MARGIN_Y)
    # The die is 3:2, so (1.5 h - 2 mx) (h - 2 my) is the core area.
    a = ASPECT
    b = -(2 * MARGIN_X + 2 * ASPECT * MARGIN_Y)
    c = 4 * MARGIN_X * MARGIN_Y - core_area
    height = (-b + math.sqrt(b * b - 4 * a * c)) / (2 * a)
    rows = math.ceil((height - 2 * MARGIN_Y) / ROW_HEIGHT)
    return outline(rows)


def outline(rows):
    die_height = snap(2 * MARGIN_Y + rows * ROW_HEIGHT)
    die_width = snap(ASPECT * die_height, 0.01)
    sites = math.floor((die_width - 2 * MARGIN_X) / SITE_WIDTH)
    core = (MARGIN_X, MARGIN_Y, snap(MARGIN_X + sites * SITE_WIDTH), snap(MARGIN_Y + rows * ROW_HEIGHT))
    return (0.0, 0.0, die_width, die_height), core


def place_macros(die, core, roles, sizes):
    width = die[2]
    height = die[3]
    large_w, large_h = sizes[LARGE]
    small_w, small_h = sizes[SMALL]

    def top_up(bottom, macro_height):
        top = math.ceil((bottom + macro_height - TOP_EDGE_OFFSET) / TOP_EDGE_PITCH - 1e-9) * TOP_EDGE_PITCH + TOP_EDGE_OFFSET
        return snap(top - macro_height)

    def top_down(top_limit, macro_height):
        top = math.floor((top_limit - TOP_EDGE_OFFSET) / TOP_EDGE_PITCH + 1e-9) * TOP_EDGE_PITCH + TOP_EDGE_OFFSET
        return snap(top - macro_height)

    west = core[0]
    east = core[2]
    columns = {
        "FS0": west, "FS2": west,
        "FS1": snap(west + large_w + CHANNEL), "FS3": snap(west + large_w + CHANNEL),
        "RSBUF": snap(east - small_w), "SURV": snap(east - small_w),
        "DIFF1": snap(east - 2 * small_w - CHANNEL), "DIFF0": snap(east - 2 * small_w - CHANNEL),
    }

    # The south row clears the keep-out by a channel, the north row leaves the centre band room for EQ.
    south_bottom = KEEPOUT + CHANNEL
    centre = small_h + 2 * EQ_CHANNEL
    north_top = south_bottom + large_h + centre + large_h + TOP_EDGE_PITCH
    north_band = height - north_top
    if north_band < NORTH_BAND_MIN:
        sys.exit(f"floorplan: the die is {height} um high, and the rows and centre band leave a north band of {north_band:.1f} um")

    placed = {}
    for role in ("FS0", "FS1", "DIFF1", "RSBUF"):
        macro_h = large_h if role.startswith("FS") else small_h
        placed[role] = (columns[role], top_up(south_bottom, macro_h), "R0")
    for role in ("FS2", "FS3", "DIFF0", "SURV"):
        macro_h = large_h if role.startswith("FS") else small_h
        placed[role] = (columns[role], top_down(north_top, macro_h), "MX")

    gap_west = columns["FS1"] + large_w
    gap_east = columns["DIFF1"]
    south_top = max(placed[role][1] + (large_h if role.startswith("FS") else small_h) for role in ("FS0", "FS1", "DIFF1", "RSBUF"))
    north_bottom = min(placed[role][1] for role in ("FS2", "FS3", "DIFF0", "SURV"))
    # EQ keeps a wide channel to the DIFF column, whose ACS array routes west past it.
    eq_x = snap(min((gap_west + gap_east - small_w) / 2, gap_east - EQ_EAST_CHANNEL - small_w))
    eq_bottom = (south_top + north_bottom - small_h) / 2
    placed["EQ"] = (eq_x, top_up(eq_bottom, small_h), "R0")

    macros = []
    for role, (x, y, orient) in sorted(placed.items()):
        master = LARGE if role.startswith("FS") else SMALL
        macro_w, macro_h = sizes[master]
        macros.append({"role": role, "instance": roles[role], "master": master, "orient": orient,
                       "box": [x, y, snap(x + macro_w), snap(y + macro_h)]})
    return macros


def channels(macros, keepout):
    boxes = [(m["role"], m["box"]) for m in macros] + [("KEEPOUT", keepout)]
    found = []
    for index, (first, a) in enumerate(boxes):
        for second, b in boxes[index + 1:]:
            overlap_x = min(a[2], b[2]) - max(a[0], b[0])
            overlap_y = min(a[3], b[3]) - max(a[1], b[1])
            if overlap_x > 0 and overlap_y > 0:
                sys.exit(f"floorplan: {first} overlaps {second}")
            if overlap_y > 0:
                gap = max(a[0], b[0]) - min(a[2], b[2])
                box = [min(a[2], b[2]), max(a[1], b[1]), max(a[0], b[0]), min(a[3], b[3])]
            elif overlap_x > 0:
                gap = max(a[1], b[1]) - min(a[3], b[3])
                box = [max(a[0], b[0]), min(a[3], b[3]), min(a[2], b[2]), max(a[1], b[1])]
            else:
                continue
            if gap < SOFT_BELOW:
                found.append({"between": [first, second], "width": round(gap, 3), "box": [round(v, 3) for v in box]})
    for channel in found:
        if channel["width"] < CHANNEL - 1e-6:
            sys.exit(f"floorplan: the channel between {channel['between'][0]} and {channel['between'][1]} is {channel['width']} um")
    return found


def strap_offsets(core, keepout):
    pair = 2 * STRAP_WIDTH + STRAP_SPACING
    met4_first = keepout[0] - STRAP_CLEARANCE - pair
    met5_first = keepout[3] + STRAP_CLEARANCE
    return {"met4": round((met4_first - core[0]) % MET4_PITCH, 2), "met5": round((met5_first - core[1]) % MET5_PITCH, 2)}


def write_tcl(path, plan):
    with open(path, "w") as out:
        out.write(f"set die_area {{{' '.join(str(v) for v in plan['die'])}}}\n")
        out.write(f"set core_area {{{' '.join(str(v) for v in plan['core'])}}}\n")
        out.write(f"set strap_offsets {{met4 {plan['straps']['met4']} met5 {plan['straps']['met5']}}}\n")
        out.write(f"set keepout_box {{{' '.join(str(v) for v in plan['keepout'])}}}\n")
        out.write("set macro_places {\n")
        for macro in plan["macros"]:
            out.write(f"  {{{macro['role']} {{{macro['instance']}}} {macro['box'][0]} {macro['box'][1]} {macro['orient']}}}\n")
        out.write("}\n")
        out.write("set soft_blockages {\n")
        for channel in plan["channels"]:
            out.write(f"  {{{' '.join(str(v) for v in channel['box'])}}}\n")
        out.write("}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    sizes, classes = read_lef_sizes(args.lef)
    instances = read_instances(args.netlist, sizes)
    cell_area = sum(sizes[m][0] * sizes[m][1] for _, m in instances if classes.get(m) == "CORE")
    macro_area = sum(sizes[m][0] * sizes[m][1] for _, m in instances if classes.get(m) == "BLOCK")
    roles = assign_roles(instances)
    sized_die, _ = solve_die(cell_area, macro_area)
    die, core = outline(FROZEN_ROWS)
    keepout = [snap(die[2] - KEEPOUT), 0.0, die[2], KEEPOUT]
    macros = place_macros(die, core, roles, sizes)
    plan = {
        "die": list(die), "core": list(core), "keepout": keepout,
        "cell_area_um2": round(cell_area, 1), "macro_area_um2": round(macro_area, 1),
        "cells": sum(1 for _, m in instances if classes.get(m) == "CORE"),
        "macros": macros, "channels": channels(macros, keepout), "straps": strap_offsets(core, keepout),
        "settings": {"utilization": UTILIZATION, "aspect": ASPECT, "keepout_um": KEEPOUT, "channel_um": CHANNEL,
                     "soft_below_um": SOFT_BELOW, "strap_pitch_um": {"met4": MET4_PITCH, "met5": MET5_PITCH}, "top_edge_pitch_um": TOP_EDGE_PITCH, "top_edge_offset_um": TOP_EDGE_OFFSET},
    }
    usable = (core[2] - core[0]) * (core[3] - core[1]) - (KEEPOUT - MARGIN_X) * (KEEPOUT - MARGIN_Y)
    plan["planned_utilization"] = round((cell_area + macro_area + TAP_SHARE * (usable - macro_area)) / usable, 4)
    write_tcl(args.tcl, plan)
    with open(args.json, "w") as out:
        json.dump(plan, out, indent=1)
    print(f"floorplan: {plan['cells']} cells of {cell_area:.0f} um2, macros {macro_area:.0f} um2, "
          f"die {die[2]} x {die[3]} um, planned utilization {plan['planned_utilization']:.3f}; "
          f"the area alone would size the die at {sized_die[2]} x {sized_die[3]} um")


if __name__ == "__main__":
    main()
