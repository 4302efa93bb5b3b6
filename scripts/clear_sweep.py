#!/usr/bin/env python3
"""The clear sweep of the tile_count run, with and without the grade's bench patch, at several clk periods."""
import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

RUN = "+case=smoke +case2=short_tiles +test=tile_count +seed=1"
SWEEP_FAIL = re.compile(r"ERROR at .*: (sweeps on a last beat|clear_status on a last beat|restarts at one phase|"
                        r"sweep command's data byte|no ring edge at the sweep's phase)")
OUTCOMES = re.compile(r"sweeps on a last beat.* (\d+), (\d+) and (\d+) times, restart moved (\d+) and cut (\d+) times")
PHASE = re.compile(r"check: sweep phase, data bytes sampled (\d+) ps after a clk rise \(clk (\d+) ps, ring_clk (\d+) ps\), "
                   r"wait bound (\d+) ring_clk cycles")
LONGEST = re.compile(r"check: sweep phase (\d+) ps, longest wait (\d+) of (\d+) ring_clk cycles")


def patch(tree, patch_file):
    with open(patch_file) as text:
        subprocess.run(["patch", "-s", "-d", tree, "-p1", "--no-backup-if-mismatch"], stdin=text, check=True)


def make_tree(work, name, source, bench_source, patches):
    tree = os.path.join(work, name)
    shutil.rmtree(tree, ignore_errors=True)
    shutil.copytree(os.path.join(source, "rtl"), os.path.join(tree, "rtl"))
    shutil.copytree(os.path.join(bench_source, "tb"), os.path.join(tree, "tb"))
    for patch_file in patches:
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


def run(simulation, tree, period, cases, work):
    log = os.path.join(work, f"{os.path.basename(tree)}_{period}.log")
    command = shlex.split(simulation) + [tree + ".f"] + RUN.split() + [f"+cases={cases}", f"+period_ns={period}"]
    start = time.time()
    with open(log, "w") as output:
        status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT).returncode
    seconds = time.time() - start
    with open(log, errors="replace") as output:
        text = output.read()
    result = {"log": log, "status": status, "seconds": seconds}
    verdicts = re.findall(r"^BENCH (PASS|FAIL)", text, re.M)
    result["verdict"] = verdicts[-1] if verdicts else "none"
    match = OUTCOMES.search(text)
    result["outcomes"] = tuple(int(value) for value in match.groups()) if match else None
    match = PHASE.search(text)
    result["phase"] = tuple(int(value) for value in match.groups()) if match else None
    match = LONGEST.search(text)
    result["longest"] = tuple(int(value) for value in match.groups()) if match else None
    lines = text.splitlines()
    errors = [line for line in lines if line.startswith("ERROR at ")]
    result["errors"] = errors
    # a failure of the sweep: one of its own messages, or any error once the patched sweep has begun
    start = next((index for index, line in enumerate(lines) if PHASE.search(line)), len(lines))
    result["sweep_failed"] = any(SWEEP_FAIL.match(line) for line in errors) or \
        any(line.startswith("ERROR at ") for line in lines[start:])
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--grade", required=True, help="the grade's patched sources")
    parser.add_argument("--release", required=True, help="release 1.3's patched sources")
    parser.add_argument("--patch", required=True, help="the grade's bench patch")
    parser.add_argument("--mutants", required=True, nargs="+", help="RTL patches of the count's clear")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--simulation", default=os.environ.get("TOP_BENCH_SIMULATION", ""))
    args = parser.parse_args()
    if not args.simulation:
        sys.exit("clear_sweep: FAIL no simulator command (TOP_BENCH_SIMULATION)")

    os.makedirs(args.work, exist_ok=True)
    failures = []
    for name in os.listdir(os.path.join(args.grade, "rtl")):
        if not same_file(os.path.join(args.grade, "rtl", name), os.path.join(args.release, "rtl", name)):
            failures.append(f"grade RTL {name} differs from release 1.3's")

    # trees: the 1.3 bench and the patched one, on the grade's RTL and on release 1.3's
    trees = {
        "grade_unpatched": make_tree(args.work, "grade_unpatched", args.grade, args.release, []),
        "grade_patched": make_tree(args.work, "grade_patched", args.grade, args.grade, []),
        "release_unpatched": make_tree(args.work, "release_unpatched", args.release, args.release, []),
        "release_patched": make_tree(args.work, "release_patched", args.release, args.release, [args.patch]),
    }
    if not same_file(os.path.join(trees["grade_patched"], "tb", "dba_top_tb.sv"),
                     os.path.join(trees["release_patched"], "tb", "dba_top_tb.sv")):
        failures.append("the grade's bench is not release 1.3's with the patch")
    mutants = []
    for mutant in args.mutants:
        name = os.path.basename(mutant).removesuffix(".patch")
        trees[f"{name}_patched"] = make_tree(args.work, f"{name}_patched", args.grade, args.grade, [mutant])
        trees[f"{name}_unpatched"] = make_tree(args.work, f"{name}_unpatched", args.release, args.release, [mutant])
        mutants.append(name)

    # expectations: fail (the sweep's own check), pass, or none (shown only)
    plan = []
    for period in ("0.833", "0.842", "0.950"):
        plan.append(("grade_unpatched", period, "fail"))
        plan.append(("grade_patched", period, "pass"))
    plan.append(("grade_patched", "0.800", "pass"))
    plan.append(("release_unpatched", "0.889", "pass"))
    plan.append(("release_patched", "0.889", "pass"))
    for name in mutants:
        for period in ("0.833", "0.889"):
            plan.append((f"{name}_patched", period, "fail"))
        plan.append((f"{name}_unpatched", "0.889", "none"))

    cases = os.path.join(args.grade, "tests", "cases")
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run, args.simulation, trees[tree], period, cases, args.work) for tree, period, _ in plan]
        results = [future.result() for future in futures]

    print(f"{'bench and RTL':<24} {'clk ps':>6} {'verdict':<8} {'after/on/before':<16} {'moved/cut':<10} "
          f"{'phase':>5} {'bound':>5} {'wait':>5} {'s':>5}  expected")
    by_key = {}
    for (tree, period, expected), result in zip(plan, results):
        by_key[(tree, period)] = result
        outcomes = result["outcomes"]
        longest = result["longest"]
        text = f"{tree:<24} {round(float(period) * 1000):>6} {result['verdict']:<8} "
        text += f"{'%d/%d/%d' % outcomes[:3] if outcomes else '-':<16} {'%d/%d' % outcomes[3:] if outcomes else '-':<10} "
        text += f"{longest[0] if longest else '-':>5} {longest[2] if longest else '-':>5} {longest[1] if longest else '-':>5} "
        text += f"{result['seconds']:>5.1f}  {expected}"
        problem = ""
        if result["verdict"] == "none":
            problem = "no BENCH line"
        elif expected == "pass" and (result["verdict"] != "PASS" or result["status"] != 0):
            problem = "should pass: " + "; ".join(result["errors"][:2])
        elif expected == "pass" and not outcomes:
            problem = "no outcome counts"
        elif expected == "fail" and result["verdict"] != "FAIL":
            problem = "should fail"
        elif expected == "fail" and not result["sweep_failed"]:
            problem = "fails, but not on the sweep: " + "; ".join(result["errors"][:1])
        if tree.endswith("_patched") and expected == "pass" and not (result["phase"] and longest):
            problem = problem or "no phase or wait line"
        if problem:
            failures.append(f"{tree} at {period}: {problem}")
            text += f"  FAIL {problem}"
        print(text)
        for line in result["errors"][:1]:
            print(f"    {line[:160]}")

    # exact ratio: one phase at 800 ps, so the search never waits
    longest = by_key[("grade_patched", "0.800")]["longest"]
    if not longest or longest[2] != 1 or longest[1] != 0:
        failures.append(f"at 800 ps the phase search should end at once with a wait bound of 1: {longest}")
    # the patched sweep keeps at least the 1.3 sweep's trials in each outcome at 889 ps
    old = by_key[("release_unpatched", "0.889")]["outcomes"]
    new = by_key[("release_patched", "0.889")]["outcomes"]
    if not old or not new or any(n < o for n, o in zip(new[:3], old[:3])):
        failures.append(f"at 889 ps the patched sweep has fewer trials in an outcome than the 1.3 sweep: {new} against {old}")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"clear sweep: {'FAIL' if failures else 'pass'}, {len(plan)} runs")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
