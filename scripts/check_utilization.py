"""Utilization of the L-shaped core of csi_capture: standard cells, taps and macros over the core polygon.

    openroad -python -exit scripts/check_utilization.py [--odb build/flow/results/asap7/csi_capture/base/2_floorplan.odb]
        [--final build/flow/results/asap7/csi_capture/base/6_final.odb]
"""

import argparse
import sys
from pathlib import Path

import odb

RESULTS = "build/flow/results/asap7/csi_capture/base"
# the frozen outline was sized for 54.9% of the L core at the start, and is held to it within a point
TARGET_PCT = 54.9
BAND_PCT = 1.0
NAME = "utilization"


def polygon_area(points):
    area = 0
    for index, point in enumerate(points):
        following = points[(index + 1) % len(points)]
        area += point.getX() * following.getY() - following.getX() * point.getY()
    return abs(area) / 2


def measure(path):
    """Utilization in percent and its parts in um2, or the reason why the database can't be measured."""
    if not Path(path).is_file():
        return f"missing {path}"
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        return f"no block in {path}"
    units = block.getDbUnitsPerMicron()

    points = block.getCoreAreaPolygon().getPoints()
    if len(points) < 6:
        return f"the core of {path} is not an L ({len(points)} corners)"
    core = polygon_area(points) / units / units

    # fill and decap (LEF class CORE SPACER) take no area from the logic
    cells = 0
    macros = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / units / units
        if master.isBlock():
            macros += area
        elif master.getType() != "CORE_SPACER":
            cells += area
    if cells == 0 or macros == 0:
        return f"{path} has {cells:.0f} um2 of cells and {macros:.0f} um2 of macros"
    return 100.0 * (cells + macros) / core, cells, macros, core


def figure(stage, result, path):
    value, cells, macros, core = result
    return (f"{stage} {value:.1f}% of the L core (cells and taps {cells:,.0f} um2, macros {macros:,.0f} um2, "
            f"core {core:,.0f} um2) in {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", default=f"{RESULTS}/2_floorplan.odb", help="the floorplan database")
    parser.add_argument("--final", default=f"{RESULTS}/6_final.odb", help="the final database")
    args = parser.parse_args()
    failures = 0

    # starting utilization, held to the target
    result = measure(args.odb)
    if isinstance(result, str):
        print(f"FAIL {NAME}: starting, {result}")
        failures += 1
    elif abs(result[0] - TARGET_PCT) > BAND_PCT:
        print(f"FAIL {NAME}: {figure('starting', result, args.odb)}, target {TARGET_PCT:.1f} +- {BAND_PCT:.0f}%")
        failures += 1
    else:
        print(f"PASS {NAME}: {figure('starting', result, args.odb)}, target {TARGET_PCT:.1f} +- {BAND_PCT:.0f}%")

    # The final utilization has no limit of its own, so it is reported and fails only where it can't be measured.
    result = measure(args.final)
    if isinstance(result, str):
        print(f"FAIL {NAME}: final, {result}")
        failures += 1
    else:
        print(f"PASS {NAME}: {figure('final', result, args.final)}, no limit")

    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        print(f"FAIL {NAME}: {type(error).__name__}: {error}")
        sys.exit(1)
