# ============================================================================
# eco_parasitics.py   Closed extraction with estimates for the ECO's nets
# ============================================================================

import argparse
import re
import sys

SCALE = {"F": 1.0, "PF": 1e-12, "FF": 1e-15, "OHM": 1.0, "KOHM": 1e3}


def read_lines(path):
    with open(path) as stream:
        return stream.read().splitlines()


def units(lines, path):
    found = {}
    for line in lines:
        match = re.match(r"\*(C|R)_UNIT\s+(\S+)\s+(\S+)", line)
        if match:
            found[match.group(1)] = float(match.group(2)) * SCALE[match.group(3).upper()]
        if line.startswith("*D_NET"):
            break
    if set(found) != {"C", "R"}:
        sys.exit(f"eco_parasitics: {path} gives no capacitance or resistance unit")
    return found


def plain(name):
    return name.replace("\\.", ".").replace("\\$", "$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--closed", required=True)
    parser.add_argument("--estimated", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    changed = {plain(line.strip()) for line in read_lines(arguments.nets) if line.strip()}
    closed = read_lines(arguments.closed)
    estimated = read_lines(arguments.estimated)
    closed_units = units(closed, arguments.closed)
    estimated_units = units(estimated, arguments.estimated)
    cap_scale = estimated_units["C"] / closed_units["C"]
    res_scale = estimated_units["R"] / closed_units["R"]

    # Closed nets, less the ECO's
    names = {}
    output = []
    dropped = 0
    drop = False
    in_map = False
    for line in closed:
        if line.startswith("*NAME_MAP"):
            in_map = True
        elif in_map and re.match(r"\*[A-Z]", line):
            in_map = False
        if in_map:
            match = re.match(r"(\*\d+)\s+(\S+)$", line)
            if match:
                names[match.group(1)] = plain(match.group(2))
        if line.startswith("*D_NET"):
            net = line.split()[1]
            drop = names.get(net, plain(net)) in changed
            dropped += drop
        if not drop:
            output.append(line)
        if line.startswith("*END") and drop:
            drop = False

    # Estimates of the ECO's nets, in the closed file's units
    taken = 0
    section = None
    keep = False
    for line in estimated:
        fields = line.split()
        if line.startswith("*D_NET"):
            keep = plain(fields[1]) in changed
            section = None
            if keep:
                taken += 1
                output.append(f"*D_NET {fields[1]} {float(fields[2]) * cap_scale:.6g}")
            continue
        if not keep:
            continue
        if line.startswith("*"):
            section = fields[0]
            output.append(line)
            if section == "*END":
                output.append("")
                keep = False
            continue
        if section in ("*CAP", "*RES") and len(fields) >= 3:
            scale = cap_scale if section == "*CAP" else res_scale
            fields[-1] = f"{float(fields[-1]) * scale:.6g}"
            output.append(" ".join(fields))
        else:
            output.append(line)

    missing = len(changed) - taken
    with open(arguments.out, "w") as stream:
        stream.write("\n".join(output) + "\n")
    print(f"eco_parasitics: {dropped} closed nets replaced, {taken} estimated nets taken, "
          f"{missing} of the ECO's nets not in the estimates")
    return 0


if __name__ == "__main__":
    sys.exit(main())
