# run under OpenROAD's Python: openroad -python -exit scripts/check_floorplan.py --placed 3_place.odb ...

import argparse
import re
import sys
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_utilization import BAND, in_band  # noqa: E402
from core_utilization import describe, measure_block  # noqa: E402

ROUTING_LAYERS = ("M2", "M7")
BANK_ORIENTATIONS = {"R0", "MY"}
LANE_EDGE = {0: "notch_top", 1: "notch_top", 2: "notch_right", 3: "notch_right"}
TOP_EDGE_PORTS = ("ts_value", "hclk", "hresetn", "hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata",
                  "hready", "hrdata", "hreadyout", "hresp", "irq", "clk_core", "core_rst_n", "test_mode",
                  "scan_en", "scan_in", "scan_out")
CHAIN_CLOCKS = ["clk_core"] * 11 + ["rx_byteclk0", "rx_byteclk1", "rx_byteclk2", "rx_byteclk3", "hclk"]

results = []


def check(name, passed, detail=""):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}{': ' + detail if detail else ''}")


def read_settings(path, overrides):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[?:]?=\s*(.*?)\s*$", line)
        if match and "$" not in match.group(2):
            settings[match.group(1)] = match.group(2)
    for override in overrides:
        name, value = override.split("=", 1)
        settings[name] = value
    return settings


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    return db, db.getChip().getBlock()


def base_name(name):
    return re.sub(r"\[\d+\]$", "", name.replace("\\", ""))


def pin_box(bterm):
    pins = bterm.getBPins()
    if not pins:
        return None
    return pins[0].getBBox()


def lane_order(port):
    names = []
    for lane in (0, 1, "clock", 2, 3):
        if lane == "clock":
            names += [f"rx_byteclk{port}", f"rx{port}_rst_n"]
            continue
        names.append(f"rx{port}_valid[{lane}]")
        names += [f"rx{port}_data[{8 * lane + b}]" for b in range(7, -1, -1)]
    return names


def rect(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def contains(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def is_buffer(inst):
    name = inst.getMaster().getName()
    return name.startswith("BUF") or name.startswith("INV")


def clock_source(net, cache):
    if net is None:
        return None
    key = net.getName()
    if key in cache:
        return cache[key]
    source = None
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            source = bterm.getName()
    if source is None:
        iterm = driver(net)
        if iterm is not None:
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if master.startswith("ICG"):
                source = clock_source(inst.findITerm("CLK").getNet(), cache)
            elif is_buffer(inst):
                source = clock_source(inst.findITerm("A").getNet(), cache)
    cache[key] = source
    return source


def upstream(net):
    """The flop or input port that drives a net, through buffers and inverters."""
    while net is not None:
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        iterm = driver(net)
        if iterm is None:
            return None
        inst = iterm.getInst()
        if is_buffer(inst):
            net = inst.findITerm("A").getNet()
            continue
        return inst.getName()
    return None


def check_outline(block, settings):
    units = block.getDbUnitsPerMicron()
    width, height = float(settings["OUTLINE_WIDTH"]), float(settings["OUTLINE_HEIGHT"])
    notch_width, notch_height = float(settings["NOTCH_WIDTH"]), float(settings["NOTCH_HEIGHT"])
    points = {(p.getX() / units, p.getY() / units) for p in block.getDieAreaPolygon().getPoints()}
    expected = {(notch_width, 0), (width, 0), (width, height), (0, height), (0, notch_height),
                (notch_width, notch_height)}
    check("outline is the planned L", points == expected, f"{sorted(points)}")

    notch = (0, 0, int(notch_width * units), int(notch_height * units))
    rows = [r.getName() for r in block.getRows() if overlap(rect(r.getBBox()), notch)]
    check("no rows in the notch", not rows, f"{len(rows)} rows")
    cells = [i.getName() for i in block.getInsts() if i.isPlaced()
             and overlap(rect(i.getBBox()), notch)]
    check("no cells in the notch", not cells, ", ".join(cells[:5]))
    blocked = any(contains(rect(b.getBBox()), notch) and not b.isSoft() for b in block.getBlockages())
    check("placement blockage over the notch", blocked)
    layers = {o.getBBox().getTechLayer().getName() for o in block.getObstructions()
              if contains(rect(o.getBBox()), notch)}
    missing = [f"M{level}" for level in range(1, 10) if f"M{level}" not in layers]
    check("routing blockages over the notch on every layer", not missing, " ".join(missing))
    return notch


# the core polygon: the L less its margin
def l_area(settings):
    margin = float(settings.get("CORE_MARGIN", 0))
    width = float(settings["OUTLINE_WIDTH"]) - 2 * margin
    height = float(settings["OUTLINE_HEIGHT"]) - 2 * margin
    notch = (float(settings["NOTCH_WIDTH"])) * (float(settings["NOTCH_HEIGHT"]))
    return width * height - notch


# The starting utilization is measured and judged as the utilization own check does it (scripts/core_utilization.py,
# scripts/check_utilization.py), over the database's core polygon, which must be the planned L less its margin. The
# outline is release 1.1's and no longer sized from the cell area, so the band is the requirements' 54%, not the
# tenth of a point that the sizing kept.
def check_utilization(block, settings, stage):
    result = measure_block(block)
    if isinstance(result, str):
        check(f"{stage} utilization measured", False, result)
        return
    planned = l_area(settings)
    if stage == "start":
        check("core polygon is the planned L less its margin", abs(result[3] - planned) < 0.01,
              f"{result[3]:.3f} um2 against {planned:.3f} um2")
        check(f"starting utilization {BAND}", in_band(result[0]), describe(result))
    else:
        print(f"INFO placed utilization {describe(result)}")


def check_pins(block, settings):
    units = block.getDbUnitsPerMicron()
    width, height = float(settings["OUTLINE_WIDTH"]) * units, float(settings["OUTLINE_HEIGHT"]) * units
    notch_width, notch_height = float(settings["NOTCH_WIDTH"]) * units, float(settings["NOTCH_HEIGHT"]) * units
    edges = {
        "top": lambda b: b.yMax() == height,
        "right": lambda b: b.xMax() == width and b.yMin() >= notch_height,
        "notch_top": lambda b: b.yMin() == notch_height and b.xMax() <= notch_width,
        "notch_right": lambda b: b.xMin() == notch_width and b.yMax() <= notch_height,
    }
    wrong = []
    unplaced = []
    layers = set()
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        box = pin_box(bterm)
        if box is None:
            unplaced.append(name)
            continue
        layers.add(bterm.getBPins()[0].getBoxes()[0].getTechLayer().getName())
        stem = base_name(name)
        lane = re.match(r"rx(\d)_|rx_byteclk(\d)$", stem)
        if lane:
            edge = LANE_EDGE[int(lane.group(1) or lane.group(2))]
        elif stem.startswith("out_"):
            edge = "right"
        elif stem in TOP_EDGE_PORTS:
            edge = "top"
        else:
            wrong.append(f"{name} (no planned edge)")
            continue
        if not edges[edge](box):
            wrong.append(f"{name} (not on {edge})")
    check("every port has a pin", not unplaced, ", ".join(unplaced[:5]))
    check("pins on their interface's edge", not wrong, ", ".join(wrong[:8]))
    top_layer = settings.get("MAX_ROUTING_LAYER", "M7")
    high = [layer for layer in layers if int(layer[1:]) > int(top_layer[1:])]
    check("pins at or below the top routing layer", not high, " ".join(high))

    for port in range(4):
        names = lane_order(port)
        boxes = [pin_box(block.findBTerm(n)) for n in names]
        if any(b is None for b in boxes):
            check(f"port {port} lane pins in the PHY's order", False, "pins missing")
            continue
        if LANE_EDGE[port] == "notch_top":
            along = [b.xMin() for b in boxes]
        else:
            along = [-b.yMin() for b in boxes]
        check(f"port {port} lane pins in the PHY's order", along == sorted(along) and len(set(along)) == len(along))
    first_top = pin_box(block.findBTerm("rx0_valid[0]")).xMin() < pin_box(block.findBTerm("rx1_valid[0]")).xMin()
    first_right = pin_box(block.findBTerm("rx2_valid[0]")).yMin() > pin_box(block.findBTerm("rx3_valid[0]")).yMin()
    check("ports 0 and 1 left to right, 2 and 3 top to bottom", first_top and first_right)


def check_capture(block, settings):
    units = block.getDbUnitsPerMicron()
    reach = (float(settings.get("CORE_MARGIN", 0)) + 2.0) * units
    buffer_cell = settings.get("LANE_BUFFER_CELL")
    far = []
    unbuffered = []
    for port in range(4):
        for name in lane_order(port):
            if "_data" not in name and "_valid" not in name:
                continue
            bterm = block.findBTerm(name)
            box = pin_box(bterm)
            buffers = [i.getInst() for i in bterm.getNet().getITerms()]
            if len(buffers) != 1 or buffers[0].getMaster().getName() != buffer_cell or buffers[0].getPlacementStatus() != "FIRM":
                unbuffered.append(name)
                continue
            buffer = buffers[0]
            output = buffer.findITerm("Y").getNet()
            flops = [i.getInst() for i in output.getITerms()
                     if i.getMTerm().getName() == "D" and i.getInst().getMaster().getName().startswith("SDF")]
            if len(output.getITerms()) != 2 or len(flops) != 1 or flops[0].getPlacementStatus() != "FIRM":
                far.append(f"{name} (no fixed capture flop behind its buffer)")
                continue
            for cell in (buffer.getBBox(), flops[0].getBBox()):
                if LANE_EDGE[port] == "notch_top":
                    distance = abs(cell.yMin() - box.yMin()) + max(0, abs((cell.xMin() + cell.xMax() - box.xMin() - box.xMax()) / 2) - cell.getDX())
                else:
                    distance = abs(cell.xMin() - box.xMin()) + max(0, abs((cell.yMin() + cell.yMax() - box.yMin() - box.yMax()) / 2) - cell.getDY())
                if distance > reach:
                    far.append(f"{name} ({distance / units:.1f} um)")
    check(f"one fixed {buffer_cell} at each lane pin", not unbuffered, ", ".join(unbuffered[:6]))
    check("lane buffers and capture flops fixed at their lane pins", not far, ", ".join(far[:6]))


def bank_index(inst):
    numbers = set(re.findall(r"\d+", re.sub(r"\d+x\d+", "", inst.getName())))
    return int(numbers.pop()) if len(numbers) == 1 else None


def check_macros(block, settings):
    units = block.getDbUnitsPerMicron()
    notch_width, notch_height = float(settings["NOTCH_WIDTH"]) * units, float(settings["NOTCH_HEIGHT"]) * units
    band = float(settings["LANE_BAND"]) * units
    banks, buffers = {}, {}
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if master == settings["BANK_MASTER"]:
            banks[bank_index(inst)] = inst
        elif master == settings["BUFFER_MASTER"]:
            buffers[bank_index(inst)] = inst
    check("eight banks and four buffers by index", sorted(banks) == list(range(8)) and sorted(buffers) == list(range(4)),
          f"banks {sorted(banks, key=str)}, buffers {sorted(buffers, key=str)}")
    macros = list(banks.values()) + list(buffers.values())
    check("macros fixed", all(m.getPlacementStatus() in ("FIRM", "LOCKED", "COVER") for m in macros))
    check("macros upright (R0 or MY)", all(m.getOrient() in BANK_ORIENTATIONS for m in macros),
          ", ".join(f"{m.getName()} {m.getOrient()}" for m in macros if m.getOrient() not in BANK_ORIENTATIONS))

    outside = []
    for index, inst in banks.items():
        box = inst.getBBox()
        if index is None:
            continue
        if index < 4:
            inside = box.xMax() <= notch_width and box.yMin() >= notch_height + band
        else:
            inside = box.xMin() >= notch_width + band and box.yMax() <= notch_height
        if not inside:
            outside.append(f"bank {index}")
    for index, inst in buffers.items():
        box = inst.getBBox()
        if not (box.xMin() >= notch_width and box.yMin() >= notch_height):
            outside.append(f"buffer {index}")
    check("macros in their regions", not outside, ", ".join(outside))

    facing = []
    channel = float(settings["PAIR_CHANNEL"]) * units
    for first in (0, 2, 4, 6):
        if first not in banks or first + 1 not in banks:
            continue
        left, right = banks[first], banks[first + 1]
        gap = right.getBBox().xMin() - left.getBBox().xMax()
        if left.getOrient() != "MY" or right.getOrient() != "R0" or abs(gap - channel) > units:
            facing.append(f"banks {first} and {first + 1}")
    check("bank pairs face each other across their channel", not facing, ", ".join(facing))

    overlaps = []
    for i, a in enumerate(macros):
        for b in macros[i + 1:]:
            if overlap(rect(a.getBBox()), rect(b.getBBox())):
                overlaps.append(f"{a.getName()} {b.getName()}")
    check("macros do not overlap", not overlaps, ", ".join(overlaps[:3]))

    halo_x = float(settings.get("MACRO_ROWS_HALO_X", 0)) * units
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", 0)) * units
    crowded = []
    for inst in macros:
        box = inst.getBBox()
        keepout = (box.xMin() - halo_x + 1, box.yMin() - halo_y + 1, box.xMax() + halo_x - 1, box.yMax() + halo_y - 1)
        for row in block.getRows():
            if overlap(rect(row.getBBox()), keepout):
                crowded.append(inst.getName())
                break
    check("no rows within the macros' keep-outs", not crowded, ", ".join(crowded[:3]))


def check_scan(block, synchronizers):
    # spare flops stand tied off outside the chains until a metal change uses them
    flops = [i for i in block.getInsts()
             if i.getMaster().getName().startswith("SDF") and not i.getName().startswith("spare_")]
    plain = [i.getName() for i in block.getInsts() if re.match(r"DFF", i.getMaster().getName())]
    check("every flop is a scan flop", not plain, ", ".join(plain[:5]))
    predecessor = {}
    for flop in flops:
        si = flop.findITerm("SI").getNet()
        predecessor[flop.getName()] = upstream(si) if si is not None else None
    successor = {}
    for name, before in predecessor.items():
        if before is not None:
            successor.setdefault(before, []).append(name)
    cache = {}
    by_name = {f.getName(): f for f in flops}
    in_chain = set()
    problems = []
    domains = []
    for index in range(16):
        start = f"scan_in[{index}]"
        chain = []
        current = start
        while len(successor.get(current, [])) == 1:
            current = successor[current][0]
            if current in in_chain or current not in by_name:
                problems.append(f"chain {index} loops or leaves the flops at {current}")
                break
            chain.append(current)
            in_chain.add(current)
        if len(successor.get(current, [])) > 1:
            problems.append(f"chain {index} forks after {current}")
        end = block.findBTerm(f"scan_out[{index}]")
        last = upstream(end.getNet()) if end is not None and end.getNet() is not None else None
        if not chain or last != chain[-1]:
            problems.append(f"chain {index} does not reach scan_out[{index}]")
            continue
        clocks = {clock_source(by_name[n].findITerm("CLK").getNet(), cache) for n in chain}
        domains.append(clocks)
        if clocks != {CHAIN_CLOCKS[index]}:
            problems.append(f"chain {index} clocks {sorted(map(str, clocks))}")
        stage = first_stage(block, chain[-1], synchronizers)
        if stage:
            problems.append(f"chain {index} ends on first synchronizer stage {chain[-1]}")
    missing = len(flops) - len(in_chain)
    check("16 scan chains from scan_in to scan_out", not [p for p in problems if "clocks" not in p and "synchronizer" not in p],
          "; ".join(p for p in problems if "clocks" not in p and "synchronizer" not in p))
    check("no chain crosses a clock domain", not [p for p in problems if "clocks" in p],
          "; ".join(p for p in problems if "clocks" in p))
    check("no chain ends on a synchronizer's first stage", not [p for p in problems if "synchronizer" in p],
          "; ".join(p for p in problems if "synchronizer" in p))
    check("every scan flop is on a chain", missing == 0, f"{missing} left out")
    loose = [f.getName() for f in flops if upstream(f.findITerm("SE").getNet()) != "scan_en"]
    check("every scan enable on scan_en", not loose, ", ".join(loose[:5]))


def first_stage(block, name, synchronizers):
    plain = name.replace("\\", "")
    for path in synchronizers:
        if plain.startswith(path + "."):
            inst = block.findInst(name)
            source = upstream(inst.findITerm("D").getNet())
            return source is None or not source.replace("\\", "").startswith(path + ".")
    return False


def check_settings(settings):
    check("signal routing M2 to M7 (M1 for cell pins)",
          (settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")) == ROUTING_LAYERS,
          f"{settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--placed", required=True)
    parser.add_argument("--floorplan")
    parser.add_argument("--config", default=str(Path(__file__).resolve().parents[1] / "flow" / "config.mk"))
    parser.add_argument("--synchronizers")
    parser.add_argument("--setting", action="append", default=[], help="NAME=VALUE over the config")
    arguments = parser.parse_args()

    settings = read_settings(arguments.config, arguments.setting)
    synchronizers = []
    if arguments.synchronizers:
        synchronizers = [line.split()[1] for line in Path(arguments.synchronizers).read_text().splitlines() if line.strip()]

    check_settings(settings)
    if arguments.floorplan:
        _, start = load(arguments.floorplan)
        check_utilization(start, settings, "start")
    _, block = load(arguments.placed)
    check_outline(block, settings)
    check_utilization(block, settings, "placed")
    check_pins(block, settings)
    check_macros(block, settings)
    check_capture(block, settings)
    check_scan(block, synchronizers)

    failed = results.count(False)
    print(f"{results.count(True)} passed, {failed} failed")
    sys.exit(1 if failed else 0)


main()
