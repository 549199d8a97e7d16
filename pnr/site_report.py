#!/usr/bin/env python3
import argparse
import collections
import json
import re
import sys

ROWS = {10: "MULT18X18D", 34: "MULT18X18D", 58: "MULT18X18D",
        22: "DP16KD", 46: "DP16KD", 70: "DP16KD", 82: "DP16KD"}
SITES_PER_ROW = 52


# The channel's crossing FIFO and its spill ring sit in different rows, so the channel is split
# one level further down than the other units.
def unit_of(name):
    parts = name.split(".")
    if parts[0] != "u_core":
        return parts[0]
    depth = 3 if parts[1].startswith("gen_channel[") else 2
    return ".".join(parts[1:depth])


def read_run(path):
    try:
        design = json.load(open(path))
    except (OSError, ValueError) as error:
        raise ValueError(f"cannot read {path}: {error}")
    tops = [module for module in design.get("modules", {}).values() if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        raise ValueError(f"{path}: {len(tops)} top modules")

    used = collections.defaultdict(collections.Counter)
    for name, cell in tops[0]["cells"].items():
        if cell["type"] not in ("MULT18X18D", "DP16KD"):
            continue
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not match:
            raise ValueError(f"{path}: {cell['type']} {name} is not placed")
        row = int(match.group(2))
        if ROWS.get(row) != cell["type"]:
            raise ValueError(f"{path}: {cell['type']} {name} at {bel}, outside the rows of its kind")
        used[row][unit_of(name)] += 1
    if not used:
        raise ValueError(f"{path}: no placed MULT18X18D or DP16KD cell")
    return used


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed", nargs="+", help="routed.json of each run")
    args = parser.parse_args()

    status = 0
    for path in args.routed:
        try:
            used = read_run(path)
        except ValueError as error:
            print(f"site_report: {error}")
            return 1
        print(f"{path}\n\n| Row | Kind | Used | Free | Units |\n|---|---|---|---|---|")
        for row, kind in sorted(ROWS.items()):
            total = sum(used[row].values())
            units = ", ".join(f"{unit} {count}" for unit, count in sorted(used[row].items()))
            print(f"| {row} | {'DSP' if kind == 'MULT18X18D' else 'EBR'} | {total} | {SITES_PER_ROW - total} | "
                  f"{units or 'none'} |")
            if total > SITES_PER_ROW:
                print(f"site_report: row {row} holds {total} cells in {SITES_PER_ROW} sites")
                status = 1
        print()
    return status


if __name__ == "__main__":
    sys.exit(main())
