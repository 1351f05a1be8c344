import os
import re
import sys

INSTANCE = re.compile(r"^ (sg13g2_sdfrbpq?_\d+) (\\\S+ |\S+) \((.*?)\);$", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")

source, out = sys.argv[1], sys.argv[2]
with open(source) as file:
    text = file.read()
flops = []
for found in INSTANCE.finditer(text):
    pins = dict(PIN.findall(found.group(3)))
    flops.append((found, pins))
if len(flops) < 100:
    sys.exit(f"only {len(flops)} scan flops in {source}")

# First scan flop whose Q feeds the next SCD directly
by_scan_input = {pins["SCD"].strip(): (found, pins) for found, pins in flops if "SCD" in pins}
for found, pins in flops:
    if pins.get("Q", "").strip() in by_scan_input and pins.get("SCD", "").strip():
        cut, cut_pins = found, pins
        following, following_pins = by_scan_input[pins["Q"].strip()]
        break
else:
    sys.exit(f"no scan flop of {source} feeds another directly")

# PLAIN FLOP
connections = ",\n    ".join(f".{pin}({net})" for pin, net in cut_pins.items() if pin not in ("SCD", "SCE"))
plain = text[:cut.start()] + f" sg13g2_dfrbpq_1 {cut.group(2)} ({connections});" + text[cut.end():]

# CUT FLOP
# The following flop takes the cut flop's scan input, so the cut flop's Q feeds no chain.
body = following.group(0).replace(f".SCD({following_pins['SCD']})", f".SCD({cut_pins['SCD']})")
if body == following.group(0):
    sys.exit(f"no SCD pin in {following.group(2).strip()}")
bypassed = text[:following.start()] + body + text[following.end():]

# ADDED FLOP
# A new register copied in as a plain flop and never stitched, on the cut flop's clock and reset.
# Its name is that of a synchronizer stage, but no crossing feeds it.
end = text.rindex("endmodule")
added = text[:end] + (f" wire added_register;\n sg13g2_dfrbp_1 \\u_added_sync.stage[0]$_DFF_PN0_  (.CLK({cut_pins['CLK']}),\n"
                      f"    .D({cut_pins['D']}),\n    .RESET_B({cut_pins['RESET_B']}),\n    .Q(added_register));\n") + text[end:]

os.makedirs(out, exist_ok=True)
for name, netlist in (("pcc_top_plain_flop.v", plain), ("pcc_top_cut_flop.v", bypassed), ("pcc_top_added_flop.v", added)):
    with open(os.path.join(out, name), "w") as file:
        file.write(netlist)
    print(f"wrote {name}")
print(f"changed at {cut.group(2).strip()}")
