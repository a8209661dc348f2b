#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from collections import Counter, defaultdict

import netlist

COLUMNS = ["sky130_instance", "sky130_cell", "ihp_instance", "ihp_cell", "note"]

# sky130 cell -> (IHP cell, sky130 instances folded into one IHP instance)
COUNTERPARTS = {
    "sky130_sram_2kbyte_1rw1r_32x512_8": ("RM_IHPSG13_1P_512x64_c2_bm_bist", 2),
    "sky130_sram_1kbyte_1rw1r_32x256_8": ("RM_IHPSG13_1P_256x64_c2_bm_bist", 2),
    "sky130_fd_sc_hd__sdlclkp_1": ("sg13g2_slgcp_1", 1),
}

FOLDED = {cell: count for cell, count in COUNTERPARTS.values()}

# Every memory and clock-gate cell of the kits, listed or not, so that a
# stray gate or macro left by synthesis is caught as well.
SKY130_CHECKED = re.compile(r"sky130_sram_\w+|sky130_fd_sc_\w+__s?dlclkp_\w+")
IHP_CHECKED = re.compile(r"RM_IHPSG13_\w+|sg13g2_s?lgcp_\w+")


def kind(cell):
    return "memory" if re.match(r"sky130_sram|RM_IHPSG13", cell) else "clock gate"


def rows_text(count):
    return f"{count} row" if count == 1 else f"{count} rows"


def parent(path):
    return path.rsplit("/", 1)[0] if "/" in path else ""


def load_netlist(files, top, pattern):
    modules = {}
    for path in files:
        netlist.read(path, modules)
    top = top or netlist.top_module(modules)
    cells = netlist.leaves(modules, top)
    return {path: cell for path, cell in cells.items() if pattern.fullmatch(cell)}


def load_table(path):
    rows = []
    try:
        with open(path, newline="") as handle:
            reader = csv.reader(handle)
            header = next(reader, None)
            if header != COLUMNS:
                raise ValueError(f"{path}: header is {header}, expected {COLUMNS}")
            for row in reader:
                if len(row) != len(COLUMNS):
                    raise ValueError(f"{path}:{reader.line_num}: {len(row)} fields, expected {len(COLUMNS)}")
                if not all(field.strip() for field in row[:4]):
                    raise ValueError(f"{path}:{reader.line_num}: empty instance or cell field")
                rows.append((reader.line_num, dict(zip(COLUMNS, (field.strip() for field in row)))))
    except (OSError, UnicodeDecodeError, csv.Error) as error:
        raise ValueError(f"{path}: cannot read ({error})")
    if not rows:
        raise ValueError(f"{path}: no rows")
    return rows


def check(rows, sky130, ihp):
    reasons = []
    sky130_rows = Counter(row["sky130_instance"] for _, row in rows)
    ihp_rows = defaultdict(list)

    # ROWS AGAINST NETLISTS
    for line, row in rows:
        where = f"row {line}"
        instance, cell = row["sky130_instance"], row["sky130_cell"]
        if instance not in sky130:
            reasons.append(f"{where}: sky130 instance {instance} is not a memory or clock gate of the reference netlist")
        elif sky130[instance] != cell:
            reasons.append(f"{where}: {instance} is {sky130[instance]} in the reference netlist, the table says {cell}")

        target, target_cell = row["ihp_instance"], row["ihp_cell"]
        ihp_rows[target].append(row)
        if target not in ihp:
            reasons.append(f"{where}: IHP instance {target} is not a memory or clock gate of the IHP netlist")
        elif ihp[target] != target_cell:
            reasons.append(f"{where}: {target} is {ihp[target]} in the IHP netlist, the table says {target_cell}")

        expected = COUNTERPARTS.get(cell)
        if expected is None:
            reasons.append(f"{where}: no IHP counterpart is defined for {cell}")
        elif expected[0] != target_cell:
            reasons.append(f"{where}: {cell} maps to {expected[0]}, the table says {target_cell}")
        if parent(instance) != parent(target):
            reasons.append(f"{where}: {instance} and {target} sit in different wrappers")

    # SKY130 INSTANCES
    for instance in sorted(sky130):
        count = sky130_rows[instance]
        if count != 1:
            reasons.append(f"sky130 {instance} ({sky130[instance]}) has {rows_text(count)}, expected 1")

    # IHP INSTANCES
    for target in sorted(ihp):
        cell = ihp[target]
        found = len(ihp_rows.get(target, []))
        expected = FOLDED.get(cell)
        if expected is None:
            reasons.append(f"IHP {target} is {cell}, which has no sky130 counterpart")
        elif found != expected:
            reasons.append(f"IHP {target} ({cell}) has {rows_text(found)}, expected {expected}")

    return reasons


def summary(label, instances):
    counts = Counter(kind(cell) for cell in instances.values())
    cells = Counter(instances.values())
    listed = ", ".join(f"{count} {cell}" for cell, count in sorted(cells.items()))
    return f"{label}: {counts['memory']} memories, {counts['clock gate']} clock gates ({listed or 'none'})"


def main():
    parser = argparse.ArgumentParser(description="Check the sky130 to IHP remap table against both netlists.")
    parser.add_argument("--table", required=True)
    parser.add_argument("--sky130", nargs="+", required=True, help="reference netlist files")
    parser.add_argument("--ihp", nargs="+", required=True, help="IHP netlist files, one level per file if need be")
    parser.add_argument("--top", default="ace_top")
    args = parser.parse_args()

    try:
        rows = load_table(args.table)
        sky130 = load_netlist(args.sky130, args.top, SKY130_CHECKED)
        ihp = load_netlist(args.ihp, args.top, IHP_CHECKED)
    except (ValueError, netlist.NetlistError) as error:
        print(f"error: {error}")
        print("REMAP FAIL")
        return 1

    print(f"table: {len(rows)} rows")
    print(summary("sky130 reference", sky130))
    print(summary("IHP", ihp))

    reasons = check(rows, sky130, ihp)
    if not sky130 or not ihp:
        reasons.append("a netlist has no memory or clock-gate instance")
    for reason in reasons:
        print(f"fail: {reason}")
    print("REMAP FAIL" if reasons else "REMAP PASS")
    return 1 if reasons else 0


if __name__ == "__main__":
    sys.exit(main())
