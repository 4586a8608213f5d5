"""Release 1.3, second step of the confined metal-only change: the scratch session that routes the changed nets
with every other wire held.

The detailed router moves neighbours and clock trunks whatever their wire type or dont_touch says. Here it
cannot: the session reads the DEF of the edited database (reading the .odb crashes in this use), makes every
net that keeps its wiring special, with each of its segments, vias and patches as a special wire, and routes
only the nets that the plan names, on M2 to M4, with M2 given no capacity between gcells in the global route so
that long runs lie on M3 and M4 and M2 serves only the pins' own gcells. The cells' V1 cuts are widened first as the base's route stage
does (flow/scripts/route_cut_spacing.tcl), since the kit's LEFs read here do not have those obstructions.

The select net keeps its base wiring as regular wiring and gains one pin (the first buffer inverter's input);
the router is to add the branch to it, and the splice takes only what is new.

openroad -python -exit eco/revision_scratch.py EDITED.def PLAN.json ROUTED.odb ROUTED.def RESULT.json REPORT_DIR \
  THREADS END_ITERATION
Exits 3 when the router leaves markers, with RESULT.json naming the chosen spares under each.
Needs TECH_LEF, SC_LEF, ADDITIONAL_LEFS, FLOW_SCRIPTS and ROUTE_CUT_CORNER_SPACING in the environment.
With REV_SCRATCH_GUIDES_ONLY=1 it stops after the global route and logs each net's guides by layer (a trial).
"""

import json
import os
import re
import sys
import time

import odb
import openroad

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import revision_wires as rw  # noqa: E402


# capacity adjustment of M2 in the scratch session's global route (1.0: no M2 edge between gcells)
M2_ADJUSTMENT = 1.0

def info(number, text):
    print(f"[INFO FLW-{number:04d}] {text}", flush=True)


def fail(number, text):
    print(f"[ERROR FLW-{number:04d}] {text}", flush=True)
    sys.exit(1)


def to_special_wiring(net, paths, tech):
    swire = odb.dbSWire_create(net, "ROUTED")
    count = 0
    for e in rw.elements(paths, tech):
        if e[0] == "via":
            odb.dbSBox_create(swire, tech.findVia(e[1]), e[2], e[3], "NONE")
        else:
            odb.dbSBox_create(swire, tech.findLayer(e[1]), e[2], e[3], e[4], e[5], "NONE")
        count += 1
    return count


def tcl(design, command):
    info(985, f"Scratch session: {command}")
    if design.evalTclString(f"catch {{{command}}} ::eco_message") != "0":
        fail(990, f"{command.split()[0]} failed: {design.evalTclString('set ::eco_message')}")


def main():
    if len(sys.argv) != 9:
        fail(980, "give EDITED.def PLAN.json ROUTED.odb ROUTED.def RESULT.json REPORT_DIR THREADS END_ITERATION")
    def_path, plan_path, out_path, out_def, result_path, reports, threads, end_iter = sys.argv[1:]
    plan = json.load(open(plan_path))
    start = time.time()
    for name in ("TECH_LEF", "SC_LEF", "FLOW_SCRIPTS", "ROUTE_CUT_CORNER_SPACING"):
        if not os.environ.get(name):
            fail(981, f"{name} is not set.")
    tech = openroad.Tech()
    lefs = [os.environ["TECH_LEF"]] + os.environ["SC_LEF"].split() + os.environ.get("ADDITIONAL_LEFS", "").split()
    for lef in lefs:
        tech.readLef(lef)
    design = openroad.Design(tech)
    design.readDef(def_path)
    block = design.getBlock()
    dbtech = block.getDb().getTech()
    design.evalTclString(f"source {os.environ['FLOW_SCRIPTS']}/route_cut_spacing.tcl")

    # hold every other net: its regular wiring becomes special wiring, shape for shape
    rects = rw.def_rects(def_path)
    route = set(plan["route"])
    branch = plan["branch"]
    held = shapes = 0
    branch_paths = []
    for net in block.getNets():
        name = net.getName()
        if name in route or net.getWire() is None:
            continue
        if name == branch:
            branch_paths = rw.decode(net, rects)
        else:
            shapes += to_special_wiring(net, rw.decode(net, rects), dbtech)
            net.setSpecial()
            held += 1
        odb.dbWire_destroy(net.getWire())
    # The select net keeps its base wiring as fixed shapes of its own and, for the router, only the first buffer
    # inverter's input and an anchor on its base wire. The global router skips a net with special wiring, so the
    # base wiring goes on as special wiring of the net itself after the global route.
    select = block.findNet(branch)
    first_pin = plan["branch_pin"]
    # The branch starts on the base wiring: an anchor pin on the select net's base wire nearest the first buffer
    # inverter's input stands for the flop's QN, so the new wiring joins the base wiring in metal and puts no second
    # cut on the QN pin beside the base's.
    target = next(i for i in select.getITerms()
                  if f"{i.getInst().getName()}/{i.getMTerm().getName()}" == first_pin)
    tb = target.getBBox()
    tx, ty = (tb.xMin() + tb.xMax()) // 2, (tb.yMin() + tb.yMax()) // 2
    candidates = [e for e in rw.elements(branch_paths, dbtech) if e[0] == "wire" and e[1] in ("M2", "M3", "M4")]
    if not candidates:
        fail(995, f"Net {branch} has no base wire on M2 to M4.")
    anchor = min(candidates, key=lambda e: (max(e[2] - tx, 0, tx - e[4]) + max(e[3] - ty, 0, ty - e[5]), e[1:6]))
    bterm = odb.dbBTerm_create(select, "revision_branch_anchor")
    bterm.setIoType("INOUT")
    bpin = odb.dbBPin_create(bterm)
    odb.dbBox_create(bpin, dbtech.findLayer(anchor[1]), anchor[2], anchor[3], anchor[4], anchor[5])
    bpin.setPlacementStatus("FIRM")
    for iterm in list(select.getITerms()):
        if iterm.getId() != target.getId():
            iterm.disconnect()
    info(996, f"Net {branch}: the branch runs from {first_pin} to the base wire on {anchor[1]} at "
              f"({anchor[2]}, {anchor[3]}) - ({anchor[4]}, {anchor[5]}).")
    # blockages where an earlier round's check found a marker that this router does not see
    for layer, x1, y1, x2, y2 in plan.get("blockages", []):
        odb.dbObstruction_create(block, dbtech.findLayer(layer), x1, y1, x2, y2)
    if plan.get("blockages"):
        info(997, f"{len(plan['blockages'])} blockages from earlier rounds' markers.")
    regular = [n.getName() for n in block.getNets() if not n.isSpecial() and n.getWire() is not None]
    info(982, f"Held {held} nets as special wiring ({shapes} shapes); regular wiring left "
              f"on {len(regular)} net(s){': ' + ', '.join(regular) if regular else ''}.")
    for name in sorted(route | {branch}):
        net = block.findNet(name)
        if net is None:
            fail(983, f"Net {name} is not in the DEF.")
        pins = ", ".join(f"{i.getInst().getName()}/{i.getMTerm().getName()}" for i in net.getITerms())
        info(984, f"To route: {name} ({pins}).")

    # route the plan's nets on M2 to M4
    drc = os.path.splitext(out_path)[0] + "_drc.rpt"
    tcl(design, f"set_thread_count {threads}")
    tcl(design, "set_routing_layers -signal M2-M4")
    # M2 is the most resistive of the three layers and, between the held wires, leaves only jogs: a long run on it
    # zigzags through M2 and M3 (release 1.3's first clean run: revision_select_n 83.6 um of M2, 100 V2 cuts,
    # 0.309 ns of slew at SS). With no M2 capacity between gcells, every run leaves its pin's gcell on M3 or M4.
    tcl(design, f"set_global_routing_layer_adjustment M2 {M2_ADJUSTMENT}")
    tcl(design, "global_route -allow_congestion -verbose")
    for name in sorted(route | {branch}):
        lengths = {}
        for guide in block.findNet(name).getGuides():
            box = guide.getBox()
            layer = guide.getLayer().getName()
            lengths[layer] = lengths.get(layer, 0) + max(box.dx(), box.dy())
        info(998, f"Net {name}: guides " + ", ".join(f"{k} {v / block.getDbUnitsPerMicron():.1f} um"
                                                      for k, v in sorted(lengths.items())) + ".")
    if os.environ.get("REV_SCRATCH_GUIDES_ONLY") == "1":
        info(999, "REV_SCRATCH_GUIDES_ONLY=1: stopped after the global route, nothing written.")
        sys.exit(0)
    if not list(select.getGuides()):
        fail(993, f"Net {branch} has no global route guides.")
    count = to_special_wiring(select, branch_paths, dbtech)
    info(994, f"Net {branch}: {len(list(select.getGuides()))} guides; its {count} base shapes are now fixed special "
              "wiring of its own.")
    # The router stops after DETAILED_ROUTE_END_ITERATION rounds: a marker that it cannot clear with every
    # neighbour held is a pin without a clean access, which the next attempt meets with another spare.
    tcl(design, f"detailed_route -output_drc {drc} -verbose 1 -droute_end_iter {end_iter}")
    # each changed pin's access point
    for name in sorted(route | {branch}):
        for iterm in block.findNet(name).getITerms():
            points = iterm.getPrefAccessPoints()
            where = ", ".join(f"({p.getPoint()[0]}, {p.getPoint()[1]}) {p.getLayer().getName()}" for p in points)
            info(986, f"Access of {iterm.getInst().getName()}/{iterm.getMTerm().getName()} on {name}, offset "
                      f"from the cell's origin in database units: {where or 'none'}.")
    # the router's markers, each with the chosen spares that it lies on
    if not os.path.exists(drc):
        fail(991, f"The router wrote no marker report {drc}.")
    markers = []
    micron = block.getDbUnitsPerMicron()
    for m in rw.markers(drc, micron):
        on = []
        for name in plan["spares"]:
            b = block.findInst(name).getBBox()
            if m["box"][0] <= b.xMax() and b.xMin() <= m["box"][2] and m["box"][1] <= b.yMax() and b.yMin() <= m["box"][3]:
                on.append(name)
        m["spares"] = on
        markers.append(m)
        info(987, f"Marker {m['type']} on {m['layer']} at {m['box']}: {' '.join(m['sources'])}; spares under it: "
                  f"{', '.join(on) or 'none'}.")
    info(992, f"Router markers in the scratch session: {len(markers)}.")
    design.writeDb(out_path)
    design.writeDef(out_def)
    with open(result_path, "w") as out:
        json.dump({"markers": markers, "seconds": round(time.time() - start)}, out, indent=1)
    info(988, f"Scratch session wrote {out_path} and {result_path} in {time.time() - start:.0f} s.")
    sys.exit(3 if markers else 0)

if __name__ == "__main__":
    main()
