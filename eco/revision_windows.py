"""Which of signoff's DRC windows hold the new wiring of the confined metal-only change.

Two steps, since the database needs OpenROAD's Python and the windows KLayout's:

  openroad -python -exit scripts/revision_windows.py shapes PLAN.json BASE.odb ECO.odb SHAPES.json
      every shape of a changed net that the ECO has and the base has not ("new"), and every one that the base has
      and the ECO has not ("gone"), by layer, in um
  $PYTHON_EXE scripts/revision_windows.py windows SHAPES.json NAME=DRC_FOLDER [NAME=DRC_FOLDER ...]
      for each draw (a sign-off run's drc folder with its window*.gds), the windows whose box meets a changed
      shape; then each changed net's shapes, the draws that covered them and the shapes no draw covered

A window's box is read from its own GDS: the box of the small layer (under 16 um a side) with the most shapes,
since the clip keeps whole shapes that cross its edge. A shape counts as drawn where its box meets a window's
box. The step fails (exit 1) on a folder without windows, a window whose box cannot be read, or a plan net
without a changed shape.
"""

import glob
import json
import os
import sys


def shapes_step(plan_path, base_path, eco_path, out_path):
    import tempfile
    sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "eco"))
    import revision_nets as rn  # noqa: E402
    plan = json.load(open(plan_path))
    with tempfile.TemporaryDirectory() as folder:
        base, base_rects = rn.load(base_path, folder)
        eco, eco_rects = rn.load(eco_path, folder)
    micron = eco.getDbUnitsPerMicron()
    half_cut = 0.018
    out = {}
    failed = False
    for name in plan["changed"]:
        _, before = rn.by_layer(base, base_rects, name)
        _, after = rn.by_layer(eco, eco_rects, name)
        boxes = []
        for kind, one, other in (("new", after, before), ("gone", before, after)):
            for layer in rn.ORDER:
                for shape in sorted(one.get(layer, set()) - other.get(layer, set())):
                    if layer.startswith("VIA"):
                        _, x, y = shape
                        x, y = x / micron, y / micron
                        boxes.append([layer, x - half_cut, y - half_cut, x + half_cut, y + half_cut, kind])
                    elif shape[0] in ("wire", "patch"):
                        boxes.append([layer] + [v / micron for v in shape[2:6]] + [kind])
        added = sum(1 for b in boxes if b[5] == "new")
        print(f"revision windows: {name} has {added} new shapes and {len(boxes) - added} shapes taken off")
        # every plan net gains or loses wiring
        if not boxes:
            print(f"FAIL revision windows: {name} has no new shape and none taken off in the ECO")
            failed = True
        out[name] = boxes
    json.dump(out, open(out_path, "w"), indent=1)
    # the die and the cells that the change connects, for the picture step
    points = eco.getDieAreaPolygon().getPoints()
    cells = {"die": [[p.getX() / micron, p.getY() / micron] for p in points]}
    names = list(plan["spares"]) + [plan["branch_from"].rsplit("/", 1)[0]]
    held = eco.findNet(plan["route"][2]) if len(plan["route"]) > 2 else None
    if held is not None:
        names += [i.getInst().getName() for i in held.getITerms() if i.isInputSignal()]
    for name in names:
        inst = eco.findInst(name)
        if inst is None:
            print(f"FAIL revision windows: no instance {name}")
            failed = True
            continue
        box = inst.getBBox()
        cells[name] = [box.xMin() / micron, box.yMin() / micron, box.xMax() / micron, box.yMax() / micron]
    json.dump(cells, open(os.path.splitext(out_path)[0] + ".cells.json", "w"), indent=1)
    sys.exit(1 if failed else 0)


def window_box(path):
    import klayout.db as db
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    best = None
    for index in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        box = region.bbox().to_dtype(layout.dbu)
        if box.width() > 16 or box.height() > 16:
            continue
        if best is None or region.count() > best[0]:
            best = (region.count(), box)
    if best is None:
        return None
    box = best[1]
    return [box.left, box.bottom, box.right, box.top]


def meets(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def windows_step(shapes_path, draws):
    shapes = json.load(open(shapes_path))
    failed = False
    boxes = {}
    for spec in draws:
        name, folder = spec.split("=", 1)
        paths = sorted(glob.glob(os.path.join(folder, "window*.gds")),
                       key=lambda p: int(os.path.basename(p)[6:-4]))
        if not paths:
            print(f"FAIL revision windows: no window*.gds in {folder}")
            failed = True
            continue
        boxes[name] = []
        for path in paths:
            box = window_box(path)
            if box is None:
                print(f"FAIL revision windows: no window box in {path}")
                failed = True
                continue
            boxes[name].append((os.path.basename(path)[:-4], box))
        print(f"draw {name}: {len(boxes[name])} windows from {folder}")
    undrawn = 0
    for net, items in shapes.items():
        hit = {}
        for layer, x1, y1, x2, y2, _ in items:
            for draw, wins in boxes.items():
                for window, box in wins:
                    if meets([x1, y1, x2, y2], box):
                        hit.setdefault((draw, window, tuple(round(v, 2) for v in box)), []).append(layer)
        covered = [s for s in items if any(meets(s[1:5], box) for wins in boxes.values() for _, box in wins)]
        left = [s for s in items if s not in covered]
        undrawn += len(left)
        if items:
            lo = [min(s[i] for s in items) for i in (1, 2)]
            hi = [max(s[i] for s in items) for i in (3, 4)]
            span = f"changed shapes in [{lo[0]:.2f}, {lo[1]:.2f}, {hi[0]:.2f}, {hi[1]:.2f}] um"
        else:
            span = "no changed shape"
        print(f"net {net}: {len(items)} shapes added or taken off, {span}; {len(covered)} in a drawn window, "
              f"{len(left)} in none")
        for (draw, window, box), layers in sorted(hit.items()):
            print(f"  {draw} {window} [{box[0]:.2f}, {box[1]:.2f}, {box[2]:.2f}, {box[3]:.2f}]: "
                  f"{len(layers)} shapes on {', '.join(sorted(set(layers)))}")
        if left:
            lo = [min(s[i] for s in left) for i in (1, 2)]
            hi = [max(s[i] for s in left) for i in (3, 4)]
            print(f"  undrawn: {len(left)} shapes in [{lo[0]:.2f}, {lo[1]:.2f}, {hi[0]:.2f}, {hi[1]:.2f}] um")
    print(f"changed shapes in no drawn window: {undrawn}")
    sys.exit(1 if failed else 0)


def picture_step(shapes_path, png_path):
    """The changed wiring over the die: shapes added on M2, M3 and M4 in three colours, shapes taken off in
    grey, the connected cells as black boxes, each cell and shape enlarged so that it shows at this scale."""
    import klayout.db as db
    import klayout.lay as lay
    shapes = json.load(open(shapes_path))
    cells = json.load(open(os.path.splitext(shapes_path)[0] + ".cells.json"))
    styles = {"die": (1, 0x000000, 1), "cell": (2, 0x000000, 0), "gone": (3, 0x909090, 0),
              "M1": (4, 0x6a1b9a, 0), "M2": (5, 0x1565c0, 0), "M3": (6, 0x2e7d32, 0), "M4": (7, 0xd84315, 0)}
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("revision")
    layers = {k: layout.layer(v[0], 0) for k, v in styles.items()}
    top.shapes(layers["die"]).insert(db.DPolygon([db.DPoint(x, y) for x, y in cells.pop("die")]))
    for box in cells.values():
        top.shapes(layers["cell"]).insert(db.DBox(*box).enlarged(0.6, 0.6))
    for items in shapes.values():
        for layer, x1, y1, x2, y2, kind in items:
            if not layer.startswith("M"):
                continue
            key = "gone" if kind == "gone" else layer
            top.shapes(layers[key]).insert(db.DBox(x1, y1, x2, y2).enlarged(0.25, 0.25))
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.create_layout(False)
    view.cellview(index).layout().assign(layout)
    view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
    for key, (number, colour, pattern) in styles.items():
        properties = lay.LayerProperties()
        properties.source = f"{number}/0@1"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = pattern
        properties.width = 2 if key == "die" else 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier_levels = 1
    view.zoom_fit()
    box = top.bbox()
    view.save_image(png_path, 800, int(800 * box.height() / box.width()))
    print(f"revision windows: picture {png_path}")


def main():
    if len(sys.argv) == 6 and sys.argv[1] == "shapes":
        shapes_step(*sys.argv[2:6])
    elif len(sys.argv) == 4 and sys.argv[1] == "picture":
        picture_step(sys.argv[2], sys.argv[3])
    elif len(sys.argv) >= 4 and sys.argv[1] == "windows":
        windows_step(sys.argv[2], sys.argv[3:])
    else:
        print(__doc__)
        print("FAIL revision windows: give 'shapes PLAN BASE ECO OUT' or 'windows SHAPES NAME=FOLDER ...'")
        sys.exit(1)


if __name__ == "__main__":
    main()
