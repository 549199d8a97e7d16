#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

DIRECTION = re.compile(r"\b(input|output|inout)\b(.*?)(?=;|\b(?:input|output|inout)\b|\)\s*;|$)", re.S)
PARAMETER = re.compile(r"\bparameter\b\s*(?:integer|real|string|bit|logic)?\s*(?:\[[^\]]*\])?\s*(\w+)\s*=")
KEYWORDS = {"wire", "reg", "logic", "signed", "unsigned"}


def strip(text):
    text = re.sub(r"\b(function|task)\b.*?\bend\1\b", " ", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def modules(text):
    found = {}
    for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", strip(text), re.S):
        name, body = match.group(1), match.group(2)
        ports = {}
        for direction, names in DIRECTION.findall(body):
            names = re.sub(r"\[[^\]]*\]", " ", names)
            for token in re.split(r"[,\s]+", names):
                if re.fullmatch(r"[A-Za-z_]\w*", token) and token not in KEYWORDS:
                    ports[token] = direction
        found[name] = (ports, set(PARAMETER.findall(body)))
    return found


def main():
    parser = argparse.ArgumentParser(
        description="Check the cell models' ports and parameters against the installed yosys ECP5 cells.")
    parser.add_argument("--models", default=str(Path(__file__).with_name("ecp5_sim.sv")))
    parser.add_argument("--cells", help="folder with cells_bb.v and cells_io.vh (default: from yosys-config)")
    args = parser.parse_args()

    passed = failed = 0

    def report(name, ok, detail):
        nonlocal passed, failed
        print("CHECK %s %s %s" % ("PASS" if ok else "FAIL", name, detail))
        if ok:
            passed += 1
        else:
            failed += 1

    try:
        cells_dir = Path(args.cells) if args.cells else Path(subprocess.run(
            ["yosys-config", "--datdir"], check=True, capture_output=True, text=True).stdout.strip()) / "ecp5"
        reference = {}
        for file_name in ("cells_bb.v", "cells_io.vh", "cells_sim.v"):
            for name, value in modules((cells_dir / file_name).read_text()).items():
                reference.setdefault(name, value)
        models = modules(Path(args.models).read_text())
    except (OSError, subprocess.CalledProcessError) as error:
        report("cell_reference", False, str(error))
        print("%d passed, %d failed" % (passed, failed))
        return 1

    if not models:
        report("cell_models", False, "no module found in %s" % args.models)
    for name, (ports, parameters) in sorted(models.items()):
        if name not in reference:
            report(name, False, "no such cell in %s" % cells_dir)
            continue
        cell_ports, cell_parameters = reference[name]
        problems = []
        missing = sorted(set(cell_ports) - set(ports))
        extra = sorted(set(ports) - set(cell_ports))
        turned = sorted(p for p in set(ports) & set(cell_ports) if ports[p] != cell_ports[p])
        if missing:
            problems.append("missing ports " + " ".join(missing))
        if extra:
            problems.append("ports not on the cell " + " ".join(extra))
        if turned:
            problems.append("direction differs on " + " ".join(turned))
        if cell_parameters - parameters:
            problems.append("missing parameters " + " ".join(sorted(cell_parameters - parameters)))
        report(name, not problems, "; ".join(problems) or "%d ports, %d parameters agree" % (
            len(ports), len(cell_parameters)))

    print("%d passed, %d failed" % (passed, failed))
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
