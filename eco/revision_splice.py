"""Release 1.3, third step of the confined metal-only change: the scratch session's wiring spliced into the edited
database.

The nets that the plan routes take the scratch session's wiring whole; the select net keeps its base wiring and
gains the branch, which is all the regular wiring it has in the scratch session. Every changed net must then
join all its pins in one piece. The V1 corner pairs are counted on the whole die (flow/scripts/
route_cut_report.tcl), and any pair fails the stage.

openroad -python -exit eco/revision_splice.py EDITED.odb EDITED.def ROUTED.odb ROUTED.def PLAN.json OUT.odb THREADS
Needs FLOW_SCRIPTS, REPORTS_DIR and ROUTE_CUT_CORNER_SPACING in the environment.
"""

import json
import os
import sys

import odb
import openroad

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import revision_wires as rw  # noqa: E402


def info(number, text):
    print(f"[INFO FLW-{number:04d}] {text}", flush=True)


def fail(number, text):
    print(f"[ERROR FLW-{number:04d}] {text}", flush=True)
    sys.exit(1)


def main():
    if len(sys.argv) != 8:
        fail(1000, "give EDITED.odb EDITED.def ROUTED.odb ROUTED.def PLAN.json OUT.odb THREADS")
    edited, edited_def, routed, routed_def, plan_path, out, threads = sys.argv[1:]
    plan = json.load(open(plan_path))
    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.readDb(edited)
    block = design.getBlock()
    dbtech = block.getDb().getTech()
    scratch = odb.dbDatabase.create()
    odb.read_db(scratch, routed)
    sblock = scratch.getChip().getBlock()
    base_rects = rw.def_rects(edited_def)
    scratch_rects = rw.def_rects(routed_def)

    for name in plan["route"] + [plan["branch"]]:
        net = block.findNet(name)
        new = rw.decode(sblock.findNet(name), scratch_rects)
        if not new:
            fail(1001, f"Net {name} has no wiring in the scratch session.")
        if name == plan["branch"]:
            base = rw.decode(net, base_rects)
            rw.encode(net, base + new)
            info(1002, f"Net {name}: {len(base)} base paths kept, {len(new)} paths of the branch added.")
        else:
            if net.getWire() is not None:
                fail(1003, f"Net {name} still has wiring in the edited database.")
            rw.encode(net, new)
            info(1002, f"Net {name}: {len(new)} paths from the scratch session.")

    # every changed net joins all its pins in one piece; the patches are read from the spliced database's DEF
    spliced_def = os.path.splitext(out)[0] + ".def"
    odb.write_def(block, spliced_def)
    rects = rw.def_rects(spliced_def)
    for name in plan["changed"]:
        net = block.findNet(name)
        paths = rw.decode(net, rects)
        iterms = list(net.getITerms())
        groups, pins = rw.components(paths, dbtech, iterms)
        if len(set(pins.values())) != 1 or set(groups) - set(pins.values()):
            fail(1004, f"Net {name}: its wiring does not join its {len(iterms)} pins in one piece "
                       f"({len(set(groups) | set(pins.values()))} pieces).")
        layers = {}
        for e in rw.elements(paths, dbtech):
            layers[e[1]] = layers.get(e[1], 0) + 1
        info(1005, f"Net {name}: {len(iterms)} pins joined; "
                   f"{', '.join(f'{k} {v}' for k, v in sorted(layers.items()))}.")

    # V1 corner pairs on the whole die
    design.evalTclString(f"source {os.environ['FLOW_SCRIPTS']}/route_cut_report.tcl")
    count = design.evalTclString("llength $pairs")
    if not count.isdigit():
        fail(1006, f"The V1 pair count did not run: {count}")
    if int(count) != 0:
        fail(1007, f"{count} router V1 cuts lie under the corner or edge spacing from a cell's cut; see "
                   f"{os.environ['REPORTS_DIR']}/route_cut_spacing.txt.")
    info(1008, "V1 pairs under the corner spacing on the whole die after the splice: 0.")
    design.writeDb(out)
    info(1009, f"Spliced database {out}.")

    # The scratch session's router does not hold its routed wires to every rule against special wiring (corner
    # spacing, for one). The router's checker is run again here on the spliced database, where every net is regular,
    # over the changed nets' new wiring and 3 um beyond, and a marker that names a changed net fails this round; the
    # stage then blocks its place and routes again. Markers that name no changed net lie at the box's edges.
    box = None
    for name in plan["route"] + [plan["branch"]]:
        for e in rw.elements(rw.decode(block.findNet(name), rects), dbtech):
            x1, y1, x2, y2 = (e[2], e[3], e[2], e[3]) if e[0] == "via" else e[2:6]
            box = [x1, y1, x2, y2] if box is None else [min(box[0], x1), min(box[1], y1), max(box[2], x2), max(box[3], y2)]
    micron = block.getDbUnitsPerMicron()
    margin = 3 * micron
    box = [box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin]
    report = os.path.splitext(out)[0] + "_drc.rpt"
    design.evalTclString(f"set_thread_count {threads}")
    if block.getGCellGrid() is None:
        odb.dbGCellGrid_create(block)
    status = design.evalTclString(f"catch {{drt::check_drc -box {{{' '.join(map(str, box))}}} -output_file {report} "
                                  f"-marker_name revision}} ::eco_message")
    if status != "0" or not os.path.exists(report):
        fail(1020, f"The router's check did not run: {design.evalTclString('set ::eco_message')}")
    names = set(plan["changed"]) | {n.replace("\\", "") for n in plan["changed"]}
    found = rw.markers(report, micron)
    ours = [m for m in found if any(s.split(":", 1)[-1] in names for s in m["sources"])]
    for m in ours:
        info(1021, f"Marker {m['type']} on {m['layer']} at {m['box']}: {' '.join(m['sources'])}.")
    info(1022, f"Router's check over {[round(v / micron, 3) for v in box]} um: {len(found)} markers, {len(ours)} on "
               f"changed nets (report {report}).")
    with open(os.path.splitext(out)[0] + "_drc.json", "w") as f:
        json.dump({"box": box, "markers": found, "on_changed_nets": ours}, f, indent=1)
    sys.exit(4 if ours else 0)


if __name__ == "__main__":
    main()
