import argparse
import os
import re
import sys

import odb

# TARGETS
UTILIZATION_MAX = 0.52
SOUTH_BAND_UM = 40.0
ENGINE_CHANNEL_UM = 80.0
BANK_GAP_UM = 20.0
BAND_SLACK_UM = 2 * 3.78
MACRO_MASTER = "RM_IHPSG13_2P_512x32_c2_bm_bist"
MACRO_COLUMN = ["M0", "M1", "M2", "M3"]
PINS_TOWARD = {"M0": "up", "M1": "down", "M2": "up", "M3": "down"}
SOUTH_PORTS = r"ph_(valid|pixel\[\d+\]|bin\[\d+\])"
NORTH_PORTS = (r"core_clk|rst_n|frame_swap|cfg_\w+(\[\d+\])?|drain_done|res_(valid|ready|data\[\d+\])"
               r"|scan_en|test_mode|scan_(in|out)\[\d+\]")
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_PIN_LAYER = "TopMetal1"
SCAN_CHAINS = 2
PARTITIONS = 4
CHANNEL_MAX_UM = 30.0

failures = []


def check(condition, message):
    print(("PASS " if condition else "FAIL ") + message)
    if not condition:
        failures.append(message)


def read_settings(path):
    """The 'set NAME VALUE' lines of a setup file; a value must be a number, a word or a braced list."""
    settings = {}
    text = open(path).read()
    # A grade's setup sources release 1.2's and then sets its own values.
    for match in re.finditer(r"^source (\S+\.tcl)$", text, re.M):
        settings.update(read_settings(match.group(1)))
    for match in re.finditer(r"^set (\w+) (.+?)$", text, re.M):
        name, value = match.group(1), match.group(2).strip()
        if value.startswith("{"):
            start = match.start(2)
            depth = 0
            for index in range(start, len(text)):
                depth += {"{": 1, "}": -1}.get(text[index], 0)
                if depth == 0:
                    value = text[start + 1:index]
                    break
        settings[name] = value
    return settings


def number(settings, name):
    if name not in settings:
        raise SystemExit(f"check_floorplan: setting {name} missing")
    try:
        return float(settings[name])
    except ValueError:
        raise SystemExit(f"check_floorplan: setting {name} is not a number: {settings[name]}")


def load(path):
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None or database.getChip() is None:
        raise SystemExit(f"check_floorplan: cannot read {path}")
    return database.getChip().getBlock()


def rect(inst):
    box = inst.getBBox()
    return odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def std_cells(block):
    return [inst for inst in block.getInsts() if not inst.getMaster().isBlock() and not inst.getMaster().isFiller()]


def cell_area(block):
    return sum(um(block, inst.getMaster().getWidth()) * um(block, inst.getMaster().getHeight()) for inst in std_cells(block))


def macros(block):
    return [inst for inst in block.getInsts() if inst.getMaster().getName() == MACRO_MASTER]


def pin_edge(inst):
    """The edge of the placed macro that holds its signal pins."""
    box = rect(inst)
    middle = (box.yMin() + box.yMax()) / 2
    low = high = 0
    for iterm in inst.getITerms():
        if iterm.getSigType() != "SIGNAL":
            continue
        found, x, y = iterm.getAvgXY()
        if not found:
            continue
        if y < middle:
            low += 1
        else:
            high += 1
    if low and high:
        return "both"
    return "down" if low else "up"


def check_utilization(floorplan):
    core = floorplan.getCoreArea()
    core_area = um(floorplan, core.dx()) * um(floorplan, core.dy())
    macro_area = sum(um(floorplan, rect(m).dx()) * um(floorplan, rect(m).dy()) for m in macros(floorplan))
    cells = std_cells(floorplan)
    flops = [inst for inst in cells if inst.getMaster().isSequential() and not re.match(r"sg13g2_s?lgcp", inst.getMaster().getName())]
    plain = [inst for inst in flops if re.match(r"sg13g2_df", inst.getMaster().getName())]
    utilization = cell_area(floorplan) / (core_area - macro_area)
    print(f"FIGURE floorplan_utilization_pct {100 * utilization:.1f}")
    print(f"FIGURE core_um {um(floorplan, core.dx()):.2f} x {um(floorplan, core.dy()):.2f}")
    check(utilization <= UTILIZATION_MAX,
          f"utilization at the floorplan {100 * utilization:.1f}% (cells with scan over core minus macros) <= {100 * UTILIZATION_MAX:.0f}%")
    check(len(flops) > 0 and not plain, f"every flop is a scan flop at the floorplan ({len(plain)} of {len(flops)} are not)")


def check_macros(block, settings):
    core = block.getCoreArea()
    placed = macros(block)
    check(len(placed) == 4, f"four {MACRO_MASTER} macros ({len(placed)} found)")
    if len(placed) != 4:
        return None
    column = {}
    labels = re.findall(r"(M\d)\s+\{([^}]*)\}\s+(up|down)", settings.get("macro_column", ""))
    check([label for label, _, _ in labels] == MACRO_COLUMN, "macro_column names M0 to M3 in order")
    for label, pattern, facing in labels:
        matched = [m for m in placed if re.search(pattern, m.getName(), re.I)]
        check(len(matched) == 1, f"{label} pattern {pattern} matches one macro ({len(matched)})")
        check(PINS_TOWARD.get(label) == facing, f"{label} setting faces {facing}, plan {PINS_TOWARD.get(label)}")
        if len(matched) == 1:
            column[label] = matched[0]
    if len(column) != 4:
        return None

    grid = block.getTech().getManufacturingGrid()
    for label in MACRO_COLUMN:
        inst = column[label]
        box = rect(inst)
        check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"{label} is fixed ({inst.getPlacementStatus()})")
        check(box.xMin() == core.xMin(), f"{label} lies at the core's west edge (x {um(block, box.xMin()):.2f})")
        check(box.xMin() % grid == 0 and box.yMin() % grid == 0, f"{label} lies on the manufacturing grid")
        check(core.xMin() <= box.xMin() and box.xMax() <= core.xMax() and core.yMin() <= box.yMin() and box.yMax() <= core.yMax(),
              f"{label} lies inside the core")
        edge = pin_edge(inst)
        check(edge == PINS_TOWARD[label], f"{label} {inst.getOrient()} has its pins facing {edge}, plan {PINS_TOWARD[label]}")

    bands = [
        ("south band", core.yMin(), rect(column["M0"]).yMin(), SOUTH_BAND_UM),
        ("engine 0 channel", rect(column["M0"]).yMax(), rect(column["M1"]).yMin(), ENGINE_CHANNEL_UM),
        ("bank gap", rect(column["M1"]).yMax(), rect(column["M2"]).yMin(), BANK_GAP_UM),
        ("engine 1 channel", rect(column["M2"]).yMax(), rect(column["M3"]).yMin(), ENGINE_CHANNEL_UM),
    ]
    for name, low, high, target in bands:
        width = um(block, high - low)
        check(target <= width <= target + BAND_SLACK_UM, f"{name} {width:.2f} um, plan {target:.0f} um")
    for name in ("south_band_um", "engine_channel_um", "bank_gap_um"):
        target = {"south_band_um": SOUTH_BAND_UM, "engine_channel_um": ENGINE_CHANNEL_UM, "bank_gap_um": BANK_GAP_UM}[name]
        check(number(settings, name) == target, f"setting {name} {settings.get(name)} equals the plan's {target:.0f}")
    return column


def check_keepouts(block, settings, column):
    halo = round(number(settings, "macro_halo_um") * block.getDbUnitsPerMicron())
    check(halo > 0, f"macro halo {um(block, halo):.1f} um")
    inside = []
    for inst in std_cells(block):
        box = rect(inst)
        for macro in column.values():
            m = rect(macro)
            if box.xMax() > m.xMin() - halo and box.xMin() < m.xMax() + halo and \
               box.yMax() > m.yMin() - halo and box.yMin() < m.yMax() + halo:
                inside.append(inst.getName())
                break
    check(not inside, f"no cell within {um(block, halo):.0f} um of a macro ({len(inside)} found{': ' + inside[0] if inside else ''})")
    gap_low = rect(column["M1"]).yMax()
    gap_high = rect(column["M2"]).yMin()
    rows = [row for row in block.getRows() if gap_low <= rect(row).yMin() < gap_high and rect(row).xMin() < rect(column["M1"]).xMax()]
    check(not rows, f"no rows in the bank gap ({len(rows)} found)")


def side_of(block, bterm):
    die = block.getDieArea()
    found, x, y = bterm.getFirstPinLocation()
    if not found:
        return None, None, None
    sides = {"south": y - die.yMin(), "north": die.yMax() - y, "west": x - die.xMin(), "east": die.xMax() - x}
    return min(sides, key=sides.get), x, y


def check_pins(block, column):
    logic_x = max(rect(m).xMax() for m in column.values())
    wrong = []
    unplaced = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            layers = {box.getTechLayer().getName() for pin in bterm.getBPins() for box in pin.getBoxes()}
            check(layers == {SUPPLY_PIN_LAYER}, f"supply pin {name} on {sorted(layers)}, plan {SUPPLY_PIN_LAYER}")
            continue
        side, x, y = side_of(block, bterm)
        if side is None:
            unplaced.append(name)
            continue
        if re.fullmatch(SOUTH_PORTS, name):
            if side != "south" or x < logic_x:
                wrong.append(f"{name} on {side} at x {um(block, x):.1f}")
        elif re.fullmatch(NORTH_PORTS, name):
            if side != "north":
                wrong.append(f"{name} on {side}")
        else:
            wrong.append(f"{name} has no side in the plan")
    check(not unplaced, f"every signal pin is placed ({len(unplaced)} not)")
    check(not wrong, f"ph_* on the south edge under the logic column, the rest on the north edge ({len(wrong)} wrong{': ' + wrong[0] if wrong else ''})")


def check_layers(block, settings):
    layers = settings.get("signal_layers", "")
    check(layers == "Metal2-Metal5", f"setting signal_layers {layers}, plan Metal2-Metal5 (Metal1 for cell pins)")
    top = block.getMaxRoutingLayer()
    high = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer().getName() not in SIGNAL_LAYERS:
                    high.append(f"pin {bterm.getName()} on {box.getTechLayer().getName()}")
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and layer.getType() == "ROUTING" and layer.getName() not in SIGNAL_LAYERS:
                high.append(f"net {net.getName()} on {layer.getName()}")
                break
    check(not high, f"signal pins and wires on Metal1 to Metal5 ({len(high)} above{': ' + high[0] if high else ''})")
    if top > 0:
        layer = block.getTech().findRoutingLayer(top)
        check(layer.getName() == "Metal5", f"database routing layers end at {layer.getName()}")


def trace_forward(net):
    """Scan inputs reached from a net, through buffers and inverters."""
    found = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        name = inst.getMaster().getName()
        if iterm.getMTerm().getName() == "SCD":
            found.append(inst)
        elif re.match(r"sg13g2_(buf|dlygate)", name):
            output = inst.findITerm("X")
            if output.getNet() is not None:
                found.extend(trace_forward(output.getNet()))
    return found


def scan_out_reached(net, ports):
    for bterm in net.getBTerms():
        if bterm.getName() in ports:
            return bterm.getName()
    for iterm in net.getITerms():
        if iterm.isInputSignal() and re.match(r"sg13g2_(buf|and2)", iterm.getInst().getMaster().getName()):
            output = iterm.getInst().findITerm("X").getNet()
            if output is not None:
                reached = scan_out_reached(output, ports)
                if reached:
                    return reached
    return None


def check_scan(block, settings):
    chains = re.findall(r"(scan_in\[\d+\])\s+(scan_out\[\d+\])", settings.get("scan_chains", ""))
    check(len(chains) == SCAN_CHAINS, f"{len(chains)} scan chains in the settings, plan {SCAN_CHAINS}")
    flops = [inst for inst in std_cells(block) if inst.getMaster().isSequential() and not re.match(r"sg13g2_(slgcp|lgcp)", inst.getMaster().getName())]
    scan = [inst for inst in flops if re.match(r"sg13g2_sdf", inst.getMaster().getName())]
    check(len(scan) == len(flops), f"every flop is a scan flop ({len(flops) - len(scan)} of {len(flops)} are not)")
    enable = block.findBTerm("scan_en")
    floating = [inst.getName() for inst in scan if inst.findITerm("SCE").getNet() is None or inst.findITerm("SCD").getNet() is None]
    check(not floating, f"every scan flop has its scan enable and scan input connected ({len(floating)} not)")
    seen = set()
    lengths = []
    ports = {out for _, out in chains}
    for scan_in, scan_out in chains:
        bterm = block.findBTerm(scan_in)
        net = bterm.getNet() if bterm else None
        length = 0
        end = None
        while net is not None:
            following = trace_forward(net)
            if len(following) > 1:
                check(False, f"chain from {scan_in} forks at {net.getName()}")
                break
            if not following:
                end = scan_out_reached(net, ports)
                break
            inst = following[0]
            if inst.getName() in seen:
                check(False, f"chain from {scan_in} meets {inst.getName()} twice")
                break
            seen.add(inst.getName())
            length += 1
            net = inst.findITerm("Q").getNet()
        check(end == scan_out, f"chain from {scan_in} has {length} flops and ends at {end}, plan {scan_out}")
        lengths.append(length)
    check(len(seen) == len(scan), f"every scan flop is in a chain ({len(scan) - len(seen)} not)")
    if lengths:
        check(max(lengths) - min(lengths) <= 1, f"chains balanced ({lengths})")
    print(f"FIGURE scan_chain_lengths {lengths}")


def check_channels(block):
    """Plain channels between the top's partitions, west to east."""
    placed = sorted((inst for inst in block.getInsts() if re.fullmatch(r"pcc_part(_\w+)?", inst.getMaster().getName())),
                    key=lambda inst: rect(inst).xMin())
    check(len(placed) == PARTITIONS, f"{PARTITIONS} partitions ({len(placed)} found)")
    widths = []
    for west, east in zip(placed, placed[1:]):
        width = um(block, rect(east).xMin() - rect(west).xMax())
        widths.append(width)
        check(0 < width <= CHANNEL_MAX_UM,
              f"channel {west.getName()} to {east.getName()} {width:.2f} um, at most {CHANNEL_MAX_UM:.0f} um")
    print(f"FIGURE top_channels_um {' '.join(f'{width:.2f}' for width in widths)}")


def check_partition(args):
    settings = read_settings(args.settings or f"flow/{args.block}/setup.tcl")
    check(number(settings, "utilization_target") <= UTILIZATION_MAX,
          f"setting utilization_target {settings.get('utilization_target')} <= {UTILIZATION_MAX}")

    check_utilization(load(args.floorplan))
    block = load(args.placed)
    column = check_macros(block, settings)
    if column:
        check_keepouts(block, settings, column)
        check_pins(block, column)
    check_layers(block, settings)
    check_scan(block, settings)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--block", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed")
    parser.add_argument("--settings")
    args = parser.parse_args()
    if args.block.startswith("pcc_top"):
        check_channels(load(args.floorplan))
    elif not args.placed:
        raise SystemExit("check_floorplan: --placed is needed for a partition")
    else:
        check_partition(args)

    print(f"CHECK_FLOORPLAN {'FAIL' if failures else 'PASS'} {args.block}: {len(failures)} failures")
    sys.stdout.flush()
    os._exit(1 if failures else 0)


main()
