import argparse
import json
import os
import re
import resource
import subprocess
import sys
import time

# LIMITS
# The cumulative ratios of Ant.b (metal) and Ant.d (via) without a protection diode, and the
# ratio up to which a gate stands, since the strict deck counts more metal than the rule does.
LIMITS = {"Ant.b": 200.0, "Ant.d": 20.0}
STANDING = {"Ant.b": 220.0, "Ant.d": 22.0}

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
METAL_TAGS = ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2"]
VIA_TAGS = ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2"]

# Category of the deck: (rule, layer, tag of its cumulative ratio)
RATIO_CATEGORIES = {f"Ant.b_{metal}": ("Ant.b", metal, tag) for metal, tag in zip(METALS, METAL_TAGS)}
RATIO_CATEGORIES.update({f"Ant.d_{via}": ("Ant.d", via, tag) for via, tag in zip(VIAS, VIA_TAGS)})
# The strict copy counts no net as protected, so Ant.e and Ant.f must stay empty as well.
OTHER_CATEGORIES = (["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"] + [f"Ant.e_{metal}" for metal in METALS]
                    + [f"Ant.f_{via}" for via in VIAS])

# Edits to the kit's deck: (pattern, replacement), each to match exactly one line
EDITS = [
    # Every net counts as having no diode for the whole-net flag.
    (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
    # Each layer's metal counts only while the part of the net joined so far reaches no diode.
    (r"\{ var =>", '{ "d" => diode, var =>'),
    (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : \g<0>"),
    # The copy finds the kit's rule values from the kit's folder.
    (r"(?m)^ *script_dir = .*$", None),
]


def fail(message):
    print(f"ANTENNA FAIL: {message}")
    sys.exit(1)


def strict_deck(folder):
    kit = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc",
                       "rule_decks")
    source = os.path.join(kit, "antenna.drc")
    if not os.path.isfile(source):
        fail(f"missing kit deck {source}")
    text = open(source).read()
    for pattern, replacement in EDITS:
        if replacement is None:
            replacement = f"script_dir = '{kit}'"
        text, count = re.subn(pattern, lambda match: match.expand(replacement), text)
        if count != 1:
            fail(f"edit '{pattern}' applies {count} times to {source}, expected once")
    deck = os.path.join(folder, "antenna_strict.drc")
    with open(deck, "w") as file:
        file.write(text)
    return deck


def run_deck(deck, gds, top, report, threads, log):
    if os.path.exists(report):
        os.remove(report)
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={gds}", "-rd", f"topcell={top}",
               "-rd", f"report={report}", "-rd", f"threads={threads}"]
    start = time.time()
    try:
        with open(log, "w") as file:
            code = subprocess.call(command, stdout=file, stderr=subprocess.STDOUT)
    except OSError as error:
        fail(f"cannot run klayout: {error}")
    seconds = time.time() - start
    peak = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1024 ** 2
    if code != 0:
        for line in open(log).read().splitlines()[-5:]:
            print(f"ANTENNA klayout: {line}")
        fail(f"klayout exited with {code}, log {log}")
    print(f"ANTENNA klayout ran {seconds:.0f} s, peak memory {peak:.1f} GB, log {log}")
    if not os.path.isfile(report):
        fail(f"klayout wrote no report {report}")


def read_report(report, top):
    import klayout.db  # noqa: F401, binds the shape classes for the report's values
    import klayout.rdb as rdb

    database = rdb.ReportDatabase("")
    try:
        database.load(report)
    except RuntimeError as error:
        fail(f"cannot read {report}: {error}")
    if database.top_cell_name != top:
        fail(f"report's top cell is {database.top_cell_name}, not {top}")

    categories = {}
    for category in database.each_category():
        if any(True for _ in category.each_sub_category()):
            fail(f"category {category.name()} has sub-categories")
        categories[category.name()] = category
    expected = set(RATIO_CATEGORIES) | set(OTHER_CATEGORIES)
    missing = sorted(expected - set(categories))
    if missing:
        fail(f"report lacks categories {', '.join(missing)}")
    unknown = sorted(set(categories) - expected)
    if unknown:
        fail(f"report has unknown categories {', '.join(unknown)}")
    if sum(category.num_items() for category in categories.values()) != database.num_items():
        fail("report holds items outside its categories")

    # The rule's limit stands in each category's description, for example "... diode) = 200.0."
    for name, (rule, layer, tag) in RATIO_CATEGORIES.items():
        found = re.search(r"= (\d+(?:\.\d+)?)\.?$", categories[name].description)
        if not found or float(found.group(1)) != LIMITS[rule]:
            fail(f"{name} limit is not {LIMITS[rule]:g}: {categories[name].description}")

    def placement(item):
        # Items of a cell below the top are placed through the cell's first reference
        cell = database.cell_by_id(item.cell_id())
        trans = None
        while cell.name() != top:
            references = list(cell.each_reference())
            if not references:
                return cell.name(), trans
            trans = references[0].trans if trans is None else references[0].trans * trans
            cell = database.cell_by_id(references[0].parent_cell_id)
        return None, trans

    def shape_box(value):
        for kind in ("polygon", "box", "edge_pair", "edge", "path", "text"):
            if getattr(value, f"is_{kind}")():
                shape = getattr(value, kind)()
                return shape.bbox(), shape.area() if kind == "polygon" else None
        return None, None

    gates = {}
    others = []
    for name, category in categories.items():
        for item in database.each_item_per_category(category.rdb_id()):
            box = area = ratio = None
            for value in item.each_value():
                if value.tag_id == 0:
                    if box is None:
                        box, area = shape_box(value)
                elif name in RATIO_CATEGORIES and database.tag_name(value.tag_id) == RATIO_CATEGORIES[name][2]:
                    ratio = value.float() if value.is_float() else None
            if box is None:
                fail(f"{name} item without a shape")
            cell, trans = placement(item)
            if trans is not None:
                box = trans * box
            where = f"({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f})"
            if cell:
                where += f" in cell {cell}"
            if name not in RATIO_CATEGORIES:
                others.append((name, where))
                continue
            rule, layer, tag = RATIO_CATEGORIES[name]
            if ratio is None:
                fail(f"{name} item at {where} has no ratio {tag}")
            # One gate is reported on every layer from the first one over the limit, the last
            # with the greatest cumulative ratio.
            gate = gates.setdefault((rule, where), {"rule": rule, "where": where, "area": area, "box": box,
                                                    "ratio": 0.0, "layers": []})
            gate["ratio"] = max(gate["ratio"], ratio)
            gate["layers"].append(layer)
    for gate in gates.values():
        order = METALS if gate["rule"] == "Ant.b" else VIAS
        gate["first"] = min(gate["layers"], key=order.index)
    return list(gates.values()), others


def locate(odb_path, gates, folder):
    points = os.path.join(folder, "antenna_points.json")
    located = os.path.join(folder, "antenna_located.json")
    with open(points, "w") as file:
        json.dump([[gate["box"].center().x, gate["box"].center().y] for gate in gates], file)
    if os.path.exists(located):
        os.remove(located)
    log = os.path.join(folder, "antenna_locate.log")
    with open(log, "w") as file:
        command = ["openroad", "-python", "-no_init", os.path.abspath(__file__), "--locate", odb_path, points, located]
        code = subprocess.call(command, stdout=file, stderr=subprocess.STDOUT)
    if code != 0 or not os.path.isfile(located):
        fail(f"cannot find the instances in {odb_path}, log {log}")
    names = json.load(open(located))
    if len(names) != len(gates):
        fail(f"{len(names)} instances found for {len(gates)} gates, log {log}")
    for gate, name in zip(gates, names):
        gate["where"] += f", {name}"


def locate_in_odb(odb_path, points_path, out_path):
    # Runs inside openroad -python
    import odb

    database = odb.dbDatabase.create()
    if odb.read_db(database, odb_path) is None or database.getChip() is None:
        sys.exit(f"cannot read {odb_path}")
    block = database.getChip().getBlock()
    scale = block.getDbUnitsPerMicron()
    instances = [(inst.getBBox(), inst) for inst in block.getInsts()]
    names = []
    for x, y in json.load(open(points_path)):
        x, y = round(x * scale), round(y * scale)
        inside = [(box.getDX() * box.getDY(), inst) for box, inst in instances
                  if box.xMin() <= x <= box.xMax() and box.yMin() <= y <= box.yMax()]
        if not inside:
            names.append("no instance")
            continue
        inst = min(inside, key=lambda pair: pair[0])[1]
        pins = [iterm for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet() is not None]

        def distance(iterm):
            box = iterm.getBBox()
            return max(box.xMin() - x, x - box.xMax(), 0) + max(box.yMin() - y, y - box.yMax(), 0)

        master = inst.getMaster().getName()
        if len(pins) == 1:
            pin = pins[0]
            names.append(f"pin {inst.getName()}/{pin.getMTerm().getName()} net {pin.getNet().getName()} ({master})")
        elif pins:
            # A macro's or a multi-input cell's gate may belong to any input, so name the closest one
            nearest = min(pins, key=distance)
            names.append(f"instance {inst.getName()} ({master}), nearest input {nearest.getMTerm().getName()} "
                         f"net {nearest.getNet().getName()}")
        else:
            names.append(f"instance {inst.getName()} ({master}), no connected input")
    with open(out_path, "w") as file:
        json.dump(names, file)


def main():
    if len(sys.argv) == 5 and sys.argv[1] == "--locate":
        locate_in_odb(*sys.argv[2:])
        return
    parser = argparse.ArgumentParser(description="Strict copy of the kit's antenna deck on a GDS.")
    parser.add_argument("gds")
    parser.add_argument("top")
    parser.add_argument("--out", required=True, help="folder for the deck, its log and report")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--odb", help="database of the same layout, to name the instance at each gate")
    args = parser.parse_args()

    gds = os.path.abspath(args.gds)
    if not os.path.isfile(gds) or os.path.getsize(gds) == 0:
        fail(f"missing or empty GDS {args.gds}")
    if args.odb and (not os.path.isfile(args.odb) or os.path.getsize(args.odb) == 0):
        fail(f"missing or empty database {args.odb}")
    # KLayout takes a relative report path from the GDS's folder
    folder = os.path.abspath(args.out)
    os.makedirs(folder, exist_ok=True)
    deck = strict_deck(folder)
    report = os.path.join(folder, "antenna.lyrdb")
    shown = os.path.join(args.out, "antenna_strict.drc")
    print(f"ANTENNA {args.gds} cell {args.top}, deck {shown}, {args.threads} threads")
    run_deck(deck, gds, args.top, report, args.threads, os.path.join(folder, "klayout.log"))

    gates, others = read_report(report, args.top)
    gates.sort(key=lambda gate: -gate["ratio"])
    if args.odb and gates:
        locate(os.path.abspath(args.odb), gates, folder)

    counts = {rule: [0, 0] for rule in LIMITS}
    for gate in gates:
        rule = gate["rule"]
        over = gate["ratio"] > STANDING[rule]
        counts[rule][0] += 1
        counts[rule][1] += over
        area = f"gate {gate['area']:.3f} um2 " if gate["area"] is not None else ""
        print(f"ANTENNA {'FAIL' if over else 'STANDS'} {rule} ratio {gate['ratio']:.1f} from {gate['first']}, "
              f"{area}at {gate['where']}")
    for name, where in others:
        print(f"ANTENNA FAIL {name} at {where}")

    summary = ", ".join(f"{rule} {found} {'gate' if found == 1 else 'gates'} over {LIMITS[rule]:g} "
                        f"and {over} over {STANDING[rule]:g}" for rule, (found, over) in counts.items())
    result = "FAIL" if others or any(over for _, over in counts.values()) else "PASS"
    print(f"ANTENNA {result} {summary}, {len(others)} items of other rules")
    sys.exit(result == "FAIL")


main()
