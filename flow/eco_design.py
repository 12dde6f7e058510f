#!/usr/bin/env python3
# design description of a change: the patched copy's sources, named from the project's root
import json
import os
import sys

source, output = sys.argv[1], sys.argv[2]
with open(os.path.join(source, "design.json")) as handle:
    design = json.load(handle)


def moved(path):
    copy = os.path.join(source, path)
    return copy if os.path.exists(copy) else path


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
design["model"] = moved(design["model"])
with open(output, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
