"""Share of SLVT cells among the standard cells of a csi_capture database.

    openroad -python -exit scripts/check_slvt.py [--odb build/flow/results/asap7/csi_capture/base/6_final.odb]
"""

import argparse
import collections
import sys
from pathlib import Path

import odb

LIMIT_PCT = 25.0
NAME = "slvt_share"

# Fill, decap (both LEF class CORE SPACER) and taps (CORE WELLTAP) are left out, as signoff leaves them out of
# placed_cells. Macros are not standard cells.
PHYSICAL_ONLY = ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST")


def fail(reason):
    print(f"FAIL {NAME}: {reason}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", default="build/flow/results/asap7/csi_capture/base/6_final.odb")
    args = parser.parse_args()
    if not Path(args.odb).is_file():
        fail(f"missing {args.odb}")

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        fail(f"no block in {args.odb}")

    flavours = collections.Counter()
    left_out = collections.Counter()
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            left_out["macros"] += 1
            continue
        if master.getType() in PHYSICAL_ONLY:
            left_out[master.getType().lower()] += 1
            continue
        name = master.getName()
        if name.endswith("_SL"):
            flavours["SLVT"] += 1
        elif name.endswith("_L"):
            flavours["LVT"] += 1
        elif name.endswith("_R"):
            flavours["RVT"] += 1
        else:
            flavours[f"other ({name})"] += 1

    total = sum(flavours.values())
    if total == 0:
        fail(f"no standard cells in {args.odb}")
    share = 100.0 * flavours["SLVT"] / total
    print(f"INFO {NAME}: " + ", ".join(f"{key} {count}" for key, count in sorted(flavours.items()))
          + "; left out: " + ", ".join(f"{key} {count}" for key, count in sorted(left_out.items())))
    figure = f"{flavours['SLVT']} of {total} standard cells are SLVT, {share:.1f}% (limit {LIMIT_PCT:.0f}%) in {args.odb}"
    if share > LIMIT_PCT:
        fail(figure)
    print(f"PASS {NAME}: {figure}")


if __name__ == "__main__":
    main()
