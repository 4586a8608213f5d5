"""Utilization of the L-shaped core of csi_capture: standard cells, taps and macros over the core polygon,
measured by scripts/core_utilization.py as the floorplan check measures it.

    openroad -python -exit scripts/check_utilization.py [--odb build/flow/results/asap7/csi_capture/base/2_floorplan.odb]
        [--final build/flow/results/asap7/csi_capture/base/6_final.odb]
"""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from core_utilization import describe, measure  # noqa: E402

RESULTS = "build/flow/results/asap7/csi_capture/base"
NAME = "utilization"

# Release 1.4 keeps release 1.1's outline, pins, LEF and PHY view, so the outline is no longer sized from the cell
# area, and the starting utilization is held to the requirements' 54% as stated: 53.5 to 54.5%.
LOW_PCT = 53.5
HIGH_PCT = 54.5
BAND = f"{LOW_PCT:.1f} to {HIGH_PCT:.1f}%"


def in_band(value):
    return LOW_PCT - 1e-9 <= value <= HIGH_PCT + 1e-9


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", default=f"{RESULTS}/2_floorplan.odb", help="the floorplan database")
    parser.add_argument("--final", default=f"{RESULTS}/6_final.odb", help="the final database")
    args = parser.parse_args()
    failures = 0

    # starting utilization, after the scan swap
    result = measure(args.odb)
    if isinstance(result, str):
        print(f"FAIL {NAME}: starting, {result}")
        failures += 1
    elif not in_band(result[0]):
        print(f"FAIL {NAME}: starting {describe(result)} in {args.odb}, outside {BAND}")
        failures += 1
    else:
        print(f"PASS {NAME}: starting {describe(result)} in {args.odb}, within {BAND}")

    # The final utilization has no limit of its own, so it is reported and fails only where it can't be measured.
    result = measure(args.final)
    if isinstance(result, str):
        print(f"FAIL {NAME}: final, {result}")
        failures += 1
    else:
        print(f"PASS {NAME}: final {describe(result)} in {args.final}, no limit")

    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        print(f"FAIL {NAME}: {type(error).__name__}: {error}")
        sys.exit(1)
