"""Utilization of the L-shaped core of csi_capture: standard cells, taps and macros over the core polygon.

    openroad -python -exit scripts/check_utilization.py [--odb build/flow/results/asap7/csi_capture/base/2_floorplan.odb]
"""

import argparse
import sys
from pathlib import Path

import odb

TARGET_PCT = 54.0
BAND_PCT = 5.0
NAME = "utilization"


def fail(reason):
    print(f"FAIL {NAME}: {reason}")
    sys.exit(1)


def polygon_area(points):
    area = 0
    for index, point in enumerate(points):
        following = points[(index + 1) % len(points)]
        area += point.getX() * following.getY() - following.getX() * point.getY()
    return abs(area) / 2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", default="build/flow/results/asap7/csi_capture/base/2_floorplan.odb")
    args = parser.parse_args()
    if not Path(args.odb).is_file():
        fail(f"missing {args.odb}")

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        fail(f"no block in {args.odb}")
    units = block.getDbUnitsPerMicron()

    points = block.getCoreAreaPolygon().getPoints()
    if len(points) < 6:
        fail(f"the core of {args.odb} is not an L ({len(points)} corners)")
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
        fail(f"{args.odb} has {cells:.0f} um2 of cells and {macros:.0f} um2 of macros")

    value = 100.0 * (cells + macros) / core
    figure = (f"{value:.1f}% of the L core (cells and taps {cells:,.0f} um2, macros {macros:,.0f} um2, core {core:,.0f} um2), "
              f"target {TARGET_PCT:.0f} +- {BAND_PCT:.0f}% in {args.odb}")
    if abs(value - TARGET_PCT) > BAND_PCT:
        fail(figure)
    print(f"PASS {NAME}: {figure}")


if __name__ == "__main__":
    main()
