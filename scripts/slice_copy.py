#!/usr/bin/env python3
"""Write a patched copy's slice design description.

The copy step (scripts/eco_sources.sh) points the top's description at the
copy. This does the same for the slice's: every RTL, bench, data and model
path under rtl/, tb/, tests/ or model/ moves below the copy folder.
"""
import json
import sys

source, copy, target = sys.argv[1:4]
design = json.load(open(source))


def moved(name):
    return f"{copy}/{name}" if name.split("/")[0] in ("rtl", "tb", "tests", "model") else name


design["files"] = [moved(name) for name in design["files"]]
design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
design["bench"]["data"] = [moved(name) for name in design["bench"]["data"]]
design["model"] = moved(design["model"])
with open(target, "w") as sink:
    sink.write(json.dumps(design, indent=2) + "\n")
