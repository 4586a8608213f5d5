"""Nets whose extracted capacitance the confined metal-only change moved, and how far each lies from the changed wiring.

The change adds and takes off wires on M1 to M4 only, but extraction counts the coupling of every wire to its
neighbours, so a net beside a changed wire gains or loses capacitance while its own wires stay as they are. This
reads the total capacitance of every net from the base's and the ECO's SPEF of one corner, and for each net that
differs, the distance from its wiring in the ECO database to the nearest shape that a changed net gained or lost
(SHAPES.json of scripts/revision_windows.py), on the same metal and on any metal. The last lines count the nets by that distance; a net farther than
--near um from every changed shape on every layer is listed, and the script fails (exit 1) where there is one, where
a SPEF has no nets, or where a net with changed capacitance has no wiring.

openroad -python -exit scripts/revision_neighbours.py ECO.odb SHAPES.json BASE.spef ECO.spef [--near UM]
"""

import json
import os
import sys
import tempfile

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "eco"))
import revision_nets as rn  # noqa: E402


def spef_caps(path):
    names, caps, in_map = {}, {}, False
    with open(path) as handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                if line.startswith("*") and line[1:2].isdigit():
                    index, name = line.split(None, 1)
                    names[index] = name.strip()
                    continue
                if line.strip() == "":
                    continue
                in_map = False
            if line.startswith("*D_NET"):
                _, index, cap = line.split()
                caps[names.get(index, index)] = float(cap)
    return caps


def gap(a, b):
    dx = max(a[0] - b[2], b[0] - a[2], 0.0)
    dy = max(a[1] - b[3], b[1] - a[3], 0.0)
    return (dx * dx + dy * dy) ** 0.5


def metal_boxes(shapes, micron):
    """(metal, box in um) of each wire, patch and via enclosure of a net."""
    out = []
    for layer, items in shapes.items():
        if not layer.startswith("M"):
            continue
        for s in items:
            if s[0] in ("wire", "patch"):
                out.append((layer, [v / micron for v in s[2:6]]))
            elif s[0] == "via":
                x, y = s[2] / micron, s[3] / micron
                out.append((layer, [x - 0.02, y - 0.02, x + 0.02, y + 0.02]))
    return out


def main():
    args = sys.argv[1:]
    near = 2.0
    if "--near" in args:
        at = args.index("--near")
        near = float(args[at + 1])
        del args[at:at + 2]
    if len(args) != 4:
        print(__doc__)
        print("FAIL revision neighbours: give ECO.odb SHAPES.json BASE.spef ECO.spef")
        sys.exit(1)
    eco_path, shapes_path, base_spef, eco_spef = args
    new = json.load(open(shapes_path))
    changed = set(new)
    new_boxes = []
    for items in new.values():
        for layer, x1, y1, x2, y2, _ in items:
            if layer.startswith("M"):
                new_boxes.append((layer, [x1, y1, x2, y2]))
    before, after = spef_caps(base_spef), spef_caps(eco_spef)
    if not before or not after:
        print("FAIL revision neighbours: a SPEF without nets")
        sys.exit(1)
    moved = sorted((n for n in before if n in after and abs(after[n] - before[n]) > 1e-7 and n not in changed),
                   key=lambda n: -abs(after[n] - before[n]))
    with tempfile.TemporaryDirectory() as folder:
        block, rects = rn.load(eco_path, folder)
    micron = block.getDbUnitsPerMicron()
    failed = False
    rows = []
    for name in moved:
        found = next((c for c in (name, name.replace("\\.", "."), name.replace("\\", ""))
                      if block.findNet(c) is not None), name)
        net, shapes = rn.by_layer(block, rects, found)
        boxes = metal_boxes(shapes, micron) if net is not None else []
        if not boxes:
            print(f"FAIL revision neighbours: {name} has changed capacitance and no wiring in the ECO")
            failed = True
            continue
        same = min((gap(b, n) for lb, b in boxes for ln, n in new_boxes if lb == ln), default=float("inf"))
        anywhere = min(gap(b, n) for _, b in boxes for _, n in new_boxes)
        rows.append((name, (after[name] - before[name]) * 1000.0, same, anywhere))
    print(f"nets with changed capacitance, the eight changed nets left out: {len(moved)}")
    for name, delta, same, anywhere in rows[:40]:
        print(f"  {name}: {delta:+.3f} fF, {same:.3f} um from a changed shape on its metal, {anywhere:.3f} um on any")
    if len(rows) > 40:
        print(f"  ... and {len(rows) - 40} more")
    for bound in (0.1, 0.5, 1.0, near):
        count = sum(1 for r in rows if min(r[2], r[3]) <= bound)
        print(f"within {bound} um of a changed shape: {count} of {len(rows)}")
    far = [r for r in rows if r[3] > near]
    for name, delta, same, anywhere in far:
        print(f"FAIL revision neighbours: {name} changed by {delta:+.3f} fF and lies {anywhere:.3f} um from every changed shape")
    if far:
        failed = True
    if not failed:
        print(f"PASS revision neighbours: every one of {len(rows)} nets with changed capacitance lies within {near} um of"
              " a changed shape")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
