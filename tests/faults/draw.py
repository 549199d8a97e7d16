#!/usr/bin/env python3
import argparse
import os
import random
import re
import sys

# Files that may receive a fault, each with the checks that must catch it
CANDIDATES = [
    ("rtl/engine/lane.sv", "unit_engine,lint_mono"),
    ("rtl/engine/kernel_store.sv", "unit_engine,lint_mono"),
    ("rtl/dispatch/dispatcher.sv", "unit_dispatcher,lint_mono"),
    ("rtl/output/output_merger.sv", "unit_output,lint_stereo"),
    ("rtl/common/cdc_fifo.sv", "unit_shell,lint_mono"),
    ("rtl/shell/link_rx.sv", "unit_shell,lint_mono"),
    ("constraints/snn.lpf", "pin_check"),
]

# OPERATORS: name, applies-to pattern, rewrite
def flip_relation(line):
    for old, new in (("==", "!="), ("!=", "=="), (">=", ">"), (" > ", " >= ")):
        if old in line:
            return line.replace(old, new, 1)
    return None


def swap_arithmetic(line):
    for old, new in ((" + ", " - "), (" - ", " + ")):
        if old in line:
            return line.replace(old, new, 1)
    return None


def swap_logic(line):
    for old, new in (("&&", "||"), ("||", "&&"), (" & ", " | "), (" | ", " & ")):
        if old in line:
            return line.replace(old, new, 1)
    return None


def bump_constant(line):
    match = re.search(r"(?<![\w'.])(\d+)(?![\w.'])", line)
    if not match:
        return None
    value = int(match.group(1))
    return line[: match.start(1)] + str(value + 1) + line[match.end(1):]


def drop_negation(line):
    match = re.search(r"!(?!=)", line)
    if not match:
        return None
    return line[: match.start()] + line[match.end():]


def delete_line(line):
    return ""


def change_io_type(line):
    for old, new in (("IO_TYPE=LVDS", "IO_TYPE=LVCMOS25"), ("IO_TYPE=LVCMOS18", "IO_TYPE=LVCMOS33"),
                     ("IO_TYPE=LVCMOS33", "IO_TYPE=LVCMOS18"), ("IO_TYPE=LVCMOS25", "IO_TYPE=LVCMOS33")):
        if old in line:
            return line.replace(old, new, 1)
    return None


RTL_OPERATORS = [flip_relation, swap_arithmetic, swap_logic, bump_constant, drop_negation]
LPF_OPERATORS = [delete_line, change_io_type]


def split_comment(text, path):
    marker = "#" if path.endswith(".lpf") else "//"
    position = text.find(marker)
    if position < 0:
        return text, ""
    return text[:position], text[position:]


def eligible(path, text):
    stripped = text.strip()
    if not stripped:
        return False
    if path.endswith(".lpf"):
        return stripped.startswith(("LOCATE", "IOBUF"))
    if stripped.startswith(("//", "module", "endmodule", "import", "localparam", "parameter", "input", "output", "`")):
        return False
    return ";" in stripped or stripped.startswith(("if", "else if", "assign"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", default="tests/faults/table.tsv")
    parser.add_argument("--seed", type=int, required=True)
    parser.add_argument("--add", type=int, required=True)
    parser.add_argument("--file", action="append", help="restrict to these candidate files")
    args = parser.parse_args()

    rows = []
    if os.path.exists(args.table):
        rows = [line.rstrip("\n").split("\t") for line in open(args.table) if line.strip() and not line.startswith("id\t")]
    next_id = 1 + max((int(row[0][1:]) for row in rows), default=0)
    taken = {(row[1], row[2]) for row in rows}
    generator = random.Random(args.seed)
    candidates = [c for c in CANDIDATES if not args.file or c[0] in args.file]

    added = []
    attempts = 0
    while len(added) < args.add:
        attempts += 1
        if attempts > 10000:
            sys.exit("draw: no applicable line found")
        path, checks = generator.choice(candidates)
        if not os.path.exists(path):
            continue
        lines = open(path).read().split("\n")
        number = generator.randrange(len(lines))
        text = lines[number]
        if (path, str(number + 1)) in taken or not eligible(path, text):
            continue
        operators = LPF_OPERATORS if path.endswith(".lpf") else RTL_OPERATORS
        operator = generator.choice(operators)
        code, comment = split_comment(text, path)
        mutated_code = operator(code)
        if mutated_code is None or mutated_code == code:
            continue
        mutated = mutated_code + comment if mutated_code else ""
        row = [f"F{next_id}", path, str(number + 1), operator.__name__, text, mutated, checks, "active"]
        next_id += 1
        taken.add((path, str(number + 1)))
        added.append(row)

    new_table = not os.path.exists(args.table)
    with open(args.table, "a") as table:
        if new_table:
            table.write("id\tfile\tline\toperator\toriginal\tmutated\tchecks\tstatus\n")
        for row in added:
            table.write("\t".join(row) + "\n")
            print("drew", row[0], row[1], row[2], row[3])


if __name__ == "__main__":
    main()
