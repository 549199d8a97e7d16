#!/usr/bin/env python3
import shlex
import sys

# Prints the options that the flow script passes to path_check, one a line,
# less the three file arguments, so that a test can run the flow's own
# settings on a fixture.
FILE_OPTIONS = ("--routed", "--sdf", "--clocks")
ENDS = (">", ">>", "|", "||", "&&", ";", "2>", "2>&1")

path = sys.argv[1]
try:
    text = open(path).read()
except OSError as error:
    sys.exit(f"flow_settings: {error}")
logical = text.replace("\\\n", " ").splitlines()
commands = [line for line in logical if "pnr/path_check.py" in line and not line.lstrip().startswith("#")]
if len(commands) != 1:
    sys.exit(f"flow_settings: {path} has {len(commands)} path_check commands, expected one")

words = shlex.split(commands[0])
start = next(index for index, word in enumerate(words) if word.endswith("pnr/path_check.py")) + 1
options = []
position = start
while position < len(words) and words[position] not in ENDS:
    word = words[position]
    if word in FILE_OPTIONS:
        position += 2
        continue
    if "$" in word or "`" in word:
        sys.exit(f"flow_settings: {path}: setting {word} depends on the shell")
    options.append(word)
    position += 1
if not options:
    sys.exit(f"flow_settings: {path}: path_check is run without settings")
print("\n".join(options))
