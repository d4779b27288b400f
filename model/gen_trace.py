#!/usr/bin/env python3
# =============================================================================
# gen_trace.py   Writes tests/cases/model_trace.hex from the reference model
# =============================================================================
"""Request and response trace for the testbench's replay run.

Each line holds {request[71:0], response[39:0], compare mask[39:0]} as 38
hex digits. The testbench returns credits and completions after a delay of
its own, so pending and presence are left out of the compare for a line
with a back-invalidate sent in the previous MASK_WINDOW requests.
"""

import random
import sys
from collections import Counter
from pathlib import Path

from manaus_sf_model import (
    ALLOCATE, CLUSTERS, LOOKUP, RELEASE, RESERVED, SETS, WAYS,
    RESPONSE_PENDING_MASK, RESPONSE_PRESENCE_MASK, Request, SnoopFilter,
)

TRACE_PATH = Path(__file__).resolve().parent.parent / "tests" / "cases" / "model_trace.hex"

SEED = 5
REQUEST_COUNT = 2000
TRACE_SETS = (0x00, 0x3C, 0xA5, 0xFF)
LINES_PER_SET = 28
COMPLETION_DELAY = 6
MASK_WINDOW = 64
RESPONSE_MASK = (1 << 40) - 1
OPCODE_NAMES = {LOOKUP: "lookup", ALLOCATE: "allocate", RELEASE: "release", RESERVED: "reserved"}

OPCODE_WEIGHTS = {LOOKUP: 44, ALLOCATE: 36, RELEASE: 14, RESERVED: 6}
REPEAT_LINE = 0.12
COLD_SET = 0.04
TARGETED_RELEASE = 0.75
FEW_CLUSTERS = 0.7


def held_lines(model, set_index):
    lines = []
    for way in range(WAYS):
        entry = model.entry(set_index, way)
        if entry is not None and entry.valid:
            lines.append(entry)
    return lines


def choose_request(rng, model, pools, previous):
    opcode = rng.choices(list(OPCODE_WEIGHTS), list(OPCODE_WEIGHTS.values()))[0]
    cluster = rng.randrange(CLUSTERS)
    state = rng.randrange(4)

    # line
    if previous is not None and rng.random() < REPEAT_LINE:
        set_index, tag = previous
    elif rng.random() < COLD_SET:
        set_index = rng.choice([index for index in range(SETS) if index not in pools])
        tag = rng.getrandbits(38)
    else:
        set_index = rng.choice(TRACE_SETS)
        tag = rng.choice(pools[set_index])

    # cluster and release target
    if opcode == ALLOCATE and rng.random() < FEW_CLUSTERS:
        cluster = rng.randrange(4)
    if opcode == RELEASE and rng.random() < TARGETED_RELEASE:
        lines = held_lines(model, set_index)
        if lines:
            entry = rng.choice(lines)
            tag = entry.tag
            cluster = rng.choice([bit for bit in range(CLUSTERS) if entry.presence >> bit & 1])

    return Request(opcode, set_index, tag, cluster, state,
                   rng.getrandbits(12), rng.getrandbits(6))


def build_trace():
    """Return the trace lines and the figures of the run."""
    rng = random.Random(SEED)
    model = SnoopFilter()
    pools = {index: [rng.getrandbits(38) for _ in range(LINES_PER_SET)]
             for index in TRACE_SETS}
    returns = []
    last_invalidate = {}
    figures = Counter()
    lines = []
    previous = None

    for number in range(REQUEST_COUNT):
        # link returns
        while returns and returns[0][0] <= number:
            model.credit()
            model.complete(returns.pop(0)[1])

        request = choose_request(rng, model, pools, previous)
        line = (request.set_index, request.tag)
        while not model.can_issue(request):
            model.credit()
            model.complete(returns.pop(0)[1])

        held = {entry.tag: entry.presence for entry in held_lines(model, request.set_index)}
        response, sent = model.request(request)

        # compare mask
        mask = RESPONSE_MASK
        if number - last_invalidate.get(line, -MASK_WINDOW - 1) <= MASK_WINDOW:
            mask &= ~(RESPONSE_PENDING_MASK | RESPONSE_PRESENCE_MASK)
            figures["masked"] += 1
        for invalidate in sent:
            last_invalidate[(invalidate.set_index, invalidate.tag)] = number
            returns.append((number + COMPLETION_DELAY, invalidate.tracker))

        # figures
        figures[f"{OPCODE_NAMES[request.opcode]} requests"] += 1
        figures["back-invalidates"] += len(sent)
        figures["pending"] += response.pending
        if response.hit:
            figures[f"{OPCODE_NAMES[request.opcode]} hits"] += 1
        if request.opcode == ALLOCATE and not response.hit:
            figures["victims" if sent else "fills of invalid ways"] += 1
        presence = held.get(request.tag, 0)
        if request.opcode == ALLOCATE and response.hit and not presence >> request.cluster & 1:
            figures["allocate hits adding a cluster"] += 1
        if request.opcode == RELEASE and response.hit and presence == 1 << request.cluster:
            figures["releases emptying an entry"] += 1

        value = (request.pack() << 80) | (response.pack() << 40) | mask
        lines.append(f"{value:038x}")
        previous = line

    return lines, figures


def render():
    lines, _ = build_trace()
    return "\n".join(lines) + "\n"


def differences(path):
    """Line numbers (from 1) where the file differs from the generator."""
    expected = render().splitlines()
    actual = Path(path).read_text().splitlines()
    different = [number + 1 for number, (want, have) in enumerate(zip(expected, actual))
                 if want != have]
    if len(expected) != len(actual):
        different.append(min(len(expected), len(actual)) + 1)
    return different


def main():
    lines, figures = build_trace()
    TRACE_PATH.parent.mkdir(parents=True, exist_ok=True)
    TRACE_PATH.write_text("\n".join(lines) + "\n")
    print(f"wrote {len(lines)} lines to {TRACE_PATH}")
    for name in sorted(figures):
        print(f"  {name:32} {figures[name]:6}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
