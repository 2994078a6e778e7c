#!/usr/bin/env python3
"""Write the design description that the sign-off runs: design.json with its bench files taken from
the patched copy under the given folder."""
import json
import sys

source, folder, target = sys.argv[1:4]
with open(source) as handle:
    design = json.load(handle)

design["bench"]["files"] = [f"{folder}/{path}" for path in design["bench"]["files"]]

with open(target, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
