"""Run the erasures test on mutants of the changed RTL lines: each must fail, and the unchanged copy must pass."""

import argparse
import json
import os
import shutil
import subprocess
import sys

ENGINE = "rtl/rs_engine.sv"
FALLBACK = "fallback <= erasure_count >= double_t;"
TOTAL = "erasure_total <= (erasure_count >= double_t) ? 5'd0 : erasure_count;"

# Name, then the replacements in the engine. The first entry changes nothing and must pass.
MUTANTS = [
    ("unchanged", []),
    ("both comparisons back to >", [(FALLBACK, FALLBACK.replace(">=", ">")), (TOTAL, TOTAL.replace(">=", ">"))]),
    ("both comparisons to ==", [(FALLBACK, FALLBACK.replace(">=", "==")), (TOTAL, TOTAL.replace(">=", "=="))]),
    ("fallback comparison alone back to >", [(FALLBACK, FALLBACK.replace(">=", ">"))]),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", required=True, help="patched copy of the sources")
    parser.add_argument("--work", required=True, help="folder for the mutant copies and their runs")
    parser.add_argument("--limits", default="signoff/iliamna_fec.limits.toml")
    parser.add_argument("--common", default="signoff/iliamna_fec.common.toml")
    arguments = parser.parse_args()

    shutil.rmtree(arguments.work, ignore_errors=True)
    os.makedirs(arguments.work)
    missed = 0
    for index, (name, edits) in enumerate(MUTANTS):
        folder = os.path.join(arguments.work, str(index))
        copy = os.path.join(folder, "source")
        shutil.copytree(arguments.source, copy, ignore=shutil.ignore_patterns("build", "__pycache__"))

        # MUTANT
        path = os.path.join(copy, ENGINE)
        text = open(path).read()
        for old, new in edits:
            if text.count(old) != 1:
                raise SystemExit(f"mutants: '{old}' is not found once in {path}")
            text = text.replace(old, new)
        open(path, "w").write(text)

        # DESIGN AND CONFIGURATION
        # The design file names the copy's RTL and bench, and keeps only the erasures run.
        design_path = os.path.join(folder, "design.json")
        subprocess.run([sys.executable, "eco/design_copy.py", os.path.join(copy, "design.json"), copy, design_path],
                       check=True)
        design = json.load(open(design_path))
        design["bench"]["plusargs"] = ["+test=erasures"]
        json.dump(design, open(design_path, "w"), indent=1)
        config = os.path.join(folder, "mutant.toml")
        with open(config, "w") as handle:
            handle.write(f'include = ["{arguments.limits}", "{arguments.common}"]\n')
            handle.write(f'name = "iliamna_fec_mutant_{index}"\n')
            handle.write(f'design = "{design_path}"\n')

        # RUN
        log = os.path.join(folder, "bench.log")
        with open(log, "w") as handle:
            subprocess.run(["signoff", "run", config, "--only", "bench", "--out", os.path.join(folder, "signoff")],
                           stdout=handle, stderr=subprocess.STDOUT)
        lines = open(log).read().splitlines()
        verdicts = [line.split()[0] for line in lines if line.split()[1:2] == ["bench"]]
        if len(verdicts) != 1 or verdicts[0] not in ("PASS", "FAIL"):
            raise SystemExit(f"mutants: no bench verdict in {log}")
        expected = "PASS" if not edits else "FAIL"
        result = "as expected" if verdicts[0] == expected else "NOT AS EXPECTED"
        missed += verdicts[0] != expected
        print(f"mutant {index} ({name}): bench {verdicts[0]}, {result}")

    print(f"mutants: {'PASS' if not missed else 'FAIL'}, {len(MUTANTS) - 1} mutants and the unchanged copy")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
