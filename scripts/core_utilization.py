"""Starting utilization of csi_capture's L-shaped core, the one measure that sizes the outline.

The floorplan check (scripts/check_floorplan.py) and the utilization own check (scripts/check_utilization.py)
both measure with this module, under OpenROAD's Python:

    standard cells, tap cells counted, fill and decap (LEF class CORE SPACER) left out
    + macros
    / area of the database's core polygon

The outline of flow/config.mk was derived from this figure on the frozen netlist's floorplan database
(doc/specification.rst, RTL freeze and outline).
"""

from pathlib import Path

import odb

# the specification's starting utilization, held within a tenth of a point
TARGET_PCT = 54.0
BAND_PCT = 0.1


def polygon_area(points):
    area = 0
    for index, point in enumerate(points):
        following = points[(index + 1) % len(points)]
        area += point.getX() * following.getY() - following.getX() * point.getY()
    return abs(area) / 2


def areas(block):
    """(cells and taps, macros, core) in um2 for a block."""
    units = block.getDbUnitsPerMicron()
    cells = 0
    macros = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight()
        if master.isBlock():
            macros += area
        elif master.getType() != "CORE_SPACER":
            cells += area
    core = polygon_area(block.getCoreAreaPolygon().getPoints())
    return cells / units / units, macros / units / units, core / units / units


def measure_block(block):
    """(utilization in percent, cells and taps, macros, core), or the reason why the block can't be measured."""
    points = block.getCoreAreaPolygon().getPoints()
    if len(points) < 6:
        return f"the core is not an L ({len(points)} corners)"
    cells, macros, core = areas(block)
    if cells == 0 or macros == 0 or core == 0:
        return f"{cells:.0f} um2 of cells, {macros:.0f} um2 of macros, {core:.0f} um2 of core"
    return 100.0 * (cells + macros) / core, cells, macros, core


def measure(path):
    """measure_block on a database file."""
    if not Path(path).is_file():
        return f"missing {path}"
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        return f"no block in {path}"
    return measure_block(block)


def within_band(value):
    return abs(value - TARGET_PCT) <= BAND_PCT + 1e-9


def describe(result):
    value, cells, macros, core = result
    return (f"{value:.2f}% of the L core (cells and taps {cells:,.0f} um2, macros {macros:,.0f} um2, "
            f"core {core:,.0f} um2)")
