#!/usr/bin/env python3
"""Holds the 1250 grade's hand-off SDC to the standard grade's.

    python3 scripts/compare_grades.py VIEWS_FOLDER

In func, the command lines may differ only where the clk period stands: the create_clock of clk
and the four set_max_delay bounds of one clk period, each 853 in are_slice.sdc and 800 in
are_slice_1250.sdc. In shift the two files must hold the same commands.
"""
import os
import re
import sys

STANDARD_PS = "853"
FAST_PS = "800"
# file pairs and the command lines that may carry the period
PAIRS = [
    ("func", "are_slice.sdc", "are_slice_1250.sdc", 5),
    ("shift", "are_slice_shift.sdc", "are_slice_1250_shift.sdc", 0),
]
PERIOD_COMMANDS = re.compile(r"^(create_clock -name clk |set_max_delay )")


def commands(path):
    with open(path) as handle:
        return [line.rstrip("\n") for line in handle if line.strip() and not line.lstrip().startswith("#")]


def main(argv):
    if len(argv) != 1:
        print(__doc__)
        return 2
    folder = argv[0]
    failures = []
    for mode, standard_name, fast_name, expected in PAIRS:
        paths = [os.path.join(folder, name) for name in (standard_name, fast_name)]
        missing = [path for path in paths if not os.path.isfile(path)]
        if missing:
            failures += [f"FAIL {mode}: {path} is missing" for path in missing]
            continue
        standard, fast = (commands(path) for path in paths)
        if len(standard) != len(fast):
            failures.append(f"FAIL {mode}: {len(standard)} command lines in {standard_name}, {len(fast)} in {fast_name}")
            continue
        moved = 0
        for number, (old, new) in enumerate(zip(standard, fast), 1):
            if old == new:
                continue
            graded = re.sub(rf"(?<![\w.]){STANDARD_PS}(?![\w.])", FAST_PS, old)
            if PERIOD_COMMANDS.match(old) and graded == new and graded != old:
                moved += 1
                print(f"compare grades: {mode} command {number}: {old} -> {FAST_PS}")
            else:
                failures.append(f"FAIL {mode} command {number}: {old!r} in {standard_name}, {new!r} in {fast_name}")
        if moved != expected:
            failures.append(f"FAIL {mode}: {moved} lines carry the period, {expected} expected")
    for line in failures:
        print(line)
    if failures:
        print(f"compare grades: FAIL, {len(failures)} faults")
        return 1
    print("compare grades: PASS, the 1250 SDC differs from the standard one only in the clk period and its one-period bounds")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
