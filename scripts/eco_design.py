#!/usr/bin/env python3
"""Writes the design description of the patched copy, its paths under the copy."""

import json
import sys
from pathlib import Path

source, copy, out = sys.argv[1], sys.argv[2], sys.argv[3]
design = json.loads(Path(source).read_text())


def moved(path):
    return str(Path(copy) / path)


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["data"] = [moved(path) for path in design["bench"]["data"]]
design["model"] = moved(design["model"])
Path(out).write_text(json.dumps(design, indent=2) + "\n")
