#!/usr/bin/env python3
"""Point a copied design.json at the files of its own copy."""
import json
import sys

source, copy_dir = sys.argv[1], sys.argv[2].rstrip("/")

with open(source) as handle:
    design = json.load(handle)


def moved(path):
    return f"{copy_dir}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["data"] = [moved(path) for path in design["bench"]["data"]]
design["model"] = moved(design["model"])

# The bench reads its vectors from the folder that CASES_DIR names
defines = design["bench"].get("defines", [])
for index, define in enumerate(defines):
    name, _, value = define.partition("=")
    if name == "CASES_DIR":
        defines[index] = f'CASES_DIR="{moved(value.strip(chr(34)))}"'

with open(source, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
