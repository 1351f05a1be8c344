import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("runs", nargs="*")
parser.add_argument("--design", help="description to move into the copy (default: the copy's own design.json)")
parser.add_argument("--core-period", type=float, help="core_clk period in ns of a speed grade")
arguments = parser.parse_args()
source = arguments.source

with open(arguments.design or f"{source}/design.json") as file:
    design = json.load(file)

# PATHS
# The bench runs from the project's root, so every path moves into the patched copy.
design["files"] = [f"{source}/{path}" for path in design["files"]]
design["bench"]["files"] = [f"{source}/{path}" for path in design["bench"]["files"]]
design["bench"]["data"] = [f"{source}/{path}" for path in design["bench"]["data"]]

design["model"] = f"{source}/{design['model']}"
cases = f"+cases={source}/tests/cases"
design["bench"]["plusargs"] = [f"{run} {cases}" for run in design["bench"]["plusargs"] + arguments.runs]

# SPEED GRADE
# The benches default to release 1.2's period, so every run names the grade's.
if arguments.core_period:
    clock = next(clock for clock in design["clocks"] if clock["port"] == "core_clk")
    clock["period_ns"] = arguments.core_period
    clock["target_ns"] = arguments.core_period
    design["bench"]["plusargs"] = [f"{run} +period_ns={arguments.core_period}" for run in design["bench"]["plusargs"]]

json.dump(design, sys.stdout, indent=2)
print()
