import json
import sys

source, extra = sys.argv[1], sys.argv[2:]
with open(f"{source}/design.json") as file:
    design = json.load(file)

# PATHS
# The bench runs from the project's root, so every path moves into the patched copy.
design["files"] = [f"{source}/{path}" for path in design["files"]]
design["bench"]["files"] = [f"{source}/{path}" for path in design["bench"]["files"]]
design["bench"]["data"] = [f"{source}/{path}" for path in design["bench"]["data"]]

design["model"] = f"{source}/{design['model']}"
cases = f"+cases={source}/tests/cases"
design["bench"]["plusargs"] = [f"{run} {cases}" for run in design["bench"]["plusargs"] + extra]

json.dump(design, sys.stdout, indent=2)
print()
