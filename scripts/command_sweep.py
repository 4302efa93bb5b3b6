#!/usr/bin/env python3
"""Commands across a core reset: the command_reset runs, alone and after an earlier run's test, on the grade's RTL
with and without its RTL patch."""
import argparse
import json
import math
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

RUN = "+case=short_tiles +test=command_reset +seed=13"
SECOND_TEST = ["+test2=command_reset", "+test2_case=short_tiles"]
RING_PERIOD_NS = 4.0
FIRST_EDGE = -4
EDGE = re.compile(r"^edge (C[+-]?\d*), rst_n low (\d+) cycles: .*: (ok|mismatch)$", re.M)
FOUND = re.compile(r"^check: a restart alone drops the held beat on edge (\d+) from the reference edge, so C is edge (\d+) "
                   r"\(phase (\d+) ps\), resets on (C[+-]?\d*) to (C[+-]?\d*)$", re.M)
DONE = re.compile(r"^check: commands across a core reset in (\d+) cases, phase (\d+) ps", re.M)
OWN_CHECK = re.compile(r"^ERROR at .*: (core reset on edge C|restarts alone at one phase|a restart alone dropped)")
COMMAND = re.compile(r"^ERROR at .*: core reset on edge C[+-]?\d*, rst_n low \d+ cycles, (restart|clear_status):")
SETUP = re.compile(r"^ERROR at .*: (missing case files|case \S+: |unknown test)")
FIRST_PASSED = re.compile(r"^check: test \S+ passed, case \S+$", re.M)
SECOND_STARTED = re.compile(r"^run: second test command_reset, case short_tiles$", re.M)


def offset(name):
    return 0 if name == "C" else int(name[1:])


def patch(tree, patch_file):
    with open(patch_file) as text:
        subprocess.run(["patch", "-s", "-d", tree, "-p1", "--no-backup-if-mismatch"], stdin=text, check=True,
                       stdout=subprocess.PIPE, stderr=subprocess.STDOUT)


def make_tree(work, name, rtl_source, bench_source, bench_patches, rtl_patches, cases):
    tree = os.path.join(work, name)
    shutil.rmtree(tree, ignore_errors=True)
    shutil.copytree(os.path.join(rtl_source, "rtl"), os.path.join(tree, "rtl"))
    shutil.copytree(os.path.join(bench_source, "tb"), os.path.join(tree, "tb"))
    shutil.copytree(cases, os.path.join(tree, "tests", "cases"))
    for patch_file in bench_patches + rtl_patches:
        patch(tree, patch_file)
    files = sorted(os.path.join(tree, "rtl", name) for name in os.listdir(os.path.join(tree, "rtl")))
    files += [os.path.join(tree, "tb", "dba_top_tb.sv")]
    cells = os.path.join(tree, "tb", "cells")
    files += sorted(os.path.join(cells, name) for name in os.listdir(cells) if name.endswith(".v"))
    with open(tree + ".f", "w") as listing:
        listing.write("\n".join(files) + "\n")
    return tree


def same_file(first, second):
    with open(first, "rb") as a, open(second, "rb") as b:
        return a.read() == b.read()


def run(simulation, tree, period, plusargs, label, work):
    log = os.path.join(work, f"{os.path.basename(tree)}_{label}_{period}.log")
    command = shlex.split(simulation) + [tree + ".f"] + plusargs.split() + [f"+period_ns={period}"]
    start = time.time()
    with open(log, "w") as output:
        status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT).returncode
    seconds = time.time() - start
    with open(log, errors="replace") as output:
        text = output.read()
    verdicts = re.findall(r"^BENCH (PASS|FAIL)", text, re.M)
    errors = [line for line in text.splitlines() if line.startswith("ERROR at ")]
    edges = [(offset(name), int(low), outcome) for name, low, outcome in EDGE.findall(text)]
    found = FOUND.search(text)
    done = DONE.search(text)
    return {
        "log": log,
        "status": status,
        "seconds": seconds,
        "verdict": verdicts[-1] if verdicts else "none",
        "errors": errors,
        "own_check": any(OWN_CHECK.match(line) for line in errors),
        "commands": sorted({match.group(1) for match in map(COMMAND.match, errors) if match}),
        "edges": edges,
        "failing": [(edge, low) for edge, low, outcome in edges if outcome == "mismatch"],
        "range": (offset(found.group(4)), offset(found.group(5))) if found else None,
        "cases": int(done.group(1)) if done else None,
        "second": bool(FIRST_PASSED.search(text) and SECOND_STARTED.search(text)),
    }


def edge_text(result):
    lows = [low for _, low, _ in result["edges"]]
    short_low = min(set(lows), key=lambda low: (-lows.count(low), low)) if lows else 0
    names = []
    for edge, low in result["failing"]:
        name = "C" if edge == 0 else f"C{edge:+d}"
        names.append(name if low == short_low else f"{name}/{low}")
    return ",".join(names) if names else "-"


def problems(result, expected, period, is_sweep, is_combined):
    if result["verdict"] == "none":
        return "no BENCH line"
    if is_combined and expected != "fail" and not result["second"]:
        return "the first test did not pass or the second never started"
    if expected == "pass":
        if result["verdict"] != "PASS" or result["status"] != 0:
            return "should pass: " + "; ".join(result["errors"][:2])
        if not is_sweep:
            return ""
        if result["range"] is None or result["cases"] is None:
            return "no C or summary line"
        first, last = result["range"]
        needed = math.ceil(3 * RING_PERIOD_NS / float(period) - 1e-9)
        if first > FIRST_EDGE or last < needed:
            return f"edges C{first:+d} to C{last:+d}, need C{FIRST_EDGE:+d} to C{needed:+d}"
        if len(result["edges"]) != result["cases"] or result["cases"] < last - first + 1:
            return f"{len(result['edges'])} edge lines for {result['cases']} cases"
        if result["failing"]:
            return "passes with mismatched edges"
        return ""
    if result["verdict"] != "FAIL":
        return "should fail"
    if not result["errors"] or all(SETUP.match(line) for line in result["errors"]):
        return "fails on its setup: " + "; ".join(result["errors"][:1])
    if expected == "fail, window":
        if not result["own_check"]:
            return "fails, but not on the command check: " + "; ".join(result["errors"][:1])
        failing = sorted(edge for edge, _ in result["failing"])
        if not failing:
            return "no failing edge listed"
        if failing[0] < -1 or 0 not in failing:
            return "failing edges should run from C-1 or C into the window"
    return ""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--grade", required=True, help="the grade's patched sources")
    parser.add_argument("--release", required=True, help="release 1.3's patched sources")
    parser.add_argument("--clear-patch", required=True, help="the grade's clear sweep bench patch")
    parser.add_argument("--patch", required=True, help="the command_reset bench patch")
    parser.add_argument("--rtl-patch", required=True, help="the RTL patch under test")
    parser.add_argument("--mutants", required=True, nargs="+", help="RTL patches on top of the RTL patch")
    parser.add_argument("--design", required=True, help="design file whose bench runs must still pass")
    parser.add_argument("--metal-design", default="designs/dba_top_1200_metal.json",
                        help="release 2.2 design file, whose one run carries the second test")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--simulation", default=os.environ.get("TOP_BENCH_SIMULATION", ""))
    args = parser.parse_args()
    if not args.simulation:
        sys.exit("command sweep: FAIL no simulator command (TOP_BENCH_SIMULATION)")
    args.jobs = max(1, min(args.jobs, 8))

    failures = []
    inputs = [args.clear_patch, args.patch, args.rtl_patch, args.design, args.metal_design] + args.mutants
    inputs += [os.path.join(args.grade, folder) for folder in ("rtl", "tb", "tests/cases")]
    inputs += [os.path.join(args.release, folder) for folder in ("rtl", "tb")]
    missing = [path for path in inputs if not os.path.exists(path)]
    if missing:
        for path in missing:
            print(f"FAIL missing input {path}")
        print("command sweep: FAIL")
        return 1
    for name in sorted(os.listdir(os.path.join(args.grade, "rtl"))):
        release_file = os.path.join(args.release, "rtl", name)
        if not os.path.exists(release_file) or not same_file(os.path.join(args.grade, "rtl", name), release_file):
            failures.append(f"grade RTL {name} differs from release 1.3's")

    # trees: the grade's RTL as it is, release 1.3's, with the RTL patch, and each mutant on top of it
    os.makedirs(args.work, exist_ok=True)
    cases = os.path.join(args.grade, "tests", "cases")
    specs = {
        "grade": (args.grade, args.grade, [args.patch], []),
        "release": (args.release, args.release, [args.clear_patch, args.patch], []),
        "fixed": (args.grade, args.grade, [args.patch], [args.rtl_patch]),
    }
    mutants = []
    for mutant in args.mutants:
        name = os.path.basename(mutant).removesuffix(".patch")
        specs[name] = (args.grade, args.grade, [args.patch], [args.rtl_patch, mutant])
        mutants.append(name)
    trees = {}
    for name, (rtl_source, bench_source, bench_patches, rtl_patches) in specs.items():
        try:
            trees[name] = make_tree(args.work, name, rtl_source, bench_source, bench_patches, rtl_patches, cases)
        except (subprocess.CalledProcessError, OSError) as error:
            output = getattr(error, "stdout", b"") or b""
            failures.append(f"tree {name} not built: {error} {output.decode(errors='replace').strip()[:200]}")
    if "grade" in trees and "release" in trees and not same_file(
            os.path.join(trees["grade"], "tb", "dba_top_tb.sv"), os.path.join(trees["release"], "tb", "dba_top_tb.sv")):
        failures.append("release 1.3's bench with the clear sweep and command patches differs from the grade's")

    # expectations: fail on the command check from C - 1 or C into the window, fail on any check, or pass
    def sweep(tree):
        return f"{RUN} +cases={os.path.join(trees.get(tree, args.work), 'tests', 'cases')}"

    plan = [
        ("grade", "0.833", sweep("grade"), "command_reset", "fail, window"),
        ("release", "0.889", sweep("release"), "command_reset", "fail, window"),
        ("grade", "0.889", sweep("grade"), "command_reset", "fail, window"),
        ("fixed", "0.833", sweep("fixed"), "command_reset", "pass"),
        ("fixed", "0.889", sweep("fixed"), "command_reset", "pass"),
    ]
    for name in mutants:
        for period in ("0.833", "0.889"):
            plan.append((name, period, sweep(name), "command_reset", "fail"))
    def in_tree(plusargs, tree):
        return " ".join(plusargs + ["+cases=" + os.path.join(trees.get(tree, args.work), "tests", "cases")])

    # The release's runs are the grade's, one of them with the second test added
    with open(args.design) as design:
        bench_runs = [re.sub(r"\+cases=\S+", "", line).split() for line in json.load(design)["bench"]["plusargs"]]
    with open(args.metal_design) as design:
        metal_runs = [re.sub(r"\+cases=\S+", "", line).split() for line in json.load(design)["bench"]["plusargs"]]
    for path, runs in ((args.design, bench_runs), (args.metal_design, metal_runs)):
        if len(runs) != 12:
            failures.append(f"{path}: {len(runs)} bench runs, expected 12")
    changed = [index for index, (grade_run, metal_run) in enumerate(zip(bench_runs, metal_runs)) if grade_run != metal_run]
    combined = None
    if len(changed) != 1:
        failures.append(f"{args.metal_design}: {len(changed)} runs differ from the grade's, expected exactly one")
    elif metal_runs[changed[0]] != bench_runs[changed[0]] + SECOND_TEST:
        failures.append(f"{args.metal_design}: run {changed[0] + 1} is not the grade's with {' '.join(SECOND_TEST)} added")
    else:
        combined = changed[0]

    for index, plusargs in enumerate(bench_runs):
        test = next((value.split("=", 1)[1] for value in plusargs if value.startswith("+test=")), "basic")
        plan.append(("fixed", "0.833", in_tree(plusargs, "fixed"), f"run{index + 1}_{test}", "pass"))
        if index != combined:
            continue
        label = f"run{index + 1}_{test}+command_reset"
        for tree, period, expected in (("grade", "0.833", "fail, window"), ("grade", "0.889", "fail, window"),
                                       ("fixed", "0.833", "pass"), ("fixed", "0.889", "pass")):
            plan.append((tree, period, in_tree(metal_runs[index], tree), label, expected))
        for name in mutants:
            plan.append((name, "0.833", in_tree(metal_runs[index], name), label, "fail"))

    runnable = [entry for entry in plan if entry[0] in trees]
    for entry in plan:
        if entry[0] not in trees:
            failures.append(f"{entry[0]} at {entry[1]} ({entry[3]}): no tree to run")
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run, args.simulation, trees[tree], period, plusargs, label, args.work)
                   for tree, period, plusargs, label, _ in runnable]
        results = [future.result() for future in futures]

    print(f"{'RTL':<24} {'run':<26} {'clk ps':>6} {'verdict':<8} {'cases':>5} {'s':>6}  {'expected':<12} {'commands':<20} failing edges")
    for (tree, period, _, label, expected), result in zip(runnable, results):
        is_combined = label.endswith("+command_reset")
        is_sweep = label == "command_reset" or is_combined
        problem = problems(result, expected, period, is_sweep, is_combined)
        cases_text = str(result["cases"]) if result["cases"] is not None else "-"
        text = f"{tree:<24} {label:<26} {round(float(period) * 1000):>6} {result['verdict']:<8} {cases_text:>5} "
        commands = "+".join(result["commands"]) or "-"
        text += f"{result['seconds']:>6.1f}  {expected:<12} {commands if is_sweep else '':<20} "
        text += f"{edge_text(result) if is_sweep else ''}"
        if problem:
            failures.append(f"{tree} {label} at {period}: {problem}")
            text += f"  FAIL {problem}"
        print(text)
        if expected != "pass" and result["errors"] and not result["failing"]:
            print(f"    {result['errors'][0][:160]}")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"command sweep: {'FAIL' if failures else 'pass'}, {len(runnable)} runs")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
