"""Write a design file whose sources are those of a patched copy of the project."""

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="design file of the copy")
    parser.add_argument("copy", help="folder of the copy, from the project's root")
    parser.add_argument("output", help="design file to write")
    arguments = parser.parse_args()

    design = json.load(open(arguments.design))

    # RTL, bench and model come from the copy. Test data, specification and flow stay the project's own.
    def moved(path):
        target = os.path.join(arguments.copy, path)
        if not os.path.exists(target):
            raise SystemExit(f"design_copy: {target} is missing")
        return target

    design["files"] = [moved(path) for path in design["files"]]
    if design.get("bench"):
        design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    if design.get("model"):
        design["model"] = moved(design["model"])

    with open(arguments.output, "w") as handle:
        json.dump(design, handle, indent=1)
        handle.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
