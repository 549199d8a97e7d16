#!/usr/bin/env python3
import argparse
import json
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--paths", type=int, default=3)
    args = parser.parse_args()

    report = json.load(open(args.report))
    if "fmax" not in report or "utilization" not in report:
        sys.exit("timing summary: report has no fmax or utilization section")

    print("clock | constraint MHz | achieved MHz | setup")
    failed = 0
    for clock, figures in sorted(report["fmax"].items()):
        ok = figures["achieved"] >= figures["constraint"]
        failed += not ok
        print(f"{clock} | {figures['constraint']:.2f} | {figures['achieved']:.2f} | {'met' if ok else 'FAILED'}")

    print()
    print("resource | used | available")
    for kind in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D", "TRELLIS_IO", "EHXPLLL", "IOLOGIC", "SIOLOGIC"):
        figures = report["utilization"].get(kind)
        if figures:
            print(f"{kind} | {figures['used']} | {figures['available']}")

    print()
    for path in report.get("critical_paths", [])[: args.paths]:
        steps = path["path"]
        total = sum(step["delay"] for step in steps)
        logic = sum(step["delay"] for step in steps if step["type"] == "logic")
        print(f"path {path['from']} -> {path['to']}: {total:.2f} ns, logic {logic:.2f} ns, {len(steps)} steps")
        print(f"  from {steps[0]['from']['cell']}")
        print(f"  to   {steps[-1]['to']['cell']}")

    routed = any("Routing complete" in line or "router2 time" in line for line in open(args.log))
    if not routed:
        print("routing did not complete")
        failed += 1
    print(f"\n{len(report['fmax'])} clocks, {failed} failing")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
