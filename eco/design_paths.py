"""design.json of the patched copy, with its sources named from the project's root."""
import json
import sys

design_file, source = sys.argv[1], sys.argv[2]
design = json.load(open(design_file))

# The bench reads its cases from the project's root, so only the sources move
design["files"] = [f"{source}/{name}" for name in design["files"]]
design["inc"] = [f"{source}/{name}" for name in design["inc"]]
design["bench"]["files"] = [f"{source}/{name}" for name in design["bench"]["files"]]
design["bench"]["inc"] = [f"{source}/{name}" for name in design["bench"]["inc"]]

json.dump(design, sys.stdout, indent=2)
print()
