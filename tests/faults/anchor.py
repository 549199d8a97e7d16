import re

COLUMNS = ["id", "file", "occurrence", "operator", "statement", "mutated", "checks", "status", "note"]
STATUSES = ("active", "equivalent", "retired")


class TableError(Exception):
    pass


class AnchorError(Exception):
    pass


# STATEMENTS
# A statement is the code of one line without its trailing comment and outer whitespace, so a
# row survives a changed indent or comment but not a changed expression.
def split_comment(text, path):
    marker = "#" if path.endswith((".lpf", ".sh")) else "//"
    position = text.find(marker)
    if position < 0:
        return text, ""
    return text[:position], text[position:]


def statement_of(text, path):
    return split_comment(text, path)[0].strip()


def matches(lines, path, statement):
    return [index for index, line in enumerate(lines) if statement_of(line, path) == statement]


def occurrence_text(index, found):
    return f"{found.index(index) + 1} of {len(found)}"


def parse_occurrence(text):
    match = re.fullmatch(r"(\d+) of (\d+)", text)
    if not match or not 1 <= int(match.group(1)) <= int(match.group(2)):
        raise TableError(f"occurrence '{text}' is not 'K of N'")
    return int(match.group(1)), int(match.group(2))


# The count is part of the anchor. A copy added or removed elsewhere in the file would
# otherwise move the fault to another line without anyone seeing it.
def locate(lines, row):
    wanted, count = parse_occurrence(row["occurrence"])
    found = matches(lines, row["file"], row["statement"])
    if not found:
        raise AnchorError(f"statement not found in {row['file']}: {row['statement']}")
    if len(found) != count:
        raise AnchorError(f"statement found {len(found)} times in {row['file']}, the row expects {count} "
                          f"(lines {', '.join(str(index + 1) for index in found)}): {row['statement']}")
    return found[wanted - 1]


def plant(text, row):
    lines = text.split("\n")
    index = locate(lines, row)
    if row["mutated"]:
        code, comment = split_comment(lines[index], row["file"])
        lines[index] = code.replace(row["statement"], row["mutated"], 1) + comment
    else:
        del lines[index]
    return "\n".join(lines), index + 1


# TABLE FILE
def read_table(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise TableError(f"cannot read {path}: {error}")
    lines = text.split("\n")
    if lines[0].split("\t") != COLUMNS:
        raise TableError(f"{path}:1: header must be {' '.join(COLUMNS)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise TableError(f"{path}:{number}: {len(fields)} fields, {len(COLUMNS)} expected")
        row = dict(zip(COLUMNS, fields))
        if not re.fullmatch(r"F[1-9]\d*", row["id"]):
            raise TableError(f"{path}:{number}: bad id {row['id']}")
        if rows and int(row["id"][1:]) <= int(rows[-1]["id"][1:]):
            raise TableError(f"{path}:{number}: id {row['id']} does not follow {rows[-1]['id']}")
        if row["status"] not in STATUSES:
            raise TableError(f"{path}:{number}: status must be one of {', '.join(STATUSES)}")
        if not row["statement"] or not row["checks"]:
            raise TableError(f"{path}:{number}: statement and checks must not be empty")
        parse_occurrence(row["occurrence"])
        row["number"] = number
        rows.append(row)
    return rows


def format_row(row):
    for column in COLUMNS:
        if "\t" in row[column] or "\n" in row[column]:
            raise TableError(f"{row['id']}: tab or newline in {column}")
    return "\t".join(row[column] for column in COLUMNS)
