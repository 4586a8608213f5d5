"""Release 1.3, first step of the confined metal-only change: the netlist edit on a copy of release 1.1's final
database, and the wiring that the edit leaves without a pin.

PARAMS bit 20 becomes the OR of the read-data bit and the PARAMS select: NAND2(INV(access_rdata[20]), select_n
buffered), where select_n is the select flop's QN. The read-data path takes an inverter and a NAND2 of the
cluster with the shortest path from the read-data driver through both to the held flop; the select takes two
inverters in series from the cluster nearest the select flop, so that the flop's QN gains one inverter input and
an INVx2 drives the long run to the NAND2. Every other cell keeps its master, place and pins.

Wiring: the read-data bit loses its only load (the held flop's D), so its wire goes; each cluster's tie net loses
the stubs to the spare inputs it gives up; the select net keeps its wire, and its branch to the first inverter
is routed later. Writes the edited database, its DEF for the scratch session and a plan (JSON) naming the nets.

openroad -python -exit eco/revision_edit.py BASE.odb EDITED.odb EDITED.def PLAN.json [--exclude SPARE ...]
"""

import argparse
import fnmatch
import json
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import revision_wires as rw  # noqa: E402


def info(number, text):
    print(f"[INFO FLW-{number:04d}] {text}", flush=True)


def fail(number, text):
    print(f"[ERROR FLW-{number:04d}] {text}", flush=True)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def find_register(block, name):
    # flops keep their RTL names with the mapping's suffix, and the database escapes the brackets
    found = [i for i in block.getInsts() if plain(i.getName()) == name or plain(i.getName()).startswith(name + "$")]
    if len(found) != 1:
        fail(950, f"Register {name} matches {len(found)} instances.")
    return found[0]


def pin_name(iterm):
    return f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"


def point(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def distance(a, b, micron):
    return (abs(a[0] - b[0]) + abs(a[1] - b[1])) / micron


def free_spares(block, region, pattern, exclude):
    """A spare is free while every input is on its cluster's tie net and its output is open. Block order, as
    release 1.2's stage took them."""
    tie = block.findNet(f"spare_{region}_low")
    out = []
    prefix = f"spare_{region}_"
    for inst in block.getInsts():
        name = inst.getName()
        if not name.startswith(prefix) or not name[len(prefix):].isdigit() or name in exclude:
            continue
        if not fnmatch.fnmatch(inst.getMaster().getName(), pattern):
            continue
        free = True
        for iterm in inst.getITerms():
            if iterm.isInputSignal() and (iterm.getNet() is None or iterm.getNet().getName() != tie.getName()):
                free = False
            if iterm.isOutputSignal() and iterm.getNet() is not None:
                free = False
        if free:
            out.append(inst)
    return out


def trim(net, released, tech, rects):
    """Take off the net's wiring that led only to the released pins: the paths on those pins, then, next to what
    has gone, every path that touches no kept pin and whose other neighbours touch each other, until none is left.
    Taking such a path off never parts the rest. Returns (kept paths, removed paths)."""
    paths = rw.decode(net, rects)
    kept_pins = list(net.getITerms())
    if len(kept_pins) + len(list(net.getBTerms())) < 2:
        return [], paths
    # a patch belongs to the via at its point: both go or both stay
    unit = list(range(len(paths)))
    vias = {}
    for i, path in enumerate(paths):
        ops = path["ops"]
        if len(ops) == 2 and ops[0][0] == "pt" and ops[1][0] == "via":
            vias.setdefault((ops[0][1], ops[0][2]), []).append(i)
    for i, path in enumerate(paths):
        ops = path["ops"]
        if len(ops) == 2 and ops[0][0] == "pt" and ops[1][0] == "rect":
            at = [v for v in vias.get((ops[0][1], ops[0][2]), [])
                  if path["layer"] in (tech.findVia(paths[v]["ops"][1][1]).getBottomLayer().getName(),
                                       tech.findVia(paths[v]["ops"][1][1]).getTopLayer().getName())]
            if at:
                unit[i] = at[0]
    shapes = [s for s in rw.shapes(paths, tech) if s[0] != "via_cut"]
    neighbours = {u: set() for u in set(unit)}
    for i, a in enumerate(shapes):
        for b in shapes[i + 1:]:
            ua, ub = unit[a[6]], unit[b[6]]
            if ua != ub and rw.touches(a, b):
                neighbours[ua].add(ub)
                neighbours[ub].add(ua)
    anchored = set()
    for iterm in kept_pins:
        anchored |= {unit[i] for i in rw.pins_on_paths(paths, tech, iterm)}
    removed = set()
    for iterm in released:
        removed |= {unit[i] for i in rw.pins_on_paths(paths, tech, iterm)} - anchored
    changed = True
    while changed:
        changed = False
        for i in sorted(neighbours):
            if i in removed or i in anchored:
                continue
            if not (neighbours[i] & removed):
                continue
            # it goes when the pieces it touches still touch each other without it: a leaf, or one of the
            # pieces that meet at a junction once the branch beyond has gone
            rest = sorted(neighbours[i] - removed)
            if all(b in neighbours[a] for k, a in enumerate(rest) for b in rest[k + 1:]):
                removed.add(i)
                changed = True
    removed = {i for i in range(len(paths)) if unit[i] in removed}
    keep = [p for i, p in enumerate(paths) if i not in removed]
    gone = [p for i, p in enumerate(paths) if i in removed]
    # a kept segment must still end on something at each end: an open end over a released pin is a stub left
    kept_shapes = [s for s in rw.shapes(keep, tech) if s[0] != "via_cut"]
    for s in kept_shapes:
        if s[0] != "wire":
            continue
        ends = ([(s[2], s[3], s[2], s[5]), (s[4], s[3], s[4], s[5])] if s[4] - s[2] > s[5] - s[3]
                else [(s[2], s[3], s[4], s[3]), (s[2], s[5], s[4], s[5])])
        for end in ends:
            probe = ("end", s[1]) + end + (-1,)
            others = [t for t in kept_shapes if t[6] != s[6] and rw.touches(t, probe)]
            pins = [i for i in kept_pins for b in rw.pin_boxes(i) if rw.touches(("pin",) + b + (-1,), probe)]
            if not others and not pins:
                fail(961, f"Net {net.getName()}: trimming leaves an open end of a {s[1]} segment at {end}.")
    groups, pin_groups = rw.components(keep, tech, kept_pins)
    if len(set(pin_groups.values())) != 1 or len(set(groups) - set(pin_groups.values())) != 0:
        fail(962, f"Net {net.getName()}: the trimmed wiring does not join its {len(kept_pins)} pins in one piece.")
    for iterm in released:
        if rw.pins_on_paths(keep, tech, iterm):
            fail(963, f"Net {net.getName()}: kept wiring still touches the released pin {pin_name(iterm)}.")
    return keep, gone


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("edited")
    parser.add_argument("def_out")
    parser.add_argument("plan")
    parser.add_argument("--exclude", nargs="*", default=[], help="spares not to take (no access point)")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.base)
    block = db.getChip().getBlock()
    tech = db.getTech()
    micron = block.getDbUnitsPerMicron()
    # the base's DEF gives the patches' offsets that the decoder cannot
    base_def = os.path.splitext(args.edited)[0] + "_base.def"
    odb.write_def(block, base_def)
    rects = rw.def_rects(base_def)

    select = find_register(block, "u_regs.global_select[1]")
    held = find_register(block, "u_bridge.u_core_side.held_rdata[20]")
    select_pin = select.findITerm("QN")
    held_pin = held.findITerm("D")
    select_net = select_pin.getNet()
    rdata_net = held_pin.getNet()
    drivers = [i for i in rdata_net.getITerms() if i.isOutputSignal()]
    if len(drivers) != 1 or len(list(rdata_net.getITerms())) != 2:
        fail(951, f"Net {rdata_net.getName()} has {len(list(rdata_net.getITerms()))} pins; the held flop's D "
                  "should be its only load.")
    info(952, f"Select {select.getName()} QN on {select_net.getName()}, held {held.getName()} D on "
              f"{rdata_net.getName()}, driven by {drivers[0].getInst().getName()}.")

    regions = sorted(plain(i.getName())[len("spare_"):-len("_tie")] for i in block.getInsts()
                     if i.getName().startswith("spare_") and i.getName().endswith("_tie"))
    driver_point = point(drivers[0].getInst())
    held_point = point(held)
    select_point = point(select)

    # the read-data cluster: the shortest path from the driver through the inverter and the NAND2 to the flop
    best = None
    for region in regions:
        inverters = free_spares(block, region, "INV*", args.exclude)
        nands = free_spares(block, region, "NAND2*", args.exclude)
        if not inverters or not nands:
            info(953, f"Cluster {region} has no free inverter and NAND2.")
            continue
        inverter, nand = inverters[0], nands[0]
        path = (distance(driver_point, point(inverter), micron) + distance(point(inverter), point(nand), micron)
                + distance(point(nand), held_point, micron))
        info(954, f"Cluster {region}: {inverter.getName()} and {nand.getName()}, read-data path {path:.1f} um.")
        if best is None or path < best[0]:
            best = (path, region, inverter, nand)
    if best is None:
        fail(955, "No cluster has a free inverter and NAND2.")
    data_path, data_region, inverter, nand = best
    info(956, f"Read-data cluster {data_region}: {inverter.getName()} and {nand.getName()}, "
              f"read-data path {data_path:.1f} um.")

    # the select's buffer: the cluster nearest the select flop with two free inverters, the nearer one first
    best = None
    for region in regions:
        inverters = [i for i in free_spares(block, region, "INV*", args.exclude) if i.getName() != inverter.getName()]
        if len(inverters) < 2:
            info(964, f"Cluster {region} has fewer than two free inverters.")
            continue
        inverters.sort(key=lambda i: (distance(select_point, point(i), micron), i.getName()))
        near = distance(select_point, point(inverters[0]), micron)
        info(965, f"Cluster {region}: {inverters[0].getName()} {near:.1f} um from the select flop.")
        if best is None or near < best[0]:
            best = (near, region, inverters[0], inverters[1])
    if best is None:
        fail(966, "No cluster has two free inverters.")
    near, buffer_region, first, second = best
    long_run = distance(point(second), point(nand), micron)
    info(967, f"Select buffer cluster {buffer_region}: {first.getName()} ({first.getMaster().getName()}) then "
              f"{second.getName()} ({second.getMaster().getName()}), {near:.1f} um from the select flop, "
              f"{long_run:.1f} um to {nand.getName()}.")

    # edit; the spares are dont_touch, which the database enforces, so it is lifted on the four taken only
    spares = [inverter, nand, first, second]
    ties = {}
    released = {}
    for inst in spares:
        inst.setDoNotTouch(False)
        for iterm in inst.getITerms():
            if iterm.isInputSignal():
                tie = iterm.getNet()
                ties[tie.getName()] = tie
                released.setdefault(tie.getName(), []).append(iterm)
                iterm.disconnect()
    for net in [rdata_net, select_net] + list(ties.values()):
        if net.isDoNotTouch():
            fail(957, f"Net {net.getName()} is dont_touch.")
    held_pin.disconnect()
    new = {name: odb.dbNet_create(block, name) for name in
           ["revision_rdata_n", "revision_rdata", "revision_select", "revision_select_n"]}
    inverter.findITerm("A").connect(rdata_net)
    inverter.findITerm("Y").connect(new["revision_rdata_n"])
    nand.findITerm("A").connect(new["revision_rdata_n"])
    nand.findITerm("Y").connect(new["revision_rdata"])
    held_pin.connect(new["revision_rdata"])
    first.findITerm("A").connect(select_net)
    first.findITerm("Y").connect(new["revision_select"])
    second.findITerm("A").connect(new["revision_select"])
    second.findITerm("Y").connect(new["revision_select_n"])
    nand.findITerm("B").connect(new["revision_select_n"])
    for inst in spares:
        inst.setDoNotTouch(True)

    changed = [rdata_net, select_net] + sorted(ties.values(), key=lambda n: n.getName()) + list(new.values())
    for net in changed:
        info(958, f"Net {net.getName()}: {', '.join(pin_name(i) for i in net.getITerms())}.")

    # wiring: the read-data bit's wire led only to the held flop; the tie nets lose the stubs to the taken inputs
    plan = {"route": [rdata_net.getName()] + list(new), "branch": select_net.getName(),
            "branch_pin": pin_name(first.findITerm("A")), "branch_from": pin_name(select_pin), "changed": [n.getName() for n in changed],
            "spares": [i.getName() for i in spares], "trimmed": {}}
    for net in [rdata_net] + list(ties.values()):
        if net is rdata_net:
            # its wire joined the driver to the held flop's D only, so all of it goes and it is routed anew
            keep, gone = [], rw.decode(net, rects)
            if rw.pins_on_paths(gone, tech, inverter.findITerm("A")):
                fail(970, f"Net {net.getName()}: the base wire touches {inverter.getName()}/A.")
        else:
            keep, gone = trim(net, released[net.getName()], tech, rects)
        rw.encode(net, keep)
        layers = sorted({e[1] for e in rw.elements(gone, tech)})
        plan["trimmed"][net.getName()] = {"paths_removed": len(gone), "paths_kept": len(keep), "removed_on": layers}
        info(968, f"Net {net.getName()}: {len(gone)} paths taken off ({', '.join(layers) or 'none'}), "
                  f"{len(keep)} kept.")

    odb.write_db(db, args.edited)
    odb.write_def(block, args.def_out)
    with open(args.plan, "w") as out:
        json.dump(plan, out, indent=1)
    info(969, f"Edited database {args.edited}, DEF {args.def_out}, plan {args.plan}.")


if __name__ == "__main__":
    main()
