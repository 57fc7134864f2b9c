#!/usr/bin/env python3
"""RTL file list and include folders, from design.json when it exists."""

import glob
import json
import os
import sys

if os.path.exists("design.json"):
    design = json.load(open("design.json"))
    files, include = design["files"], design.get("inc") or []
else:
    files, include = sorted(glob.glob("rtl/*.v")), ["rtl"]
print(" ".join(files if sys.argv[1] == "files" else include))
