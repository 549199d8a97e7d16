#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from utilization import ESTIMATE, unit_totals  # noqa: E402

# Units held to a tenth of growth over the recorded baseline
BOUNDED = ["Event dispatcher with order and hazard control", "Output merger, bridge and register bus"]
GROWTH = 0.10
HEADER = "# Per-unit LUT4 and EBR before the mask and rate limit; written by scripts/growth_check.py --record"


def read_baseline(path):
    baseline = {}
    commit = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            if not text or text.startswith("#"):
                continue
            fields = text.split("\t")
            if fields[0] == "commit" and len(fields) == 2:
                commit = fields[1]
                continue
            if len(fields) != 4 or fields[1] not in BOUNDED:
                sys.exit(f"growth: {path}:{number}: not an image, unit, LUT4, EBR row: {text}")
            try:
                baseline[(fields[0], fields[1])] = (int(fields[2]), int(fields[3]))
            except ValueError:
                sys.exit(f"growth: {path}:{number}: counts are not integers: {text}")
    if commit is None:
        sys.exit(f"growth: {path} names no commit")
    return commit, baseline


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--baseline", required=True)
    parser.add_argument("--image", nargs=2, action="append", metavar=("NAME", "STAT"), required=True)
    parser.add_argument("--record", metavar="COMMIT", help="write the baseline from these reports instead")
    args = parser.parse_args()

    measured = {}
    for image, stat in args.image:
        if not os.path.exists(stat):
            sys.exit(f"growth: no report {stat}")
        totals = unit_totals(stat)
        for unit in BOUNDED:
            measured[(image, unit)] = (totals[unit][0], totals[unit][2])

    if args.record:
        with open(args.baseline, "w") as handle:
            handle.write(HEADER + "\n")
            handle.write(f"commit\t{args.record}\n")
            for (image, unit), (luts, ebrs) in sorted(measured.items()):
                handle.write(f"{image}\t{unit}\t{luts}\t{ebrs}\n")
        print(f"growth: baseline of {args.record} written to {args.baseline}")
        return 0

    commit, baseline = read_baseline(args.baseline)
    failed = 0
    print(f"{'image':7s} {'unit':48s} {'LUT4':>6s} {'base':>6s} {'limit':>6s} {'EBR':>4s} {'limit':>5s}")
    for image, _ in args.image:
        for unit in BOUNDED:
            if (image, unit) not in baseline:
                sys.exit(f"growth: baseline {args.baseline} has no row for {image}, {unit}")
            luts, ebrs = measured[(image, unit)]
            base_luts, _ = baseline[(image, unit)]
            lut_limit = int(base_luts * (1 + GROWTH))
            ebr_limit = ESTIMATE[unit][1]
            verdict = "ok" if luts <= lut_limit and ebrs <= ebr_limit else "OVER"
            failed += verdict != "ok"
            print(f"{image:7s} {unit:48s} {luts:6d} {base_luts:6d} {lut_limit:6d} {ebrs:4d} {ebr_limit:5d} {verdict}")
    print(f"growth against commit {commit}: {'within' if not failed else 'over'} the bound")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
