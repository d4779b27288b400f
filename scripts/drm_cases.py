"""Layouts for the own deck scripts/drm_full.drc: one that breaks each of its rules once, and one that keeps them.

    python3 scripts/drm_cases.py bad  OUT.gds     every rule broken once, in a place of its own
    python3 scripts/drm_cases.py good OUT.gds     the same shapes drawn at the rules' values

Each case is written in nm on the layers of the kit's GDS map (M2 20, M3 30, M4 40, M5 50, M6 60, M7 70). The
list of the rules that the bad layout breaks is printed, one per line, for scripts/drm_expect.py to compare.
"""

import sys

import klayout.db as db

DBU = 0.00025  # um, as in the flow's GDS
LAYERS = {"M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70}


def cases(bad):
    """(rule, layer, [boxes in nm]) for each case, each in a 2 um square of its own."""
    def gap(value, legal):
        return value if bad else legal

    found = []
    # M2 runs horizontally, M3 vertically; each case is drawn on M2 and again, turned, on M3.
    for name in ("M2", "M3"):
        plain = [
            # S.1: two long wires side by side
            ("S.1", [(0, 0, 400, 18), (0, 18 + gap(16, 18), 400, 36 + gap(16, 18))]),
            # S.2: an 18 nm tip facing a long wire's side
            ("S.2", [(0, 0, 400, 18), (100, 18 + gap(20, 25), 118, 300 + 18 + gap(20, 25))]),
            # S.3: two 30 nm tips facing each other
            ("S.3", [(0, 0, 200, 30), (200 + gap(24, 27), 0, 400 + gap(24, 27), 30)]),
            # S.4: two 18 nm tips facing each other
            ("S.4", [(0, 0, 200, 18), (200 + gap(28, 31), 0, 400 + gap(28, 31), 18)]),
            # S.5: a 30 nm tip facing an 18 nm tip
            ("S.5", [(0, 0, 200, 30), (200 + gap(28, 31), 6, 400 + gap(28, 31), 24)]),
            # S.6: two corners, no facing edges
            ("S.6", [(0, 0, 200, 18), (200 + gap(12, 16), 18 + gap(12, 16), 400, 36 + gap(12, 16))]),
        ]
        for rule, boxes in plain:
            if name == "M3":
                boxes = [(y0, x0, y1, x1) for x0, y0, x1, y1 in boxes]
            found.append((f"{name}.{rule}", name, boxes))
    # M4 and M6 run horizontally, M5 and M7 vertically.
    for name, minimum, horizontal in (("M4", 24, True), ("M5", 24, False), ("M6", 32, True), ("M7", 32, False)):
        width = 2 * minimum if bad else 3 * minimum
        spaced = 30 if bad else 40
        plain = [
            # W.3: a long wire twice the minimum width (the flow's deck sees only short ones)
            ("W.3", [(0, 0, 1200, width)]),
            # S.2: two wire ends facing along the track, one of them a short edge
            ("S.2", [(0, 0, 300, minimum), (300 + spaced, 0, 600 + spaced, 3 * minimum)]),
        ]
        for rule, boxes in plain:
            if not horizontal:
                boxes = [(y0, x0, y1, x1) for x0, y0, x1, y1 in boxes]
            found.append((f"{name}.{rule}", name, boxes))
    return found


def main():
    kind, out = sys.argv[1], sys.argv[2]
    if kind not in ("bad", "good"):
        sys.exit("usage: drm_cases.py bad|good OUT.gds")
    layout = db.Layout()
    layout.dbu = DBU
    top = layout.create_cell("TOP")
    step = int(round(2.0 / DBU))
    for at, (rule, name, boxes) in enumerate(cases(kind == "bad")):
        shapes = top.shapes(layout.layer(LAYERS[name], 0))
        dx, dy = (at % 8) * step, (at // 8) * step
        for x0, y0, x1, y1 in boxes:
            shapes.insert(db.Box(*(offset + round(value / 1000 / DBU) for offset, value in zip((dx, dy, dx, dy), (x0, y0, x1, y1)))))
        if kind == "bad":
            print(rule)
    layout.write(out)


if __name__ == "__main__":
    main()
