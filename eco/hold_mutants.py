#!/usr/bin/env python3
"""Run the memory hold bench on mutants of the wrappers' hold lines: each must fail, the unchanged copy must pass."""

import argparse
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
RUNNER = ROOT / "tests/unit/memory/run.py"
WRAPPERS = {
    "sky130": ["sky130/memory_512x32", "sky130/memory_256x32"],
    "ihp": ["ihp/memory_512x32", "ihp/memory_256x32"],
}

# CHANGED LINES
P0_HOLD = "assign p0_select = p0_enable & ~scan_en;"
P1_HOLD = "assign p1_select = p1_enable & ~scan_en;"
P0_GATE = ".enable      (p0_select),"
P1_GATE = ".enable      (p1_select),"
CSB0 = ".csb0   (~p0_select),"
CSB1 = ".csb1   (~p1_select),"
A_MEN = ".A_MEN       (p0_select),"
A_WEN = ".A_WEN       (p0_select & p0_write),"
A_REN = ".A_REN       (p0_select & ~p0_write),"
B_MEN = ".B_MEN       (p1_select),"
B_REN = ".B_REN       (p1_select),"
COLLISION = "assert (!(p0_select && p0_write && p1_select && p0_address == p1_address))"

# Name, kits, then the replacements in the wrapper. Each mutant is run on both sizes of each kit named.
MUTANTS = [
    ("p0 select drops the hold", ["sky130", "ihp"], [(P0_HOLD, "assign p0_select = p0_enable;")]),
    ("p1 select drops the hold", ["sky130", "ihp"], [(P1_HOLD, "assign p1_select = p1_enable;")]),
    ("both selects drop the hold", ["sky130", "ihp"],
     [(P0_HOLD, "assign p0_select = p0_enable;"), (P1_HOLD, "assign p1_select = p1_enable;")]),
    ("p0 hold inverted", ["sky130", "ihp"], [(P0_HOLD, "assign p0_select = p0_enable & scan_en;")]),
    ("p1 hold inverted", ["sky130", "ihp"], [(P1_HOLD, "assign p1_select = p1_enable & scan_en;")]),
    ("p0 clock gate on p0_enable", ["sky130", "ihp"], [(P0_GATE, ".enable      (p0_enable),")]),
    ("p1 clock gate on p1_enable", ["sky130", "ihp"], [(P1_GATE, ".enable      (p1_enable),")]),
    ("csb0 on ~p0_enable", ["sky130"], [(CSB0, ".csb0   (~p0_enable),")]),
    ("csb1 on ~p1_enable", ["sky130"], [(CSB1, ".csb1   (~p1_enable),")]),
    ("A_MEN on p0_enable", ["ihp"], [(A_MEN, ".A_MEN       (p0_enable),")]),
    ("A_WEN on p0_enable", ["ihp"], [(A_WEN, ".A_WEN       (p0_enable & p0_write),")]),
    ("A_REN on p0_enable", ["ihp"], [(A_REN, ".A_REN       (p0_enable & ~p0_write),")]),
    ("B_MEN on p1_enable", ["ihp"], [(B_MEN, ".B_MEN       (p1_enable),")]),
    ("B_REN on p1_enable", ["ihp"], [(B_REN, ".B_REN       (p1_enable),")]),
    ("collision assertion on the enables", ["sky130", "ihp"],
     [(COLLISION, "assert (!(p0_enable && p0_write && p1_enable && p0_address == p1_address))")]),
]


def prepare(source, folder, wrapper, edits):
    """Copy the sources into the folder and apply the edits to one wrapper."""
    copy = folder / "source"
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(source, copy, ignore=shutil.ignore_patterns("build", "__pycache__"))
    if not edits:
        return copy
    path = copy / "rtl" / f"{wrapper}.sv"
    text = path.read_text()
    for old, new in edits:
        if text.count(old) != 1:
            raise SystemExit(f"hold mutants: '{old}' is not found once in {path}")
        text = text.replace(old, new)
    path.write_text(text)
    return copy


def run(copy, folder, wrappers):
    """Status and detail of each wrapper, and the runner's exit code."""
    command = [sys.executable, str(RUNNER), "--source", str(copy), "--work", str(folder / "unit_memory"),
               "--jobs", "1"]
    for wrapper in wrappers:
        command += ["--wrapper", wrapper]
    result = subprocess.run(command, capture_output=True, text=True)
    (folder / "run.log").write_text(result.stdout + result.stderr)
    statuses = {}
    for line in result.stdout.splitlines():
        name, _, rest = line.partition(": ")
        if name in wrappers:
            status = rest.split(" (")[0]
            detail = rest.split(") ", 1)[1] if ") " in rest else ""
            statuses[name] = (status, detail)
    return statuses, result.returncode


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", type=Path, required=True, help="patched copy of the sources")
    parser.add_argument("--work", type=Path, required=True, help="folder for the mutant copies and their runs")
    parser.add_argument("--jobs", type=int, default=4, help="copies built at once, one compiler job each")
    arguments = parser.parse_args()

    source = arguments.source.resolve()
    work = arguments.work.resolve()
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)

    # CASES
    # The unchanged copy runs all four wrappers, each mutant only the wrapper it changes.
    cases = [("unchanged", [w for kit in WRAPPERS.values() for w in kit], [])]
    for name, kits, edits in MUTANTS:
        for kit in kits:
            for wrapper in WRAPPERS[kit]:
                cases.append((name, [wrapper], edits))

    def case(index):
        name, wrappers, edits = cases[index]
        folder = work / str(index)
        copy = prepare(source, folder, wrappers[0], edits)
        return run(copy, folder, wrappers)

    start = time.monotonic()
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        outcomes = list(pool.map(case, range(len(cases))))

    # TABLE
    problems = 0
    killed = 0
    print(f"{'#':>3}  {'mutant':<36} {'wrapper':<22} {'verdict':<13} {'result':<14} first failure")
    for index, ((name, wrappers, edits), (statuses, code)) in enumerate(zip(cases, outcomes)):
        for wrapper in wrappers:
            status, detail = statuses.get(wrapper, ("NO STATUS", f"runner exit {code}"))
            if not edits:
                good = status == "PASS" and code == 0
                result = "passed" if good else "NOT PASSED"
                detail = "" if good else detail
            else:
                # Only a bench that built and ran counts a kill, never a mutant that broke the build.
                good = status == "FAIL" and code != 0
                result = "killed" if good else ("SURVIVED" if status == "PASS" else "NOT RUN")
                killed += good
            problems += not good
            print(f"{index:>3}  {name:<36} {wrapper:<22} {status:<13} {result:<14} {detail[:110]}")

    print(f"hold mutants: {'PASS' if not problems else 'FAIL'}, {killed} of {len(cases) - 1} mutant runs killed, "
          f"unchanged copy {'passed' if outcomes[0][1] == 0 else 'FAILED'}, {time.monotonic() - start:.0f} s")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
