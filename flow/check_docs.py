#!/usr/bin/env python3
"""Parse every document; a warning, an error or a missing file fails."""
import glob
import sys

from docutils.core import publish_string
from docutils.utils import SystemMessage

failures = 0
paths = sorted(glob.glob("doc/*.rst"))
if not paths:
    sys.exit("check_docs: no documents found")
for path in paths:
    print(f"check_docs: {path}", flush=True)
    try:
        publish_string(open(path).read(), source_path=path, writer_name="null",
                       settings_overrides={"halt_level": 2, "report_level": 2})
    except SystemMessage as error:
        print(f"check_docs: FAIL {error}")
        failures += 1
print(f"{len(paths) - failures} passed, {failures} failed")
sys.exit(1 if failures else 0)
