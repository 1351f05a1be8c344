#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
from collections import Counter, defaultdict

# Every sum is held to the report's own figure within this share of it (or 1 nW).
TOLERANCE = 1e-4

KINDS = ["internal", "switching", "leakage"]
GROUPS = ["clock", "sequential", "combinational", "macro"]
PARTITION_UNIT = "partitions"

# UNITS BY NAME
# Registers keep their RTL names through flat synthesis. The top's own registers named after
# a top-level net belong to the module that drives that net.
PART_UNITS = [
    (r"g_engine\[\d\]\.u_engine\.g_bank\[\d\]\.u_sram\.", "histogram SRAMs"),
    (r"g_engine\[\d\]\.|photon_|count_bank|swap\b", "histogram engines and forwarding"),
    (r"u_readout\.|bin_|start_(valid|frame)|drain_done|histogram_ready", "drain (readout)"),
    (r"u_backend\.(u_coates\.|frame_(shots|totals|start_logs|exhausted)|start_log_|corrected_)",
     "Coates correction"),
    (r"u_backend\.(u_delay_line\.|head_)", "delay line"),
    (r"u_backend\.(g_correlator|u_peak_|first_|second_|foreign_|sum_|peak_|correlation_|frame_(code|own_shift"
     r"|peak_threshold|foreign_threshold|exclusion))", "correlators and peak trackers"),
    (r"u_backend\.|res_|result_", "result path"),
    (r"snapshot_", "configuration snapshot"),
]
TOP_UNITS = [
    (r"u_lane\d\.|u_rx_clock_mux", "lane receivers and synchronizers"),
    (r"u_decoder\.|cmd_ready|marker_(pending|wait)|shadow_|shot_count|opcode_errors|lane_mask",
     "command decoder"),
    (r"u_frame_control\.|frame_swap|cfg_|marker_accept|command_enable|lane_enable|frame_close|record_(request|fields)",
     "frame control"),
    (r"u_ring\.|descriptor_room|part_ready|res_", "result merger and ring"),
    (r"u_core_reset\.|u_core_clock_mux", "core reset synchronizer"),
    (r"scan_clock_", "scan clock distribution"),
]
CLOCK_UNIT = "clock tree"
HOLD_NAME = re.compile(r"(^|_)hold(\d|_|$)")


class PowerFail(Exception):
    pass


def fail(message):
    raise PowerFail(message)


def need(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    return path


def close(value, reference):
    return abs(value - reference) <= max(TOLERANCE * abs(reference), 1e-6)


def check(label, value, reference):
    if not close(value, reference):
        fail(f"{label}: sum {value:.6f} mW against the report's {reference:.6f} mW")


# READERS
def read_report(folder):
    report = json.load(open(need(os.path.join(folder, "report.json"))))
    for key in ["name", "top", "figures", "checks"]:
        if key not in report:
            fail(f"{folder}/report.json has no {key}")
    wanted = ["power_mw", "workload_ns", "workload_energy_nj"] + [f"{k}_power_mw" for k in KINDS + GROUPS]
    for key in wanted:
        if key not in report["figures"]:
            fail(f"{folder}/report.json has no figure {key}")
    items = {item["name"]: item["text"] for item in report["checks"].get("power", {}).get("items", [])}
    found = re.search(r"on the run (\S+), mode (\S+), corner (\S+)", items.get("total", ""))
    if not found:
        fail(f"{folder}/report.json: the power check names no run, mode and corner")
    report["power_run"], report["power_mode"], report["power_corner"] = found.groups()
    return report


def read_instances(folder):
    path = need(os.path.join(folder, "power", "instances.tsv"))
    columns = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        for column in columns:
            if column not in header:
                fail(f"{path} has no column {column}")
        index = [header.index(c) for c in columns]
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path}:{number}: unparsed line")
            try:
                watts = [float(fields[i]) * 1e3 for i in index[2:]]
            except ValueError:
                fail(f"{path}:{number}: unparsed line")
            if not close(sum(watts[:3]), watts[3]):
                fail(f"{path}:{number}: kinds add to {sum(watts[:3])} mW, total {watts[3]} mW")
            rows.append((fields[index[0]], fields[index[1]], *watts))
    if not rows:
        fail(f"{path} holds no instance")
    return rows


def read_groups(folder):
    path = need(os.path.join(folder, "power", "clocks.log"))
    groups = {"sequential": set(), "clock": set()}
    clocks = []
    finished = False
    lines = open(path).read().splitlines()
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if fields[:1] == ["GROUP"] and len(fields) == 3 and fields[1] in groups:
            groups[fields[1]].add(fields[2])
        elif fields[:1] == ["CLOCK"] and len(fields) == 4:
            clocks.append((fields[1], float(fields[2]) * 1e9, int(fields[3])))
        elif line == "SCRIPT FINISHED":
            finished = True
        elif line.startswith("[WARNING") or (line.startswith("  ") and number > 1 and lines[number - 2].startswith("[WARNING")):
            continue
        else:
            fail(f"{path}:{number}: unparsed line")
    if not finished or not clocks:
        fail(f"{path} did not finish or names no clock")
    return groups, clocks


def read_libraries(folder):
    path = need(os.path.join(folder, "power", "power.tcl"))
    found = re.search(r"set ::so::libs \[list (.*)\]", open(path).read())
    if not found:
        fail(f"{path} names no Liberty files")
    libraries = re.findall(r'"([^"]+)"', found.group(1))
    cells = {}
    macros = set()
    opening = re.compile(r"\s*(\w+)\s*\(([^)]*)\)\s*\{")
    for library in libraries:
        is_macro = re.fullmatch(r"macro\d+\.lib", os.path.basename(library)) is not None
        stack = []
        for line in open(need(library)):
            group = opening.match(line)
            if "{" in line:
                kind, name = (group.group(1), group.group(2).strip().strip('"')) if group else ("", "")
                if kind == "cell":
                    cells[name] = {"pins": {}, "clock_pins": set(), "gate": False, "enable": None}
                    if is_macro:
                        macros.add(name)
                stack.append((kind, re.sub(r"\[\d+\]$", "", name)))
            elif stack:
                kind, name = stack[-1]
                cell = next((n for k, n in reversed(stack) if k == "cell"), None)
                attribute = re.match(r"\s*(\w+)\s*:\s*\"?(\w+)", line)
                if cell and attribute:
                    key, value = attribute.groups()
                    entry = cells[cell]
                    if kind == "cell" and key == "clock_gating_integrated_cell":
                        entry["gate"] = True
                    elif kind in ("pin", "bus") and key == "direction":
                        entry["pins"].setdefault(name, value)
                    elif kind in ("pin", "bus") and key == "clock" and value == "true":
                        entry["clock_pins"].add(name)
                    elif kind in ("pin", "bus") and key == "clock_gate_enable_pin" and value == "true":
                        entry["enable"] = name
            for _ in range(line.count("}")):
                if stack:
                    stack.pop()
    return cells, macros


def read_activity(folder):
    path = need(os.path.join(folder, "activity", "activity.tcl"))
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    for number, line in enumerate(open(path), 1):
        if not line.startswith("set "):
            continue
        found = pattern.match(line.rstrip("\n"))
        if not found:
            fail(f"{path}:{number}: unparsed line")
        activity[found.group(1).replace("\\", "")] = (float(found.group(2)), float(found.group(3)))
    if not activity:
        fail(f"{path} holds no activity")
    return activity


def read_run(folder, source):
    log = need(os.path.join(folder, "activity", "run.log"))
    command = open(need(os.path.join(folder, "activity", "run.log.cmd"))).read()
    text = open(log).read()
    run = {"clocks": {}}
    for name, period, cycles in re.findall(r"^SIGNOFF clock (\S+) (\S+) (\d+)$", text, re.M):
        run["clocks"][name] = (float(period), int(cycles))
    case = re.search(r"^case (\S+?)/?: (.*)$", text, re.M)
    root = re.match(r"cd (\S+) &&", command)
    if "core_clk" not in run["clocks"] or not case or not root:
        fail(f"{log}: no core_clk cycles, case line or run folder")
    run["case"] = os.path.join(source or root.group(1), case.group(1))
    run["case_line"] = case.group(2)
    run["figures"] = dict(re.findall(r"^FIGURE (\S+) (\S+)$", text, re.M))
    if not os.path.isdir(run["case"]):
        fail(f"missing case folder {run['case']}")
    return run


def read_hex(path):
    values = []
    for number, line in enumerate(open(need(path)), 1):
        line = line.strip()
        if line.startswith("//") or not line:
            continue
        if not re.fullmatch(r"[0-9A-Fa-f]+", line):
            fail(f"{path}:{number}: unparsed line")
        if set(line.upper()) == {"F"}:
            return values
        values.append(int(line, 16))
    fail(f"{path} has no terminator")


# NETLIST
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)|(\S)")


def tokens(text):
    for found in TOKEN.finditer(text):
        escaped, name, number, other = found.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif name is not None:
            yield ("name", name)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("symbol", other)


def read_netlist(path):
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", open(need(path)).read(), flags=re.S)
    stream = list(tokens(text))
    position = 0
    widths = {}
    instances = {}
    aliases = []

    def take():
        nonlocal position
        position += 1
        return stream[position - 1]

    def peek():
        return stream[position] if position < len(stream) else ("end", "")

    def expect(value):
        kind, token = take()
        if token != value:
            fail(f"{path}: expected '{value}' near token {position}, found '{token}'")

    def bits():
        kind, token = take()
        if token == "{":
            result = []
            while True:
                result += bits()
                kind, token = take()
                if token == "}":
                    return result
                if token != ",":
                    fail(f"{path}: unparsed concatenation near token {position}")
        if kind == "number":
            return [None]
        if kind != "name":
            fail(f"{path}: unparsed connection near token {position}")
        if peek()[1] == "[":
            take()
            index = take()[1]
            expect("]")
            return [f"{token}[{index}]"]
        if token in widths:
            msb, lsb = widths[token]
            step = -1 if msb >= lsb else 1
            return [f"{token}[{i}]" for i in range(msb, lsb + step, step)]
        return [token]

    while peek()[0] != "end":
        kind, token = take()
        if token in ("module", "endmodule"):
            if token == "module":
                while take()[1] != ";":
                    pass
        elif token in ("input", "output", "inout", "wire"):
            width = None
            if peek()[1] == "[":
                take()
                msb = int(take()[1])
                expect(":")
                lsb = int(take()[1])
                expect("]")
                width = (msb, lsb)
            while True:
                name = take()[1]
                if width:
                    widths[name] = width
                separator = take()[1]
                if separator == ";":
                    break
        elif token == "assign":
            left = bits()
            expect("=")
            right = bits()
            expect(";")
            aliases += list(zip(left, right))
        elif kind == "name":
            name = take()[1]
            expect("(")
            pins = {}
            while peek()[1] != ")":
                expect(".")
                pin = take()[1]
                expect("(")
                pins[pin] = bits() if peek()[1] != ")" else []
                expect(")")
                if peek()[1] == ",":
                    take()
            expect(")")
            expect(";")
            instances[name] = (token, pins)
        else:
            fail(f"{path}: unparsed statement near token {position} ('{token}')")
    return instances, aliases


class Graph:
    def __init__(self, level):
        instances, aliases = read_netlist(os.path.join(level.folder, "layout", "final.v"))
        self.instances = instances
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        self.outputs = defaultdict(list)
        self.inputs = defaultdict(list)
        same = {}
        for left, right in aliases:
            if left and right:
                same[left] = right
        for name, (cell, pins) in instances.items():
            if cell not in level.cells:
                fail(f"cell {cell} of {name} is in no Liberty file of the power run")
            directions = level.cells[cell]["pins"]
            for pin, nets in pins.items():
                if pin not in directions:
                    fail(f"pin {pin} of {cell} is in no Liberty file of the power run")
                for net in nets:
                    if net is None:
                        continue
                    net = same.get(net, net)
                    if directions[pin] == "output":
                        self.drivers[net].append(name)
                        self.outputs[name].append(net)
                    else:
                        self.loads[net].append((name, pin))
                        self.inputs[name].append(net)

    def fanout(self, name):
        return {load for net in self.outputs[name] for load, _ in self.loads[net]}

    def fanin(self, name):
        return {driver for net in self.inputs[name] for driver in self.drivers[net]}


# LEVEL
class Level:
    def __init__(self, folder, source):
        self.folder = folder
        self.report = read_report(folder)
        self.figures = self.report["figures"]
        self.rows = read_instances(folder)
        self.groups, self.clocks = read_groups(folder)
        self.cells, self.macros = read_libraries(folder)
        self.activity = read_activity(folder)
        self.run = read_run(folder, source)
        self.period, self.edges = self.run["clocks"]["core_clk"]
        self.cycles = self.figures["workload_ns"] / self.period
        self.graph = None

    def group_of(self, name, cell):
        if cell in self.macros:
            return "macro"
        if name in self.groups["clock"]:
            return "clock"
        if name in self.groups["sequential"]:
            return "sequential"
        return "combinational"

    def netlist(self):
        if self.graph is None:
            self.graph = Graph(self)
        return self.graph

    def partition_count(self):
        copies = [(name, watts[3]) for name, cell, *watts in self.rows if cell == "pcc_part"]
        if not copies:
            fail(f"{self.folder}: no pcc_part instance in instances.tsv")
        for name, power in copies:
            if power != 0.0:
                fail(f"{self.folder}: {name} carries power in instances.tsv, so it would count twice")
        return len(copies)


def sums(rows):
    total = [0.0] * 4
    for row in rows:
        for i in range(4):
            total[i] += row[2 + i]
    return total


def check_levels(part, top):
    if part.report["top"] != "pcc_part" or top.report["top"] != "pcc_top":
        fail(f"--part holds {part.report['top']} and --top holds {top.report['top']}")
    for level in (part, top):
        figures = level.figures
        total = sums(level.rows)
        for i, kind in enumerate(KINDS):
            check(f"{level.report['name']} {kind}", total[i], figures[f"{kind}_power_mw"])
        grouped = defaultdict(float)
        for name, cell, *watts in level.rows:
            grouped[level.group_of(name, cell)] += watts[3]
        partitions = top.partition_count() * part.figures["power_mw"] if level is top else 0.0
        for group in GROUPS:
            extra = partitions if group == "macro" else 0.0
            check(f"{level.report['name']} {group} group", grouped[group] + extra, figures[f"{group}_power_mw"])
        check(f"{level.report['name']} total", total[3] + partitions, figures["power_mw"])
        check(f"{level.report['name']} energy", figures["power_mw"] * figures["workload_ns"] / 1e3,
              figures["workload_energy_nj"])
        if abs(level.cycles - level.edges) > 2:
            fail(f"{level.report['name']}: {level.edges} core_clk edges in a run of {level.cycles:.1f} periods")


# ATTRIBUTION
def attribute(level, rules):
    graph = level.netlist()
    compiled = [(re.compile(pattern), unit) for pattern, unit in rules]
    unit = {}
    method = {}
    ignored = set()

    def by_name(name):
        for pattern, label in compiled:
            if pattern.match(name):
                return label
        return None

    for name, (cell, pins) in graph.instances.items():
        if cell == "pcc_part":
            unit[name], method[name] = PARTITION_UNIT, "partition"
            ignored.add(name)
        elif name in level.groups["clock"]:
            unit[name], method[name] = CLOCK_UNIT, "clock group"
        elif by_name(name):
            unit[name], method[name] = by_name(name), "name"
    for name in graph.instances:
        if name not in unit:
            labels = {by_name(net) for net in graph.outputs[name]} - {None}
            if len(labels) == 1:
                unit[name], method[name] = labels.pop(), "net name"

    def neighbours(name, way, strict):
        others = (graph.fanout if way == "fanout" else graph.fanin)(name) - ignored
        labels = {unit[o] for o in others if o in unit and unit[o] != CLOCK_UNIT}
        if strict and any(o not in unit for o in others):
            return set()
        return labels

    # A macro's pins are driven by its engine's logic, so macros pass no unit to their neighbours.
    ignored |= {n for n, (cell, pins) in graph.instances.items() if cell in level.macros}
    open_names = [n for n in graph.instances if n not in unit]
    for strict in (True, False):
        changed = True
        while changed:
            changed = False
            for way in ("fanout", "fanin"):
                for name in open_names:
                    if name in unit:
                        continue
                    labels = neighbours(name, way, strict)
                    if len(labels) == 1:
                        unit[name], method[name] = labels.pop(), way
                        changed = True
            open_names = [n for n in open_names if n not in unit]
    shares = {}
    for name in open_names:
        labels = neighbours(name, "fanout", False) | neighbours(name, "fanin", False)
        if labels:
            shares[name] = sorted(labels)
            method[name] = "split"
    return unit, method, shares


def units_table(level, rules, title, order):
    unit, method, shares = attribute(level, rules)
    power = defaultdict(float)
    count = Counter()
    by_method = defaultdict(float)
    unattributed = [0.0, 0]
    for name, cell, *watts in level.rows:
        if name in unit:
            power[unit[name]] += watts[3]
            count[unit[name]] += 1
            by_method[method[name]] += watts[3]
        elif name in shares:
            for label in shares[name]:
                power[label] += watts[3] / len(shares[name])
            count["split"] += 1
            by_method["split"] += watts[3]
        else:
            if name not in level.netlist().instances and watts[3] > 0:
                fail(f"{name} of instances.tsv carries power and is not in the final netlist")
            unattributed[0] += watts[3]
            unattributed[1] += 1 if watts[3] > 0 else 0
    total = sums(level.rows)[3]
    check(f"{level.report['name']} units", sum(power.values()) + unattributed[0], total)
    if level.report["top"] == "pcc_top":
        power.pop(PARTITION_UNIT, None)
    labels = [u for u in order if u in power] + sorted(set(power) - set(order))
    rows = [[label, count[label], mw(power[label]), pct(power[label], total)] for label in labels]
    rows.append(["not attributed", unattributed[1], mw(unattributed[0]), pct(unattributed[0], total)])
    table(title, ["unit", "instances", "mW", "% of level"], rows)
    quality = [[m, mw(by_method[m]), pct(by_method[m], total)]
               for m in ["clock group", "name", "net name", "fanout", "fanin", "split"]]
    quality.append(["not attributed", mw(unattributed[0]), pct(unattributed[0], total)])
    table(f"{title}: how each instance was attributed", ["method", "mW", "% of level"], quality)


# CLOCK NETWORK
def clock_network(level, title):
    graph = level.netlist()
    clock = level.groups["clock"]
    watts = {name: w for name, cell, *w in level.rows}
    roots = sorted(level.clocks, key=lambda c: (c[0] == "scan_clk", c[0]))
    owner = {}
    for root, period, registers in roots:
        reached = [d for net in [root] for d, _ in graph.loads[net]]
        while reached:
            name = reached.pop()
            if name in owner or name not in clock:
                continue
            owner[name] = root
            reached += [d for net in graph.outputs[name] for d, _ in graph.loads[net]]
    rows = []
    gates = [n for n in clock if level.cells[graph.instances[n][0]]["gate"]]
    muxes = [n for n in clock if "mux" in graph.instances[n][0] and n not in gates]
    tree = defaultdict(float)
    for name in clock:
        if name not in gates and name not in muxes:
            tree[owner.get(name, "no clock port")] += watts[name][3]
    for root in sorted(tree):
        rows.append([f"tree buffers, inverters and delay cells on {root}", mw(tree[root])])
    rows.append([f"clock gates ({len(gates)})", mw(sum(watts[g][3] for g in gates))])
    if muxes:
        rows.append([f"clock muxes ({len(muxes)})", mw(sum(watts[m][3] for m in muxes))])

    # FLOPS
    # instances.tsv gives power per instance, not per pin. A flop whose outputs never toggle
    # spends its internal power on its clock pin, which bounds the clock pins' share.
    flops = [n for n in level.groups["sequential"] if graph.instances[n][0] not in level.macros]
    still = []
    for name in flops:
        cell = graph.instances[name][0]
        outputs = [p for p, d in level.cells[cell]["pins"].items() if d == "output"]
        if all(level.activity.get(f"{name}.{p}", (1, 0))[0] == 0 for p in outputs):
            still.append(name)
    moving = set(flops) - set(still)
    for label, names in (("flops with still outputs (clock pin and leakage)", still),
                         ("flops with toggling outputs (clock pin, data and leakage)", moving)):
        power = sum(watts[n][3] for n in names)
        rows.append([f"{label}, {len(names)} flops, {1e3 * power / max(len(names), 1):.2f} uW each", mw(power)])
    macros = [n for n, (cell, pins) in graph.instances.items() if cell in level.macros and cell != "pcc_part"]
    rows.append([f"SRAM macros ({len(macros)}), clock pins not separable", mw(sum(watts[m][3] for m in macros))])
    total = sums(level.rows)[3]
    table(title, ["part", "mW"], [r + [pct(float(r[1]), total)] for r in rows], extra="% of level")

    # TREE BY NAME
    stems = defaultdict(lambda: [0, 0.0])
    for name in clock:
        stem = re.sub(r"_?[\d\[].*$", "", name) or name
        key = (stem, graph.instances[name][0])
        stems[key][0] += 1
        stems[key][1] += watts[name][3]
    stem_rows = [[stem, cell, count, mw(power), pct(power, total)]
                 for (stem, cell), (count, power) in sorted(stems.items(), key=lambda item: -item[1][1])]
    table(f"{title}: clock cells by name", ["name", "cell", "instances", "mW", "% of level"], stem_rows)

    # GATES
    behind = Counter()
    gate_rows = []
    for gate in sorted(gates):
        cell = graph.instances[gate][0]
        reached = list(graph.outputs[gate])
        seen = set()
        flop_count = macro_count = 0
        while reached:
            net = reached.pop()
            for load, pin in graph.loads[net]:
                if load in seen:
                    continue
                seen.add(load)
                if load in clock:
                    reached += graph.outputs[load]
                elif graph.instances[load][0] in level.macros:
                    macro_count += 1
                elif load in level.groups["sequential"] and pin in level.cells[graph.instances[load][0]]["clock_pins"]:
                    flop_count += 1
        behind[gate] = flop_count
        enable = level.cells[cell]["enable"]
        clock_pin = next(iter(level.cells[cell]["clock_pins"]), None)
        output = [p for p, d in level.cells[cell]["pins"].items() if d == "output"][0]
        activity = [level.activity.get(f"{gate}.{p}") for p in (enable, clock_pin, output)]
        if None in activity:
            fail(f"no activity on the pins of clock gate {gate}")
        gate_rows.append([gate, flop_count, macro_count, f"{activity[0][1]:.3f}",
                          f"{activity[0][0] * level.period * 1e-9:.4f}",
                          f"{activity[2][0] / activity[1][0]:.3f}" if activity[1][0] else "no clock"])
    if gate_rows:
        table(f"{title}: clock gates on the run {level.report['power_run']}",
              ["gate", "flops behind", "macros behind", "enable duty", "enable toggles a cycle",
               "gated edges over clock edges"], gate_rows)
    print(f"Flops behind a clock gate: {sum(behind.values())} of {len(flops)} "
          f"({pct(sum(behind.values()), len(flops))}%).\n")


# SRAMS
def sram_table(level, title):
    graph = level.netlist()
    rows = []
    for name, (cell, pins) in sorted(graph.instances.items()):
        if cell not in level.macros or cell == "pcc_part":
            continue
        for port in ("A", "B"):
            if f"{port}_MEN" not in pins:
                continue
            values = [level.activity.get(f"{name}.{port}_{p}") for p in ("MEN", "WEN", "REN", "CLK")]
            if None in values:
                fail(f"no activity on the enables of {name} port {port}")
            men, wen, ren, clk = values
            rows.append([name, cell, port, f"{ren[1]:.4f}", f"{wen[1]:.4f}",
                         round(ren[1] * level.cycles), round(wen[1] * level.cycles),
                         f"{clk[0] / 2 * level.period * 1e-9:.3f}"])
    table(title, ["macro", "cell", "port", "reads a cycle", "writes a cycle", "reads", "writes",
                  "clock edges a cycle"], rows)


# HOLD AND DELAY CELLS
def hold_table(level, title):
    classes = defaultdict(lambda: [0, 0.0])
    for name, cell, *watts in level.rows:
        in_clock = name in level.groups["clock"]
        if "dlygate" in cell:
            key = "delay cells in the clock tree" if in_clock else (
                "delay cells named by hold repair" if HOLD_NAME.search(name) else "other delay cells")
        elif HOLD_NAME.search(name) and not in_clock:
            key = "other cells named by hold repair"
        else:
            continue
        classes[key][0] += 1
        classes[key][1] += watts[3]
    total = sums(level.rows)[3]
    rows = [[key, count, mw(power), pct(power, total)] for key, (count, power) in sorted(classes.items())]
    table(title, ["cells", "instances", "mW", "% of level"], rows)


def largest_table(level, title, count=20):
    rows = sorted(level.rows, key=lambda r: -r[5])[:count]
    total = sums(level.rows)[3]
    table(title, ["instance", "cell", "mW", "% of level"],
          [[name, cell, f"{watts[3]:.4f}", pct(watts[3], total)] for name, cell, *watts in rows])


# WORKLOAD
def top_workload(part, top, title):
    case = top.run["case"]
    params = read_hex(os.path.join(case, "params.hex"))
    commands = read_hex(os.path.join(case, "cmd.hex"))
    markers = [word >> 32 for word in commands if (word >> 28) & 0xF == 0x9]
    window = top.figures["workload_ns"]
    spans = []
    rows = []
    for lane in range(4):
        lines = read_hex(os.path.join(case, f"lane{lane}.hex"))
        period = params[1 + lane] / 1000.0
        valid = [k for k, line in enumerate(lines) if line >> 12 & 1]
        good = sum(1 for k in valid if bin(lines[k] & 0xFFF).count("1") % 2 == 1)
        first, last = (2.0 + 2.0 * lane + k * period for k in (valid[0], valid[-1]))
        spans.append((first, last))
        pin = top.activity.get(f"u_part{lane}.ph_valid")
        if pin is None:
            fail(f"no activity on u_part{lane}.ph_valid")
        rows.append([f"lane {lane}", len(valid), good, f"{len(valid) / ((last - first) / period + 1):.3f}",
                     f"{len(valid) * top.period / window:.3f}", f"{pin[1]:.3f}", f"{top.period / period:.3f}"])
    table(f"{title}: photons by lane", ["lane", "words", "good parity", "words a lane cycle while active",
                                         "words a core cycle over the run", "ph_valid duty at the partition",
                                         "full load, words a core cycle"], rows)
    drain = 2048 * top.period
    drains = [(m * top.period, m * top.period + drain) for m in markers]
    active = (min(s[0] for s in spans), max(s[1] for s in spans))
    union = sorted(drains + [active])
    covered, end = 0.0, 0.0
    for start, stop in union:
        start = max(start, end)
        if stop > start:
            covered += stop - start
            end = stop
    drain_time = sum(stop - start for start, stop in drains)
    overlap = sum(max(0.0, min(stop, active[1]) - max(start, active[0])) for start, stop in drains)
    share = [["lanes delivering (histogramming)", f"{active[1] - active[0]:.0f}", pct(active[1] - active[0], window)],
             [f"drains ({len(markers)} of 2,048 cycles)", f"{drain_time:.0f}", pct(drain_time, window)],
             ["histogramming and drain at once", f"{overlap:.0f}", pct(overlap, window)],
             ["neither (reset, clear, tail)", f"{window - covered:.0f}", pct(window - covered, window)]]
    table(f"{title}: time on {top.report['power_run']}, {window:.0f} ns", ["state", "ns", "% of run"], share)

    # PARTITION RUN
    lines = read_hex(os.path.join(part.run["case"], "ph.hex"))
    photons = sum(1 for line in lines if line >> 11 & 1)
    swaps = sum(1 for line in lines if line >> 31 & 1)
    pin = part.activity.get("ph_valid")
    if pin is None:
        fail("no activity on the partition's ph_valid")
    table(f"{title}: the partition's power run {part.report['power_run']} against the workload",
          ["run", "cycles", "photons", "swaps", "photons a cycle", "ph_valid duty"],
          [[part.report["power_run"], f"{part.cycles:.0f}", photons, swaps, f"{photons / part.cycles:.3f}", f"{pin[1]:.3f}"],
           [f"{top.report['power_run']}, one partition", f"{top.cycles:.0f}", round(top.activity["u_part0.ph_valid"][1] * top.cycles),
            len(markers), f"{top.activity['u_part0.ph_valid'][1]:.3f}", f"{top.activity['u_part0.ph_valid'][1]:.3f}"]])
    return photons, swaps, markers, rows


def needs_table(part, top, photons, swaps, markers, lanes, title):
    records = re.search(r"(\d+) records", top.run["case_line"])
    if not records:
        fail(f"the top's run log gives no record count: {top.run['case_line']}")
    records = int(records.group(1))
    words = 512
    clear = 4 * words
    counted = min(int(row[2]) for row in lanes)
    rows = [["2P 512x32, four in one partition", part.report["power_run"], f"{part.cycles:.0f}",
             photons + swaps * 2 * words, photons + swaps * 2 * words + clear],
            ["2P 512x32, four in one partition", top.report["power_run"], f"{top.cycles:.0f}",
             counted + len(markers) * 2 * words, counted + len(markers) * 2 * words + clear],
            ["1P 512x64, both", top.report["power_run"], f"{top.cycles:.0f}", records * 65, records * 65]]
    measured = []
    for level in (part, None, top):
        if level is None:
            measured.append(["not in the reports", "not in the reports"])
            continue
        counts = [0.0, 0.0]
        for name, (cell, pins) in level.netlist().instances.items():
            if cell in level.macros and cell != "pcc_part":
                for port in ("A", "B"):
                    if f"{port}_MEN" in pins:
                        counts[0] += level.activity[f"{name}.{port}_REN"][1] * level.cycles
                        counts[1] += level.activity[f"{name}.{port}_WEN"][1] * level.cycles
        measured.append([round(c) for c in counts])
    for row, found in zip(rows, measured):
        row += [f"{row[3] / float(row[2]):.4f}", f"{row[4] / float(row[2]):.4f}"] + found
    table(title, ["macros", "run", "cycles", "reads needed", "writes needed", "reads a cycle", "writes a cycle",
                  "reads measured", "writes measured"], rows)
    print(f"Needed 2P accesses are one read and one write per photon with good parity, a read and a clear of\n"
          f"each of the {2 * words} words of a drain, and the {clear}-word clear after reset. Needed 1P accesses\n"
          "are one write and one read of each of a record's 65 words.\n")


# OUTPUT
def mw(value):
    return f"{value:.3f}"


def pct(value, total):
    return f"{100.0 * value / total:.1f}" if total else "0.0"


def table(title, header, rows, extra=None):
    if extra:
        header = header + [extra]
    print(f".. list-table:: {title}\n   :header-rows: 1\n")
    for row in [header] + rows:
        print("\n".join((f"   * - {cell}" if i == 0 else f"     - {cell}") for i, cell in enumerate(row)))
    print()


def kinds_table(part, top, label):
    count = top.partition_count()
    own = sums(top.rows)
    piece = [part.figures[f"{k}_power_mw"] for k in KINDS] + [part.figures["power_mw"]]
    whole = [own[i] + count * piece[i] for i in range(4)]
    check("top with partitions", whole[3], top.figures["power_mw"])
    rows = []
    for name, values in [(f"{part.report['name']}, one copy", piece), (f"{top.report['name']}, own logic", own),
                         (f"{count} partitions", [count * v for v in piece]), ("top with partitions", whole)]:
        rows.append([name] + [f"{v:.3f} ({pct(v, whole[3])}%)" for v in values])
    table(f"Power by kind, mW (% of the top with partitions), {label}",
          ["level", "internal", "switching", "leakage", "total"], rows)
    rows = []
    for level in (part, top):
        grouped = defaultdict(float)
        for name, cell, *watts in level.rows:
            grouped[level.group_of(name, cell)] += watts[3]
        rows.append([level.report["name"]] + [f"{grouped[g]:.3f}" for g in GROUPS] + [f"{sums(level.rows)[3]:.3f}"])
    whole_groups = [sum(float(rows[0][1 + i]) for _ in range(count)) + float(rows[1][1 + i]) for i in range(4)]
    rows.append(["top with partitions"] + [f"{v:.3f} ({pct(v, whole[3])}%)" for v in whole_groups] + [f"{whole[3]:.3f}"])
    table(f"Power by group, mW, {label}", ["level"] + GROUPS + ["total"], rows)
    print(f"The report of {top.report['name']} gives its own logic's kinds alone, and counts the partitions in its "
          f"macro group ({top.figures['macro_power_mw']:.3f} mW).\n")
    rows = []
    for level in (part, top):
        rows.append([level.report["name"], level.report["power_run"], level.report["power_corner"],
                     f"{level.period:g}", f"{level.cycles:.0f}", f"{level.figures['workload_ns']:.1f}",
                     f"{level.figures['power_mw']:.3f}", f"{level.figures['workload_energy_nj']:.1f}"])
    table(f"Power runs, {label}", ["level", "run", "corner", "core_clk (ns)", "cycles", "length (ns)",
                                   "power (mW)", "energy (nJ)"], rows)
    print(f"The top's power counts each of its {count} partitions at {part.report['name']}'s own figure, "
          f"{part.figures['power_mw']:.3f} mW on {part.report['power_run']}.\n")


def main():
    parser = argparse.ArgumentParser(description="Power of one grade by kind, group, unit and clock network.")
    parser.add_argument("--part", required=True, help="sign-off folder of the partition")
    parser.add_argument("--top", required=True, help="sign-off folder of the top")
    parser.add_argument("--label", required=True, help="run and commit, as in 'R22, 350bab4'")
    parser.add_argument("--source", help="checkout that the runs' cases are read from, if not their own")
    parser.add_argument("--tables", default="kinds,units,clock,sram,hold,largest,workload")
    arguments = parser.parse_args()
    try:
        part = Level(arguments.part, arguments.source)
        top = Level(arguments.top, arguments.source)
        check_levels(part, top)
        chosen = arguments.tables.split(",")
        label = f"{top.report['name']}, {arguments.label}"
        if "kinds" in chosen:
            kinds_table(part, top, label)
        if "units" in chosen:
            units_table(part, PART_UNITS, f"Power by unit, {part.report['name']}, {arguments.label}",
                        [u for _, u in PART_UNITS] + [CLOCK_UNIT])
            units_table(top, TOP_UNITS, f"Power by unit, {top.report['name']} own logic, {arguments.label}",
                        [u for _, u in TOP_UNITS] + [CLOCK_UNIT])
        if "clock" in chosen:
            for level in (part, top):
                clock_network(level, f"Clock network, {level.report['name']}, {arguments.label}")
        if "sram" in chosen:
            sram_table(part, f"SRAM accesses, {part.report['name']} on {part.report['power_run']}, {arguments.label}")
            sram_table(top, f"SRAM accesses, {top.report['name']} on {top.report['power_run']}, {arguments.label}")
        if "workload" in chosen or "sram" in chosen:
            photons, swaps, markers, lanes = top_workload(part, top, f"Workload, {label}")
            needs_table(part, top, photons, swaps, markers, lanes, f"SRAM accesses needed, {label}")
        if "hold" in chosen:
            for level in (part, top):
                hold_table(level, f"Hold and delay cells, {level.report['name']}, {arguments.label}")
        if "largest" in chosen:
            for level in (part, top):
                largest_table(level, f"Largest instances, {level.report['name']}, {arguments.label}")
    except PowerFail as error:
        print(f"POWER FAIL {error}")
        return 1
    print("POWER PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
