#!/usr/bin/env python3
"""Write the design description of the patched copy: the RTL and bench files of design.json, taken
from the copy under the given folder."""
import json
import sys

source, folder, target = sys.argv[1:4]
with open(source) as handle:
    design = json.load(handle)

design["files"] = [f"{folder}/{path}" for path in design["files"]]
design["bench"]["files"] = [f"{folder}/{path}" for path in design["bench"]["files"]]

with open(target, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
