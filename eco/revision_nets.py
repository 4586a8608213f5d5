"""The changed nets of the confined metal-only change, base against ECO, layer by layer.

For each net that the plan names: its pins, and on each layer the shapes (segments, vias, patches) that the base
and the ECO have, with those only in one of them. A layer on which any changed net gains or loses a shape is a
layer whose mask changes. The last line names those layers; the ECO's [frozen] table holds the others.

openroad -python -exit eco/revision_nets.py PLAN.json BASE.odb ECO.odb
"""

import json
import os
import sys
import tempfile

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import revision_wires as rw  # noqa: E402

ORDER = ["M1", "VIA12", "M2", "VIA23", "M3", "VIA34", "M4", "VIA45", "M5", "VIA56", "M6", "VIA67", "M7", "VIA78",
         "M8", "VIA89", "M9"]


def load(path, folder):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    def_path = os.path.join(folder, os.path.basename(path) + ".def")
    odb.write_def(block, def_path)
    return block, rw.def_rects(def_path)


def by_layer(block, rects, name):
    """Shapes of the net by layer: wire and patch shapes on their metal, a via under its name and as its metal
    enclosures on the two metals it joins."""
    net = block.findNet(name)
    if net is None:
        return None, {}
    tech = block.getDb().getTech()
    out = {}
    for e in rw.elements(rw.decode(net, rects), tech):
        if e[0] == "via":
            out.setdefault(e[1], set()).add(e[1:4])
            via = tech.findVia(e[1])
            for layer in (via.getBottomLayer().getName(), via.getTopLayer().getName()):
                out.setdefault(layer, set()).add(("via", e[1]) + e[2:4])
        else:
            out.setdefault(e[1], set()).add(e[:6])
    return net, out


def length(shapes, micron):
    return sum(max(s[4] - s[2], s[5] - s[3]) for s in shapes if s[0] == "wire") / micron


def main():
    if len(sys.argv) != 4:
        print("FAIL revision nets: give PLAN.json BASE.odb ECO.odb")
        sys.exit(1)
    plan = json.load(open(sys.argv[1]))
    with tempfile.TemporaryDirectory() as folder:
        base, base_rects = load(sys.argv[2], folder)
        eco, eco_rects = load(sys.argv[3], folder)
    micron = eco.getDbUnitsPerMicron()
    changed_layers = set()
    failed = False
    for name in plan["changed"]:
        _, before = by_layer(base, base_rects, name)
        net, after = by_layer(eco, eco_rects, name)
        if net is None or not after:
            print(f"FAIL revision nets: {name} has no routed wire in the ECO")
            failed = True
            continue
        pins = len(list(net.getITerms()))
        total = sum(length(v, micron) for k, v in after.items() if k.startswith("M"))
        print(f"revision net {name}: {pins} pins, {total:.2f} um routed")
        for layer in [x for x in ORDER if x in before or x in after]:
            b, a = before.get(layer, set()), after.get(layer, set())
            gone, new = len(b - a), len(a - b)
            if gone or new:
                changed_layers.add(layer)
            extra = f", {length(b, micron):.2f} -> {length(a, micron):.2f} um of wire" if layer.startswith("M") else ""
            print(f"  {layer:6s} base {len(b):3d} ECO {len(a):3d}: {gone} gone, {new} new{extra}")
    masks = [x for x in ORDER if x in changed_layers]
    held = [x for x in ORDER if x not in changed_layers]
    print(f"layers that change: {', '.join(masks)}")
    print(f"layers that the changed nets leave alone: {', '.join(held)}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
