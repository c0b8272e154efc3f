#!/usr/bin/env python3
"""Setup paths under a slack threshold, sorted into classes by the endpoint's and the startpoint's unit."""
import argparse
import collections
import re
import sys

UNIT_DEPTH = {"u_reestimator": 2, "u_sova_decoder": 2, "u_rs_decoder": 2, "u_frame_store": 2, "u_equalizer": 2}
NAMED_UNITS = {"u_walk", "u_demapper", "u_estimator", "u_solver", "u_reencoder", "u_acs_array", "u_best_state",
               "u_engine", "u_descriptor_parser", "u_sample_writer", "u_traceback", "u_input", "u_output"}


def unit(instance):
    if "/" in instance:
        instance = instance.split("/")[0]
    parts = instance.split(".")
    if len(parts) == 1:
        return "(port " + instance + ")" if "$" not in instance and not instance.startswith("_") else "(top)"
    first = parts[0]
    if first in UNIT_DEPTH and len(parts) > 2 and parts[1] in NAMED_UNITS:
        return first + "." + parts[1]
    return first


def read_def(path):
    """Instance name to placed location in um."""
    places = {}
    units = 1000.0
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                match = re.match(r"\s*- (\S+) \S+ .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    name = match.group(1).replace("\\", "")
                    places[name] = (int(match.group(2)) / units, int(match.group(3)) / units)
    return places


def places_ports(entry):
    """A path from a port launches at the clock's mean arrival, which its input delay already holds."""
    return {entry["start"]} if "." not in entry["start"] and "$" not in entry["start"] and "/" not in entry["start"] else set()


def read_paths(path):
    paths = []
    current = None
    with open(path) as handle:
        lines = handle.read().split("\n")
    for index, line in enumerate(lines):
        if line.startswith("Startpoint: "):
            current = {"start": line.split()[1], "levels": 0, "fanout": 0, "full_adders": 0, "clock_lines": [],
                       "crpr": 0.0, "setup": 0.0, "cells": []}
            paths.append(current)
        elif current is None:
            continue
        elif line.startswith("Endpoint: "):
            current["end"] = line.split()[1]
        elif "clock network delay" in line:
            current["clock_lines"].append(float(line.split()[0]))
        elif "clock reconvergence pessimism" in line:
            current["crpr"] = float(line.split()[0])
        elif "library setup time" in line:
            current["setup"] = float(line.split()[0])
        elif "slack (" in line:
            current["slack"] = float(line.split()[0])
            current = None
        else:
            match = re.match(r"\s+(\d+)\s+(-?[\d.]+)\s+(-?[\d.]+) [\^v] (\S+) \((\S+)\)", line)
            if match:
                fanout = int(match.group(1))
                cell = match.group(5)
                current["fanout"] = max(current["fanout"], fanout)
                current["cells"].append((match.group(4), cell, float(match.group(2))))
                if "__fa_" in cell or "__ha_" in cell:
                    current["full_adders"] += 1
    for entry in paths:
        if "slack" not in entry or "end" not in entry:
            raise SystemExit(f"path classes: unreadable path from {entry['start']}")
        # The first cell output is the start register's own Q.
        entry["levels"] = max(0, len(entry["cells"]) - 1)
        clocks = entry["clock_lines"]
        if entry["start"] in places_ports(entry):
            clocks = [0.0] + clocks
        entry["launch"] = clocks[0] if clocks else 0.0
        entry["capture"] = clocks[-1] if len(clocks) > 1 else 0.0
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--paths", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--fail-below", type=float, default=0.0)
    parser.add_argument("--table", required=True)
    parser.add_argument("--before", help="a table of an earlier layout: print each of its classes' worst slack beside this one's")
    parser.add_argument("--threshold", type=float, help="the slack under which this layout's paths were reported")
    arguments = parser.parse_args()
    paths = read_paths(arguments.paths)
    if not paths:
        raise SystemExit("path classes: no path read")
    places = read_def(arguments.def_path)
    classes = collections.OrderedDict()
    for entry in paths:
        key = (unit(entry["end"]), unit(entry["start"]))
        classes.setdefault(key, []).append(entry)
    with open(arguments.table, "w") as table:
        table.write("endpoint unit\tstartpoint unit\tfail\tunder threshold\tworst ns\tlevels\tfull adders\tmax fanout"
                    "\tdistance um\tlaunch ns\tcapture ns\tskew ns\tcrpr ns\tworst endpoint\n")
        for (end_unit, start_unit), members in sorted(classes.items(), key=lambda item: min(p["slack"] for p in item[1])):
            worst = min(members, key=lambda p: p["slack"])
            start_place = places.get(worst["start"])
            end_place = places.get(worst["end"])
            distance = "-"
            if start_place and end_place:
                distance = f"{abs(start_place[0] - end_place[0]) + abs(start_place[1] - end_place[1]):.0f}"
            failing = sum(1 for p in members if p["slack"] < arguments.fail_below)
            table.write(f"{end_unit}\t{start_unit}\t{failing}\t{len(members)}\t{worst['slack']:+.3f}\t{worst['levels']}"
                        f"\t{worst['full_adders']}\t{worst['fanout']}\t{distance}\t{worst['launch']:.3f}"
                        f"\t{worst['capture']:.3f}\t{worst['launch'] - worst['capture']:+.3f}\t{worst['crpr']:.3f}"
                        f"\t{worst['end']}\n")
    if arguments.before:
        if arguments.threshold is None:
            raise SystemExit("path classes: --before needs --threshold")
        now = {}
        for (end_unit, start_unit), members in classes.items():
            now[(end_unit, start_unit)] = min(p["slack"] for p in members)
        with open(arguments.before) as handle:
            rows = [line.rstrip("\n").split("\t") for line in handle][1:]
        for row in rows:
            key = (row[0], row[1])
            after = f"{now[key]:+.3f}" if key in now else f"over {arguments.threshold:+.2f}"
            print(f"before/after\t{row[0]}\t{row[1]}\t{row[2]}\t{row[4]}\t{after}")
    print(f"path classes: {len(paths)} paths, {sum(1 for p in paths if p['slack'] < arguments.fail_below)} failing, "
          f"{len(classes)} classes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
