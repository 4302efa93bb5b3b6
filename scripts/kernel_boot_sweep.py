#!/usr/bin/env python3
"""Kernel records after a load and starts from both resets: the new tests on the RTL of releases 1.3 and 2.2
with and without the RTL patch, the patch's mutants, and the bench runs of releases 1.4 and 2.3."""
import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

KERNEL_RUN = "+case=dr2_boundary +test=kernel_after_load +seed=5"
BOOT_RUN = "+case=random_b +test=power_up_order +seed=12"
COMMAND_TEST = ["+test2=command_reset", "+test2_case=short_tiles"]

# The new tests ride as second tests of runs 6 and 12 of both releases
RIDERS = {5: ["+test2=kernel_after_load"], 11: ["+test2=power_up_order"]}
COMMAND_RUN = 8

PERIODS = {"1.3": "0.889", "2.2": "0.833", "1.4": "0.889", "2.3": "0.833"}
OTHER_PERIOD = {"0.889": "0.833", "0.833": "0.889"}

KERNEL_CHECK = re.compile(r"^ERROR at .*: (kernel record and program offered from edge|pixel tile \d+ with its kernel "
                          r"record|kernel header of pixel tile|result beat \d+ \(pixel tile)")
BOOT_CHECK = re.compile(r"^ERROR at .*: (.*before the ring reset has ended|.*STATUS \S+ once config_wait fell|"
                        r".*STATUS still \S+ after \d+ reads|.*CTRL \S+ after both resets|"
                        r"(load|weight) beat taken while the block is in reset or before the replay)")
SETUP = re.compile(r"^ERROR at .*: (missing case files|case \S+: |unknown test)")
START = re.compile(r"^start (.*): (ok|mismatch)$", re.M)
FIRST_PASSED = re.compile(r"^check: test \S+ passed, case \S+$", re.M)
SECOND_STARTED = re.compile(r"^run: second test (\S+), case (\S+)$", re.M)


def patch(tree, patch_file):
    with open(patch_file) as text:
        subprocess.run(["patch", "-s", "-d", tree, "-p1", "--no-backup-if-mismatch"], stdin=text, check=True,
                       stdout=subprocess.PIPE, stderr=subprocess.STDOUT)


def make_tree(work, name, rtl_source, bench_source, bench_patches, rtl_patches):
    tree = os.path.join(work, name)
    shutil.rmtree(tree, ignore_errors=True)
    shutil.copytree(os.path.join(rtl_source, "rtl"), os.path.join(tree, "rtl"))
    shutil.copytree(os.path.join(bench_source, "tb"), os.path.join(tree, "tb"))
    shutil.copytree(os.path.join(bench_source, "tests", "cases"), os.path.join(tree, "tests", "cases"))
    for patch_file in bench_patches + rtl_patches:
        patch(tree, patch_file)
    files = sorted(os.path.join(tree, "rtl", name) for name in os.listdir(os.path.join(tree, "rtl")))
    files += [os.path.join(tree, "tb", "dba_top_tb.sv")]
    cells = os.path.join(tree, "tb", "cells")
    files += sorted(os.path.join(cells, name) for name in os.listdir(cells) if name.endswith(".v"))
    with open(tree + ".f", "w") as listing:
        listing.write("\n".join(files) + "\n")
    return tree


def same_files(first, second):
    names = sorted(os.listdir(first))
    if names != sorted(os.listdir(second)):
        return False
    for name in names:
        if os.path.isdir(os.path.join(first, name)):
            if not same_files(os.path.join(first, name), os.path.join(second, name)):
                return False
            continue
        with open(os.path.join(first, name), "rb") as a, open(os.path.join(second, name), "rb") as b:
            if a.read() != b.read():
                return False
    return True


def design_runs(path):
    with open(path) as design:
        return [re.sub(r"\+cases=\S+", "", line).split() for line in json.load(design)["bench"]["plusargs"]]


def run(simulation, tree, period, plusargs, label, work):
    log = os.path.join(work, f"{os.path.basename(tree)}_{label}_{period}.log")
    command = shlex.split(simulation) + [tree + ".f"] + plusargs
    command += ["+cases=" + os.path.join(tree, "tests", "cases"), f"+period_ns={period}"]
    start = time.time()
    with open(log, "w") as output:
        status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT).returncode
    seconds = time.time() - start
    with open(log, errors="replace") as output:
        text = output.read()
    verdicts = re.findall(r"^BENCH (PASS|FAIL)", text, re.M)
    errors = [line for line in text.splitlines() if line.startswith("ERROR at ")]
    second = SECOND_STARTED.search(text)
    return {
        "log": log,
        "status": status,
        "seconds": seconds,
        "verdict": verdicts[-1] if verdicts else "none",
        "errors": errors,
        "kernel_check": any(KERNEL_CHECK.match(line) for line in errors),
        "boot_check": any(BOOT_CHECK.match(line) for line in errors),
        "starts": START.findall(text),
        "second": second.group(1) if second and FIRST_PASSED.search(text) else "",
    }


def problems(result, expected, test):
    if result["verdict"] == "none":
        return "no BENCH line"
    if expected == "pass":
        if result["verdict"] != "PASS" or result["status"] != 0:
            return "should pass: " + "; ".join(result["errors"][:2])
        if test == "power_up_order" and (len(result["starts"]) < 10 or any(v != "ok" for _, v in result["starts"])):
            return f"{len(result['starts'])} start lines, not all ok"
        return ""
    if result["verdict"] != "FAIL" or result["status"] == 0:
        return "should fail"
    if not result["errors"] or all(SETUP.match(line) for line in result["errors"]):
        return "fails on its setup: " + "; ".join(result["errors"][:1])
    if expected == "fail, own":
        own = result["kernel_check"] if test == "kernel_after_load" else result["boot_check"]
        if not own:
            return "fails, but not on the test's own check: " + "; ".join(result["errors"][:1])
    if expected == "fail, own" and test == "power_up_order" and not any(v == "mismatch" for _, v in result["starts"]):
        return "no start listed as a mismatch"
    return ""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--release", required=True, help="release 1.3's patched sources")
    parser.add_argument("--metal", required=True, help="release 2.2's patched sources")
    parser.add_argument("--clear-patch", required=True, help="the 2.1 bench patch")
    parser.add_argument("--command-patch", required=True, help="the 2.2 bench patch")
    parser.add_argument("--command-rtl-patch", required=True, help="the 2.2 RTL patch")
    parser.add_argument("--patch", required=True, help="the bench patch under test")
    parser.add_argument("--rtl-patch", required=True, help="the RTL patch under test")
    parser.add_argument("--mutants", required=True, nargs="+", help="RTL patches on top of the 2.3 RTL")
    parser.add_argument("--design", required=True, help="release 1.3 design file")
    parser.add_argument("--metal-design", required=True, help="release 2.2 design file")
    parser.add_argument("--new-designs", nargs=2, metavar=("RELEASE_1_4", "RELEASE_2_3"),
                        help="design files of releases 1.4 and 2.3, whose runs must be the ones run here")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--simulation", default=os.environ.get("TOP_BENCH_SIMULATION", ""))
    args = parser.parse_args()
    if not args.simulation:
        sys.exit("kernel boot sweep: FAIL no simulator command (TOP_BENCH_SIMULATION)")
    args.jobs = max(1, min(args.jobs, 4))

    failures = []
    inputs = [args.clear_patch, args.command_patch, args.command_rtl_patch, args.patch, args.rtl_patch, args.design,
              args.metal_design] + args.mutants
    inputs += [os.path.join(source, folder) for source in (args.release, args.metal)
               for folder in ("rtl", "tb", "tests/cases")]
    missing = [path for path in inputs if not os.path.exists(path)]
    if missing:
        for path in missing:
            print(f"FAIL missing input {path}")
        print("kernel boot sweep: FAIL")
        return 1

    # Trees: the bench patch on both stacks, and the RTL of each release with and without the RTL patch
    os.makedirs(args.work, exist_ok=True)
    release_bench = [args.clear_patch, args.command_patch, args.patch]
    specs = {
        "1.3": (args.release, args.release, release_bench, []),
        "2.2": (args.metal, args.metal, [args.patch], []),
        "1.4": (args.release, args.release, release_bench, [args.command_rtl_patch, args.rtl_patch]),
        "2.3": (args.metal, args.metal, [args.patch], [args.rtl_patch]),
    }
    mutants = []
    for mutant in args.mutants:
        name = os.path.basename(mutant).removesuffix(".patch")
        specs[name] = (args.metal, args.metal, [args.patch], [args.rtl_patch, mutant])
        mutants.append(name)
    trees = {}
    for name, (rtl_source, bench_source, bench_patches, rtl_patches) in specs.items():
        try:
            trees[name] = make_tree(args.work, name, rtl_source, bench_source, bench_patches, rtl_patches)
        except (subprocess.CalledProcessError, OSError) as error:
            output = getattr(error, "stdout", b"") or b""
            failures.append(f"tree {name} not built: {error} {output.decode(errors='replace').strip()[:200]}")
    if "1.3" in trees and "2.2" in trees and not same_files(os.path.join(trees["1.3"], "tb"),
                                                             os.path.join(trees["2.2"], "tb")):
        failures.append("release 1.3's bench with the four bench patches differs from release 2.2's with the patch")
    if "1.4" in trees and "2.3" in trees and not same_files(os.path.join(trees["1.4"], "rtl"),
                                                             os.path.join(trees["2.3"], "rtl")):
        failures.append("the RTL of releases 1.4 and 2.3 differs")

    # The runs of releases 1.4 and 2.3: 1.3's with 2.2's second test, and 2.2's, each with the riders
    release_runs = design_runs(args.design)
    metal_runs = design_runs(args.metal_design)
    for path, runs in ((args.design, release_runs), (args.metal_design, metal_runs)):
        if len(runs) != 12:
            failures.append(f"{path}: {len(runs)} bench runs, expected 12")
    new_runs = {"1.4": [list(plusargs) for plusargs in release_runs], "2.3": [list(plusargs) for plusargs in metal_runs]}
    if len(release_runs) > COMMAND_RUN:
        new_runs["1.4"][COMMAND_RUN] += COMMAND_TEST
    for release, runs in new_runs.items():
        for index, rider in RIDERS.items():
            if index >= len(runs):
                continue
            if any(value.startswith("+test2") for value in runs[index]):
                failures.append(f"release {release}: run {index + 1} already carries a second test")
            runs[index] = runs[index] + rider
    if new_runs["1.4"] != new_runs["2.3"]:
        failures.append("the runs of releases 1.4 and 2.3 differ")
    for release, path in zip(("1.4", "2.3"), args.new_designs or []):
        if not os.path.exists(path):
            failures.append(f"missing design file {path}")
        elif design_runs(path) != new_runs[release]:
            failures.append(f"{path}: its runs are not the ones run here for release {release}")

    # Expectations: fail on the test's own check, fail on any check, or pass
    plan = []
    for release in ("1.3", "2.2"):
        for period in (PERIODS[release], OTHER_PERIOD[PERIODS[release]]):
            plan.append((release, period, KERNEL_RUN.split(), "kernel_after_load", "fail, own"))
            plan.append((release, period, BOOT_RUN.split(), "power_up_order", "fail, own"))
    for release in ("1.4", "2.3"):
        for period in (PERIODS[release], OTHER_PERIOD[PERIODS[release]]):
            plan.append((release, period, KERNEL_RUN.split(), "kernel_after_load", "pass"))
            plan.append((release, period, BOOT_RUN.split(), "power_up_order", "pass"))
    for release in ("1.4", "2.3"):
        for index, plusargs in enumerate(new_runs[release]):
            plan.append((release, PERIODS[release], plusargs, f"run{index + 1}", "pass"))
    for release, base in (("1.3", "1.4"), ("2.2", "2.3")):
        for index in RIDERS:
            if index < len(new_runs[base]):
                test = RIDERS[index][0].split("=", 1)[1]
                plan.append((release, PERIODS[release], new_runs[base][index], f"run{index + 1}+{test}", "fail, own"))
    for name in mutants:
        for period in ("0.833", "0.889"):
            plan.append((name, period, KERNEL_RUN.split(), "kernel_after_load", "any"))
            plan.append((name, period, BOOT_RUN.split(), "power_up_order", "any"))
        for index, plusargs in enumerate(new_runs["2.3"]):
            plan.append((name, "0.833", plusargs, f"run{index + 1}", "any"))

    runnable = [entry for entry in plan if entry[0] in trees]
    for entry in plan:
        if entry[0] not in trees:
            failures.append(f"{entry[0]} at {entry[1]} ({entry[3]}): no tree to run")
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run, args.simulation, trees[tree], period, plusargs, label, args.work)
                   for tree, period, plusargs, label, _ in runnable]
        results = [future.result() for future in futures]

    print(f"{'RTL':<34} {'run':<26} {'clk ps':>6} {'verdict':<8} {'starts':>6} {'s':>5}  {'expected':<10} first error")
    caught = {name: [] for name in mutants}
    for (tree, period, _, label, expected), result in zip(runnable, results):
        test = label.split("+")[-1] if "+" in label else label
        mismatches = sum(1 for _, verdict in result["starts"] if verdict == "mismatch")
        starts = f"{mismatches}/{len(result['starts'])}" if result["starts"] else "-"
        if expected == "any":
            if result["verdict"] == "none":
                problem = "no BENCH line"
            else:
                problem = ""
                if result["verdict"] == "FAIL":
                    caught[tree].append(f"{label} at {period}")
        else:
            problem = problems(result, expected, test)
            if not problem and "+" in label and expected != "pass" and result["second"] != test:
                problem = "the first test did not pass or the second never started"
        text = f"{tree:<34} {label:<26} {round(float(period) * 1000):>6} {result['verdict']:<8} {starts:>6} "
        text += f"{result['seconds']:>5.1f}  {expected:<10} {result['errors'][0][:90] if result['errors'] else ''}"
        if problem:
            failures.append(f"{tree} {label} at {period}: {problem}")
            text += f"  FAIL {problem}"
        print(text)

    print()
    for name in mutants:
        if caught[name]:
            print(f"mutant {name}: caught by {', '.join(caught[name])}")
        else:
            failures.append(f"mutant {name} survives every run")
    print()
    for release in ("1.4", "2.3"):
        print(f"runs of release {release} at {PERIODS[release]} ns:")
        for plusargs in new_runs[release]:
            print("    " + " ".join(plusargs))

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"kernel boot sweep: {'FAIL' if failures else 'pass'}, {len(runnable)} runs")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
