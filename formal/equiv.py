#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
sys.path.insert(0, os.path.join(ROOT, "tests", "faults"))
from anchor import AnchorError, TableError, plant, read_table  # noqa: E402

DISPATCHER = ["synth/primitives.sv", "rtl/pkg/snn_pkg.sv", "rtl/common/tile_mask.sv", "rtl/dispatch/dispatch_group.sv",
              "rtl/dispatch/dispatcher.sv"]
DISPATCHER_BEFORE_MASK = ["rtl/pkg/snn_pkg.sv", "rtl/dispatch/dispatch_group.sv", "rtl/dispatch/dispatcher.sv"]
LINK_MONITOR = ["rtl/shell/link_monitor.sv"]

# PROOFS
# The dispatcher rows go through yosys's equiv passes, which pair registers by name, so the proof
# holds from any state the two copies share. The link monitor rows move a counter's stop value, so
# that counter differs between the copies in reachable states and induction over paired registers
# fails on unreachable ones. Those rows are a miter proved by PDR from reset instead, with both
# resets free after the first cycle.
PROOFS = {
    # F10's statement left the file in 3f8e27f, so the proof reads its parent.
    "F10": {"method": "equiv", "top": "dispatcher", "sources": DISPATCHER_BEFORE_MASK,
            "commit": "df38e60b274faa4aef62c48817f4d7f5010d1116", "parameters": ["STEREO=0", "STEREO=1"]},
    "F17": {"method": "miter", "top": "link_monitor", "sources": LINK_MONITOR, "resets": ["rst", "rst_b"]},
    "F23": {"method": "miter", "top": "link_monitor", "sources": LINK_MONITOR, "resets": ["rst", "rst_b"]},
    # controls, which must differ
    "F28": {"method": "miter", "top": "link_monitor", "sources": LINK_MONITOR, "resets": ["rst", "rst_b"]},
    "F43": {"method": "equiv", "top": "dispatcher", "sources": DISPATCHER, "parameters": ["STEREO=0"]},
}


class ProofError(Exception):
    pass


# A timed-out run is stopped with its whole process group, because sby leaves yosys-abc running.
def run(command, cwd, log_path, seconds):
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(command, cwd=cwd, stdout=log, stderr=subprocess.STDOUT, start_new_session=True,
                                       env=dict(os.environ, TMPDIR=os.environ.get("TMPDIR", "/tmp")))
        except OSError as error:
            raise ProofError(f"cannot run {command[0]}: {error}")
        try:
            code = process.wait(timeout=seconds)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise ProofError(f"time-out after {seconds} s ({log_path})")
    return code, open(log_path).read()


# SOURCES
def read_source(path, commit):
    if commit is None:
        try:
            return open(os.path.join(ROOT, path)).read()
        except OSError as error:
            raise ProofError(str(error))
    result = subprocess.run(["git", "show", f"{commit}:{path}"], cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        raise ProofError(f"git show {commit[:7]}:{path}: {result.stderr.strip()}")
    return result.stdout


def write_copies(row, proof, work):
    if row["file"] not in proof["sources"]:
        raise ProofError(f"{row['file']} is not among the proof's sources")
    for side in ("gold", "gate"):
        for path in proof["sources"]:
            text = read_source(path, proof.get("commit"))
            if side == "gate" and path == row["file"]:
                try:
                    text, line = plant(text, row)
                except AnchorError as error:
                    raise ProofError(str(error))
                where = f"{path}:{line}" + (f" of {proof['commit'][:7]}" if proof.get("commit") else "")
            target = os.path.join(work, side, path)
            os.makedirs(os.path.dirname(target), exist_ok=True)
            with open(target, "w") as handle:
                handle.write(text)
    return where


def elaborate(side, proof, parameter):
    sources = " ".join(f"{side}/{path}" for path in proof["sources"])
    define = f"-G {parameter} " if parameter else ""
    # equiv_make takes no memories, so the dispatcher's small counter RAMs become flops. Its mask
    # block RAMs have no SAT model, so their read data become inputs shared by both copies.
    cut = "memory\ndelete t:DP16KD\nsetundef -undriven -expose\n" if proof["top"] == "dispatcher" else ""
    return (f"read_slang {define}{sources} --top {proof['top']}\n"
            f"hierarchy -top {proof['top']}\nproc\nflatten\n{cut}opt_clean\n"
            f"rename {proof['top']} {side}\ndesign -stash {side}\n")


# EQUIV METHOD
# equiv_status -assert fails on any unproven pair, so a pair that induction cannot decide fails too.
def prove_equiv(proof, work, seconds):
    for parameter in proof.get("parameters", [None]):
        label = parameter.replace("=", "_").lower() if parameter else "default"
        script = (elaborate("gold", proof, parameter) + elaborate("gate", proof, parameter) +
                  "design -copy-from gold -as gold gold\ndesign -copy-from gate -as gate gate\n"
                  "async2sync\nequiv_make gold gate equiv\nhierarchy -top equiv\n"
                  "equiv_simple -seq 4\nequiv_induct -seq 4\nequiv_status -assert\n")
        with open(os.path.join(work, f"equiv_{label}.ys"), "w") as handle:
            handle.write(script)
        code, _ = run(["yosys", "-q", "-l", f"equiv_{label}.log", "-s", f"equiv_{label}.ys"], work,
                      os.path.join(work, f"equiv_{label}.out"), seconds)
        log = open(os.path.join(work, f"equiv_{label}.log")).read()
        match = re.search(r"Found (\d+) \$equiv cells in equiv:\s*\n\s*Of those cells (\d+) are proven and (\d+) are unproven",
                          log)
        if code == 0 and match and match.group(3) == "0" and "Equivalence successfully proven!" in log:
            continue
        if match and int(match.group(3)) > 0:
            unproven = re.findall(r"Unproven \$equiv \S+: (\S+) (\S+)", log)
            names = ", ".join(gold for gold, _ in unproven[:4])
            return False, f"{parameter or 'default'}: {match.group(3)} of {match.group(1)} pairs unproven ({names})"
        raise ProofError(f"{parameter or 'default'}: yosys exit {code} without an equiv_status verdict "
                         f"({work}/equiv_{label}.log)")
    cells = re.search(r"Found (\d+) \$equiv cells", log).group(1)
    return True, f"{len(proof.get('parameters', [None]))} parameter sets, {cells} pairs proven"


# MITER METHOD
def prove_miter(proof, work, seconds):
    script = (elaborate("gold", proof, None) + elaborate("gate", proof, None) +
              "design -copy-from gold -as gold gold\ndesign -copy-from gate -as gate gate\n"
              "miter -equiv -flatten -ignore_gold_x gold gate miter\nhierarchy -top miter\n"
              "write_rtlil miter.il\nwrite_json miter.json\n")
    with open(os.path.join(work, "miter.ys"), "w") as handle:
        handle.write(script)
    code, _ = run(["yosys", "-q", "-l", "miter.log", "-s", "miter.ys"], work, os.path.join(work, "miter.out"), seconds)
    if code != 0:
        raise ProofError(f"yosys exit {code} building the miter ({work}/miter.log)")

    ports = json.load(open(os.path.join(work, "miter.json")))["modules"]["miter"]["ports"]
    inputs = {name[3:]: len(port["bits"]) for name, port in ports.items() if port["direction"] == "input"}
    missing = [name for name in ["clk"] + proof["resets"] if name not in inputs]
    if missing or "trigger" not in ports:
        raise ProofError(f"miter lacks {', '.join(missing) or 'trigger'}")

    # Both copies leave the first cycle in reset, and every input is free after it
    declarations = ",\n".join(f"  input wire [{width - 1}:0] {name}" for name, width in inputs.items())
    connections = ",\n".join(f"    .in_{name}({name})" for name in inputs)
    wrapper = (f"module equiv_check (\n{declarations}\n);\n"
               f"  wire trigger;\n  reg first = 1'b1;\n\n"
               f"  miter copies (\n{connections},\n    .trigger(trigger)\n  );\n\n"
               f"  always @(posedge clk) first <= 1'b0;\n"
               f"  always @* if (first) assume ({' && '.join(proof['resets'])});\n"
               f"  always @* assert (!trigger);\nendmodule\n")
    with open(os.path.join(work, "equiv_check.v"), "w") as handle:
        handle.write(wrapper)
    with open(os.path.join(work, "equiv.sby"), "w") as handle:
        handle.write("[options]\nmode prove\n\n[engines]\nabc pdr\n\n[script]\nread_rtlil miter.il\n"
                     "read_verilog -formal equiv_check.v\nprep -top equiv_check\n\n"
                     f"[files]\n{work}/miter.il\n{work}/equiv_check.v\n")
    code, log = run(["sby", "-f", "equiv.sby"], work, os.path.join(work, "sby.out"), seconds)
    status = re.findall(r"DONE \((\w+), rc=(\d+)\)", log)
    if status and status[-1][0] == "PASS" and code == 0:
        return True, "miter proved by abc pdr from reset"
    if status and status[-1][0] == "FAIL":
        trace = os.path.join(work, "equiv", "engine_0", "trace.vcd")
        return False, "counterexample" + (f" ({trace})" if os.path.exists(trace) else "")
    raise ProofError(f"sby ended {status[-1][0] if status else 'without a verdict'} ({work}/sby.out)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", default=os.path.join(ROOT, "tests", "faults", "table.tsv"))
    parser.add_argument("--build", required=True)
    parser.add_argument("--prove", nargs="*", default=[], help="rows that must be proved equivalent")
    parser.add_argument("--differ", nargs="*", default=[], help="rows that must be shown to differ")
    parser.add_argument("--seconds", type=int, default=300, help="limit for each tool run")
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()

    try:
        rows = {row["id"]: row for row in read_table(args.table)}
    except TableError as error:
        print(f"equiv: cannot run: {error}")
        return 1

    def decide(fault_id):
        wanted = fault_id in args.prove
        start = time.time()
        try:
            if fault_id not in rows:
                raise ProofError("no such row in the fault table")
            if fault_id not in PROOFS:
                raise ProofError("no proof set-up for this row")
            row, proof = rows[fault_id], PROOFS[fault_id]
            if wanted and row["status"] != "equivalent":
                raise ProofError(f"row is {row['status']}, not equivalent")
            work = os.path.join(os.path.abspath(args.build), fault_id)
            shutil.rmtree(work, ignore_errors=True)
            os.makedirs(work)
            where = write_copies(row, proof, work)
            method = prove_equiv if proof["method"] == "equiv" else prove_miter
            equal, detail = method(proof, work, args.seconds)
        except ProofError as error:
            return False, f"FAIL  {fault_id}: cannot decide: {error}"
        verdict = "equivalent" if equal else "not equivalent"
        text = f"{where} {row['operator']}: {detail} ({time.time() - start:.0f} s)"
        if equal == wanted:
            return True, f"pass  {fault_id}: {verdict} as expected, {text}"
        return False, f"FAIL  {fault_id}: {verdict}, expected {'equivalent' if wanted else 'a difference'}, {text}"

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        outcomes = list(pool.map(decide, args.prove + args.differ))
    for _, line in outcomes:
        print(line)
    failures = sum(not passed for passed, _ in outcomes)

    total = len(args.prove) + len(args.differ)
    print(f"{total - failures} passed, {failures} failed")
    return 1 if failures or total == 0 else 0


if __name__ == "__main__":
    sys.exit(main())
