"""The bench's runs on the RTL with the clear order check of tb/clear_order_check.svh bound in.

    python3 tb/clear_order_runs.py
    python3 tb/clear_order_runs.py --test core_reset --jobs 3
"""

import argparse
import json
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def fail(reason):
    print(f"FAIL clear_order: {reason}")
    print("0 passed, 1 failed")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--test", action="append", help="a run of design.json by its +test name, all runs by default")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--out", default="build/clear_order")
    args = parser.parse_args()

    if shutil.which("verilator") is None:
        fail("verilator is not on PATH")
    design = json.loads((ROOT / "design.json").read_text())
    bench = design["bench"]
    runs = [entry.split() for entry in bench["plusargs"]]
    if args.test:
        runs = [run for run in runs if run[0].removeprefix("+test=") in args.test]
        if len(runs) != len(set(args.test)):
            fail(f"design.json lacks one of the runs {' '.join(args.test)}")
    out = (ROOT / args.out).resolve()
    obj = out / "obj"
    shutil.rmtree(obj, ignore_errors=True)
    out.mkdir(parents=True, exist_ok=True)

    # the bench as signoff builds it, with the check defined in
    files = [ROOT / "scripts/clock_gate_cells.sv", *[ROOT / path for path in design["files"]],
             *[ROOT / "rtl/models" / f"{macro}.sv" for macro in design["macros"]],
             *[ROOT / path for path in bench["files"]]]
    command = ["verilator", "--binary", "--timing", "--timescale", bench.get("timescale", "1ns/1ps"),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
               "-Wno-ZERODLY", "-DFUNCTIONAL", "-DCLEAR_ORDER_CHECK", "--x-assign", "unique", "--x-initial", "unique",
               "-j", str(args.jobs), "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1", "--Mdir", str(obj),
               "--top-module", bench["top"], "-o", "bench",
               *[f"-I{ROOT / path}" for path in bench["inc"]], *map(str, files)]
    start = time.monotonic()
    build = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (out / "build.log").write_text(" ".join(command) + "\n\n" + build.stdout)
    if build.returncode != 0:
        fail(f"verilator exited with {build.returncode}, see {out / 'build.log'}")
    print(f"built in {time.monotonic() - start:.0f} s")

    passed = 0
    failed = 0
    period = f"+period_ns={design['clocks'][0]['period_ns']}"
    for plusargs in runs:
        name = ",".join(argument.lstrip("+") for argument in plusargs)
        log = out / f"run.{name}.log"
        start = time.monotonic()
        try:
            result = subprocess.run([str(obj / "bench"), *plusargs, period, "+verilator+seed+1",
                                     "+verilator+rand+reset+0"], cwd=ROOT, stdout=subprocess.PIPE,
                                    stderr=subprocess.STDOUT, text=True, timeout=bench.get("seconds", 40) * 5)
            output = result.stdout
            errors = [line for line in output.splitlines() if "%Error" in line or "BENCH FAIL" in line]
            if result.returncode != 0:
                errors.append(f"exit code {result.returncode}")
            if "BENCH PASS" not in output.splitlines():
                errors.append("no BENCH PASS line")
        except subprocess.TimeoutExpired as error:
            output = error.stdout.decode(errors="replace") if isinstance(error.stdout, bytes) else error.stdout or ""
            errors = ["time-out"]
        log.write_text(output)
        seconds = time.monotonic() - start
        checked = next((line for line in output.splitlines() if line.startswith("clear order checked")), "")
        if errors:
            failed += 1
            print(f"FAIL {name} ({seconds:.1f} s): {errors[0]}")
        else:
            passed += 1
            print(f"PASS {name} ({seconds:.1f} s): {checked}")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
