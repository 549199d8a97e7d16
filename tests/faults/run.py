#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(HERE, "..", "..", "scripts"))
from anchor import AnchorError, TableError, plant, read_table  # noqa: E402
from run_checks import load_steps  # noqa: E402

CONSTRAINT_PREFIXES = ("constraints/", "synth/", "pnr/")


def run_command(command, cwd, log_path, minutes, build):
    with open(log_path, "w") as handle:
        try:
            result = subprocess.run("set -o pipefail; " + command, shell=True, cwd=cwd, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=minutes * 60,
                                    env=dict(os.environ, BUILD=build, TMPDIR=os.environ.get("TMPDIR", "/tmp")),
                                    executable="/bin/bash")
            return result.returncode
        except subprocess.TimeoutExpired:
            return "time-out"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", default="tests/faults/table.tsv")
    parser.add_argument("--steps", default="scripts/ci_steps.txt")
    parser.add_argument("--build", required=True)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--rows", help="comma-separated fault ids to run, all rows if absent")
    args = parser.parse_args()

    root = os.getcwd()
    build_root = os.path.abspath(args.build)
    try:
        rows = read_table(args.table)
    except TableError as error:
        print(f"faults: cannot run: {error}")
        return 1
    steps = {step["name"]: (step["minutes"], step["command"]) for step in load_steps(args.steps)}
    if args.rows:
        wanted = args.rows.split(",")
        unknown = set(wanted) - {row["id"] for row in rows}
        if unknown:
            print(f"faults: cannot run: no such rows {sorted(unknown)}")
            return 1
        rows = [row for row in rows if row["id"] in wanted]
    active = [row for row in rows if row["status"] == "active"]
    unknown = sorted({check for row in active for check in row["checks"].split(",")} - set(steps))
    if unknown:
        print(f"faults: cannot run: unknown checks {unknown}")
        return 1

    # SNAPSHOT
    # Files may change while the run goes on, so the baseline and every fault copy one snapshot.
    listing = subprocess.run(["git", "ls-files", "--cached", "--others", "--exclude-standard"], capture_output=True,
                             text=True, check=True).stdout.split("\n")
    snapshot = os.path.join(build_root, "source")
    shutil.rmtree(snapshot, ignore_errors=True)
    files = []
    for name in listing:
        if name and os.path.isfile(os.path.join(root, name)):
            target = os.path.join(snapshot, name)
            os.makedirs(os.path.dirname(target), exist_ok=True)
            shutil.copy2(os.path.join(root, name), target)
            files.append(name)

    def copy_tree(base):
        tree = os.path.join(base, "tree")
        shutil.rmtree(tree, ignore_errors=True)
        for name in files:
            target = os.path.join(tree, name)
            os.makedirs(os.path.dirname(target), exist_ok=True)
            shutil.copy2(os.path.join(snapshot, name), target)
        return tree

    # ANCHORS
    # Each active row's statement is found by its text in the snapshot before anything is built.
    planted = {}
    anchor_errors = {}
    for row in active:
        try:
            planted[row["id"]] = plant(open(os.path.join(snapshot, row["file"])).read(), row)
        except (AnchorError, OSError) as error:
            anchor_errors[row["id"]] = str(error)
            print(f"anchor {row['id']}: {error}")

    # BASELINE
    # Every check first runs on the unchanged snapshot. A check that fails there cannot tell a
    # caught fault from its own failure, so its rows cannot run. The elaboration probe decides
    # whether an RTL fault builds at all.
    def probe_command(image):
        return (f"verilator --lint-only -Wno-fatal -Wno-lint -Wno-style --timing -GSTEREO={image} "
                f"--top-module snn_top scripts/lint.vlt tb/models/ecp5_sim.sv $(cat rtl/files.f)")

    def is_rtl(row):
        return row["file"].startswith("rtl/") and row["file"].endswith(".sv")

    def probe(base, tree):
        for image in (0, 1):
            code = run_command(probe_command(image), tree, os.path.join(base, f"elaborate_{image}.log"), 5,
                               os.path.join(base, "build"))
            if code != 0:
                return f"{'stereo' if image else 'mono'} elaboration exit {code}"
        return None

    needed = sorted({check for row in active if row["id"] in planted for check in row["checks"].split(",")})
    with_rtl = any(is_rtl(row) for row in active if row["id"] in planted)

    def run_baseline(check):
        base = os.path.join(build_root, "baseline", check)
        os.makedirs(base, exist_ok=True)
        tree = copy_tree(base)
        if check == "elaborate":
            return check, probe(base, tree) or 0
        minutes, command = steps[check]
        return check, run_command(command, tree, os.path.join(base, check + ".log"), minutes,
                                  os.path.join(base, "build"))

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        baseline = dict(pool.map(run_baseline, needed + (["elaborate"] if with_rtl else [])))
    for check in sorted(baseline):
        print(f"baseline {check}: {'pass' if baseline[check] == 0 else 'FAIL (' + str(baseline[check]) + ')'}")

    # FAULTS
    def run_fault(row):
        fault_id, path, operator = row["id"], row["file"], row["operator"]
        if row["status"] != "active":
            return fault_id, "not active", f"{fault_id}: {row['status']}, not run"
        if fault_id in anchor_errors:
            return fault_id, "cannot run", f"{fault_id}: CANNOT RUN: {anchor_errors[fault_id]}"
        failing = [check for check in row["checks"].split(",") if baseline[check] != 0]
        if is_rtl(row) and baseline["elaborate"] != 0:
            failing.append("elaboration")
        if failing:
            return fault_id, "cannot run", f"{fault_id}: CANNOT RUN: {', '.join(failing)} fails without the fault"

        base = os.path.join(build_root, fault_id)
        os.makedirs(base, exist_ok=True)
        tree = copy_tree(base)
        text, line = planted[fault_id]
        with open(os.path.join(tree, path), "w") as handle:
            handle.write(text)
        where = f"{path}:{line} {operator}"

        if is_rtl(row):
            failure = probe(base, tree)
            if failure:
                return fault_id, "cannot run", f"{fault_id}: CANNOT RUN: does not build ({failure}), to be retired: {where}"

        # The first check that fails catches the fault, and the rest are not run.
        for check in row["checks"].split(","):
            minutes, command = steps[check]
            code = run_command(command, tree, os.path.join(base, check + ".log"), minutes, os.path.join(base, "build"))
            if code != 0:
                kind = "caught-constraint" if path.startswith(CONSTRAINT_PREFIXES) else "caught"
                return fault_id, kind, f"{fault_id}: caught by {check} (exit {code}): {where}"
        return fault_id, "missed", f"{fault_id}: MISSED by {row['checks']}: {where}: {row['mutated'] or '(line deleted)'}"

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        outcomes = list(pool.map(run_fault, rows))
    with open(os.path.join(build_root, "outcomes.tsv"), "w") as handle:
        for fault_id, kind, message in outcomes:
            print(message)
            handle.write(f"{fault_id}\t{kind}\t{message}\n")

    # SUMMARY
    kinds = [kind for _, kind, _ in outcomes]
    caught = sum(kind.startswith("caught") for kind in kinds)
    missed = kinds.count("missed")
    cannot = kinds.count("cannot run")
    constraint_caught = "caught-constraint" in kinds
    print(f"planted faults: {caught} caught, {missed} missed, {cannot} cannot run, "
          f"{kinds.count('not active')} not active")

    # A partial run is judged on its own rows, the whole table also on its mix.
    ok = missed == 0 and cannot == 0 and (args.rows or (caught >= 3 and constraint_caught))
    if not args.rows and not constraint_caught:
        print("planted faults: no constraint or flow fault was caught")
    if not args.rows and caught < 3:
        print("planted faults: fewer than three faults were caught")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
