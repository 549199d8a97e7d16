#!/usr/bin/env python3
import argparse
import os
import re
import sys


def read_run(folder):
    run = {"verdict": None, "clocks": {}, "paths": None, "minutes": None}
    verdict_path = os.path.join(folder, "verdict.txt")
    if not os.path.exists(verdict_path):
        return run
    for line in open(verdict_path):
        key, _, value = line.partition(":")
        if key == "verdict":
            run["verdict"] = value.strip()
        elif key == "seconds":
            run["minutes"] = int(value) / 60
    timing_path = os.path.join(folder, "timing.txt")
    if os.path.exists(timing_path):
        for line in open(timing_path):
            # A clock that the design buffers itself (usb_pll_clk) keeps its own net name
            match = re.match(r"^(?:\$glbnet\$)?(\w+?)(\$TRELLIS_IO_IN)? \| ([\d.]+) \| ([\d.]+) \| (met|FAILED)$", line.strip())
            if match:
                run["clocks"][match.group(1)] = (float(match.group(3)), float(match.group(4)), match.group(5) == "met")
    paths_path = os.path.join(folder, "paths.txt")
    if os.path.exists(paths_path):
        text = open(paths_path).read()
        run["paths"] = "passed" if re.search(r"^Result: passed$", text, re.M) else "failed"
    return run


def passes(run, clocks):
    return (run["verdict"] == "met" and run["paths"] == "passed"
            and all(clock in run["clocks"] and run["clocks"][clock][2] for clock in clocks))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--images", nargs="+", default=["mono", "stereo"])
    parser.add_argument("--seeds", nargs="+", type=int, default=[1, 2, 3, 4])
    parser.add_argument("--clocks", nargs="+",
                        default=["eng_clk", "hr_clk", "hr_clk90", "rx_a_clk", "rx_b_clk", "usb_pll_clk"])
    args = parser.parse_args()

    runs = {(image, seed): read_run(os.path.join(args.build, image, f"pnr-seed{seed}"))
            for image in args.images for seed in args.seeds}
    columns = [(image, seed) for image in args.images for seed in args.seeds]

    # TABLE
    print("| Clock | Target MHz | " + " | ".join(f"{image} {seed}" for image, seed in columns) + " |")
    print("|---|---|" + "---|" * len(columns))
    for clock in args.clocks:
        targets = {run["clocks"][clock][0] for run in runs.values() if clock in run["clocks"]}
        cells = []
        for key in columns:
            figures = runs[key]["clocks"].get(clock)
            if figures is None:
                cells.append("none")
            else:
                cells.append(f"{figures[1]:.2f}" + ("" if figures[2] else " (fail)"))
        target = ", ".join(f"{value:g}" for value in sorted(targets)) or "?"
        print(f"| {clock} | {target} | " + " | ".join(cells) + " |")
    print("| hold and crossings | | " + " | ".join(runs[key]["paths"] or "none" for key in columns) + " |")
    print("| run | | " + " | ".join(runs[key]["verdict"] or "no verdict" for key in columns) + " |")
    print("| minutes | | " + " | ".join(f"{runs[key]['minutes']:.0f}" if runs[key]["minutes"] is not None else "none"
                                         for key in columns) + " |")
    print()

    # VERDICT
    # Every clock and hold met on seed 1 and on at least one other seed, per image
    failed = 0
    for image in args.images:
        first = passes(runs[(image, args.seeds[0])], args.clocks)
        others = [seed for seed in args.seeds[1:] if passes(runs[(image, seed)], args.clocks)]
        ok = first and bool(others)
        failed += not ok
        print(f"{image}: seed {args.seeds[0]} {'meets every clock, hold and crossing' if first else 'does not meet them all'}, "
              f"other seeds that do: {', '.join(map(str, others)) or 'none'}: {'met' if ok else 'NOT MET'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
