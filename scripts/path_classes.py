#!/usr/bin/env python3
# ==============================================================================
#  path_classes.py -- failing setup paths by class and floorplan zone
# ==============================================================================

import argparse
import csv
import json
import re
import sys
from collections import OrderedDict

CLASSES = ["scrub to tracker", "read side", "stage I", "select and response",
           "core ports", "AXI ports", "clk to axi_clk", "other"]
CORE_PORTS = re.compile(r"^(req_|resp_|binv_|bcmp_)")
AXI_PORTS = re.compile(r"^s_axi_")
MACRO_PIN = re.compile(r"u_ram\.u_macro/")


def unit(name):
    """First level of hierarchy of a pin, with way numbers dropped."""
    if "/" not in name:
        return "port"
    head = name.lstrip("\\").split(".")[0]
    return re.sub(r"\[\d+\]", "", head)


def path_class(row):
    start, end = row["start"], row["end"]
    if AXI_PORTS.match(start) or AXI_PORTS.match(end):
        return "AXI ports"
    if CORE_PORTS.match(start) or CORE_PORTS.match(end):
        return "core ports"
    if row["start_clock"] != row["end_clock"]:
        return "clk to axi_clk"
    if "scrub" in start and (unit(end) == "u_binv" or "scrub" in end):
        return "scrub to tracker"
    if MACRO_PIN.search(end) or unit(start) in ("u_issue", "u_req_queue"):
        return "stage I"
    if MACRO_PIN.search(start) or unit(start) == "gen_way":
        return "read side"
    if unit(start) == "u_select" or unit(end) == "u_select":
        return "select and response"
    return "other"


def zone_of(plan, x, y):
    field_x1, field_x2 = plan["field"]
    kx1, ky1, kx2, ky2 = plan["keepout"]
    if x < field_x1:
        return "west zone"
    if x > field_x2:
        return "east strip"
    for box in plan["channels"]:
        x1, y1, x2, y2 = box
        if x1 <= x <= x2 and y1 <= y <= y2:
            row = "south" if y1 < plan["core"][3] / 2 else "north"
            return f"channel {int((x1 - field_x1) / plan['pair_um'])} {row}"
    if kx1 - 5 < x < kx2 + 5 and ky1 - 5 < y < ky2 + 5:
        return "beside keep-out"
    return "spine"


def main():
    parser = argparse.ArgumentParser(description="Failing setup paths by class")
    parser.add_argument("--paths", required=True, help="TSV from scripts/path_classes.tcl")
    parser.add_argument("--floorplan", required=True, help="floorplan.json of the flow")
    parser.add_argument("--worst", type=int, default=10)
    args = parser.parse_args()

    try:
        plan = json.load(open(args.floorplan))
        for key in ("field", "keepout", "channels", "pair_um", "core"):
            if key not in plan:
                raise ValueError(f"{args.floorplan}: no {key}")
        with open(args.paths) as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
        for row in rows:
            for key in ("slack_ps", "start_x", "start_y", "end_x", "end_y"):
                row[key] = float(row[key])
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"path_classes: cannot read: {error}")
        sys.exit(2)

    totals = OrderedDict((name, [0, 0.0, None]) for name in CLASSES)
    for row in rows:
        row["class"] = path_class(row)
        entry = totals[row["class"]]
        entry[0] += 1
        entry[1] += min(row["slack_ps"], 0.0)
        entry[2] = row["slack_ps"] if entry[2] is None else min(entry[2], row["slack_ps"])

    failing = {name: sum(1 for row in rows if row["class"] == name and row["slack_ps"] < 0)
               for name in CLASSES}
    print(f"{'Class':<22} {'Listed':>7} {'Failing':>8} {'WNS ps':>9} {'TNS ns':>9}")
    for name, (count, tns, wns) in totals.items():
        wns_text = "-" if wns is None else f"{wns:.1f}"
        print(f"{name:<22} {count:>7} {failing[name]:>8} {wns_text:>9} {tns / 1000:>9.2f}")
    all_tns = sum(entry[1] for entry in totals.values())
    all_wns = min((row["slack_ps"] for row in rows), default=None)
    print(f"{'all':<22} {len(rows):>7} {sum(failing.values()):>8} "
          f"{'-' if all_wns is None else f'{all_wns:.1f}':>9} {all_tns / 1000:>9.2f}")

    print()
    print(f"{'Slack ps':>9}  {'Class':<20} {'Startpoint':<48} {'Start zone':<16} {'Endpoint':<48} End zone")
    for row in sorted(rows, key=lambda r: r["slack_ps"])[:args.worst]:
        print(f"{row['slack_ps']:>9.1f}  {row['class']:<20} {row['start'][:48]:<48} "
              f"{zone_of(plan, row['start_x'], row['start_y']):<16} {row['end'][:48]:<48} "
              f"{zone_of(plan, row['end_x'], row['end_y'])}")


if __name__ == "__main__":
    main()
