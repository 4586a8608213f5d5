"""Regular wiring of one net as a list of paths, and its geometry, for the confined metal-only change.

OpenDB stores a net's regular wiring as a stream of paths. The router writes every segment, via and patch as a
path of its own (PATH, POINT, POINT or PATH, POINT, TECH_VIA or PATH, POINT, RECT), so a net's wiring can be
taken apart, trimmed and written again path by path. A stream with a junction, a short, a virtual wire, a pin
reference or a block via is refused, since nothing here needs those and a silent loss would change a mask.
"""

import odb

import re

D = odb.dbWireDecoder


class WireError(Exception):
    pass


def def_rects(path):
    """The patches (RECT) of every net in a DEF's NETS section, in the order written, by net name. OpenDB's
    Python decoder cannot return a patch's offsets, and write_def writes them in the wiring's order."""
    text = open(path).read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        raise WireError(f"{path} has no NETS section")
    rects = {}
    pattern = re.compile(r"RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)")
    for entry in text[start:end].split("\n    - ")[1:]:
        name = entry.split(None, 1)[0]
        found = pattern.findall(entry)
        if found:
            rects[name] = [tuple(int(v) for v in r) for r in found]
    return rects


def decode(net, rects=None):
    """The net's regular wiring as paths: dict(layer, type, rule, ops); ops are ("pt", x, y, ext or None),
    ("via", name) and ("rect", dx1, dy1, dx2, dy2). The patches' offsets come from rects (def_rects)."""
    wire = net.getWire()
    paths = []
    if wire is None:
        return paths
    patches = list((rects or {}).get(net.getName(), []))
    dec = D()
    dec.begin(wire)
    while True:
        op = dec.next()
        if op == D.END_DECODE:
            break
        if op == D.PATH:
            paths.append({"layer": dec.getLayer().getName(), "type": dec.getWireType(), "rule": None, "ops": []})
        elif not paths:
            raise WireError(f"net {net.getName()}: wiring starts with op {op}, not a path")
        elif op == D.RULE:
            rule = dec.getRule()
            paths[-1]["rule"] = rule.getNonDefaultRule().getName()
            paths[-1]["width"] = rule.getWidth()
        elif op == D.POINT:
            x, y = dec.getPoint()
            paths[-1]["ops"].append(("pt", x, y, None))
        elif op == D.POINT_EXT:
            x, y, ext = dec.getPoint_ext()
            paths[-1]["ops"].append(("pt", x, y, ext))
        elif op == D.TECH_VIA:
            paths[-1]["ops"].append(("via", dec.getTechVia().getName()))
        elif op == D.RECT:
            if not patches:
                raise WireError(f"net {net.getName()}: a patch that the DEF does not give")
            paths[-1]["ops"].append(("rect",) + patches.pop(0))
        else:
            raise WireError(f"net {net.getName()}: wiring op {op} (junction, short, virtual wire, pin or block via)")
        if dec.getColor() is not None:
            raise WireError(f"net {net.getName()}: coloured wiring")
    if patches:
        raise WireError(f"net {net.getName()}: the DEF gives {len(patches)} patches more than the wiring")
    return paths


def encode(net, paths):
    """Replace the net's regular wiring by these paths."""
    block = net.getBlock()
    tech = block.getDb().getTech()
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    if not paths:
        return
    wire = odb.dbWire.create(net)
    enc = odb.dbWireEncoder()
    enc.begin(wire)
    for path in paths:
        layer = tech.findLayer(path["layer"])
        if path["rule"]:
            # the changed nets take the default rule; only held nets (clock trunks) have others
            raise WireError(f"net {net.getName()}: wiring with rule {path['rule']} is not written here")
        enc.newPath(layer, path["type"])
        for op in path["ops"]:
            if op[0] == "pt":
                if op[3] is None:
                    enc.addPoint(op[1], op[2])
                else:
                    enc.addPoint(op[1], op[2], op[3], 0)
            elif op[0] == "via":
                via = tech.findVia(op[1])
                if via is None:
                    raise WireError(f"net {net.getName()}: via {op[1]} not in the technology")
                enc.addTechVia(via)
                layer = via.getTopLayer() if via.getBottomLayer().getName() == layer.getName() else via.getBottomLayer()
            else:
                enc.addRect(*op[1:])
    enc.end()


def key(path):
    """A path as a hashable value, to compare wiring path by path."""
    return (path["layer"], str(path["type"]), path["rule"], path.get("width"), tuple(path["ops"]))


def elements(paths, tech):
    """Every drawn element of the paths: ("wire", layer, x1, y1, x2, y2, path index), ("via", name, x, y,
    path index) and ("patch", layer, x1, y1, x2, y2, path index). Segments extend half their width past a point
    unless the point gives its own extension."""
    out = []
    for index, path in enumerate(paths):
        layer = tech.findLayer(path["layer"])
        width = path["width"] if path["rule"] else layer.getWidth()
        last = None
        for op in path["ops"]:
            if op[0] == "pt":
                point = (op[1], op[2], width // 2 if op[3] is None else op[3])
                if last is not None:
                    (xa, ya, ea), (xb, yb, eb) = last, point
                    half = width // 2
                    if ya == yb:
                        lo, hi = (last, point) if xa <= xb else (point, last)
                        out.append(("wire", layer.getName(), lo[0] - lo[2], ya - half, hi[0] + hi[2], ya + half, index))
                    elif xa == xb:
                        lo, hi = (last, point) if ya <= yb else (point, last)
                        out.append(("wire", layer.getName(), xa - half, lo[1] - lo[2], xa + half, hi[1] + hi[2], index))
                    else:
                        raise WireError(f"diagonal segment on {layer.getName()}")
                last = point
            elif op[0] == "via":
                if last is None:
                    raise WireError(f"via {op[1]} before any point")
                via = tech.findVia(op[1])
                out.append(("via", op[1], last[0], last[1], index))
                layer = via.getTopLayer() if via.getBottomLayer().getName() == layer.getName() else via.getBottomLayer()
                width = layer.getWidth()
                last = (last[0], last[1], width // 2)
            else:
                if last is None:
                    raise WireError("patch before any point")
                x, y = last[0], last[1]
                out.append(("patch", layer.getName(), x + op[1], y + op[2], x + op[3], y + op[4], index))
    return out


def shapes(paths, tech):
    """Every drawn shape of the paths: (kind, layer, x1, y1, x2, y2, path index); kind is wire, via_cut,
    via_metal or patch."""
    out = []
    for e in elements(paths, tech):
        if e[0] != "via":
            out.append(e)
            continue
        _, name, x, y, index = e
        for box in tech.findVia(name).getBoxes():
            kind = "via_cut" if box.getTechLayer().getType() == "CUT" else "via_metal"
            out.append((kind, box.getTechLayer().getName(), x + box.xMin(), y + box.yMin(),
                        x + box.xMax(), y + box.yMax(), index))
    return out


def touches(a, b):
    return a[1] == b[1] and a[2] <= b[4] and b[2] <= a[4] and a[3] <= b[5] and b[3] <= a[5]


def pin_boxes(iterm):
    return [(layer.getName(), rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())
            for layer, rect in iterm.getGeometries()]


def components(paths, tech, iterms):
    """Connected groups of paths and pins: a union-find over metal shapes that touch on a layer. Returns
    (group of each path, group of each pin by name)."""
    geo = [s for s in shapes(paths, tech) if s[0] != "via_cut"]
    parent = list(range(len(paths) + len(iterms)))

    def find(i):
        while parent[i] != i:
            parent[i] = parent[parent[i]]
            i = parent[i]
        return i

    def union(i, j):
        parent[find(i)] = find(j)

    # shapes grouped by layer, and a sort by x, keep the pairwise test small
    by_layer = {}
    for s in geo:
        by_layer.setdefault(s[1], []).append(s)
    for layer, group in by_layer.items():
        group.sort(key=lambda s: s[2])
        for i, a in enumerate(group):
            for b in group[i + 1:]:
                if b[2] > a[4]:
                    break
                if touches(a, b):
                    union(a[6], b[6])
    names = []
    for k, iterm in enumerate(iterms):
        name = f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"
        names.append(name)
        for layer, x1, y1, x2, y2 in pin_boxes(iterm):
            box = ("pin", layer, x1, y1, x2, y2, len(paths) + k)
            for s in by_layer.get(layer, []):
                if touches(s, box):
                    union(s[6], len(paths) + k)
    return [find(i) for i in range(len(paths))], {n: find(len(paths) + k) for k, n in enumerate(names)}


def pins_on_paths(paths, tech, iterm):
    """Indices of the paths whose metal touches the pin."""
    found = set()
    boxes = [("pin",) + b + (-1,) for b in pin_boxes(iterm)]
    for s in shapes(paths, tech):
        if s[0] == "via_cut":
            continue
        if any(touches(s, b) for b in boxes):
            found.add(s[6])
    return found


def markers(path, micron):
    """The router's markers in a report of detailed_route -output_drc or check_drc -output_file: dicts of type,
    sources (net:NAME, inst:NAME and the like), layer and box in database units."""
    out = []
    text = open(path).read()
    for kind, sources, x1, y1, x2, y2, layer in re.findall(
            r"violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = \(([\d.-]+), ([\d.-]+)\) - \(([\d.-]+), ([\d.-]+)\) "
            r"on Layer (\S+)", text):
        out.append({"type": kind.strip(), "sources": sources.split(), "layer": layer,
                    "box": [round(float(v) * micron) for v in (x1, y1, x2, y2)]})
    if text.count("violation type") != len(out):
        raise WireError(f"{path}: {text.count('violation type')} markers, {len(out)} read")
    return out
