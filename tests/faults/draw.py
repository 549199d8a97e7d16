#!/usr/bin/env python3
import argparse
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from anchor import COLUMNS, TableError, format_row, matches, occurrence_text, read_table, split_comment  # noqa: E402

# Files that may receive a fault, each with the checks that must catch it
CANDIDATES = [
    ("rtl/engine/lane.sv", "unit_engine,lint_mono"),
    ("rtl/engine/kernel_store.sv", "unit_engine,lint_mono"),
    ("rtl/dispatch/dispatcher.sv", "unit_dispatcher,lint_mono"),
    ("rtl/output/output_merger.sv", "unit_output,lint_stereo"),
    ("rtl/common/cdc_fifo.sv", "unit_shell,lint_mono"),
    ("rtl/shell/link_rx.sv", "unit_shell,lint_mono"),
    ("rtl/shell/link_monitor.sv", "unit_shell,lint_mono"),
    ("rtl/common/sync_fifo.sv", "unit_shell,lint_mono"),
    ("rtl/common/toggle_sync.sv", "unit_shell,lint_mono"),
    ("rtl/common/reset_sync.sv", "unit_shell,lint_mono"),
    ("rtl/common/sync_bit.sv", "unit_shell,lint_mono"),
    ("rtl/output/usb_bridge.sv", "unit_output,lint_mono"),
    ("rtl/output/reg_master.sv", "unit_output,lint_mono"),
    ("rtl/shell/hyperram_ctrl.sv", "unit_hyperram,unit_spill,lint_mono,tb_spill_burst_mono"),
    ("rtl/shell/spill_ring.sv", "unit_spill,lint_mono,tb_spill_burst_mono"),
    ("constraints/snn.lpf", "pin_check"),
    ("pnr/pnr.sh", "path_check"),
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


def scan(text, start):
    depth = 0
    for position in range(start, len(text)):
        character = text[position]
        if character in "([{":
            depth += 1
        elif character in ")]}":
            depth -= 1
        yield position, character, depth


def depth_at(text, position):
    return text[:position].count("(") + text[:position].count("[") + text[:position].count("{") - \
        text[:position].count(")") - text[:position].count("]") - text[:position].count("}")


def operand_end(text, start):
    # End of the operand that starts at start: a delimiter at its own level or a closing bracket.
    for position, character, depth in scan(text, start):
        if depth < 0:
            return position
        if depth == 0 and (character in ";,?:" or text.startswith(("&&", "||"), position)):
            return position
    return len(text)


def invert_condition(line):
    match = re.search(r"\bif\s*\(", line)
    if not match:
        return None
    opening = match.end() - 1
    for position, character, depth in scan(line, opening):
        if depth == 0:
            return line[: opening + 1] + "!(" + line[opening + 1: position] + ")" + line[position:]
    return None


def swap_select(line):
    question = None
    for position, character, depth in scan(line, 0):
        if character == "?" and question is None:
            question, level = position, depth
        elif question is not None and character == ":" and depth == level:
            colon = position
            break
    else:
        return None
    end = colon + 1
    for position, character, depth in scan(line, colon + 1):
        if depth < 0 or (depth == 0 and character in ";,"):
            break
        end = position + 1
    first, second = line[question + 1: colon], line[colon + 1: end]
    if not first.strip() or not second.strip() or first.strip() == second.strip():
        return None
    return (line[: question + 1] + first[: len(first) - len(first.lstrip())] + second.strip() +
            first[len(first.rstrip()):] + ":" + second[: len(second) - len(second.lstrip())] + first.strip() +
            second[len(second.rstrip()):] + line[end:])


# Generate loop bounds are left alone by the two below, because a changed
# bound alters the structure, which lint and elaboration already see.
def off_by_one(line):
    if "genvar" in line:
        return None
    for match in re.finditer(r"(==|!=|>=|<=|(?<![<>=!])[<>](?![<>=]))", line):
        if match.group(1) == "<=" and depth_at(line, match.start()) == 0:
            continue
        start = match.end() + len(line[match.end():]) - len(line[match.end():].lstrip())
        end = operand_end(line, start)
        operand = line[start:end].rstrip()
        if not operand:
            continue
        literal = re.fullmatch(r"(\d+)'([dDhHbB])([0-9a-fA-F_]+)", operand)
        cast = re.fullmatch(r"(\w+'\()(.*)\)", operand)
        if literal:
            width, base = int(literal.group(1)), literal.group(2).lower()
            value = int(literal.group(3).replace("_", ""), {"d": 10, "h": 16, "b": 2}[base]) + 1
            if value >= 1 << width:
                continue
            replacement = f"{width}'d{value}"
        elif re.fullmatch(r"\d+", operand):
            replacement = str(int(operand) + 1)
        elif cast:
            replacement = f"{cast.group(1)}{cast.group(2)} + 1)"
        else:
            continue
        return line[:start] + replacement + line[start + len(operand):]
    return None


def shift_bound(line):
    if "genvar" in line:
        return None
    for match in re.finditer(r"(?<![<>=!])(<=|>=|<|>)(?![<>=])", line):
        if depth_at(line, match.start()) == 0:
            continue
        swapped = {"<": "<=", "<=": "<", ">": ">=", ">=": ">"}[match.group(1)]
        return line[: match.start()] + swapped + line[match.end():]
    return None


# The first five change a width or a value as often as behaviour, so lint
# catches many of them. The last four only touch control and select logic.
RTL_OPERATORS = [flip_relation, swap_arithmetic, swap_logic, bump_constant, drop_negation,
                 invert_condition, swap_select, off_by_one, shift_bound]
LPF_OPERATORS = [delete_line, change_io_type]
FLOW_OPERATORS = [bump_constant, delete_line]


def eligible(path, text):
    stripped = text.strip()
    if not stripped:
        return False
    if path.endswith(".lpf"):
        return stripped.startswith(("LOCATE", "IOBUF"))
    if path.endswith(".sh"):
        # The flow settings that the routed-design check is run with
        return stripped.startswith(("--related", "--phase-error", "--transfer"))
    if stripped.startswith(("//", "module", "endmodule", "import", "localparam", "parameter", "input", "output", "`")):
        return False
    return ";" in stripped or stripped.startswith(("if", "else if", "assign"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", default="tests/faults/table.tsv")
    parser.add_argument("--seed", type=int, required=True)
    parser.add_argument("--add", type=int, required=True)
    parser.add_argument("--file", action="append", help="restrict to these candidate files")
    parser.add_argument("--operator", action="append", help="restrict to these operators")
    parser.add_argument("--lines", help="restrict to this line range of the one file given, as FIRST-LAST")
    args = parser.parse_args()

    rows = []
    if os.path.exists(args.table):
        try:
            rows = read_table(args.table)
        except TableError as error:
            sys.exit(f"draw: {error}")
    next_id = 1 + max((int(row["id"][1:]) for row in rows), default=0)
    taken = set()
    for row in rows:
        taken.add((row["file"], row["statement"], row["occurrence"].split()[0]))
    generator = random.Random(args.seed)
    candidates = [c for c in CANDIDATES if not args.file or c[0] in args.file]
    known = {o.__name__ for o in RTL_OPERATORS + LPF_OPERATORS + FLOW_OPERATORS}
    if args.file and len(candidates) != len(set(args.file)):
        sys.exit(f"draw: not a candidate file: {sorted(set(args.file) - {c[0] for c in candidates})}")
    if args.operator and not set(args.operator) <= known:
        sys.exit(f"draw: unknown operator: {sorted(set(args.operator) - known)}")
    first_line, last_line = 1, None
    if args.lines:
        if not args.file or len(set(args.file)) != 1:
            sys.exit("draw: --lines needs exactly one --file")
        try:
            first_line, last_line = (int(part) for part in args.lines.split("-"))
        except ValueError:
            sys.exit(f"draw: line range is not FIRST-LAST: {args.lines}")
        if not 1 <= first_line <= last_line:
            sys.exit(f"draw: empty line range: {args.lines}")

    # A row is anchored by its statement and, where the text repeats in the file, by which copy.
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
        if last_line is None:
            number = generator.randrange(len(lines))
        elif last_line > len(lines):
            sys.exit(f"draw: line range {args.lines} runs past the end of {path}")
        else:
            number = generator.randrange(first_line - 1, last_line)
        text = lines[number]
        if not eligible(path, text):
            continue
        code, _ = split_comment(text, path)
        statement = code.strip()
        found = matches(lines, path, statement)
        occurrence = occurrence_text(number, found)
        if (path, statement, occurrence.split()[0]) in taken:
            continue
        operators = (LPF_OPERATORS if path.endswith(".lpf") else FLOW_OPERATORS if path.endswith(".sh")
                     else RTL_OPERATORS)
        operators = [o for o in operators if not args.operator or o.__name__ in args.operator]
        if not operators:
            continue
        operator = generator.choice(operators)
        mutated = operator(code)
        if mutated is None or mutated == code:
            continue
        row = {"id": f"F{next_id}", "file": path, "occurrence": occurrence, "operator": operator.__name__,
               "statement": statement, "mutated": mutated.strip(), "checks": checks, "status": "active",
               "note": f"drawn at line {number + 1} with seed {args.seed}"}
        next_id += 1
        taken.add((path, statement, occurrence.split()[0]))
        added.append(row)

    new_table = not os.path.exists(args.table)
    with open(args.table, "a") as table:
        if new_table:
            table.write("\t".join(COLUMNS) + "\n")
        for row in added:
            table.write(format_row(row) + "\n")
            print("drew", row["id"], row["file"], row["occurrence"], row["operator"], row["statement"])


if __name__ == "__main__":
    main()
