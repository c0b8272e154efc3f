import argparse
import os
import re
import sys

MACROS = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"]
GATE_AREA = "0.06"


# The 0.04 ns slew limit on the SRAM inputs stops repair at the slow corner. The flow reads a copy without
# it, and the constraints hold those pins to the design limit instead.
def copy_liberty(source, target):
    removed = 0
    with open(source) as infile, open(target, "w") as outfile:
        for line in infile:
            if re.match(r"\s*max_transition\s*:\s*0\.04\s*;", line):
                removed += 1
                continue
            outfile.write(line)
    if removed == 0:
        sys.exit(f"views: no 0.04 ns limit found in {source}")
    return removed


# The kit's LEF has no antenna values, so nets into the SRAMs would pass check_antennas and still break the
# rule in the GDS. The copy gives each signal input a gate area for antenna repair.
def copy_lef(source, target):
    added = 0
    pin = None
    with open(source) as infile, open(target, "w") as outfile:
        for line in infile:
            outfile.write(line)
            match = re.match(r"\s*PIN\s+(\S+)", line)
            if match:
                pin = match.group(1)
                continue
            if pin and re.match(r"\s*DIRECTION\s+INPUT\s*;", line) and not pin.startswith(("vccd", "vssd")):
                outfile.write(f"      ANTENNAGATEAREA {GATE_AREA} ;\n")
                added += 1
    if added == 0:
        sys.exit(f"views: no input pin found in {source}")
    return added


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--macros", required=True, help="the kit's sky130_sram_macros folder")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for name in MACROS:
        liberty = f"{name}_TT_1p8V_25C.lib"
        removed = copy_liberty(os.path.join(args.macros, "lib", liberty), os.path.join(args.out, liberty))
        added = copy_lef(os.path.join(args.macros, "lef", f"{name}.lef"), os.path.join(args.out, f"{name}.lef"))
        print(f"views: {name}: {removed} slew limits dropped, {added} input pins given an antenna gate area")


if __name__ == "__main__":
    main()
