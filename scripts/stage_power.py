#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import time

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
sys.path.insert(0, os.path.join(ROOT, "scripts", "lib"))
import cell_models  # noqa: E402

# Sign-off asks for the activity of 95% of the pins from its own simulation. The estimate needs 90%,
# and OpenSTA guesses the rest.
LEAST_ANNOTATED = 0.90
# A gated clock runs as often as its enable is high in the cycle before (R23), so a gate that the
# simulation never closes shows its free clock.
GATE_TOLERANCE = 0.05

VERILATOR_WARNINGS = ["-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
                      "-Wno-ZERODLY", "-Wno-SPECIFYIGN"]

# The SAIF keeps the cells' ports and the nets of the level. The bench's own signals, the cells'
# internal wires, the primitives and the SRAM arrays only cost time, and a package scope ends
# the SAIF's one top instance, which OpenSTA cannot read past.
TRACE_CONFIG = """`verilator_config
tracing_off -scope "{bench}" -levels 1
tracing_off -scope "*.delayed_*"
tracing_off -scope "*.int_fwire_*"
tracing_off -scope "*.notifier"
tracing_off -scope "*.xcr_*"
"""
TRACE_MODULE = """module stage_power_trace;
  initial begin
    $dumpfile("{saif}");
    $dumpvars;
  end
endmodule

bind {bench} stage_power_trace u_stage_power_trace ();
"""


class StageFail(Exception):
    pass


def fail(message):
    raise StageFail(message)


def need(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"missing or empty file {path}")
    return path


def read(path):
    with open(need(path)) as file:
        return file.read()


def modules(path):
    return re.findall(r"^\s*module\s+(\w+)", read(path), flags=re.M)


# DESIGN
def bench_plusargs(design, run, period):
    runs = [entry.split() for entry in design["bench"]["plusargs"]]
    chosen = next((words for words in runs if words[0] == f"+{run}"), None)
    if chosen is None:
        # A run that the description does not list yet takes the settings of its first run, such as the case folder.
        if not runs:
            fail("the design description has no bench run")
        chosen = [f"+{run}"] + runs[0][1:]
    if not any(word.startswith("+period_ns=") for word in chosen):
        chosen.append(f"+period_ns={period}")
    return chosen


def dut_scope(design):
    top = design["top"]
    for path in design["bench"]["files"]:
        found = re.search(rf"^\s*{top}\s+(\w+)\s*\(", read(os.path.join(ROOT, path)), flags=re.M)
        if found:
            return f"{design['bench']['top']}/{found.group(1)}"
    fail(f"no instance of {top} in the bench {design['bench']['files']}")


# STEPS
def run_logged(command, log, timeout, env=None):
    with open(log, "w") as file:
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=file, stderr=subprocess.STDOUT, timeout=timeout, env=env)
        except subprocess.TimeoutExpired:
            fail(f"{os.path.basename(command[0])} timed out after {timeout:.0f} s, see {log}")
        except OSError as error:
            fail(f"{command[0]} cannot run: {error}")
    return result.returncode, read(log).splitlines()


def openroad(step, arguments, work, extra):
    env = dict(os.environ, BLOCK=arguments.block, POWER_STEP=step, POWER_ODB=arguments.odb, **extra)
    log = os.path.join(work, f"{step}.log")
    status, lines = run_logged(["openroad", "-threads", str(arguments.threads), "-no_init", "-exit",
                                "flow/stage_power.tcl"], log, 1800, env)
    errors = [line for line in lines if line.startswith(("[ERROR", "Error"))]
    if status != 0 or errors:
        fail(f"openroad {step} step: {errors[0] if errors else f'exit code {status}'}, see {log}")
    return lines


def build_bench(design, netlist, work, threads, saif):
    text = read(netlist)
    defined = set(re.findall(r"^module\s+(\w+)", text, flags=re.M))
    masters = set(re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", text, flags=re.M))

    # The design's RTL gives the packages and the hardened blocks, whose ports the SAIF keeps.
    sources = []
    config = TRACE_CONFIG.format(bench=design["bench"]["top"])
    for path in design["files"]:
        names = modules(os.path.join(ROOT, path))
        if defined & set(names):
            continue
        sources.append(path)
        if not masters & set(names):
            config += f'tracing_off -file "*/{os.path.basename(path)}"\n'
    models = cell_models.write_verilator_models(os.path.join(work, "models"))
    srams = cell_models.sram_models()
    for path in models[:2] + srams[1::2]:
        config += f'tracing_off -file "*/{os.path.basename(path)}"\n'
    with open(os.path.join(work, "trace.vlt"), "w") as file:
        file.write(config)
    with open(os.path.join(work, "trace.sv"), "w") as file:
        file.write(TRACE_MODULE.format(saif=saif, bench=design["bench"]["top"]))

    obj = os.path.join(work, "obj")
    command = (["verilator", "--binary", "--timing", "--trace-saif", "--trace-underscore",
                "--timescale", design["bench"].get("timescale") or "1ns/1ps"] + VERILATOR_WARNINGS
               + ["--x-initial", "unique", "--x-assign", "unique", "-j", str(threads), "--Mdir", obj,
                  "--top-module", design["bench"]["top"], "-o", "bench", os.path.join(work, "trace.vlt")]
               + srams + models + sources + [netlist] + design["bench"]["files"] + [os.path.join(work, "trace.sv")])

    # A build of the same inputs is reused, so that another run of the same database starts at once.
    digest = hashlib.sha256(" ".join(command).encode())
    for path in command:
        if os.path.isfile(os.path.join(ROOT, path)):
            with open(os.path.join(ROOT, path), "rb") as file:
                digest.update(file.read())
    stamp = os.path.join(obj, "inputs.sha256")
    binary = os.path.join(obj, "bench")
    if os.path.isfile(binary) and os.path.isfile(stamp) and read(stamp).split()[0] == digest.hexdigest():
        return binary, " ".join(["reused"] + read(stamp).split()[1:])
    if os.path.isfile(stamp):
        os.remove(stamp)

    # Once the top's netlist is traced, V3Gate of Verilator 5.046 leaves a variable of the top
    # bench's forked lane tasks outside any function, and V3Localize stops on it with an internal
    # error. The build is then made again without that optimization, which runs the bench several
    # times slower.
    log = os.path.join(work, "build.log")
    status, lines = run_logged(command, log, 3600)
    options = ""
    if status != 0 and any("Internal Error" in line and "V3Localize" in line for line in lines):
        options = "-fno-gate"
        status, lines = run_logged(command[:1] + [options] + command[1:], log, 3600)
    if status != 0 or not os.path.isfile(binary):
        errors = [line for line in lines if line.startswith("%Error")]
        fail(f"Verilator build: {errors[0] if errors else f'exit code {status}'}, see {log}")
    with open(stamp, "w") as file:
        file.write(f"{digest.hexdigest()} {options}\n")
    return binary, options


def run_bench(binary, plusargs, saif, work, timeout):
    if os.path.exists(saif):
        os.remove(saif)
    log = os.path.join(work, "bench.log")
    status, lines = run_logged([binary, "+verilator+seed+1"] + plusargs, log, timeout)
    label = " ".join(plusargs)
    if any("BENCH FAIL" in line or line.startswith("%Error") for line in lines):
        fail(f"bench run {label} failed: {next(line for line in lines if 'FAIL' in line or '%Error' in line)}")
    if status != 0 or "BENCH PASS" not in lines:
        fail(f"bench run {label} ended without BENCH PASS (exit code {status}), see {log}")
    return [line for line in lines if line.startswith("FIGURE")]


def saif_length_us(saif):
    with open(need(saif)) as file:
        head = file.read(4096)
    scale = re.search(r"\(TIMESCALE\s+1\s*(ps|ns)\)", head)
    length = re.search(r"\(DURATION\s+(\d+)\)", head)
    if not scale or not length:
        fail(f"{saif} gives no timescale and duration in its header")
    return int(length.group(1)) * (1e-6 if scale.group(1) == "ps" else 1e-3)


# POWER
def read_power(lines):
    pins = {}
    groups = {}
    gates = []
    for line in lines:
        words = line.split()
        if words[:2] == ["POWER", "pins"] and len(words) == 4:
            pins[words[2]] = int(words[3])
        elif words[:2] == ["POWER", "group"] and len(words) in (7, 8):
            groups[words[2]] = [float(value) * 1e3 for value in words[3:7]] + [int(w) for w in words[7:]]
        elif words[:2] == ["POWER", "gate"] and len(words) == 7:
            gates.append((words[2], *[float(value) for value in words[3:]]))
        elif words[:1] == ["POWER"] and words[1:2] != ["netlist"]:
            fail(f"unparsed line from the power step: {line}")
    missing = {"total", "sequential", "combinational", "clock", "macro", "blocks"} - set(groups)
    if missing or not pins:
        fail(f"the power step gave no {', '.join(sorted(missing)) or 'pin counts'}")
    return pins, groups, gates


def gate_line(gates):
    ratios = []
    for name, clock, gated, enable, test in gates:
        if clock <= 0.0:
            fail(f"clock gate {name} has no clock activity")
        ratio = gated / clock
        if test == 0.0 and abs(ratio - enable) > GATE_TOLERANCE:
            fail(f"clock gate {name} passes {ratio:.3f} of its clock with its enable high {enable:.3f} of the time")
        ratios.append((ratio, enable))
    if not ratios:
        return "clock gates 0"
    return (f"clock gates {len(ratios)}, gated clock at {min(r for r, _ in ratios):.3f} to {max(r for r, _ in ratios):.3f}"
            f" of the free clock, enables high {min(e for _, e in ratios):.3f} to {max(e for _, e in ratios):.3f}")


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Power of one stage's database on a bench run of its own netlist.")
    parser.add_argument("--block", required=True, help="flow block whose setup the stage was built with, e.g. pcc_part_lp")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--design", required=True, help="design description of the level, with its bench")
    parser.add_argument("--run", required=True, help="bench run, as in test=hazards")
    parser.add_argument("--report", required=True)
    parser.add_argument("--work", help="scratch folder (default: power_STAGE beside the report folder)")
    parser.add_argument("--saif", help="activity of an earlier run of the same netlist, which skips the simulation")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=1800.0, help="seconds for the bench run")
    arguments = parser.parse_args()
    stage = os.path.splitext(os.path.basename(arguments.odb))[0]
    work = arguments.work or os.path.join(os.path.dirname(os.path.dirname(arguments.report)), f"power_{stage}")
    lines = []

    def say(line):
        print(line, flush=True)
        lines.append(line)

    started = time.time()
    times = []
    status = 0
    try:
        need(arguments.odb)
        os.makedirs(work, exist_ok=True)
        with open(need(arguments.design)) as file:
            design = json.load(file)
        period = next(clock["period_ns"] for clock in design["clocks"] if clock["port"] == "core_clk")
        plusargs = bench_plusargs(design, arguments.run, period)
        scope = dut_scope(design)
        say(f"STAGE POWER {arguments.block} {stage} ({arguments.odb}), typical corner, mode func, "
            f"parasitics estimated from placement")

        saif = arguments.saif or os.path.join(work, "run.saif")
        if arguments.saif:
            say(f"STAGE POWER activity from {saif}, not simulated")
        else:
            netlist = os.path.join(work, "netlist.v")
            clock = time.time()
            openroad("netlist", arguments, work, {"POWER_NETLIST": netlist})
            times.append(f"netlist {time.time() - clock:.0f} s")
            clock = time.time()
            binary, options = build_bench(design, need(netlist), work, arguments.threads, os.path.abspath(saif))
            times.append(f"build {options + ' ' if options else ''}{time.time() - clock:.0f} s")
            clock = time.time()
            figures = run_bench(binary, plusargs, saif, work, arguments.timeout)
            times.append(f"bench {time.time() - clock:.0f} s")
            say(f"STAGE POWER bench {' '.join(plusargs)}: BENCH PASS, {saif_length_us(saif):.3f} us simulated"
                + "".join(f", {line.split()[1]} {line.split()[2]}" for line in figures))

        clock = time.time()
        pins, groups, gates = read_power(openroad("power", arguments, work, {"POWER_SAIF": need(saif), "POWER_SCOPE": scope}))
        times.append(f"power {time.time() - clock:.0f} s")
        blocks = groups["blocks"]
        total = [value - block for value, block in zip(groups["total"], blocks)]
        macro = groups["macro"][3] - blocks[3]
        say(f"STAGE POWER total {total[3]:.3f} mW (internal {total[0]:.3f}, switching {total[1]:.3f}, leakage {total[2]:.3f})")
        say(f"STAGE POWER clock {groups['clock'][3]:.3f} mW (tree buffers, delay cells, clock gates and their nets)")
        say(f"STAGE POWER sequential {groups['sequential'][3]:.3f} mW (flops, their clock pins included)")
        say(f"STAGE POWER combinational {groups['combinational'][3]:.3f} mW")
        say(f"STAGE POWER macro {macro:.3f} mW (SRAMs)")
        if blocks[4]:
            say(f"STAGE POWER partitions {blocks[4]} hardened copies at {blocks[3]:.3f} mW left out, "
                f"as sign-off adds each at its own run's figure")

        counted = sum(pins.values())
        without = counted - pins.get("saif", 0)
        say(f"STAGE POWER pins {counted}, {without} without activity from the SAIF ({100.0 * without / max(counted, 1):.1f}%)")
        if counted == 0 or 1.0 - without / counted < LEAST_ANNOTATED:
            fail(f"the SAIF annotates {100.0 * (counted - without) / max(counted, 1):.1f}% of the pins, "
                 f"under {100 * LEAST_ANNOTATED:.0f}%")
        say(f"STAGE POWER {gate_line(gates)}")
        say(f"STAGE POWER time {', '.join(times)}, {time.time() - started:.0f} s in all")
        say("STAGE POWER PASS")
    except (StageFail, SystemExit) as error:
        say(f"STAGE POWER FAIL: {error}")
        status = 1
    except (KeyError, StopIteration, ValueError, OSError) as error:
        say(f"STAGE POWER FAIL: {type(error).__name__} {error}")
        status = 1
    os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
    with open(arguments.report, "w") as file:
        file.write("\n".join(lines) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
