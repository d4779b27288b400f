#!/usr/bin/env python3
# ============================================================================
# frozen_except.py   Frozen exceptions from the ECO's change record
# ============================================================================

import argparse
import collections
import re
import sys

REASONS = {
    "added":   "new cells of the late change, which the closed database lacks",
    "fill":    "fill taken out beside the new cells and placed again in the gaps left",
    "removed": "gates of the replaced data cones, dead once the copies drive their flops",
    "moved":   "cells that legalization moved",
    "resized": "threshold-voltage swaps of the repair after the ECO's route",
}


def pattern(name):
    return re.sub(r"\\?[\[\]]", "*", name).replace("**", "*")


def main():
    parser = argparse.ArgumentParser(description="Print the [frozen] except list of the ECO level")
    parser.add_argument("record")
    arguments = parser.parse_args()

    groups = collections.OrderedDict((key, []) for key in REASONS)
    with open(arguments.record) as stream:
        for line in stream:
            if line.startswith("#") or line.startswith("change,"):
                continue
            change, name, master = line.split(",")[:3]
            if change == "reconnected":
                continue
            if change not in REASONS:
                sys.exit(f"unknown change {change} in {arguments.record}")
            if master.startswith(("FILLER", "DECAP")):
                groups["fill"].append(name.split("_")[0] + "_*" if change == "removed" else "ECO_FILL_*")
            elif change == "added":
                stem = re.sub(r"(\\?\[\d+\\?\]|_\d+)?(\$\w+)?$", "", name)
                groups["added"].append(stem + "*")
            else:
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
