#!/usr/bin/env python3
# ==============================================================================
#  check_floorplan.py -- placed DEF against the floorplan targets
# ==============================================================================
"""Holds a placed DEF and the flow settings to the floorplan targets.

Exits 1 on any miss and 2 on anything it cannot read."""

import argparse
import re
import sys
from collections import Counter
from fnmatch import fnmatch
from pathlib import Path

# ------------------------------------------------------------------------------
#  Targets
# ------------------------------------------------------------------------------

UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.01
# Each scan twin SDFHxN is five sites wider than the DFFHQNxN it replaces.
SCAN_FLOP_EXTRA_UM2 = 5 * 0.054 * 0.27
ASPECT = 2.0
KEEPOUT_SIZE = 25.0
KEEPOUT_X = 0.55
KEEPOUT_Y = 0.45
KEEPOUT_LAYERS = [f"M{n}" for n in range(1, 8)]
CHANNEL_MIN = 18.0
MOUTH_CLEARANCE = 4.0
SIGNAL_LAYERS = [f"M{n}" for n in range(1, 8)]
RAIL_LAYERS = ["M1", "M2"]
STRAP_LAYERS = ["M8", "M9"]
# pdngen widens the landing pads of its via stacks with short DRCFILL shapes
PAD_LENGTH = 2.0

WAY_MASTER = "fakeram_256x64"
PLRU_MASTER = "fakeregfile_64x64"
WAYS = 16
ORIENTATIONS = {"N", "FN", "S", "FS"}

PIN_SIDES = {
    "west": ["req_*", "resp_*"],
    "north": ["binv_*", "bcmp_*"],
    "south": ["clk", "axi_clk", "rst_n", "axi_rst_n", "s_axi_*", "scan_*"],
}

# Late change region and spare cells
REGION_FREE = 0.30
REGION_OWNERS = ("u_err_iso.", "u_csr.")
REGION_OWNERS_INSIDE = 0.5
SPARE_NAME = re.compile(r"spare_(region|channel)\d+_\d+")

# Length tolerances (um): placement grid, and the M4 track snap of the rows
GRID = 0.005
FLUSH = 0.05
# The keep-out's obstructions may reach out to the next M3 track
TRACK_SNAP = 0.036
ROW_HEIGHT = 0.27


class Unreadable(Exception):
    pass


# ------------------------------------------------------------------------------
#  Readers
# ------------------------------------------------------------------------------

def section(text, name):
    match = re.search(rf"^{name}\b.*?;(.*?)^END {name}\b", text, re.M | re.S)
    return match[1] if match else ""


def statements(body):
    return [s.strip() for s in body.split(";") if s.strip().startswith("-")]


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise Unreadable(f"{path}: no UNITS or DIEAREA")
    scale = float(units[1])
    um = lambda v: int(v) / scale  # noqa: E731

    design = {"die": tuple(um(v) for v in die.groups()), "rows": [], "components": [],
              "pins": [], "blockages": [], "special": [], "wires": []}

    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)",
                             text, re.M):
        x, y, count, step = um(match[2]), um(match[3]), int(match[4]), um(match[6])
        design["rows"].append((x, y, x + count * step))
    if not design["rows"]:
        raise Unreadable(f"{path}: no ROW")

    for item in statements(section(text, "COMPONENTS")):
        head = item.split()
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item)
        design["components"].append({
            "name": head[1], "master": head[2],
            "at": (um(place[1]), um(place[2])) if place else None,
            "orient": place[3] if place else None})

    for item in statements(section(text, "PINS")):
        name = item.split()[1]
        use = re.search(r"\+ USE (\S+)", item)
        layers = re.findall(r"\+ LAYER (\S+)", item)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", item)
        design["pins"].append({
            "name": name, "use": use[1] if use else "SIGNAL", "layers": layers,
            "at": (um(place[1]), um(place[2])) if place else None})

    for item in statements(section(text, "BLOCKAGES")):
        rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
        if not rect:
            raise Unreadable(f"{path}: blockage without RECT: {item[:60]}")
        layer = re.search(r"- LAYER (\S+)", item)
        if "+ PARTIAL" in item:
            continue
        kind = layer[1] if layer else ("PLACEMENT" if "PLACEMENT" in item else "OTHER")
        design["blockages"].append((kind, tuple(um(v) for v in rect.groups())))

    for item in statements(section(text, "SPECIALNETS")):
        net = item.split()[1]
        for part in re.split(r"\+ ROUTED|\+ FIXED|\bNEW\b", item)[1:]:
            fields = re.match(r"\s*(\S+) (\d+)(?: \+ SHAPE (\S+))?\s*(.*)", part, re.S)
            if not fields:
                continue
            layer, width, shape, rest = fields[1], um(fields[2]), fields[3], fields[4]
            points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", rest)
            via = re.search(r"\)\s*(\S+)\s*$", rest.strip())
            if len(points) < 2 or width == 0:
                continue
            coords = []
            for x, y in points:
                coords.append((um(x) if x != "*" else coords[-1][0],
                               um(y) if y != "*" else coords[-1][1]))
            design["special"].append({"net": net, "layer": layer, "width": width,
                                      "shape": shape, "from": coords[0], "to": coords[-1],
                                      "via": bool(via and not via[1].startswith("("))})

    for item in statements(section(text, "NETS")):
        for layer in re.findall(r"(?:\+ ROUTED|\bNEW\b)\s+(\S+)", item):
            design["wires"].append((item.split()[1], layer))
    return design


def read_pin_sides(lef_files):
    """Macro -> the edge of its unrotated outline that holds its signal pins."""
    sides = {}
    for path in lef_files:
        text = Path(path).read_text()
        for macro, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            width = float(re.search(r"SIZE ([\d.]+) BY", body)[1])
            found = set()
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.M | re.S):
                if re.search(r"USE (POWER|GROUND)", pin_body):
                    continue
                for rect in re.findall(r"RECT ([\d.]+) [\d.]+ ([\d.]+) [\d.]+", pin_body):
                    x1, x2 = float(rect[0]), float(rect[1])
                    found.add("west" if x2 < width / 2 else "east")
            if len(found) != 1:
                raise Unreadable(f"{path}: {macro} has signal pins on {sorted(found)}")
            sides[macro] = found.pop()
    for master in (WAY_MASTER, PLRU_MASTER):
        if master not in sides:
            raise Unreadable(f"no LEF for {master}")
    return sides


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        for name, w, h in re.findall(r"^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)",
                                     Path(path).read_text(), re.M | re.S):
            sizes[name] = (float(w), float(h))
    return sizes


def read_cell_area(stat_file, macros):
    area = 0.0
    for line in Path(stat_file).read_text().splitlines():
        match = re.match(r"^\s+(\d+)\s+([\d.]+(?:[eE][+-]?\d+)?)\s+(\S+)$", line)
        if match and match[3] != "cells" and match[3] not in macros:
            area += float(match[2])
            if re.match(r"DFFHQNx\d_ASAP7_75t_", match[3]):
                area += int(match[1]) * SCAN_FLOP_EXTRA_UM2
    if area == 0:
        raise Unreadable(f"{stat_file}: no cell areas")
    return area


def read_config(paths):
    settings = {}
    for path in paths:
        text = re.sub(r"\\\n", " ", Path(path).read_text())
        for match in re.finditer(r"^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", text, re.M):
            settings[match[1]] = " ".join(match[2].split())
    path = paths[-1]
    for key in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "IO_PLACER_H", "IO_PLACER_V",
                "ECO_REGION", "SPARE_KIT", "SPARE_REGION_KITS"):
        if key not in settings:
            raise Unreadable(f"{path}: no {key}")
    region = settings["ECO_REGION"].split()
    kit = settings["SPARE_KIT"].split()
    if len(region) != 4 or len(kit) % 2 or not kit:
        raise Unreadable(f"{path}: ECO_REGION or SPARE_KIT is malformed")
    settings["ECO_REGION"] = tuple(float(v) for v in region)
    settings["SPARE_KIT"] = {master: int(count) for master, count in zip(kit[::2], kit[1::2])}
    return settings


# ------------------------------------------------------------------------------
#  Geometry
# ------------------------------------------------------------------------------

def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def same_rect(a, b):
    return all(abs(p - q) <= GRID for p, q in zip(a, b))


def covers_within(a, b, margin):
    """a holds b and reaches at most margin beyond it on every side."""
    outward = (b[0] - a[0], b[1] - a[1], a[2] - b[2], a[3] - b[3])
    return all(-GRID <= d <= margin + GRID for d in outward)


def pin_side(master_side, orient):
    """Edge that holds the pins once the macro is placed."""
    flipped = orient in ("FN", "S")
    if master_side == "west":
        return "east" if flipped else "west"
    return "west" if flipped else "east"


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def inside(point, box):
    return box[0] - GRID <= point[0] <= box[2] + GRID and box[1] - GRID <= point[1] <= box[3] + GRID


def free_share(design, cell_sizes, box):
    """Share of the row area in a box that no standard cell covers."""
    sites = sum(overlap((x1, y, x2, y + ROW_HEIGHT), box) for x1, y, x2 in design["rows"])
    used = 0.0
    for component in design["components"]:
        if component["at"] is None or component["master"] not in cell_sizes:
            continue
        x, y = component["at"]
        w, h = cell_sizes[component["master"]]
        used += overlap((x, y, x + w, y + h), box)
    return (1 - used / sites if sites else 0.0), sites


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match[1]) if match else None


# ------------------------------------------------------------------------------
#  Checks
# ------------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, misses):
        if misses:
            self.failed += 1
            print(f"FAIL {name}")
            for miss in misses[:20]:
                print(f"     {miss}")
            if len(misses) > 20:
                print(f"     ... {len(misses) - 20} more")
        else:
            self.passed += 1
            print(f"PASS {name}")


def check(design, sides, sizes, cell_sizes, cell_area, settings, report):
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    rows = design["rows"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[2] for r in rows), max(r[1] for r in rows) + 0.27)
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # Outline
    misses = []
    if abs(width - ASPECT * height) > 0.01:
        misses.append(f"die {width:.3f} x {height:.3f} um is not {ASPECT:g}:1")
    report.check("outline is 2:1, wider than tall", misses)

    # Macros
    macros = [c for c in design["components"] if c["master"] in sides]
    ways = [m for m in macros if m["master"] == WAY_MASTER]
    plrus = [m for m in macros if m["master"] == PLRU_MASTER]
    misses = []
    if len(ways) != WAYS or len(plrus) != 1:
        misses.append(f"{len(ways)} ways and {len(plrus)} PLRU stores")
    boxes = {}
    for macro in macros:
        if macro["at"] is None:
            misses.append(f"{macro['name']} is not placed")
            continue
        if macro["orient"] not in ORIENTATIONS:
            misses.append(f"{macro['name']} is {macro['orient']}, rotated")
        w, h = sizes[macro["master"]]
        x, y = macro["at"]
        boxes[macro["name"]] = (x, y, x + w, y + h)
        if x < core[0] - GRID or y < core[1] - GRID or x + w > core[2] + GRID or y + h > core[3] + GRID:
            misses.append(f"{macro['name']} lies outside the core")
    report.check("macros placed, inside the core, N/FN/S/FS only", misses)

    # Utilization at the start: synthesized cells with their scan flops, and
    # macros, over the core
    macro_area = sum(sizes[m["master"]][0] * sizes[m["master"]][1] for m in macros)
    utilization = (cell_area + macro_area) / core_area
    misses = []
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        misses.append(f"{100 * utilization:.1f}% against {100 * UTILIZATION:.0f}%")
    report.check(f"starting utilization {100 * utilization:.1f}%", misses)

    # Keep-out
    cx, cy = die[0] + KEEPOUT_X * width, die[1] + KEEPOUT_Y * height
    half = KEEPOUT_SIZE / 2
    keepout = (cx - half, cy - half, cx + half, cy + half)
    misses = []
    if not any(k == "PLACEMENT" and same_rect(r, keepout) for k, r in design["blockages"]):
        misses.append(f"no placement blockage at {tuple(round(v, 3) for v in keepout)}")
    for kind in KEEPOUT_LAYERS:
        if not any(k == kind and covers_within(r, keepout, TRACK_SNAP) for k, r in design["blockages"]):
            misses.append(f"no {kind} blockage over {tuple(round(v, 3) for v in keepout)}")
    for kind, rect in design["blockages"]:
        if kind in STRAP_LAYERS and overlaps(rect, keepout):
            misses.append(f"{kind} is blocked over the keep-out")
    for component in design["components"]:
        if component["at"] and component["master"] not in sides:
            x, y = component["at"]
            if keepout[0] + GRID < x < keepout[2] - GRID and keepout[1] + GRID < y < keepout[3] - GRID:
                misses.append(f"{component['name']} is placed inside the keep-out")
    for wire in design["special"]:
        if wire["layer"] in KEEPOUT_LAYERS:
            (x1, y1), (x2, y2) = wire["from"], wire["to"]
            half_width = wire["width"] / 2
            rect = (min(x1, x2) - half_width * (y1 != y2), min(y1, y2) - half_width * (x1 != x2),
                    max(x1, x2) + half_width * (y1 != y2), max(y1, y2) + half_width * (x1 != x2))
            if overlaps(rect, keepout):
                misses.append(f"{wire['net']} {wire['layer']} wire crosses the keep-out")
    report.check("keep-out blocks placement and M1 to M7 at 55% x 45%", misses)

    # Macro rows and channels
    misses = []
    channels = []
    row_y = {}
    for way in ways:
        row_y.setdefault(round(boxes.get(way["name"], (0, 0))[1], 1), []).append(way)
    if len(row_y) != 2:
        misses.append(f"ways stand in {len(row_y)} rows, not 2")
    else:
        south, north = (row_y[y] for y in sorted(row_y))
        if abs(min(boxes[w["name"]][1] for w in south) - core[1]) > FLUSH:
            misses.append("the south row is not flush with the core edge")
        if abs(max(boxes[w["name"]][3] for w in north) - core[3]) > FLUSH:
            misses.append("the north row is not flush with the core edge")
        for label, row in (("south", south), ("north", north)):
            if len(row) != WAYS // 2:
                misses.append(f"{label} row holds {len(row)} ways")
            row = sorted(row, key=lambda w: boxes[w["name"]][0])
            facing = {w["name"]: pin_side(sides[w["master"]], w["orient"]) for w in row}
            faced = set()
            meets_under_centre = False
            for left, right in zip(row, row[1:]):
                a, b = boxes[left["name"]], boxes[right["name"]]
                gap = b[0] - a[2]
                if abs(gap) <= GRID:
                    if facing[left["name"]] == "east" or facing[right["name"]] == "west":
                        misses.append(f"{left['name']} and {right['name']} abut with pins between them")
                    if abs(a[2] - cx) <= 0.5:
                        meets_under_centre = True
                elif gap >= CHANNEL_MIN - GRID:
                    if facing[left["name"]] == "east" and facing[right["name"]] == "west":
                        faced.update((left["name"], right["name"]))
                        channels.append((label, (a[2], a[1], b[0], a[3])))
                    else:
                        misses.append(f"channel {a[2]:.3f} to {b[0]:.3f} um is not faced by both pins")
                else:
                    misses.append(f"gap of {gap:.3f} um between {left['name']} and {right['name']}")
            for way in row:
                if way["name"] not in faced:
                    misses.append(f"{way['name']} has no channel on its pin side")
            if not meets_under_centre:
                misses.append(f"no two macro backs meet under the keep-out centre in the {label} row")
    report.check(f"way rows flush, paired, channels of {CHANNEL_MIN:g} um or more", misses)

    # Channel mouths
    misses = []
    for label, (x1, y1, x2, y2) in channels:
        mouth_y = y2 if label == "south" else y1
        faces_keepout = keepout[1] >= mouth_y if label == "south" else keepout[3] <= mouth_y
        across = max(keepout[0] - x2, x1 - keepout[2])
        along = keepout[1] - mouth_y if label == "south" else mouth_y - keepout[3]
        distance = (max(across, 0) ** 2 + max(along, 0) ** 2) ** 0.5
        if faces_keepout and across < 0:
            misses.append(f"{label} channel {x1:.3f} to {x2:.3f} um opens under the keep-out")
        elif faces_keepout and across < MOUTH_CLEARANCE:
            misses.append(f"{label} channel {x1:.3f} to {x2:.3f} um opens {across:.3f} um from the keep-out")
        elif distance < MOUTH_CLEARANCE:
            misses.append(f"{label} channel {x1:.3f} to {x2:.3f} um lies {distance:.3f} um from the keep-out")
    if not channels:
        misses.append("no channels found")
    report.check(f"no channel mouth within {MOUTH_CLEARANCE:g} um of the keep-out", misses)

    # Pins
    misses = []
    signal_pins = [p for p in design["pins"] if p["use"] not in ("POWER", "GROUND")]
    if not signal_pins:
        misses.append("no signal pins")
    for pin in signal_pins:
        base = re.sub(r"\[\d+\]$", "", pin["name"])
        expected = [side for side, patterns in PIN_SIDES.items()
                    if any(fnmatch(base, p) for p in patterns)]
        if not expected:
            misses.append(f"{pin['name']} has no side in the port table")
            continue
        if pin["at"] is None:
            misses.append(f"{pin['name']} is not placed")
            continue
        x, y = pin["at"]
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        side = min(distances, key=distances.get)
        if side != expected[0]:
            misses.append(f"{pin['name']} is on the {side} edge, not the {expected[0]}")
        for layer in pin["layers"]:
            if layer not in SIGNAL_LAYERS:
                misses.append(f"{pin['name']} is on {layer}")
    report.check("pins on their edges, on M1 to M7", misses)

    # Routing layers
    misses = []
    for key in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "IO_PLACER_H", "IO_PLACER_V"):
        if settings[key] not in SIGNAL_LAYERS:
            misses.append(f"{key} = {settings[key]}")
    for net, layer in design["wires"]:
        if layer not in SIGNAL_LAYERS:
            misses.append(f"{net} is routed on {layer}")
    report.check("signal routing on M1 to M7 only", misses)

    # Supplies
    misses = []
    strap_nets = {}
    for wire in design["special"]:
        if wire["via"]:
            continue
        (x1, y1), (x2, y2) = wire["from"], wire["to"]
        length = abs(x2 - x1) + abs(y2 - y1)
        if wire["shape"] == "FOLLOWPIN":
            if wire["layer"] not in RAIL_LAYERS:
                misses.append(f"{wire['net']} rail on {wire['layer']}")
        elif wire["shape"] == "DRCFILL" and length <= PAD_LENGTH:
            continue
        elif wire["layer"] not in STRAP_LAYERS:
            misses.append(f"{wire['net']} {wire['shape']} on {wire['layer']}")
        else:
            strap_nets.setdefault(wire["net"], set()).add(wire["layer"])
    for net in ("VDD", "VSS"):
        if "M9" not in strap_nets.get(net, set()):
            misses.append(f"{net} has no M9 straps")
    for pin in design["pins"]:
        if pin["use"] in ("POWER", "GROUND") and set(pin["layers"]) - {"M9"}:
            misses.append(f"supply pin {pin['name']} on {pin['layers']}")
    if not any(p["use"] in ("POWER", "GROUND") for p in design["pins"]):
        misses.append("no supply pins")
    report.check("rails on M1 and M2, straps and supply pins on M8 and M9", misses)

    # Late change region: free sites, and the cells it serves. A level that
    # holds the change in its RTL (ECO_REGION_GROUP = 0) keeps only the
    # region's spare kits.
    region = settings["ECO_REGION"]
    if settings.get("ECO_REGION_GROUP", "1") != "0":
        misses = []
        free, sites = free_share(design, cell_sizes, region)
        if sites == 0:
            misses.append("the region holds no rows")
        elif free < REGION_FREE:
            misses.append(f"{100 * free:.1f}% of its sites are free, under {100 * REGION_FREE:.0f}%")
        owners = [c for c in design["components"] if c["name"].startswith(REGION_OWNERS) and c["at"]]
        held = sum(1 for c in owners if inside(c["at"], region))
        if not owners or held < REGION_OWNERS_INSIDE * len(owners):
            misses.append(f"{held} of {len(owners)} error isolation and control register cells inside")
        report.check(f"late change region {100 * free:.1f}% free, {held} of {len(owners)} "
                     f"error isolation and control register cells inside", misses)

    # Spare cells: a kit in each channel and the region's kits in the region
    kit = settings["SPARE_KIT"]
    kit_size = sum(kit.values())
    region_kits = int(settings["SPARE_REGION_KITS"])
    kits = region_kits + len(channels)
    spares = [c for c in design["components"] if SPARE_NAME.fullmatch(c["name"])]
    misses = []
    if len(spares) < kits * kit_size:
        misses.append(f"{len(spares)} spares, {kits * kit_size} expected")
    kinds = Counter(c["master"] for c in spares)
    for master, count in kit.items():
        if kinds[master] < count * kits:
            misses.append(f"{kinds[master]} {master}, {count * kits} expected")
    placed = [c for c in spares if c["at"]]
    if len(placed) < len(spares):
        misses.append(f"{len(spares) - len(placed)} spares are not placed")
    in_region = sum(1 for c in placed if "_region" in c["name"] and inside(c["at"], region))
    if in_region < region_kits * kit_size:
        misses.append(f"{in_region} spares in the region, {region_kits * kit_size} expected")
    in_channels = 0
    for label, box in channels:
        count = sum(1 for c in placed if "_channel" in c["name"] and inside(c["at"], box))
        in_channels += count
        if count < kit_size:
            misses.append(f"{count} spares in the {label} channel at x = {box[0]:.1f} um, "
                          f"{kit_size} expected")
    report.check(f"{len(spares)} spare cells, {in_region} in the region and "
                 f"{in_channels} in {len(channels)} channels", misses)


# ------------------------------------------------------------------------------
#  Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--stat", required=True, help="Yosys synth_stat.txt")
    parser.add_argument("--config", action="append", required=True,
                        help="ORFS settings file; a later file overrides an earlier one")
    parser.add_argument("--macro-lef", action="append", required=True)
    parser.add_argument("--cell-lef", action="append", required=True, help="standard cell LEF")
    args = parser.parse_args()

    try:
        sides = read_pin_sides(args.macro_lef)
        sizes = read_sizes(args.macro_lef)
        cell_sizes = read_sizes(args.cell_lef)
        design = read_def(args.def_file)
        cell_area = read_cell_area(args.stat, sizes)
        settings = read_config(args.config)
    except (OSError, Unreadable, TypeError, ValueError) as error:
        print(f"check_floorplan: cannot read: {error}")
        sys.exit(2)

    unknown = {c["master"] for c in design["components"]} - set(sizes) - set(cell_sizes)
    if unknown:
        print(f"check_floorplan: cannot read: no LEF for {sorted(unknown)[:5]}")
        sys.exit(2)

    report = Report()
    check(design, sides, sizes, cell_sizes, cell_area, settings, report)
    print(f"{report.passed} passed, {report.failed} failed")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
