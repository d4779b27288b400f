#!/usr/bin/env python3
# ============================================================================
# eco_spef_buffer.py   Parasitics of nets split by a buffer at their driver
# ============================================================================
# A buffer placed beside a net's driver takes over the net's loads. Its
# output net runs where the old net ran, so it gets the old net's extracted
# network with the driver's pin replaced by the buffer's output pin; the old
# net keeps only a short wire from the driver to the buffer's input. The
# output is a SPEF with the routed SPEF's header and name map, the new
# names, and the two networks of each split net, for read_spef on top of
# the routed extraction.

import argparse
import re
import sys

# A short wire between the driver and the buffer beside it: 0.2 fF at each
# end and 10 ohms, in the SPEF's units (pF and ohms)
SHORT_CAP = 0.0002
SHORT_RES = 10.0


def unescape(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description="SPEF of nets split by buffers at their drivers")
    parser.add_argument("--spef", required=True, help="the routed extraction")
    parser.add_argument("--edits", required=True,
                        help="lines: old net, buffer instance, buffer cell, new net; "
                             "or with --restore, lines of one net name each")
    parser.add_argument("--restore", action="store_true",
                        help="write the listed nets' own networks, as routed")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    edits = []
    with open(arguments.edits) as stream:
        for line in stream:
            fields = line.split()
            if not fields:
                continue
            if len(fields) != (1 if arguments.restore else 4):
                sys.exit(f"eco_spef_buffer: bad edit line: {line.strip()}")
            edits.append(fields)
    if not edits:
        sys.exit("eco_spef_buffer: no edits")

    with open(arguments.spef) as stream:
        text = stream.read()
    header_end = text.index("*NAME_MAP")
    map_start = header_end + len("*NAME_MAP")
    body_start = text.index("\n*D_NET", map_start) if "\n*PORTS" not in text[map_start:] \
        else text.index("\n*PORTS", map_start)
    name_map = {}
    largest = 0
    for match in re.finditer(r"^\*(\d+) (\S+)$", text[map_start:body_start], re.M):
        index = int(match.group(1))
        name_map[unescape(match.group(2))] = index
        largest = max(largest, index)

    class Sections(dict):
        # The network of one net, found when first asked for
        def __missing__(self, index):
            start = text.find(f"\n*D_NET *{index} ", body_start)
            if start < 0:
                raise KeyError(index)
            end = text.index("\n*END", start) + len("\n*END")
            self[index] = text[start + 1:end]
            return self[index]

        def __contains__(self, index):
            try:
                self[index]
            except KeyError:
                return False
            return True

    sections = Sections()

    if arguments.restore:
        restored = []
        for (name,) in edits:
            name = unescape(name)
            if name not in name_map or name_map[name] not in sections:
                sys.exit(f"eco_spef_buffer: net {name} has no network in {arguments.spef}")
            restored.append(sections[name_map[name]])
        with open(arguments.out, "w") as stream:
            stream.write(text[:body_start].rstrip("\n") + "\n\n" + "\n\n".join(restored) + "\n")
        print(f"eco_spef_buffer: {len(edits)} nets restored")
        return

    new_names = []
    nets = []
    for old_net, buffer, cell, new_net in edits:
        old_net = unescape(old_net)
        if old_net not in name_map:
            sys.exit(f"eco_spef_buffer: net {old_net} is not in {arguments.spef}")
        old_index = name_map[old_net]
        if old_index not in sections:
            sys.exit(f"eco_spef_buffer: net {old_net} has no network in {arguments.spef}")
        section = sections[old_index]
        drivers = re.findall(r"^\*I (\*\d+):(\S+) O", section, re.M)
        if len(drivers) != 1:
            sys.exit(f"eco_spef_buffer: net {old_net} has {len(drivers)} drivers")
        driver, driver_pin = drivers[0]
        largest += 1
        buffer_index = largest
        largest += 1
        new_index = largest
        new_names += [f"*{buffer_index} {buffer}", f"*{new_index} {new_net}"]

        # The buffer's output net: the old network, driven by the buffer
        moved = section.replace(f"*D_NET *{old_index} ", f"*D_NET *{new_index} ", 1)
        moved = re.sub(rf"^\*I {re.escape(driver)}:{re.escape(driver_pin)} O \*D \S+",
                       f"*I *{buffer_index}:Y O *D {cell}", moved, flags=re.M)
        moved = re.sub(rf"(?<![\w*]){re.escape(driver)}:{re.escape(driver_pin)}(?=\s)",
                       f"*{buffer_index}:Y", moved)
        moved = re.sub(rf"\*{old_index}:(\d+)", rf"*{new_index}:\1", moved)
        if f"{driver}:{driver_pin}" in moved:
            sys.exit(f"eco_spef_buffer: driver pin left in the network of {new_net}")
        nets.append(moved)

        # The old net: driver to the buffer's input
        driver_cell = re.search(rf"^\*I {re.escape(driver)}:{re.escape(driver_pin)} O \*D (\S+)",
                                section, re.M).group(1)
        nets.append("\n".join([
            f"*D_NET *{old_index} {2 * SHORT_CAP:g}",
            "*CONN",
            f"*I {driver}:{driver_pin} O *D {driver_cell}",
            f"*I *{buffer_index}:A I *D {cell}",
            "*CAP",
            f"1 {driver}:{driver_pin} {SHORT_CAP:g}",
            f"2 *{buffer_index}:A {SHORT_CAP:g}",
            "*RES",
            f"1 {driver}:{driver_pin} *{buffer_index}:A {SHORT_RES:g}",
            "*END",
        ]))

    # New names go at the end of the name map, ahead of the networks.
    out = [text[:body_start].rstrip("\n"), "\n", "\n".join(new_names), "\n\n",
           "\n\n".join(nets), "\n"]
    with open(arguments.out, "w") as stream:
        stream.write("".join(out))
    print(f"eco_spef_buffer: {len(edits)} nets split")


if __name__ == "__main__":
    main()
