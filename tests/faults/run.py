#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from run_checks import load_steps  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", default="tests/faults/table.tsv")
    parser.add_argument("--steps", default="scripts/ci_steps.txt")
    parser.add_argument("--build", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    root = os.getcwd()
    steps = {step["name"]: (step["minutes"], step["command"]) for step in load_steps(args.steps)}
    rows = [line.rstrip("\n").split("\t") for line in open(args.table) if line.strip() and not line.startswith("id\t")]
    files = subprocess.run(["git", "ls-files"], capture_output=True, text=True, check=True).stdout.split()

    def run_fault(row):
        fault_id, path, number, operator, original, mutated, checks, status = row
        if status != "active":
            return fault_id, "skipped", f"{fault_id}: {status}, not run"
        base = os.path.join(os.path.abspath(args.build), fault_id)
        tree = os.path.join(base, "tree")
        shutil.rmtree(tree, ignore_errors=True)
        for name in files:
            target = os.path.join(tree, name)
            os.makedirs(os.path.dirname(target), exist_ok=True)
            shutil.copy2(os.path.join(root, name), target)
        lines = open(os.path.join(tree, path)).read().split("\n")
        index = int(number) - 1
        if index >= len(lines) or lines[index] != original:
            return fault_id, "broken", f"{fault_id}: line {path}:{number} is gone or changed; the table needs a new draw"
        if mutated:
            lines[index] = mutated
        else:
            del lines[index]
        open(os.path.join(tree, path), "w").write("\n".join(lines))

        detected = []
        for check in checks.split(","):
            if check not in steps:
                return fault_id, "broken", f"{fault_id}: unknown check {check}"
            minutes, command = steps[check]
            build = os.path.join(base, "build")
            os.makedirs(build, exist_ok=True)
            with open(os.path.join(base, check + ".log"), "w") as handle:
                try:
                    result = subprocess.run("set -o pipefail; " + command, shell=True, cwd=tree, stdout=handle, stderr=subprocess.STDOUT,
                                            timeout=minutes * 60, env=dict(os.environ, BUILD=build),
                                            executable="/bin/bash")
                    code = result.returncode
                except subprocess.TimeoutExpired:
                    code = "time-out"
            if code != 0:
                detected.append(f"{check} (exit {code})")
        if detected:
            kind = "caught-constraint" if path.startswith(("constraints/", "synth/", "pnr/")) else "caught"
            return fault_id, kind, f"{fault_id}: caught by {', '.join(detected)}: {path}:{number} {operator}"
        return fault_id, "missed", f"{fault_id}: MISSED: {path}:{number} {operator}: {mutated.strip() or '(line deleted)'}"

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        outcomes = list(pool.map(run_fault, rows))
    for _, _, message in outcomes:
        print(message)
    kinds = [kind for _, kind, _ in outcomes]
    caught = sum(kind.startswith("caught") for kind in kinds)
    missed = kinds.count("missed")
    broken = kinds.count("broken")
    constraint_caught = "caught-constraint" in kinds

    print(f"planted faults: {caught} caught, {missed} missed, {broken} not runnable")
    ok = missed == 0 and broken == 0 and caught >= 3 and constraint_caught
    if not constraint_caught:
        print("planted faults: no constraint or flow fault was caught")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
