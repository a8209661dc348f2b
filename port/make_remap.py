#!/usr/bin/env python3
"""Write port/remap.csv from the sky130 reference netlist.

The committed table is this script's output. Run it again after a change to
the memories or clock gates of the RTL, then check it with check_remap.py.
"""
import argparse
import csv
import re
import sys

import netlist
from check_remap import COLUMNS, COUNTERPARTS, SKY130_CHECKED

HALVES = {
    "u_macro_low": "bits 31:0",
    "u_macro_high": "bits 63:32",
}


def natural(path):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", path)]


def row(path, cell):
    if cell not in COUNTERPARTS:
        raise ValueError(f"{path}: no IHP counterpart is defined for {cell}")
    target_cell = COUNTERPARTS[cell][0]
    wrapper, leaf = path.rsplit("/", 1)

    if leaf in HALVES:
        note = f"{HALVES[leaf]} of the word, writes from port 0 and reads from port 1 share the single port"
        return [path, cell, f"{wrapper}/u_macro", target_cell, note]
    if leaf == "u_cell" and cell.startswith("sky130_fd_sc_hd__sdlclkp"):
        return [path, cell, path, target_cell, "GATE, SCE, CLK and GCLK keep their names"]
    raise ValueError(f"{path}: unexpected instance name {leaf} in a kit wrapper")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--sky130", nargs="+", required=True)
    parser.add_argument("--top", default="ace_top")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        modules = {}
        for path in args.sky130:
            netlist.read(path, modules)
        cells = netlist.leaves(modules, args.top)
        mapped = sorted((path for path, cell in cells.items() if SKY130_CHECKED.fullmatch(cell)), key=natural)
        rows = [row(path, cells[path]) for path in mapped]
    except (ValueError, netlist.NetlistError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 1
    if not rows:
        print("error: the reference netlist has no memory or clock gate", file=sys.stderr)
        return 1

    with open(args.output, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(COLUMNS)
        writer.writerows(rows)
    print(f"{args.output}: {len(rows)} rows")
    return 0


if __name__ == "__main__":
    sys.exit(main())
