#!/usr/bin/env python3
# ==============================================================================
#  vt_share.py -- standard cells by threshold flavour
# ==============================================================================
"""Counts the standard cells of a database, DEF or Verilog netlist by
threshold flavour and holds the SLVT share to its limit.

ASAP7 cell names end in _ASAP7_75t_R, _L or _SL. Tap, filler and decap cells
carry no logic and are counted apart, as are the SRAM macros. Exits 1 when
the share is over the limit and 2 on any name or file it cannot read."""

import argparse
import re
import subprocess
import sys
import tempfile
from collections import Counter
from pathlib import Path

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
CELL_NAME = re.compile(r"^(?P<base>\w+)_ASAP7_75t_(?P<flavour>[A-Z]+)$")
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")
MACROS = ("fakeram_256x64", "fakeregfile_64x64")
SLVT_LIMIT = 25.0


class Unreadable(Exception):
    pass


# ------------------------------------------------------------------------------
#  Readers
# ------------------------------------------------------------------------------

MASTERS_TCL = """
read_db {path}
set counts {{}}
foreach inst [[ord::get_db_block] getInsts] {{
    dict incr counts [[$inst getMaster] getName]
}}
dict for {{master count}} $counts {{
    puts "MASTER $master $count"
}}
puts "MASTERS DONE"
"""


def masters_from_database(path, openroad):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl") as script:
        script.write(MASTERS_TCL.format(path=path))
        script.flush()
        try:
            result = subprocess.run(
                [openroad, "-no_init", "-no_splash", "-exit", script.name],
                capture_output=True, text=True, check=False)
        except OSError as error:
            raise Unreadable(f"cannot run {openroad}: {error}") from error
    lines = result.stdout.splitlines()
    if result.returncode != 0 or "MASTERS DONE" not in lines:
        raise Unreadable(f"openroad could not read {path}:\n{result.stdout}{result.stderr}")
    counts = Counter()
    for line in lines:
        fields = line.split()
        if len(fields) == 3 and fields[0] == "MASTER":
            counts[fields[1]] += int(fields[2])
    return counts


def masters_from_def(text):
    match = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not match:
        raise Unreadable("no COMPONENTS section")
    counts = Counter()
    for statement in match.group(2).split(";"):
        fields = statement.split()
        if not fields:
            continue
        if fields[0] != "-" or len(fields) < 3:
            raise Unreadable(f"unparsed component: {statement.strip()}")
        counts[fields[2]] += 1
    if sum(counts.values()) != int(match.group(1)):
        raise Unreadable(f"COMPONENTS declares {match.group(1)} but lists {sum(counts.values())}")
    return counts


VERILOG_KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire",
                    "assign", "reg", "supply0", "supply1", "tri"}
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(rf"^\s*({IDENTIFIER})\s+({IDENTIFIER})\s*\(")


def masters_from_verilog(text):
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = re.findall(rf"\bmodule\s+({IDENTIFIER})", text)
    if len(modules) != 1:
        raise Unreadable(f"expected one flat module, found {len(modules)}")
    counts = Counter()
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        first = statement.split()[0]
        if first in VERILOG_KEYWORDS:
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise Unreadable(f"unparsed statement: {statement[:80]}")
        counts[match.group(1)] += 1
    return counts


def read_masters(path, openroad):
    if not path.is_file():
        raise Unreadable(f"missing file {path}")
    if path.suffix == ".odb":
        return masters_from_database(path, openroad)
    text = path.read_text()
    if path.suffix == ".def":
        return masters_from_def(text)
    if path.suffix in (".v", ".sv"):
        return masters_from_verilog(text)
    raise Unreadable(f"unknown file type {path.suffix}")


# ------------------------------------------------------------------------------
#  Classification
# ------------------------------------------------------------------------------

def classify(counts):
    flavours = Counter()
    physical = Counter()
    macros = Counter()
    unparsed = []
    for master, count in sorted(counts.items()):
        match = CELL_NAME.match(master)
        if master in MACROS:
            macros[master] += count
        elif match and match.group("base").startswith(PHYSICAL_ONLY):
            physical[master] += count
        elif match and match.group("flavour") in FLAVOURS:
            flavours[match.group("flavour")] += count
        else:
            unparsed.append(f"{master} ({count})")
    return flavours, physical, macros, unparsed


# ------------------------------------------------------------------------------
#  Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("source", type=Path, help="database (.odb), DEF or flat Verilog netlist")
    parser.add_argument("--limit", type=float, default=SLVT_LIMIT,
                        help="largest SLVT share in percent")
    parser.add_argument("--openroad", default="openroad")
    arguments = parser.parse_args()

    try:
        counts = read_masters(arguments.source, arguments.openroad)
    except (Unreadable, OSError) as error:
        print(f"ERROR {arguments.source}: {error}")
        return 2

    flavours, physical, macros, unparsed = classify(counts)
    if unparsed:
        for name in unparsed:
            print(f"ERROR unparsed cell name {name}")
        return 2

    total = sum(flavours.values())
    if total == 0:
        print(f"ERROR {arguments.source}: no standard cells found")
        return 2

    print(f"Vt share of {arguments.source.name}")
    print()
    print(f"{'Flavour':<10} {'Cells':>8} {'Share':>8}")
    for suffix, name in FLAVOURS.items():
        share = 100.0 * flavours[suffix] / total
        print(f"{name:<10} {flavours[suffix]:>8} {share:>7.2f}%")
    print(f"{'Total':<10} {total:>8}")
    print()
    print(f"Physical only, not counted: {sum(physical.values())} "
          f"({', '.join(f'{master} {count}' for master, count in physical.items()) or 'none'})")
    print(f"SRAM macros, not counted:   {sum(macros.values())}")
    print()

    slvt = 100.0 * flavours["SL"] / total
    verdict = "PASS" if slvt <= arguments.limit else "FAIL"
    print(f"{verdict} SLVT share {slvt:.2f}% (limit {arguments.limit:g}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
