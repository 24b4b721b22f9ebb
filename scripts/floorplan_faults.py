#!/usr/bin/env python3
# ============================================================================
# floorplan_faults.py         Floorplan check against faulty placed DEFs
# ============================================================================
"""Each case copies the level's placed DEF with one fault and expects
check_floorplan to fail with the case's message."""

import os
import re
import subprocess
import sys


def stretch_die(text):
    match = re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", text)
    width, height = int(match.group(1)), int(match.group(2))
    return text.replace(match.group(0), f"DIEAREA ( 0 0 ) ( {width} {height + 20000} )", 1)


def move_component(name, dx):
    def fault(text):
        pattern = re.compile(r"(- " + re.escape(name) + r" \S+ \+ (?:FIXED|PLACED|FIRM) \( )(-?\d+)( -?\d+ \))")
        match = pattern.search(text)
        return text[:match.start()] + match.group(1) + str(int(match.group(2)) + dx) + match.group(3) \
            + text[match.end():]
    return fault


def swap_pins(first, second):
    def fault(text):
        places = {}
        for name in (first, second):
            pattern = re.compile(r"(- " + re.escape(name) + r" \+ NET .*?\+ (?:PLACED|FIXED) \( )(-?\d+ -?\d+)( \))",
                                 re.S)
            match = pattern.search(text)
            places[name] = match.group(2)
        for name, other in ((first, second), (second, first)):
            pattern = re.compile(r"(- " + re.escape(name) + r" \+ NET .*?\+ (?:PLACED|FIXED) \( )(-?\d+ -?\d+)( \))",
                                 re.S)
            text = pattern.sub(lambda match: match.group(1) + places[other] + match.group(3), text, count=1)
        return text
    return fault


CASES = {
    "frydek_stm": [
        ("die_stretched", stretch_die, "not 2:1 within a site"),
        ("slice_far", move_component("u_slice3", 30000), "channel of"),
        ("slice_off_pitch", move_component("u_slice1", 9840), "other TopMetal1 straps"),
    ],
    "stm_slice": [
        ("pins_swapped", swap_pins("fill_left_data[0]", "res_valid"), "lies west of"),
        ("buffer_moved", move_component("u_buffer.u_buf1.u_macro", 4800), "u_buf1 lies at"),
    ],
}


def main():
    level, placed, out_dir = sys.argv[1:4]
    os.makedirs(out_dir, exist_ok=True)
    with open(placed) as handle:
        good = handle.read()
    passed = failed = 0
    for name, fault, message in CASES[level]:
        bad = os.path.join(out_dir, f"{name}.def")
        text = fault(good)
        if text == good:
            print(f"FAIL {name}: the fault changed nothing")
            failed += 1
            continue
        with open(bad, "w") as handle:
            handle.write(text)
        env = dict(os.environ, CHECK_DEF=bad)
        result = subprocess.run(["openroad", "-no_splash", "-exit", "scripts/check_floorplan.tcl"],
                                env=env, capture_output=True, text=True)
        output = result.stdout + result.stderr
        with open(os.path.join(out_dir, f"{name}.log"), "w") as handle:
            handle.write(output)
        if result.returncode != 0 and any(line.startswith("FAIL:") and message in line
                                          for line in output.splitlines()):
            print(f"PASS {name}: rejected ({message})")
            passed += 1
        else:
            print(f"FAIL {name}: exit {result.returncode}, no failure naming '{message}'")
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
