import argparse
import collections
import re
import statistics
import sys

# Capacitance per um of routed wire, by layer, from a routed DEF and its SPEF. Only nets with at
# least min_um of wire, nine tenths of it on one layer, count, so that pin and via capacitance
# stay small beside the wire's.
parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("spef_file")
parser.add_argument("--min-um", type=float, default=300.0)
parser.add_argument("--min-nets", type=int, default=20)
args = parser.parse_args()

# ROUTED LENGTHS
with open(args.def_file) as handle:
    text = handle.read()
units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
start = text.find("\nNETS ")
end = text.find("END NETS", start)
if not units or start < 0 or end < 0:
    sys.exit(f"wire_capacitance: {args.def_file} has no units or NETS section")
dbu = int(units.group(1))
lengths = {}
for statement in text[start:end].split(";"):
    name = re.match(r"\s*-\s+(\S+)", statement)
    if not name or "ROUTED" not in statement:
        continue
    by_layer = collections.Counter()
    for segment in re.split(r"\b(?:ROUTED|NEW)\b", statement)[1:]:
        words = segment.split()
        if not words:
            continue
        previous = None
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment):
            if previous is None:
                current = (int(x), int(y))
            else:
                current = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
                by_layer[words[0]] += abs(current[0] - previous[0]) + abs(current[1] - previous[1])
            previous = current
    lengths[name.group(1).replace("\\", "")] = {layer: value / dbu for layer, value in by_layer.items()}

# SPEF TOTALS
names = {}
capacitance = {}
unit = None
with open(args.spef_file) as handle:
    for line in handle:
        if line.startswith("*C_UNIT"):
            scale = {"PF": 1.0, "FF": 1e-3}
            words = line.split()
            unit = float(words[1]) * scale[words[2].upper()]
        elif re.match(r"^\*\d+ ", line):
            key, value = line.split(None, 1)
            names[key] = value.strip().replace("\\", "")
        elif line.startswith("*D_NET"):
            _, key, total = line.split()
            capacitance[names.get(key, key)] = float(total) * unit
if unit is None or not capacitance:
    sys.exit(f"wire_capacitance: {args.spef_file} has no C_UNIT or no nets")

# PER LAYER
ratios = collections.defaultdict(list)
for net, by_layer in lengths.items():
    total = sum(by_layer.values())
    if net not in capacitance or total < args.min_um:
        continue
    layer, longest = max(by_layer.items(), key=lambda item: item[1])
    if longest >= 0.9 * total:
        ratios[layer].append(capacitance[net] / total)
print("layer nets median_pF_per_um p10 p90")
for layer in sorted(ratios):
    values = sorted(ratios[layer])
    if len(values) < args.min_nets:
        print(f"{layer} {len(values)} too few nets")
        continue
    print(f"{layer} {len(values)} {statistics.median(values):.3e} "
          f"{values[len(values) // 10]:.3e} {values[len(values) * 9 // 10]:.3e}")
