#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import subprocess
import sys
import threading
import time


def load_steps(path):
    steps = []
    for number, line in enumerate(open(path), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        try:
            name, needs, minutes, command = [field.strip() for field in text.split("|", 3)]
        except ValueError:
            sys.exit(f"{path}:{number}: expected 'name | needs | minutes | command'")
        steps.append({"name": name, "needs": needs.split(), "minutes": float(minutes), "command": command})
    names = {step["name"] for step in steps}
    for step in steps:
        for need in step["needs"]:
            if need not in names:
                sys.exit(f"{path}: step {step['name']} needs unknown step {need}")
    return steps


def run_step(step, build, log_dir):
    log_path = os.path.join(log_dir, step["name"] + ".log")
    start = time.time()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run("set -o pipefail; " + step["command"], shell=True, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=step["minutes"] * 60, env=dict(os.environ, BUILD=build),
                                    executable="/bin/bash")
            status = "pass" if result.returncode == 0 else f"fail (exit {result.returncode})"
        except subprocess.TimeoutExpired:
            status = f"fail (time-out after {step['minutes']:g} min)"
    return status, time.time() - start, log_path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--steps", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--jobs", type=int, default=max(1, (os.cpu_count() or 2) - 1))
    parser.add_argument("--only", nargs="*", default=None)
    parser.add_argument("--known-misses", help="steps known to fail, one 'name | reason' a line")
    parser.add_argument("--summary", help="file for a table of every step's result and minutes")
    args = parser.parse_args()

    steps = load_steps(args.steps)
    if args.only:
        wanted = set(args.only)
        changed = True
        while changed:
            changed = False
            for step in steps:
                if step["name"] in wanted:
                    for need in step["needs"]:
                        if need not in wanted:
                            wanted.add(need)
                            changed = True
        steps = [step for step in steps if step["name"] in wanted]

    log_dir = os.path.join(args.build, "logs")
    os.makedirs(log_dir, exist_ok=True)
    results = {}
    seconds_of = {}
    lock = threading.Lock()
    pending = {step["name"]: step for step in steps}
    running = {}

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        while pending or running:
            for name, step in list(pending.items()):
                needs = step["needs"]
                if any(need in pending or need in running for need in needs):
                    continue
                del pending[name]
                failed = [need for need in needs if results[need] != "pass"]
                if failed:
                    results[name] = "fail (needs " + ", ".join(failed) + ")"
                    print(f"{name}: {results[name]}", flush=True)
                    continue
                running[name] = pool.submit(run_step, step, args.build, log_dir)
            done, _ = concurrent.futures.wait(list(running.values()), timeout=1,
                                              return_when=concurrent.futures.FIRST_COMPLETED)
            for name, future in list(running.items()):
                if future in done:
                    status, seconds, log_path = future.result()
                    with lock:
                        results[name] = status
                        seconds_of[name] = seconds
                        del running[name]
                    print(f"{name}: {status} in {seconds:.0f} s", flush=True)
                    if status != "pass":
                        with open(log_path) as log:
                            tail = log.readlines()[-25:]
                        print("".join("    " + line for line in tail), end="", flush=True)

    # Known misses stay in the run; a miss that starts passing must leave the list
    misses = {}
    if args.known_misses:
        for line in open(args.known_misses):
            text = line.strip()
            if text and not text.startswith("#"):
                name, reason = [field.strip() for field in text.split("|", 1)]
                misses[name] = reason
    passed = failed = 0
    listed = []
    for name, status in sorted(results.items()):
        if name in misses:
            if status == "pass":
                print(f"{name}: passes but is listed as a known miss; remove it from the list")
                failed += 1
            else:
                listed.append(f"{name}: {status}, known miss: {misses[name]}")
        elif status == "pass":
            passed += 1
        else:
            failed += 1
    for name in misses:
        if name not in results and not args.only:
            print(f"{name}: listed as a known miss but no such step ran")
            failed += 1
    if listed:
        print(f"{len(listed)} known misses:")
        print("\n".join("    " + line for line in listed))
    print(f"{passed} passed, {failed} failed")
    if args.summary:
        with open(args.summary, "w") as handle:
            handle.write("| Step | Result | Minutes |\n|---|---|---|\n")
            for step in steps:
                name = step["name"]
                minutes = f"{seconds_of[name] / 60:.1f}" if name in seconds_of else "not run"
                handle.write(f"| {name} | {results.get(name, 'not run')} | {minutes} |\n")
            handle.write(f"\n{passed} passed, {failed} failed\n")
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
