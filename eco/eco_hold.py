# ==============================================================================
#  eco_hold.py -- unchanged wiring held fixed for the ECO route
# ==============================================================================

import argparse
import os
import re
import sys

import odb


def read_names(path):
    if path is None:
        return []
    with open(path) as stream:
        return [line.split()[0] for line in stream if line.strip()]


# The wire path iterator leaves out the patches (RECT) that the router adds
# for minimum area, and held wiring without them stood beside hundreds of
# markers that no route could mend (record R9E). They are read from the
# block's DEF, where each follows its point as "<layer> ( x y ) RECT ( dx1
# dy1 dx2 dy2 )".
PATCH = re.compile(r"(\S+)(?: TAPER| TAPERRULE \S+| STYLE \d+| MASK \d+)* \( (-?\d+) (-?\d+)(?: -?\d+)? \)"
                   r" (?:MASK \d+ )?RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)")


def read_patches(block, path):
    odb.write_def(block, path)
    tech = block.getDb().getTech()
    patches = {}
    found = 0
    net = None
    in_nets = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                if int(line.split()[3]) != block.getDbUnitsPerMicron():
                    raise SystemExit(f"eco_hold: DEF units of {path} differ from the database's")
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            if line.startswith("    - "):
                net = line.split()[1]
                continue
            match = PATCH.search(line)
            if match is None:
                if " RECT " in line:
                    raise SystemExit(f"eco_hold: unparsed patch in {path}: {line.strip()}")
                continue
            name, x, y, x1, y1, x2, y2 = match.groups()
            layer = tech.findLayer(name)
            if layer is None:
                raise SystemExit(f"eco_hold: no layer {name} for a patch of {net}")
            x, y = int(x), int(y)
            patches.setdefault(net, []).append((layer, x + int(x1), y + int(y1), x + int(x2), y + int(y2)))
            found += 1
    os.remove(path)
    return patches


MARKER = re.compile(r"bbox = \(\s*(-?[\d.]+),\s*(-?[\d.]+)\s*\) - \(\s*(-?[\d.]+),\s*(-?[\d.]+)\s*\)")


def read_markers(path, units):
    """Each marker of a router report as its box and the names of its nets."""
    if path is None:
        return []
    markers = []
    nets = []
    with open(path) as stream:
        for line in stream:
            if "srcs:" in line:
                nets = [word[4:] for word in line.split() if word.startswith("net:")]
                continue
            if "bbox" not in line:
                continue
            match = MARKER.search(line)
            if match is None:
                raise SystemExit(f"eco_hold: unparsed marker in {path}: {line.strip()}")
            x1, y1, x2, y2 = (round(float(value) * units) for value in match.groups())
            markers.append(((x1, y1, x2, y2), nets))
    if not markers:
        raise SystemExit(f"eco_hold: no marker in {path}")
    return markers


def shape_layer(shape):
    if shape.isVia():
        via = shape.getTechVia() or shape.getVia()
        return via.getBottomLayer().getName()
    return shape.getTechLayer().getName()


def release_near(block, route, boxes, margin, layers, skip_clocks=False):
    """Destroy the wire of every signal net that has a shape within margin
    of a box, on the given layers or any, and add the net to route."""
    if not boxes:
        return 0
    bucket = 2 * block.getDbUnitsPerMicron()
    buckets = {}
    for box in boxes:
        for column in range((box[0] - margin) // bucket, (box[2] + margin) // bucket + 1):
            for row in range((box[1] - margin) // bucket, (box[3] + margin) // bucket + 1):
                buckets.setdefault((column, row), []).append(box)

    def near(shape):
        if layers is not None and shape_layer(shape) not in layers:
            return False
        x_min, y_min, x_max, y_max = shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()
        for column in range(x_min // bucket, x_max // bucket + 1):
            for row in range(y_min // bucket, y_max // bucket + 1):
                for box in buckets.get((column, row), []):
                    if (x_min < box[2] + margin and x_max > box[0] - margin
                            and y_min < box[3] + margin and y_max > box[1] - margin):
                        return True
        return False

    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    paths = odb.dbWirePathItr()
    released = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.isSpecial():
            continue
        if net.getName() in route or net.getWire() is None:
            continue
        if skip_clocks and net.getSigType() == "CLOCK":
            continue
        paths.begin(net.getWire())
        found = False
        while not found and paths.getNextPath(path):
            while paths.getNextShape(path_shape):
                if near(path_shape.shape):
                    found = True
                    break
        if found:
            route.add(net.getName())
            odb.dbWire_destroy(net.getWire())
            released += 1
    return released


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--route", required=True)
    parser.add_argument("--release")
    parser.add_argument("--access-pins")
    parser.add_argument("--changes")
    parser.add_argument("--markers")
    parser.add_argument("--radius", type=float, default=3.0)
    parser.add_argument("--held", required=True)
    parser.add_argument("--routed", required=True)
    arguments = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, arguments.odb)
    block = db.getChip().getBlock()

    # Nets to route
    route = set(read_names(arguments.route)) | set(read_names(arguments.release))
    for pin_name in read_names(arguments.access_pins):
        iterm = block.findITerm(pin_name)
        if iterm is None or iterm.getNet() is None:
            print(f"eco_hold: no net on pin {pin_name}", file=sys.stderr)
            return 1
        route.add(iterm.getNet().getName())
    for name in sorted(route):
        net = block.findNet(name)
        if net is None:
            print(f"eco_hold: no net {name}", file=sys.stderr)
            return 1
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())

    # Wires that pass over a new cell on M1 and M2 would leave its pins no
    # access, so their nets are routed again as well.
    units = block.getDbUnitsPerMicron()
    new_boxes = []
    with open(arguments.changes or "/dev/null") as stream:
        for line in stream:
            fields = line.split(",")
            if fields[0] == "added":
                box = block.findInst(fields[1]).getBBox()
                new_boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    crossing = release_near(block, route, new_boxes, units // 10, {"M1", "M2", "V1"})

    # A marker of an earlier attempt sits among held wires that its nets
    # could not pass (run R9F: the poison clock roots beside the ECO's
    # cells). Its signal nets and every other signal net with a wire within
    # the radius are routed again. Clock nets stay held, because rerouted
    # with their double spacing among held wires they left markers at every
    # attempt of R9F; a clock net is routed again only where a marker has no
    # other net to move.
    markers = read_markers(arguments.markers, units)
    for box, names in markers:
        nets = [block.findNet(name) for name in names]
        if None in nets:
            print(f"eco_hold: a marker names an unknown net: {' '.join(names)}", file=sys.stderr)
            return 1
        nets = [net for net in nets if net.getSigType() not in ("POWER", "GROUND")]
        signals = [net for net in nets if net.getSigType() != "CLOCK"]
        for net in signals or nets:
            if net.getName() not in route:
                route.add(net.getName())
                if net.getWire() is not None:
                    odb.dbWire_destroy(net.getWire())
    nearby = release_near(block, route, [box for box, names in markers],
                          int(arguments.radius * units), None, skip_clocks=True)

    # A clock net that is routed again takes the LEF's rules. With its
    # double spacing among held wires the router left markers that the LEF's
    # spacing allows (run R10: two clock roots 32 nm apart on M7, and a root
    # 24 nm from the keep-out on M5), and sign-off holds such nets to the
    # LEF's spacing.
    stripped = 0
    for name in route:
        net = block.findNet(name)
        if net.getSigType() == "CLOCK" and net.getNonDefaultRule() is not None:
            net.setNonDefaultRule(None)
            stripped += 1

    # The closed route's guides would send the router to the held nets.
    for net in block.getNets():
        net.clearGuides()

    # The closed route's pin access, beside new cells that have none, makes
    # the router crash when it writes its own back (signal 11 in
    # dbITerm::setAccessPoint). Every cell's pin access is cleared, so that
    # the router computes all of it afresh, as on a placed database.
    masters = {}
    last_index = -1
    for inst in block.getInsts():
        masters[inst.getMaster().getName()] = inst.getMaster()
        last_index = max(last_index, inst.getPinAccessIdx())
        inst.setPinAccessIdx(-1)
    for master in masters.values():
        for index in range(last_index + 1):
            master.clearPinAccess(index)
    for access_point in block.getAccessPoints():
        odb.dbAccessPoint_destroy(access_point)

    # Every other wire is copied into special wiring of its own net, which
    # the detailed router keeps as it is and routes around. The router
    # otherwise reroutes the whole block from its guides, two hours here.
    patches = read_patches(block, arguments.out + ".def")
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    paths = odb.dbWirePathItr()
    held = []
    boxes = 0
    patch_count = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.isSpecial():
            continue
        if net.getName() in route or net.getWire() is None:
            continue
        special = odb.dbSWire_create(net, "ROUTED")
        paths.begin(net.getWire())
        while paths.getNextPath(path):
            while paths.getNextShape(path_shape):
                shape = path_shape.shape
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    point = path_shape.point
                    odb.dbSBox_create(special, via, point.getX(), point.getY(), "NONE")
                else:
                    odb.dbSBox_create(special, shape.getTechLayer(), shape.xMin(), shape.yMin(),
                                      shape.xMax(), shape.yMax(), "NONE")
                boxes += 1
        for layer, x_min, y_min, x_max, y_max in patches.get(net.getName(), []):
            odb.dbSBox_create(special, layer, x_min, y_min, x_max, y_max, "NONE")
            patch_count += 1
        net.setSpecial()
        held.append(net.getName())

    with open(arguments.held, "w") as stream:
        for name in held:
            stream.write(name + "\n")
    with open(arguments.routed, "w") as stream:
        for name in sorted(route):
            stream.write(name + "\n")
    odb.write_db(db, arguments.out)
    print(f"eco_hold: {len(route)} nets to route, {crossing} of them over new cells, "
          f"{nearby} near the markers, {stripped} clock nets without their rule, "
          f"{len(held)} nets held in {boxes} shapes and {patch_count} patches")
    return 0


if __name__ == "__main__":
    sys.exit(main())
