#!/usr/bin/env python3
# ============================================================================
# handoff.py                  Hand-off views and their manifest
# ============================================================================
# usage: handoff.py collect --out DIR --flow DIR --signoff DIR --ir DIR
#        handoff.py manifest --out DIR --signoff DIR [--steps FILE]

import argparse
import datetime
import glob
import hashlib
import json
import os
import shutil
import subprocess
import sys

TOP = "frydek_stm"
SLICE = "stm_slice"
CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
MODES = ("func", "shift")


def stop(text):
    print(f"handoff: {text}", file=sys.stderr)
    sys.exit(1)


# ---------------------------------------------------------------- views
# (hand-off name, source, level whose sign-off run must not predate it)
def layout_views(flow, signoff):
    views = [
        (f"{TOP}.gds", f"{flow}/{TOP}/final/{TOP}.gds", TOP),
        (f"{TOP}.lef", f"{flow}/{TOP}/final/{TOP}.lef", TOP),
    ]
    for corner in CORNERS:
        views.append((f"{TOP}_{corner}.lib", f"{flow}/{TOP}/final/{TOP}_{corner}.lib", TOP))
    # The netlists and parasitics are sign-off's own, written from the final
    # DEF of each level, so that every SPEF names the nets of its netlist.
    for level in (TOP, SLICE):
        views.append((f"{level}.v", f"{signoff}/{level}/layout/final.v", level))
        views.append((f"{level}.pg.v", f"{signoff}/{level}/layout/final.pg.v", level))
        for corner, name in CORNERS.items():
            views.append((f"{level}_{corner}.spef", f"{signoff}/{level}/parasitics/{name}.spef", level))
    return views


IR_FILES = ["combined_ir_vdd.png", "combined_ir_vss.png", "combined_ir_tiles.csv",
            "combined_ir_drops.csv", "combined_ir_arrays.csv", "combined_ir.rpt"]


def ir_views(ir_dir):
    views = []
    for name in IR_FILES:
        path = os.path.join(ir_dir, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            stop(f"{ir_dir}: no {name}")
        views.append((f"{TOP}_{name.replace('combined_', '')}", path, None))
    return views


def expected_names():
    names = [name for name, _, _ in layout_views("", "")]
    names += [f"{TOP}_{name.replace('combined_', '')}" for name in IR_FILES]
    names += [f"{TOP}_{mode}.sdc" for mode in MODES]
    names += [f"{TOP}_pins.csv", "verdicts.txt"]
    return sorted(names)


# ---------------------------------------------------------------- sign-off runs
def report(signoff, level):
    path = os.path.join(signoff, level, "report.json")
    try:
        with open(path) as stream:
            data = json.load(stream)
    except (OSError, ValueError) as error:
        stop(f"no readable sign-off report of {level}: {error}")
    if data.get("name") != level or "verdict" not in data:
        stop(f"{path} is not a whole run of {level}")
    if data.get("not_run"):
        stop(f"{path}: checks not run: {data['not_run']}")
    return path, data


def collect(arguments):
    reports = {level: report(arguments.signoff, level) for level in (TOP, SLICE)}
    views = layout_views(arguments.flow, arguments.signoff) + ir_views(arguments.ir)

    # A view written after its level's sign-off run was not judged by it
    missing = []
    for name, source, level in views:
        if not os.path.isfile(source) or os.path.getsize(source) == 0:
            missing.append(source)
        elif level and os.path.getmtime(source) > os.path.getmtime(reports[level][0]):
            stop(f"{source} is newer than the sign-off report of {level}")
    if missing:
        stop("missing views:\n  " + "\n  ".join(missing))

    if os.path.isdir(arguments.out):
        shutil.rmtree(arguments.out)
    os.makedirs(arguments.out)
    for name, source, _ in views:
        shutil.copyfile(source, os.path.join(arguments.out, name))
        print(f"handoff: {name:28s} from {source}")


# ---------------------------------------------------------------- manifest
def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    result = subprocess.run(["git", *words], capture_output=True, text=True)
    if result.returncode != 0:
        stop(f"git {' '.join(words)} failed: {result.stderr.strip()}")
    return result.stdout.strip()


def manifest(arguments):
    if not os.path.isdir(arguments.out):
        stop(f"{arguments.out} is no folder of collected views")
    if arguments.steps:
        shutil.copyfile(arguments.steps, os.path.join(arguments.out, "verdicts.txt"))
    elif not os.path.isfile(os.path.join(arguments.out, "verdicts.txt")):
        with open(os.path.join(arguments.out, "verdicts.txt"), "w") as stream:
            stream.write("views collected alone: no release steps were run\n")

    present = sorted(name for name in os.listdir(arguments.out) if name != "MANIFEST")
    wanted = expected_names()
    if present != wanted:
        extra = sorted(set(present) - set(wanted))
        absent = sorted(set(wanted) - set(present))
        stop(f"{arguments.out}: missing {absent}, not expected {extra}")

    commit = git("rev-parse", "HEAD")
    changed = git("status", "--porcelain", "--untracked-files=no")
    lines = [f"# frydek-stm hand-off views, written {datetime.datetime.now().isoformat(timespec='seconds')}",
             f"# commit {commit}" + (" with uncommitted changes" if changed else "")]
    for level in (SLICE, TOP):
        path, data = report(arguments.signoff, level)
        lines.append(f"# sign-off {level}: SIGNOFF {data['verdict']} ({path})")
    for name in present:
        lines.append(f"{sha256(os.path.join(arguments.out, name))}  {name}")
    with open(os.path.join(arguments.out, "MANIFEST"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser(description="Hand-off views and their manifest")
    parser.add_argument("action", choices=("collect", "manifest"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--flow")
    parser.add_argument("--ir")
    parser.add_argument("--steps")
    arguments = parser.parse_args()
    if arguments.action == "collect":
        if not arguments.flow or not arguments.ir:
            stop("collect needs --flow and --ir")
        collect(arguments)
    else:
        manifest(arguments)


if __name__ == "__main__":
    main()
