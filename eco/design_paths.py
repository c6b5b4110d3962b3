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

with open(source, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
