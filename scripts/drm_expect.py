"""Hold a report of scripts/drm_full.drc to what its case layout should give.

    python3 scripts/drm_expect.py REPORT.lyrdb --rules RULES.txt    each listed rule has markers, and no other rule
    python3 scripts/drm_expect.py REPORT.lyrdb --none               no rule has a marker

It fails on a report that cannot be read, that declares no rule, or that holds a marker of a rule that it does
not declare.
"""

import argparse
import collections
import sys
from xml.etree import ElementTree


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    group = parser.add_mutually_exclusive_group(required=True)
    group.add_argument("--rules", help="file with one expected rule a line")
    group.add_argument("--none", action="store_true")
    args = parser.parse_args()
    try:
        root = ElementTree.parse(args.report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        sys.exit(f"FAIL {args.report}: cannot be read: {error}")
    declared = {entry.findtext("name").strip("'\"") for entry in root.iterfind(".//categories/category")}
    if not declared or root.find("items") is None:
        sys.exit(f"FAIL {args.report}: no rule or no item list")
    markers = collections.Counter(item.findtext("category", "").strip("'\"") for item in root.iterfind("items/item"))
    if unknown := set(markers) - declared:
        sys.exit(f"FAIL {args.report}: markers of undeclared rules {sorted(unknown)}")
    wanted = set() if args.none else {line.strip() for line in open(args.rules) if line.strip()}
    if missing := wanted - declared:
        sys.exit(f"FAIL {args.report}: the deck declares no rule {sorted(missing)}")
    unseen = sorted(rule for rule in wanted if not markers[rule])
    extra = sorted(rule for rule in markers if rule not in wanted)
    if unseen or extra:
        sys.exit(f"FAIL {args.report}: no marker for {unseen}; unexpected markers {[(r, markers[r]) for r in extra]}")
    print(f"PASS {args.report}: {len(declared)} rules declared; "
          + (f"each of the {len(wanted)} broken rules found" if wanted else "no marker"))


if __name__ == "__main__":
    main()
