"""PARAMS bits 23:20 against the revision that the revised bench expects, on a netlist of csi_capture or on RTL.

    python3 scripts/check_revision.py build/flow/results/asap7/csi_capture/base/6_final.v
    python3 scripts/check_revision.py --rtl [FOLDER]
"""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist_workload import Failure, bench_failures, netlist_files, rtl_files, simulate  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
NAME = "revision"
BENCH_PATCH = "tests/cases/revision/revised_bench.patch"


def fail(reason):
    raise Failure(reason)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="?", help="gate-level netlist of csi_capture, for example the flow's 6_final.v")
    parser.add_argument("--rtl", nargs="?", const=".", metavar="FOLDER",
                        help="run the RTL of FOLDER/design.json, by default the checkout's, in place of a netlist")
    parser.add_argument("--test", default="registers", help="the bench run, as design.json names it")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds allowed for the build and for the run")
    parser.add_argument("--out", default="build/own_checks/revision", help="working folder, under build/")
    args = parser.parse_args()
    if bool(args.netlist) == bool(args.rtl):
        fail("give a netlist or --rtl")

    out = Path(os.path.normpath(ROOT / args.out))
    if not out.is_relative_to(ROOT / "build"):
        fail(f"{args.out} is not a folder under build/")
    out.mkdir(parents=True, exist_ok=True)

    # revised bench
    # The locked bench masks PARAMS bits 23:20, so the check runs a patched copy that compares them with its
    # REVISION and prints the value that it read.
    sources = out / "sources"
    copy = subprocess.run([sys.executable, str(ROOT / "scripts/patched_copy.py"), "--out", str(sources.relative_to(ROOT)),
                           BENCH_PATCH], cwd=ROOT, capture_output=True, text=True)
    if copy.returncode != 0:
        fail(f"no patched copy of the bench: {(copy.stdout + copy.stderr).strip()}")
    package = (sources / "tb/csi_tb_pkg.sv").read_text()
    expected = re.findall(r"^\s*localparam int REVISION = (\d+);", package, re.M)
    if len(expected) != 1:
        fail(f"the patched bench gives {len(expected)} values of REVISION")
    expected = int(expected[0])

    # design under test
    if args.rtl:
        folder = (ROOT / args.rtl).resolve()
        dut = rtl_files(folder)
        source = f"RTL of {folder / 'design.json'}"
    else:
        folder = ROOT
        dut = netlist_files(args.netlist, out)
        source = f"netlist {Path(args.netlist).resolve()}"

    design_file = str((sources / "design.json").relative_to(ROOT))
    output, code, times = simulate(design_file, args.test, dut, out, args.jobs, args.timeout, models=folder)
    reads = [int(value, 16) for value in re.findall(r"^PARAMS ([0-9a-fA-F]{8})$", output, re.M)]
    if not reads:
        fail(f"the {args.test} run on the {source} read no PARAMS ({times}), see {out / 'run.log'}")
    revisions = sorted({(value >> 20) & 0xF for value in reads})
    if revisions != [expected]:
        fail(f"PARAMS reads revision {', '.join(map(str, revisions))} on the {source}, expected {expected} "
             f"({times}), see {out / 'run.log'}")
    failed, passed = bench_failures(output, code)
    if not passed:
        fail(f"the {args.test} run on the {source} did not pass ({times}): "
             f"{failed[0] if failed else 'no BENCH PASS line'}, see {out / 'run.log'}")
    print(f"PASS {NAME}: PARAMS reads {reads[0]:08x}, revision {expected}, on the {source}, and the {args.test} run "
          f"passed with the revision compared ({times})")


if __name__ == "__main__":
    try:
        main()
    except Failure as error:
        print(f"FAIL {NAME}: {error}")
        sys.exit(1)
    except Exception as error:
        print(f"FAIL {NAME}: {type(error).__name__}: {error}")
        sys.exit(1)
