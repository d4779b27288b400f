#!/usr/bin/env python3
# ==============================================================================
#  abstract_keepout.py -- monitor keep-out cut from the abstract's obstructions
# ==============================================================================
"""Writes a copy of the block abstract in which no obstruction on M1 to M7
covers the monitor keep-out. Exits 2 on anything it cannot read."""

import argparse
import math
import re
import sys
from pathlib import Path

# ------------------------------------------------------------------------------
#  Keep-out
# ------------------------------------------------------------------------------

KEEPOUT_SIZE = 25.0
KEEPOUT_X = 0.55
KEEPOUT_Y = 0.45
KEEPOUT_LAYERS = {f"M{n}" for n in range(1, 8)}


class Unreadable(Exception):
    pass


def snap(value, units, rounding):
    steps = value * units
    if abs(steps - round(steps)) < 1e-6:
        return round(steps) / units
    return rounding(steps) / units


def keepout_box(size, origin, units):
    """The box in the LEF's coordinates, widened to the database grid."""
    width, height = size
    half = KEEPOUT_SIZE / 2
    centre_x = KEEPOUT_X * width - origin[0]
    centre_y = KEEPOUT_Y * height - origin[1]
    return (snap(centre_x - half, units, math.floor), snap(centre_y - half, units, math.floor),
            snap(centre_x + half, units, math.ceil), snap(centre_y + half, units, math.ceil))


# ------------------------------------------------------------------------------
#  Obstructions
# ------------------------------------------------------------------------------

def cut(rect, box):
    """The parts of rect outside box: south, north, west and east of it."""
    x1, y1, x2, y2 = rect
    bx1, by1, bx2, by2 = box
    if x2 <= bx1 or x1 >= bx2 or y2 <= by1 or y1 >= by2:
        return [rect]
    low, high = max(y1, by1), min(y2, by2)
    pieces = [(x1, y1, x2, by1), (x1, by2, x2, y2), (x1, low, bx1, high), (bx2, low, x2, high)]
    return [p for p in pieces if p[2] > p[0] and p[3] > p[1]]


def number(value):
    text = f"{value:.6f}".rstrip("0").rstrip(".")
    return "0" if text == "-0" else text


def rewrite(lines):
    units = None
    size = None
    origin = (0.0, 0.0)
    macros = 0
    for line in lines:
        words = line.split()
        if words[:2] == ["DATABASE", "MICRONS"]:
            units = int(words[2])
        elif words[:1] == ["MACRO"]:
            macros += 1
        elif macros and words[:1] == ["SIZE"] and len(words) >= 4 and words[2] == "BY":
            size = (float(words[1]), float(words[3]))
        elif macros and words[:1] == ["ORIGIN"] and len(words) >= 3:
            origin = (float(words[1]), float(words[2]))
    if macros != 1:
        raise Unreadable(f"{macros} macros, expected one")
    if units is None or size is None:
        raise Unreadable("no DATABASE MICRONS or no SIZE")
    box = keepout_box(size, origin, units)

    out = []
    obstructions = False
    layer = None
    changed = 0
    for count, line in enumerate(lines, 1):
        words = line.split()
        if words[:1] == ["OBS"]:
            obstructions = True
        elif obstructions and words[:1] == ["END"]:
            obstructions = False
        elif obstructions and words[:1] == ["LAYER"]:
            layer = words[1]
        elif obstructions and layer in KEEPOUT_LAYERS and words and not words[0].startswith("#"):
            match = re.match(r"(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$", line)
            if not match:
                raise Unreadable(f"line {count}: cannot cut '{line.strip()}' on {layer}")
            x1, y1, x2, y2 = (float(v) for v in match.groups()[1:])
            rect = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
            pieces = cut(rect, box)
            if pieces != [rect]:
                changed += 1
                for piece in pieces:
                    out.append(match.group(1) + " ".join(number(v) for v in piece) + " ;\n")
                continue
        out.append(line)
    return out, box, changed


# ------------------------------------------------------------------------------
#  Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="abstract as write_abstract_lef gives it")
    parser.add_argument("--out", required=True, help="abstract to write")
    args = parser.parse_args()

    try:
        lines = Path(args.lef).read_text().splitlines(keepends=True)
        out, box, changed = rewrite(lines)
    except (OSError, UnicodeDecodeError, Unreadable, IndexError, ValueError) as error:
        print(f"abstract_keepout: cannot read {args.lef}: {error}")
        sys.exit(2)

    try:
        temporary = Path(args.out + ".new")
        temporary.write_text("".join(out))
        temporary.replace(args.out)
    except OSError as error:
        print(f"abstract_keepout: cannot write {args.out}: {error}")
        sys.exit(2)
    print(f"abstract_keepout: {changed} obstruction{'s' * (changed != 1)} on M1 to M7 cut around "
          f"x {number(box[0])} to {number(box[2])} um, y {number(box[1])} to {number(box[3])} um")


if __name__ == "__main__":
    main()
