#!/usr/bin/python3
import pathlib
import sys

import docutils.core
import docutils.utils

folder = pathlib.Path(sys.argv[1])
files = sorted(folder.glob("*.rst"))
if not files:
    sys.exit(f"docs: no .rst files in {folder}")

failed = 0
for path in files:
    try:
        docutils.core.publish_doctree(path.read_text(), source_path=str(path),
                                      settings_overrides={"halt_level": 2, "report_level": 2})
        print(f"docs: {path} parses")
    except docutils.utils.SystemMessage as message:
        print(f"docs: {path}: {message}")
        failed += 1
print(f"{len(files) - failed} passed, {failed} failed")
sys.exit(1 if failed else 0)
