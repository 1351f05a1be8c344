import os
import sys

import klayout.db as db

ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)

# Each gate is 0.4 um x 1 um, so a Metal1 plate of A um2 gives a ratio of 2.5 A.
GATE_AREA = 0.4


def transistor(shapes, x, plate_area):
    shapes(ACTIV, (x, 0, x + 2, 1))
    shapes(GATPOLY, (x + 0.8, -0.5, x + 1.2, 3))
    shapes(CONT, (x + 0.92, 2.5, x + 1.08, 2.66))
    shapes(METAL1, (x + 0.5, 2.4, x + 10.5, 2.4 + plate_area / 10))


def diode_on_metal2(shapes, x):
    # An n+ diffusion that only Metal2 joins to the gate's plate, which the kit's deck counts as
    # protection for the Metal1 below.
    shapes(VIA1, (x + 1.5, 2.505, x + 1.69, 2.695))
    shapes(METAL2, (x + 1.3, 2.4, x + 31, 2.8))
    shapes(VIA1, (x + 30.6, 2.505, x + 30.79, 2.695))
    shapes(METAL1, (x + 30, 2.2, x + 31, 3.0))
    shapes(CONT, (x + 30.2, 2.52, x + 30.36, 2.68))
    shapes(ACTIV, (x + 30, 2.2, x + 31, 3.0))


# The standing gate at x = 50 has a ratio of 210, over the rule's 200 but within 220.
CASES = {
    "antenna_bad": {"plate": 160.0, "standing": 84.0},
    "antenna_good": {"plate": 4.0, "standing": 84.0},
}

out = sys.argv[1]
os.makedirs(out, exist_ok=True)
for name, case in CASES.items():
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(name)

    def shapes(layer, box):
        top.shapes(layout.layer(*layer)).insert(db.DBox(*box))

    transistor(shapes, 0, case["plate"])
    diode_on_metal2(shapes, 0)
    transistor(shapes, 50, case["standing"])
    layout.write(os.path.join(out, f"{name}.gds"))
    print(f"wrote {name}.gds, ratios {case['plate'] / GATE_AREA:g} and {case['standing'] / GATE_AREA:g}")
