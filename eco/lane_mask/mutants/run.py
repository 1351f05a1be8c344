import argparse
import concurrent.futures
import glob
import json
import os
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", "..", ".."))
SRAM_MODELS = ["RM_IHPSG13_2P_512x32_c2_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
               "RM_IHPSG13_1P_512x64_c2_bm_bist.v", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
CELL_MODELS = ["sg13g2_udp.v", "sg13g2_stdcell.v"]


class RunnerError(Exception):
    pass


def fail(text):
    print("MUTANTS FAIL: " + text)
    sys.exit(1)


def require(path):
    if not os.path.isfile(path):
        raise RunnerError("missing " + path)
    return path


# SETUP
def kit_models():
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise RunnerError("PDK_ROOT is not set")
    kit = os.path.join(pdk, "ihp-sg13g2", "libs.ref")
    return ([require(os.path.join(kit, "sg13g2_sram", "verilog", name)) for name in SRAM_MODELS]
            + [require(os.path.join(kit, "sg13g2_stdcell", "verilog", name)) for name in CELL_MODELS])


def read_design(path, source):
    with open(require(path)) as file:
        design = json.load(file)
    prefix = source.rstrip("/") + "/"
    rtl = design["files"]
    if not rtl or any(not name.startswith(prefix) for name in rtl):
        raise RunnerError(f"{path} names RTL outside {source}")
    for name in rtl + design["bench"]["files"]:
        require(os.path.join(ROOT, name))
    # The lane mask runs go first, since they catch most mutants.
    runs = sorted(design["bench"]["plusargs"], key=lambda run: not run.startswith("+test=lane_mask"))
    if not runs:
        raise RunnerError(f"{path} has no bench runs")
    period = design["clocks"][0]["period_ns"]
    return design, [name[len(prefix):] for name in rtl], runs, period


# ONE MUTANT
def build(folder, rtl, design, models, log, defines):
    command = ["verilator", "--binary", "--timing", "--timescale", design["bench"].get("timescale") or "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
               "-Wno-ZERODLY", "--x-initial", "unique", "--x-assign", "unique", "-j", "1",
               "--Mdir", os.path.join(folder, "obj"), "--top-module", design["bench"]["top"], "-o", "bench"]
    command += [f"-D{name}" for name in defines]
    command += models + [os.path.join(folder, name) for name in rtl]
    command += [os.path.join(ROOT, name) for name in design["bench"]["files"]]
    with open(log, "w") as file:
        result = subprocess.run(command, cwd=ROOT, stdout=file, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise RunnerError(f"bench build failed, see {log}")
    return os.path.join(folder, "obj", "bench")


def run(binary, plusargs, period, log, timeout):
    command = [binary, "+verilator+seed+1"] + plusargs.split() + [f"+period_ns={period}"]
    with open(log, "w") as file:
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=file, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            return False, "timed out"
    with open(log) as file:
        lines = file.read().splitlines()
    failed = next((line for line in lines if "Assertion failed" in line), None)
    if failed:
        return False, "assertion: " + failed.split(": ")[-1]
    if result.returncode != 0:
        return False, f"exit code {result.returncode}"
    if any("BENCH FAIL" in line or line.startswith("%Error") for line in lines):
        return False, "BENCH FAIL"
    if "BENCH PASS" not in lines:
        return False, "no BENCH PASS"
    return True, "BENCH PASS"


def same_file(first, second):
    with open(first, "rb") as one, open(second, "rb") as two:
        return one.read() == two.read()


def mutant(name, patch, args, source, rtl, design, runs, period, models):
    folder = os.path.join(args.out, name)
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(os.path.join(ROOT, source, "rtl"), os.path.join(folder, "rtl"))
    if patch:
        with open(patch) as file:
            result = subprocess.run(["patch", "-p1", "--batch", "--forward", "-d", folder], stdin=file,
                                    stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        if result.returncode != 0:
            raise RunnerError(f"{name}: patch does not apply\n{result.stdout}")
        original = os.path.join(ROOT, source)
        if all(same_file(os.path.join(original, path), os.path.join(folder, path)) for path in rtl):
            raise RunnerError(f"{name}: patch changes no RTL file")
    binary = build(folder, rtl, design, models, os.path.join(folder, "build.log"), args.define)
    outcomes = []
    for plusargs in runs:
        label = plusargs.split()[0].lstrip("+")
        passed, text = run(binary, plusargs, period, os.path.join(folder, label.replace("=", "_") + ".log"),
                           args.timeout)
        outcomes.append((label, passed, text))
        if patch and not passed:
            break
    return name, outcomes


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patches", nargs="*")
    parser.add_argument("--design", default="build/lane_mask/design.json")
    parser.add_argument("--source", default="build/lane_mask/source")
    parser.add_argument("--out", default="build/lane_mask/mutants")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=120.0)
    parser.add_argument("--define", action="append", default=[],
                        help="Verilator define, such as SYNTHESIS to leave out the RTL's assertions")
    args = parser.parse_args()
    args.out = os.path.join(ROOT, args.out)

    patches = args.patches or sorted(glob.glob(os.path.join(HERE, "*.patch")))
    if not patches:
        fail("no mutant patches")
    try:
        models = kit_models()
        design, rtl, runs, period = read_design(os.path.join(ROOT, args.design), args.source)
        if shutil.which("verilator") is None or shutil.which("patch") is None:
            raise RunnerError("verilator or patch not found")
        os.makedirs(args.out, exist_ok=True)

        # A mutant only counts as caught where every run passes without it.
        _, baseline = mutant("baseline", None, args, args.source, rtl, design, runs, period, models)
        for label, passed, text in baseline:
            print(f"baseline       {label:24s} {text}")
        if not all(passed for _, passed, _ in baseline):
            fail("the bench does not pass on the unmutated RTL")

        jobs = []
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            for patch in patches:
                name = os.path.splitext(os.path.basename(patch))[0]
                jobs.append(pool.submit(mutant, name, os.path.abspath(patch), args, args.source, rtl, design,
                                        runs, period, models))
            results = [job.result() for job in jobs]
    except RunnerError as error:
        fail(str(error))

    survivors = []
    for name, outcomes in results:
        label, passed, text = outcomes[-1]
        if passed:
            survivors.append(name)
            print(f"{name:14s} survived all {len(outcomes)} runs")
        else:
            print(f"{name:14s} caught by {label} ({text})")
    caught = len(results) - len(survivors)
    if survivors:
        fail(f"{caught} of {len(results)} caught, survivors: {', '.join(survivors)}")
    print(f"MUTANTS PASS: {caught} of {len(results)} caught")


if __name__ == "__main__":
    main()
