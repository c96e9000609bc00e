import json
import sys

# The design description of a patched copy: RTL and testbench come from the
# copy, test data, specification and model from the project.
source, copy = sys.argv[1], sys.argv[2].rstrip("/")
design = json.load(open(source))
design["files"] = [f"{copy}/{path}" for path in design["files"]]
bench = design["bench"]
bench["files"] = [f"{copy}/{path}" for path in bench["files"]]
bench["inc"] = [f"{copy}/{path}" for path in bench["inc"]]
json.dump(design, sys.stdout, indent=1)
print()
