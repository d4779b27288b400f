#!/usr/bin/env python3
# ==============================================================================
#  check_abstract.py -- abstract's obstructions against the monitor keep-out
# ==============================================================================
"""Fails when an obstruction on M1 to M7 of the block abstract reaches into
the monitor keep-out. Exits 1 on any such obstruction and 2 on anything it
cannot read."""

import argparse
import re
import sys
from pathlib import Path

# ------------------------------------------------------------------------------
#  Keep-out
# ------------------------------------------------------------------------------

KEEPOUT_SIZE = 25.0
KEEPOUT_X = 0.55
KEEPOUT_Y = 0.45
KEEPOUT_LAYERS = [f"M{n}" for n in range(1, 8)]
# Edges that meet the box are allowed, to within floating-point error
TOUCH = 1e-6

NUMBER = r"(-?[0-9.]+(?:[eE][-+]?[0-9]+)?)"
RECT = re.compile(rf"RECT\s+(?:MASK\s+[0-9]+\s+)?{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s*;$")


class Unreadable(Exception):
    pass


# ------------------------------------------------------------------------------
#  LEF
# ------------------------------------------------------------------------------

def read_abstract(path):
    """The macro's size, origin and obstructions as (layer, rect, line)."""
    macros = []
    size = None
    origin = (0.0, 0.0)
    obstructions = []
    section = None
    layer = None
    for count, text in enumerate(Path(path).read_text().splitlines(), 1):
        words = text.split()
        if not words or words[0].startswith("#"):
            continue

        if section == "OBS":
            if words == ["END"]:
                section = "done"
            elif len(words) == 3 and words[0] == "LAYER" and words[2] == ";":
                layer = words[1]
            elif words[0] == "RECT":
                match = RECT.match(" ".join(words))
                if not match or layer is None:
                    raise Unreadable(f"line {count}: '{text.strip()}'")
                x1, y1, x2, y2 = (float(v) for v in match.groups())
                rect = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
                obstructions.append((layer, rect, count))
            else:
                raise Unreadable(f"line {count}: '{text.strip()}' in OBS")
            continue

        if words[0] == "MACRO" and len(words) == 2:
            macros.append(words[1])
        elif words[0] == "SIZE" and macros:
            match = re.match(rf"SIZE\s+{NUMBER}\s+BY\s+{NUMBER}\s*;$", " ".join(words))
            if not match:
                raise Unreadable(f"line {count}: '{text.strip()}'")
            size = tuple(float(v) for v in match.groups())
        elif words[0] == "ORIGIN" and macros:
            match = re.match(rf"ORIGIN\s+{NUMBER}\s+{NUMBER}\s*;$", " ".join(words))
            if not match:
                raise Unreadable(f"line {count}: '{text.strip()}'")
            origin = tuple(float(v) for v in match.groups())
        elif words == ["OBS"] and macros:
            if section == "done":
                raise Unreadable(f"line {count}: a second OBS section")
            section = "OBS"

    if len(macros) != 1:
        raise Unreadable(f"{len(macros)} macros, expected one")
    if size is None:
        raise Unreadable("no SIZE")
    if section is None:
        raise Unreadable("no OBS section")
    if section == "OBS":
        raise Unreadable("OBS section without END")
    return macros[0], size, origin, obstructions


# ------------------------------------------------------------------------------
#  Check
# ------------------------------------------------------------------------------

def keepout_box(size, origin):
    width, height = size
    half = KEEPOUT_SIZE / 2
    centre_x = KEEPOUT_X * width - origin[0]
    centre_y = KEEPOUT_Y * height - origin[1]
    return (centre_x - half, centre_y - half, centre_x + half, centre_y + half)


def reaches_into(rect, box):
    return (rect[0] < box[2] - TOUCH and rect[2] > box[0] + TOUCH and
            rect[1] < box[3] - TOUCH and rect[3] > box[1] + TOUCH)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="block abstract")
    args = parser.parse_args()

    try:
        name, size, origin, obstructions = read_abstract(args.lef)
    except (OSError, UnicodeDecodeError, Unreadable, ValueError) as error:
        print(f"check_abstract: cannot read {args.lef}: {error}")
        sys.exit(2)

    # Layers without obstructions
    # An abstract that leaves a routing layer bare would pass for the wrong
    # reason, so it is not judged.
    bare = [layer for layer in KEEPOUT_LAYERS if not any(o[0] == layer for o in obstructions)]
    if bare:
        print(f"check_abstract: cannot judge {args.lef}: no obstruction on {' '.join(bare)}")
        sys.exit(2)

    box = keepout_box(size, origin)
    label = f"x {box[0]:.4f} to {box[2]:.4f} um, y {box[1]:.4f} to {box[3]:.4f} um"
    misses = [(layer, rect, count) for layer, rect, count in obstructions
              if layer in KEEPOUT_LAYERS and reaches_into(rect, box)]
    for layer, rect, count in misses:
        print(f"FAIL line {count}: {layer} obstruction "
              f"{' '.join(f'{v}' for v in rect)} reaches into the keep-out")
    if misses:
        print(f"check_abstract: {name}: {len(misses)} obstruction{'s' * (len(misses) != 1)} "
              f"on M1 to M7 in the keep-out, {label}")
        sys.exit(1)
    print(f"check_abstract: {name}: M1 to M7 free in the keep-out, {label}")


# Python ends a crash with status 1, which would read as a finding.
if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        print(f"check_abstract: stopped: {error!r}")
        sys.exit(2)
