import argparse
import re
import sys

import klayout.db as db


def read_lef(path):
    text = open(path).read()
    macro = re.search(r"^MACRO (\S+)", text, re.M)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
    if not macro or not size:
        sys.exit(f"GDS FAIL {path} has no macro with a size")
    layers = set(re.findall(r"^\s*LAYER (\S+) ;", text, re.M))
    return macro.group(1), float(size.group(1)), float(size.group(2)), layers


# Drawing layer of each LEF layer name.
def read_layer_map(path):
    layers = {}
    for line in open(path):
        fields = line.split()
        if len(fields) == 4 and "NET" in fields[1].split(","):
            layers[fields[0]] = (int(fields[2]), int(fields[3]))
    return layers


# Instances of macros and hardened blocks in the netlist, by master.
def netlist_blocks(path):
    counts = {}
    for master in re.findall(r"^[ \t]*([A-Za-z_]\w*)[ \t]+(?:\\\S+ |[A-Za-z_][\w.$\[\]]*)[ \t]*\(", open(path).read(), re.M):
        if master == "module" or master.startswith("sg13g2_"):
            continue
        counts[master] = counts.get(master, 0) + 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("lef")
    parser.add_argument("netlist")
    parser.add_argument("layer_map")
    args = parser.parse_args()

    name, width, height, lef_layers = read_lef(args.lef)
    layer_map = read_layer_map(args.layer_map)
    layout = db.Layout()
    layout.read(args.gds)
    failures = []

    # TOP CELL
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [name]:
        sys.exit(f"GDS FAIL top cells {tops}, expected {name} alone")
    top = layout.top_cell()
    box = top.dbbox()
    if abs(box.left) > 0.005 or abs(box.bottom) > 0.005 or abs(box.right - width) > 0.005 or abs(box.top - height) > 0.005:
        failures.append(f"{name} spans {box}, the LEF gives {width} x {height} um")

    # MERGED LAYOUTS
    # Every cell that the block or a hardened block inside it places must have content. Kit cells
    # and macros are taken as they come, including the macros' empty bit-cell views.
    def check_children(cell, path):
        for index in sorted(set(cell.each_child_cell())):
            child = layout.cell(index)
            if child.is_empty():
                failures.append(f"{path}/{child.name} is empty")
            elif not re.match(r"(sg13g2_|VIA_|RM_IHPSG13_)", child.name):
                check_children(child, f"{path}/{child.name}")

    check_children(top, name)
    placed = {}
    for instance in top.each_inst():
        placed[instance.cell.name] = placed.get(instance.cell.name, 0) + instance.size()
    expected = netlist_blocks(args.netlist)
    for master, count in sorted(expected.items()):
        if placed.get(master, 0) != count:
            failures.append(f"{placed.get(master, 0)} instances of {master}, the netlist has {count}")

    # LAYERS
    # Each layer that the abstract names carries drawn shapes.
    drawn = 0
    for layer in sorted(lef_layers):
        if layer not in layer_map:
            failures.append(f"no GDS layer for {layer}")
            continue
        index = layout.find_layer(*layer_map[layer])
        if index is None or top.bbox(index).empty():
            failures.append(f"nothing drawn on {layer} {layer_map[layer]}")
        else:
            drawn += 1

    for failure in failures[:20]:
        print(f"GDS FAIL {failure}")
    blocks = ", ".join(f"{count} {master}" for master, count in sorted(expected.items()))
    print(f"GDS {name}: {width} x {height} um, {layout.cells()} cells, {len(layout.layer_indexes())} layers, "
          f"{drawn} of {len(lef_layers)} LEF layers drawn, merged {blocks}")
    sys.exit(1 if failures else 0)


main()
