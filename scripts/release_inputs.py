#!/usr/bin/env python3
"""Inputs of releases 1.0 to 1.3 against release 1.3's commit: release_inputs.py --write | --check"""

import argparse
import fnmatch
import hashlib
import os
import shutil
import subprocess
import sys
import time

RELEASE = "b9f47f8"
LIST = "releases/inputs_1.x.sha256"

# Folders that the flow reads whole, by wildcard, so that a new file in them is a change too
FOLDERS = ["rtl/", "tb/", "tests/", "model/", "eco/tile_count/", "eco/count_clear/", "flow/", "tools/"]
# The grade's own files, release 1.4's fixes, which no build of releases 1.0 to 1.3 reads, and the
# tools' notes, which no build reads
OUTSIDE = ["flow/grade/", "flow/fix/", "flow/fix.mk", "tools/README.rst"]

# Files named one by one
FILES = {
    "constraints": ["constraints/dba_tile.sdc", "constraints/dba_top.sdc"],
    "signoff": ["signoff/dba_tile.toml", "signoff/dba_top.toml", "signoff/dba_top_eco.toml",
                "signoff/dba_top_recovered.toml", "signoff/dba_top_metal.toml",
                "signoff/dba_tile.limits.toml", "signoff/dba_top.limits.toml", "signoff/pending"],
    "designs": ["designs/dba_tile.json", "designs/dba_top.json", "designs/dba_top_eco.json",
                "designs/dba_top_metal.json"],
    "Makefile": ["Makefile"],
}
# Every script of the release serves release 1.x, and scripts added since are the grade's.
RELEASED_FOLDERS = {"scripts": "scripts/"}

# Changed since the release to serve the grade as well. The flow's are judged by rebuilding
# release 1.0 and comparing its layout with run r32's. The own checks' and the hand-off's
# would need release 1.x's sign-off runs, so they are only listed here.
SHARED_FLOW = ["flow/open.tcl", "flow/tile/floorplan.tcl", "flow/top/floorplan.tcl", "flow/cts.tcl", "flow/platform.mk",
               "Makefile", "tools/tools.mk"]
SHARED_CHECKS = ["scripts/checks.mk", "scripts/check_flat.tcl", "scripts/loop_slack.tcl", "scripts/reset_known_tb.sv",
                 "scripts/write_manifest.py"]

# Lists of open items, read by every sign-off run. A row may be added for the grade, never for a
# configuration of release 1.x.
PENDING = ["signoff/pending", "tb/pending"]
RELEASE_NAMES = ["dba_tile", "dba_top", "dba_top_eco", "dba_top_recovered", "dba_top_metal"]

REBUILD = "build/release-inputs/flow"
REBUILT = [
    ("tile final.gds", "tile/final.gds", "4e5c845c20c2bf35746a70d2598cdb49"),
    ("top final.gds", "top/final.gds", "4e2cbba3450515e91c640906b4333f1e"),
    ("top final.def", "top/final.def", "5ae8bf94738b984fa554aa5419c414da"),
]

# The rebuild is release 1.0's own make gds, so none of the caller's make settings or grade
# settings may reach it.
CLEARED = ["MAKEFLAGS", "MFLAGS", "MAKEOVERRIDES", "MAKELEVEL", "GRADE_SETTINGS", "GRADE_PINS"]


def git(*args):
    return subprocess.run(["git", *args], check=True, capture_output=True).stdout


def group_of(path):
    for folder in FOLDERS:
        if path.startswith(folder):
            if any(path.startswith(outside) for outside in OUTSIDE):
                return None
            return folder
    for name, files in FILES.items():
        if path in files:
            return name
    for name, folder in RELEASED_FOLDERS.items():
        if path.startswith(folder):
            return name
    return None


def groups():
    return FOLDERS + list(FILES) + list(RELEASED_FOLDERS)


def write(list_path):
    paths = [path for path in git("ls-tree", "-r", "--name-only", RELEASE).decode().splitlines() if group_of(path)]
    lines = []
    for path in sorted(paths):
        digest = hashlib.sha256(git("cat-file", "blob", f"{RELEASE}:{path}")).hexdigest()
        lines.append(f"{digest}  {path}\n")
    os.makedirs(os.path.dirname(list_path), exist_ok=True)
    with open(list_path, "w") as file:
        file.writelines(lines)
    print(f"{os.path.relpath(list_path)}: {len(lines)} files of {RELEASE}")


def read_list(list_path):
    listed = {}
    with open(list_path) as file:
        for number, line in enumerate(file, 1):
            digest, separator, path = line.rstrip("\n").partition("  ")
            if not separator or len(digest) != 64 or not path:
                raise ValueError(f"{list_path}:{number} is not a sha256 line")
            listed[path] = digest
    return listed


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def pending_rows(text):
    return {row.strip() for row in text.splitlines() if row.strip() and not row.lstrip().startswith("#")}


def of_release(row):
    name = row.split()[0].split(":")[0].removeprefix("early/")
    return any(fnmatch.fnmatchcase(release, name) or name.startswith(release + "-") for release in RELEASE_NAMES)


def line(label, text, verdict):
    print(f"{label:<34} {text:<64} {verdict}")


def rebuild():
    shutil.rmtree(REBUILD, ignore_errors=True)
    os.makedirs(REBUILD)
    environment = {name: value for name, value in os.environ.items() if name not in CLEARED}
    log = os.path.join(REBUILD, "make.log")
    start = time.time()
    with open(log, "w") as output:
        status = subprocess.run(["make", f"B={REBUILD}", "gds"], stdout=output, stderr=subprocess.STDOUT,
                                env=environment).returncode
    seconds = time.time() - start
    if status:
        with open(log) as output:
            sys.stdout.writelines(output.readlines()[-20:])
    return status, seconds, log


def check(list_path):
    failures = 0
    try:
        listed = read_list(list_path)
    except (OSError, ValueError) as problem:
        print(f"FAIL {problem}")
        print("release inputs: FAIL")
        return 1
    unplaced = sorted(path for path in listed if not group_of(path))
    if unplaced:
        print(f"FAIL {list_path} lists files of no group: {', '.join(unplaced[:5])}")
        failures += 1

    present = set(git("ls-files", "--cached", "--others", "--exclude-standard").decode().splitlines())
    present = {path for path in present if os.path.isfile(path)}
    shared = set(SHARED_FLOW + SHARED_CHECKS)
    apart = shared | set(PENDING)

    for group in groups():
        expected = {path for path in listed if group_of(path) == group}
        missing = sorted(path for path in expected - set(PENDING) if path not in present)
        extra = []
        if group in FOLDERS:
            extra = sorted(path for path in present if group_of(path) == group and path not in listed and path not in apart)
        changed = sorted(path for path in expected - set(missing) - apart if file_digest(path) != listed[path])
        judged = len(expected - apart)
        problems = [f"{path} missing" for path in missing] + [f"{path} added" for path in extra] + \
            [f"{path} changed" for path in changed]
        if not expected:
            problems.append(f"no file of {group} is listed")
        kept = len(expected & shared)
        text = f"{judged} files by checksum" + (f", {kept} shared with the grade" if kept else "")
        if expected & set(PENDING):
            text += ", open items by row"
        if problems:
            failures += 1
            line(group, f"{text}, {len(problems)} differ", "FAIL")
            for problem in problems[:20]:
                print(f"    {problem}")
        else:
            line(group, text, "pass")

    # open items, by row
    changed = set()
    for path in PENDING:
        released = git("show", f"{RELEASE}:{path}").decode() if path in listed else ""
        current = open(path).read() if path in present else ""
        changed |= pending_rows(released) ^ pending_rows(current)
    ours = sorted(row for row in changed if of_release(row))
    text = f"{len(changed)} rows added or removed since release 1.3, {len(ours)} of release 1.x"
    if ours:
        failures += 1
        line("open items", text, "FAIL")
        for row in ours[:20]:
            print(f"    {row[:100]}")
    else:
        line("open items", text, "pass")

    # shared with the grade: the flow, by a rebuild of release 1.0
    for path in SHARED_FLOW + SHARED_CHECKS:
        if path not in listed:
            print(f"FAIL {path} is shared with the grade but not listed")
            failures += 1
    changed = [path for path in SHARED_FLOW if path in present and path in listed and file_digest(path) != listed[path]]
    line("shared with the grade, flow", f"{len(SHARED_FLOW)} files, {len(changed)} changed since release 1.3", "")
    for path in changed:
        print(f"    {path} changed")
    status, seconds, log = rebuild()
    if status:
        failures += 1
        line("  release 1.0 rebuilt", f"make B={REBUILD} gds failed, log {log}", "FAIL")
    else:
        line("  release 1.0 rebuilt", f"make B={REBUILD} gds, {seconds:.0f} s", "pass")
        for label, name, wanted in REBUILT:
            path = os.path.join(REBUILD, name)
            try:
                with open(path, "rb") as file:
                    found = hashlib.md5(file.read()).hexdigest()
            except OSError:
                found = "(none)"
            if found == wanted:
                line(f"  {label}", f"MD5 {found}, as in run r32", "pass")
            else:
                failures += 1
                line(f"  {label}", f"MD5 {found}, run r32 {wanted}", "FAIL")

    # shared with the grade: the own checks and the hand-off
    changed = [path for path in SHARED_CHECKS if path in present and path in listed and file_digest(path) != listed[path]]
    line("shared with the grade, checks", f"{len(SHARED_CHECKS)} files, {len(changed)} changed since release 1.3,"
         " not rerun here", "not judged")
    for path in changed:
        print(f"    {path} changed")

    print(f"release inputs: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--write", action="store_true", help=f"write the list from commit {RELEASE}")
    action.add_argument("--check", action="store_true", help="check the working tree against the list")
    parser.add_argument("--list", default=LIST, help=f"the list (default {LIST})")
    arguments = parser.parse_args()
    list_path = os.path.abspath(arguments.list)
    os.chdir(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
    if arguments.write:
        write(list_path)
        return 0
    return check(list_path)


if __name__ == "__main__":
    sys.exit(main())
