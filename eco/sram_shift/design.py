#!/usr/bin/env python3
"""Design description of the patched copy."""

import json
import sys

copy = sys.argv[1].rstrip("/")
design = json.load(open("design.json"))


def moved(path):
    return f"{copy}/{path}"


# Point the RTL, its includes and the bench at the patched copy
# The cases stay where they are, since the patches leave them as they are.
design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["flow"]["sdc"] = [moved(path) for path in design["flow"]["sdc"]]
json.dump(design, sys.stdout, indent=2)
print()
