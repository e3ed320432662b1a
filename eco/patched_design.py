"""Writes the design description of the patched copy: every RTL, bench and model path
moves into the copy's folder, and the rest stays as released."""
import json
import sys

source, folder, target = sys.argv[1:4]
with open(source) as handle:
    design = json.load(handle)

design["files"] = [f"{folder}/{path}" for path in design["files"]]
design["bench"]["files"] = [f"{folder}/{path}" for path in design["bench"]["files"]]
design["model"] = f"{folder}/{design['model']}"

with open(target, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
