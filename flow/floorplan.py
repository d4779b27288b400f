#!/usr/bin/env python3
# ==============================================================================
#  floorplan.py -- outline, macro rows, keep-out and pin sides
# ==============================================================================
"""Floorplan of manaus_sf for the ORFS flow. Lengths are in um."""

import argparse
import json
import math
import re
import sys
from pathlib import Path

# ------------------------------------------------------------------------------
#  Targets
# ------------------------------------------------------------------------------

UTILIZATION = 0.52          # cells and macros over the core
ASPECT = 2.0                # die width over die height
KEEPOUT_SIZE = 25.0
KEEPOUT_X = 0.55            # centre, as fractions of the die
KEEPOUT_Y = 0.45
CHANNEL_MIN = 18.0
MOUTH_CLEARANCE = 4.0
# Cells stay this far from the keep-out. Its obstruction on M1 to M7 leaves
# the pins of a cell that touches it one side to escape, and in run R5 the
# detailed router's last markers but one were M3 shorts at its north-east
# corner, between such routes and the rail via stacks of the first row.
KEEPOUT_HALO = 1.08
EAST_STRIP_MIN = 6.0        # spare cells and hold buffers
WEST_ZONE_MIN = 30.0
# Each scan twin SDFHxN is five sites wider than the DFFHQNxN it replaces.
SCAN_FLOP_EXTRA_UM2 = 5 * 0.054 * 0.27

# ------------------------------------------------------------------------------
#  ASAP7 grid
# ------------------------------------------------------------------------------

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
M4_PITCH = 0.048
# 2.16 um is a whole number of rows and of M4 tracks, so the south row of
# macros sits on the core edge with its pins on track.
CORE_MARGIN = 2.16

WAY_MASTER = "fakeram_256x64"
PLRU_MASTER = "fakeregfile_64x64"
WAYS = 16

# DEF orientation names and the place_macro names for them
ODB_ORIENT = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX"}

# Pins by die edge, as port name patterns
PIN_SIDES = {
    "left": ["req_*", "resp_*"],
    "top": ["binv_*", "bcmp_*"],
    "bottom": ["clk", "axi_clk", "rst_n", "axi_rst_n", "s_axi_*", "scan_*"],
}


def snap_down(value, grid):
    return math.floor(value / grid + 1e-9) * grid


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def fail(message):
    sys.exit(f"floorplan.py: {message}")


# ------------------------------------------------------------------------------
#  Inputs
# ------------------------------------------------------------------------------

def read_macro_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        text = Path(path).read_text()
        for name, width, height in re.findall(
                r"^MACRO\s+(\S+)\s.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    for master in (WAY_MASTER, PLRU_MASTER):
        if master not in sizes:
            fail(f"no SIZE for {master} in {lef_files}")
    return sizes


def read_cell_counts(stat_file):
    """Cell type -> (count, area) from Yosys's stat with Liberty areas."""
    counts = {}
    for line in Path(stat_file).read_text().splitlines():
        match = re.match(r"^\s+(\d+)\s+([\d.]+(?:[eE][+-]?\d+)?)\s+(\S+)$", line)
        if match and match[3] != "cells":
            count, area, cell = int(match[1]), float(match[2]), match[3]
            counts[cell] = (count, area)
    if not counts:
        fail(f"no cell lines in {stat_file}")
    return counts


# ------------------------------------------------------------------------------
#  Outline
# ------------------------------------------------------------------------------

def size_outline(cell_area, macro_area):
    """Core rows for the utilization target on a 2:1 die.

    About 7,200 um2 for 48,000 cells and 11,470 um2 of macros need
    35,900 um2 of core at 52%, near 268 x 134 um."""
    core_area = (cell_area + macro_area) / UTILIZATION
    # (2H - 2m)(H - 2m) = core_area, solved for H
    m = CORE_MARGIN
    height = (6 * m + math.sqrt(36 * m * m - 8 * (4 * m * m - core_area))) / 4
    rows = round((height - 2 * m) / ROW_HEIGHT)
    return rows


def fixed_outline(text):
    width, height = (float(v) for v in text.replace("x", " ").split())
    rows = round((height - 2 * CORE_MARGIN) / ROW_HEIGHT)
    if abs(width - ASPECT * height) > 0.01:
        fail(f"outline {width} x {height} is not {ASPECT:g}:1")
    return rows


# ------------------------------------------------------------------------------
#  Macro field
# ------------------------------------------------------------------------------

def plan(rows, sizes, strap):
    die_h = rows * ROW_HEIGHT + 2 * CORE_MARGIN
    die_w = ASPECT * die_h
    core = (CORE_MARGIN, CORE_MARGIN, die_w - CORE_MARGIN, die_h - CORE_MARGIN)
    way_w, way_h = sizes[WAY_MASTER]
    plru_w, plru_h = sizes[PLRU_MASTER]

    keepout_cx = KEEPOUT_X * die_w
    keepout_cy = KEEPOUT_Y * die_h
    half = KEEPOUT_SIZE / 2
    keepout = (keepout_cx - half, keepout_cy - half, keepout_cx + half, keepout_cy + half)

    # Four pairs a row, each a mirrored way, a channel and a way. The boundary
    # between the second and third pair lies at the keep-out centre, where two
    # macro backs meet. The channels take all the width east of it that the
    # east strip leaves.
    boundary = round(snap_down(keepout_cx - core[0], SITE_WIDTH) + core[0], 3)
    pair_max = (core[2] - EAST_STRIP_MIN - boundary) / 2
    channel = snap_down(pair_max - 2 * way_w, SITE_WIDTH)
    pair = 2 * way_w + channel
    field_x0 = boundary - 2 * pair
    field_x1 = boundary + 2 * pair

    if channel < CHANNEL_MIN:
        # A channel gains (1 - 0.55) / 2 of any added die width.
        wider = die_w + (CHANNEL_MIN - channel) / ((1 - KEEPOUT_X) / 2)
        fail(f"channels of {channel:.2f} um, under {CHANNEL_MIN:g} um: "
             f"the die must be about {wider:.1f} um wide (--outline)")
    if field_x0 - core[0] < WEST_ZONE_MIN:
        fail(f"west zone of {field_x0 - core[0]:.2f} um is under {WEST_ZONE_MIN} um")
    if min(keepout[0] - (boundary - way_w), (boundary + way_w) - keepout[2]) < MOUTH_CLEARANCE:
        fail("a channel mouth lies within 4 um of the keep-out")

    # South row flush with the core bottom, north row flush with the core top.
    # Mirrored about x, the north macros put their pins on M4 tracks when the
    # origin is 0.024 um off the track grid, so the row is snapped inward.
    south_y = snap_up(core[1], M4_PITCH)
    north_y = snap_down(core[3] - way_h - M4_PITCH / 2, M4_PITCH) + M4_PITCH / 2

    ways = {}
    channels = []
    for y, first, orients in ((south_y, 0, ("FN", "N")), (north_y, 8, ("S", "FS"))):
        for index in range(4):
            left = field_x0 + index * pair
            right = left + way_w + channel
            ways[first + 2 * index] = (round(left, 3), round(y, 3), orients[0])
            ways[first + 2 * index + 1] = (round(right, 3), round(y, 3), orients[1])
            channels.append([round(left + way_w, 3), round(y, 3),
                             round(right, 3), round(y + way_h, 3)])

    # The PLRU store stands at the west end of the spine with its pins facing
    # east. It draws several mW on a small footprint, so it lies under two
    # VDD straps of M9 and the VSS strap between them, centred on the two
    # VDD straps. pdngen puts the first VDD strap's centre at the offset
    # from the core edge, and one every pitch after it.
    width, spacing, pitch, offset = strap
    if pitch + width > plru_w:
        fail(f"two VDD straps {pitch:g} um apart do not fit over the {plru_w:g} um PLRU store")
    target = field_x0 - 15.0 - plru_w / 2
    k = round((target - core[0] - offset - pitch / 2) / pitch)
    pair_centre = core[0] + offset + k * pitch + pitch / 2
    plru_x = snap_down(pair_centre - plru_w / 2, SITE_WIDTH)
    plru_y = snap_down((core[1] + core[3]) / 2 - plru_h / 2, M4_PITCH)
    if plru_x < core[0] + 5.0:
        fail("no room for the PLRU store in the west zone")

    return {
        "die": [0.0, 0.0, round(die_w, 3), round(die_h, 3)],
        "core": [round(v, 3) for v in core],
        "keepout": [round(v, 3) for v in keepout],
        "channel_um": round(channel, 3),
        "pair_um": round(pair, 3),
        "field": [round(field_x0, 3), round(field_x1, 3)],
        "east_strip_um": round(core[2] - field_x1, 3),
        "ways": {str(way): list(place) for way, place in sorted(ways.items())},
        "plru": [round(plru_x, 3), round(plru_y, 3), "FN"],
        "channels": channels,
        "pin_regions": {
            "left": None,
            "top": [round(core[0] + 1.0, 3), round(field_x0 - 1.0, 3)],
            "bottom": [round(core[0] + 1.0, 3), round(field_x0 - 1.0, 3)],
        },
    }


# ------------------------------------------------------------------------------
#  Outputs
# ------------------------------------------------------------------------------

BANNER = """# ==============================================================================
#  {name} -- {what}
# ==============================================================================
#  Written by flow/floorplan.py, not to be edited.
"""


def write_outline(out, fp):
    die, core = fp["die"], fp["core"]
    text = BANNER.format(name="outline.mk", what="die and core from the floorplan plan")
    text += f"export DIE_AREA  = {' '.join(f'{v:.3f}' for v in die)}\n"
    text += f"export CORE_AREA = {' '.join(f'{v:.3f}' for v in core)}\n"
    (out / "outline.mk").write_text(text)


def write_floorplan_tcl(out, fp):
    lines = [BANNER.format(name="floorplan.tcl", what="macro rows, PLRU store and keep-out")]
    lines.append("set block [ord::get_db_block]\n")

    lines.append("# Way index to origin and orientation")
    lines.append("set way_places {")
    for way, (x, y, orient) in fp["ways"].items():
        lines.append(f"    {int(way):2d} {{{x:9.3f} {y:9.3f} {ODB_ORIENT[orient]:4s}}}")
    lines.append("}")
    x, y, orient = fp["plru"]
    lines.append(f"set plru_place {{{x:.3f} {y:.3f} {ODB_ORIENT[orient]}}}\n")

    lines.append("# Macros by master; the way index comes from the instance name")
    lines.append("set placed {}")
    lines.append("foreach inst [$block getInsts] {")
    lines.append("    set name [$inst getName]")
    lines.append("    switch [[$inst getMaster] getName] {")
    lines.append(f"        {WAY_MASTER} {{")
    lines.append("            if {![regexp {gen_way\\\\?\\[(\\d+)\\\\?\\]} $name -> way] || ![dict exists $way_places $way]} {")
    lines.append("                utl::error FLW 901 \"$name: no way index in the name\"")
    lines.append("            }")
    lines.append("            set place [dict get $way_places $way]")
    lines.append("        }")
    lines.append(f"        {PLRU_MASTER} {{")
    lines.append("            set place $plru_place")
    lines.append("        }")
    lines.append("        default {")
    lines.append("            if {[[$inst getMaster] isBlock]} { utl::error FLW 902 \"$name: unplanned macro\" }")
    lines.append("            continue")
    lines.append("        }")
    lines.append("    }")
    lines.append("    lassign $place x y orient")
    lines.append("    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact")
    lines.append("    $inst setPlacementStatus FIRM")
    lines.append("    lappend placed $name")
    lines.append("}")
    lines.append(f"if {{[llength $placed] != {WAYS + 1}}} {{")
    lines.append(f"    utl::error FLW 903 \"placed [llength $placed] macros, expected {WAYS + 1}\"")
    lines.append("}\n")

    x1, y1, x2, y2 = fp["keepout"]
    lines.append("# Monitor keep-out: no cells, and only M8 and M9 above it")
    lines.append("set tech [ord::get_db_tech]")
    lines.append(f"set keepout [lmap v {{{x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f}}} {{ord::microns_to_dbu $v}}]")
    lines.append("odb::dbBlockage_create $block {*}$keepout")
    lines.append("foreach layer {M4 M5 M6 M7} {")
    lines.append("    odb::dbObstruction_create $block [$tech findLayer $layer] {*}$keepout")
    lines.append("}\n")
    lines.append("# On M1 to M3 the west and east edges move out to the centre lines of the")
    lines.append("# next M3 tracks. The keep-out's own east edge lay 28 nm short of a track,")
    lines.append("# room for a wire but not for a via, and the router kept a spacing marker")
    lines.append("# beside it from its 8th iteration on in run R6.")
    lines.append("set m3_tracks [[$block findTrackGrid [$tech findLayer M3]] getGridX]")
    lines.append("lassign $keepout x1 y1 x2 y2")
    lines.append("set x1 [lindex $m3_tracks [lsearch -integer -sorted -bisect $m3_tracks $x1]]")
    lines.append("set x2 [lindex $m3_tracks [lsearch -integer -sorted -bisect $m3_tracks [expr {$x2 - 1}]]+1]")
    lines.append("foreach layer {M1 M2 M3} {")
    lines.append("    odb::dbObstruction_create $block [$tech findLayer $layer] $x1 $y1 $x2 $y2")
    lines.append("}\n")
    lines.append(f"# Rows stop {KEEPOUT_HALO} um short of the keep-out, so that no cell, tap cell")
    lines.append("# or rail lands inside it or against its edge")
    lines.append(f"set halo [ord::microns_to_dbu {KEEPOUT_HALO}]")
    lines.append("lassign $keepout keepout_x1 keepout_y1 keepout_x2 keepout_y2")
    lines.append("set keepout_x1 [expr {$keepout_x1 - $halo}]")
    lines.append("set keepout_y1 [expr {$keepout_y1 - $halo}]")
    lines.append("set keepout_x2 [expr {$keepout_x2 + $halo}]")
    lines.append("set keepout_y2 [expr {$keepout_y2 + $halo}]")
    lines.append("foreach row [$block getRows] {")
    lines.append("    set box [$row getBBox]")
    lines.append("    if {[$box yMax] <= $keepout_y1 || [$box yMin] >= $keepout_y2} continue")
    lines.append("    if {[$box xMax] <= $keepout_x1 || [$box xMin] >= $keepout_x2} continue")
    lines.append("    set name   [$row getName]")
    lines.append("    set site   [$row getSite]")
    lines.append("    set orient [$row getOrient]")
    lines.append("    set step   [$site getWidth]")
    lines.append("    lassign [$row getOrigin] x0 y")
    lines.append("    set x1 [$box xMax]")
    lines.append("    odb::dbRow_destroy $row")
    lines.append("    set west_sites [expr {($keepout_x1 - $x0) / $step}]")
    lines.append("    if {$west_sites > 0} {")
    lines.append("        odb::dbRow_create $block ${name}_west $site $x0 $y $orient HORIZONTAL $west_sites $step")
    lines.append("    }")
    lines.append("    set east_x0 [expr {$x0 + (($keepout_x2 - $x0 + $step - 1) / $step) * $step}]")
    lines.append("    set east_sites [expr {($x1 - $east_x0) / $step}]")
    lines.append("    if {$east_sites > 0} {")
    lines.append("        odb::dbRow_create $block ${name}_east $site $east_x0 $y $orient HORIZONTAL $east_sites $step")
    lines.append("    }")
    lines.append("}")
    (out / "floorplan.tcl").write_text("\n".join(lines) + "\n")


def write_pins_tcl(out, fp):
    lines = [BANNER.format(name="pins.tcl", what="pin sides for the pin placer")]
    lines.append("proc port_names {patterns} {")
    lines.append("    lmap port [get_ports $patterns] {get_name $port}")
    lines.append("}\n")
    for side, patterns in PIN_SIDES.items():
        region = fp["pin_regions"][side]
        extent = "*" if region is None else f"{region[0]:.3f}-{region[1]:.3f}"
        lines.append(f"set_io_pin_constraint -region {side}:{extent} \\")
        lines.append(f"    -pin_names [port_names {{{' '.join(patterns)}}}]")
    (out / "pins.tcl").write_text("\n".join(lines) + "\n")


# ------------------------------------------------------------------------------
#  Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stat", required=True, help="Yosys synth_stat.txt")
    parser.add_argument("--macro-lef", action="append", required=True)
    parser.add_argument("--strap", required=True, help="M9 strap: width spacing pitch offset")
    parser.add_argument("--outline", help="fixed die 'W H' in um, after RTL freeze")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    sizes = read_macro_sizes(args.macro_lef)
    counts = read_cell_counts(args.stat)
    strap = [float(v) for v in args.strap.split()]
    if len(strap) != 4:
        fail("--strap takes width, spacing, pitch and offset")

    macro_area = sum(counts.get(m, (0, 0))[0] * sizes[m][0] * sizes[m][1] for m in sizes)
    cell_area = sum(area for cell, (count, area) in counts.items() if cell not in sizes)
    flops = sum(count for cell, (count, area) in counts.items() if re.match(r"DFFHQNx\d_", cell))
    cell_area += flops * SCAN_FLOP_EXTRA_UM2
    ways = counts.get(WAY_MASTER, (0, 0))[0]
    plrus = counts.get(PLRU_MASTER, (0, 0))[0]
    if (ways, plrus) != (WAYS, 1):
        fail(f"netlist has {ways} ways and {plrus} PLRU stores, expected {WAYS} and 1")

    rows = fixed_outline(args.outline) if args.outline else size_outline(cell_area, macro_area)
    fp = plan(rows, sizes, strap)
    core = fp["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    fp["outline"] = "fixed" if args.outline else "sized"
    fp["cell_area_um2"] = round(cell_area, 1)
    fp["macro_area_um2"] = round(macro_area, 1)
    fp["utilization"] = round((cell_area + macro_area) / core_area, 4)

    args.out.mkdir(parents=True, exist_ok=True)
    write_outline(args.out, fp)
    write_floorplan_tcl(args.out, fp)
    write_pins_tcl(args.out, fp)
    (args.out / "floorplan.json").write_text(json.dumps(fp, indent=2) + "\n")

    die = fp["die"]
    print(f"floorplan.py: die {die[2]:.3f} x {die[3]:.3f} um, core {core[2] - core[0]:.3f} x "
          f"{core[3] - core[1]:.3f} um, utilization {100 * fp['utilization']:.1f}%, "
          f"channels {fp['channel_um']:.3f} um, east strip {fp['east_strip_um']:.3f} um")


if __name__ == "__main__":
    main()
