#!/usr/bin/env python3
# ============================================================================
# frozen_except.py   Frozen exceptions from the ECO's change record
# ============================================================================

import argparse
import collections
import re
import sys

REASONS = {
    "removed": "gates of the replaced data cones, dead once the copies drive their flops",
    "moved":   "unchanged cells that a repair sized up, moved to legal sites",
}


def pattern(name):
    return re.sub(r"\\?[\[\]]", "*", name).replace("**", "*")


def main():
    parser = argparse.ArgumentParser(description="Print the [frozen] except list of the ECO level")
    parser.add_argument("record")
    arguments = parser.parse_args()

    groups = collections.OrderedDict((key, []) for key in REASONS)
    with open(arguments.record) as stream:
        rows = [line.split(",")[:3] for line in stream
                if not line.startswith("#") and not line.startswith("change,")]
    # A new cell that a later repair moved is not in the start database.
    added = {name for change, name, _ in rows if change == "added"}
    for change, name, master in rows:
        if name in added:
            continue
        # The frozen check judges the place of start cells alone, and a
        # pattern that matches no change fails it. New cells, fill and
        # threshold-voltage swaps matched nothing in run R10, so they
        # are left out.
        if change in ("reconnected", "added", "resized"):
            continue
        if master.startswith(("FILLER", "DECAP")):
            continue
        if change not in REASONS:
            sys.exit(f"unknown change {change} in {arguments.record}")
        groups[change].append(pattern(name))

    print("except = [")
    for key, names in groups.items():
        names = sorted(set(names))
        if not names:
            continue
        print(f"    # {REASONS[key]} ({len(names)})")
        for start in range(0, len(names), 4):
            print("    " + " ".join(f'"{name}",' for name in names[start:start + 4]))
    print("]")


if __name__ == "__main__":
    main()
