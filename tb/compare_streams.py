#!/usr/bin/env python3
import argparse
import sys

OW_MARKER, OW_SWAP, OW_READ_DATA, OW_WRITE_ACK, OW_REG_ERROR, OW_STATUS, OW_MARK = range(7)
LATE_BIT = 1 << 13
SHOWN = 5


def report(name, ok, detail):
    print("CHECK %s %s %s" % ("PASS" if ok else "FAIL", name, detail))
    return ok


def bridge_groups(path, stereo):
    """Split the bridge words into per-group sub-streams of (index, word) pairs."""
    groups = {0: [], 1: []}
    problems = []
    expect_data = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if len(fields) != 2:
                problems.append("bridge output line %d not understood: %r" % (number, line))
                continue
            word = int(fields[1], 16)
            if expect_data:
                expect_data = False
                continue
            if word >> 31:
                map_index = (word >> 29) & 3
                group = map_index >> 1 if stereo else 0
                groups[group].append((number, word & ~LATE_BIT))
                continue
            kind = (word >> 27) & 0xF
            if kind == OW_READ_DATA:
                expect_data = True
            elif kind in (OW_MARKER, OW_SWAP, OW_MARK):
                groups[(word >> 26) & 1].append((number, word))
            elif kind not in (OW_WRITE_ACK, OW_REG_ERROR, OW_STATUS):
                problems.append("bridge output line %d has unknown control type %d" % (number, kind))
    return groups, problems


def model_groups(path):
    groups = {0: [], 1: []}
    problems = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if len(fields) != 3 or fields[0] != "G" or fields[1] not in ("0", "1"):
                problems.append("model output line %d not understood: %r" % (number, line))
                continue
            groups[int(fields[1])].append(int(fields[2], 16))
    return groups, problems


def main():
    parser = argparse.ArgumentParser(
        description="Compare each group's bridge sub-stream with the model output.")
    parser.add_argument("--image", choices=("mono", "stereo"), required=True)
    parser.add_argument("--model-out", required=True)
    parser.add_argument("--bridge-out", required=True)
    args = parser.parse_args()
    stereo = args.image == "stereo"

    try:
        bridge, bridge_problems = bridge_groups(args.bridge_out, stereo)
        model, model_problems = model_groups(args.model_out)
    except OSError as error:
        report("model_compare", False, str(error))
        return 1

    ok = report("model_files", not bridge_problems and not model_problems,
                "; ".join((bridge_problems + model_problems)[:SHOWN]) or "both files parsed")

    # The model input stops at the case end while the bridge keeps draining, so the
    # model output must be a prefix of the bridge sub-stream.
    for group in ((0, 1) if stereo else (0,)):
        expected = model[group]
        seen = bridge[group]
        mismatches = []
        for index, word in enumerate(expected):
            if index >= len(seen):
                mismatches.append("word %d: model %08x, bridge stream ended" % (index, word))
                break
            if seen[index][1] != word:
                mismatches.append("word %d (bridge line %d): model %08x, bridge %08x"
                                  % (index, seen[index][0], word, seen[index][1]))
                if len(mismatches) >= SHOWN:
                    break
        detail = "%d model words, %d bridge words" % (len(expected), len(seen))
        if mismatches:
            detail += ", first mismatches: " + "; ".join(mismatches)
        elif not expected:
            detail += ", model output empty"
        ok &= report("model_group%d" % group, not mismatches and len(expected) > 0, detail)
    if not stereo and model[1]:
        ok &= report("model_group1", False, "mono model output has %d group 1 words" % len(model[1]))
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
