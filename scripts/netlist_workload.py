"""Sustained workload of the testbench on a netlist of csi_capture, or on the RTL, in Verilator with zero delay.

    python3 scripts/netlist_workload.py build/flow/results/asap7/csi_capture/base/6_final.v
    python3 scripts/netlist_workload.py --odb build/flow/results/asap7/csi_capture/base/6_final.odb
    python3 scripts/netlist_workload.py --rtl
"""

import argparse
import json
import os
import re
import resource
import shutil
import subprocess
import sys
import time
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift_sim import LIBERTY, unique_instance_names  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
NAME = "netlist_workload"


class Failure(Exception):
    pass


def fail(reason):
    raise Failure(reason)


# Verilator's code for a large netlist can need more than the usual 8 MB of stack, so each tool gets up to 1 GB.
def deep_stack():
    hard = resource.getrlimit(resource.RLIMIT_STACK)[1]
    soft = 2**30 if hard == resource.RLIM_INFINITY else min(2**30, hard)
    resource.setrlimit(resource.RLIMIT_STACK, (soft, hard))


def run(command, log, timeout, check=True):
    start = time.monotonic()
    try:
        result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=timeout, preexec_fn=deep_stack)
    except subprocess.TimeoutExpired as error:
        partial = error.stdout or ""
        log.write_text(partial.decode(errors="replace") if isinstance(partial, bytes) else partial)
        fail(f"{Path(command[0]).name} ran past {timeout} s, see {log}")
    log.write_text(result.stdout)
    if check and result.returncode != 0:
        print(result.stdout[-3000:])
        fail(f"{Path(command[0]).name} exited with {result.returncode}, see {log}")
    return result, time.monotonic() - start


# Cell models from the functions of the kit's Liberty views. Clock gates get the model of
# scripts/clock_gate_cells.sv, and cells without pins an empty module.
def cell_models(netlist, out, flow_home, macros):
    libraries = [flow_home / "platforms/asap7/lib/NLDM" / f"asap7sc7p5t_{name.format(vt=vt)}"
                 for vt in ("LVT", "RVT", "SLVT") for name in LIBERTY]
    missing = [str(path) for path in libraries if not path.is_file()]
    if missing:
        fail(f"missing {' '.join(missing)}")
    cells = out / "cells.v"
    commands = "".join(f"read_liberty -ignore_miss_func {path}; " for path in libraries)
    run(["yosys", "-q", "-p", f"{commands}write_verilog -noattr {cells}"], out / "yosys.log", 900)

    clock_gates = ROOT / "scripts/clock_gate_cells.sv"
    defined = set(re.findall(r"^module (\S+?)\s*\(", cells.read_text(), re.M))
    defined |= set(re.findall(r"^`CLOCK_GATE_CELL\((\S+?)\)", clock_gates.read_text(), re.M))
    defined |= set(macros)
    empty = []
    unmodelled = set()
    for master, connections in re.findall(r"^\s*(\w+) \\?\S+ \((.*?)\);", netlist.read_text(), re.M | re.S):
        if master in defined or master in ("module", "input", "output", "wire", "assign"):
            continue
        if connections.strip():
            unmodelled.add(master)
            continue
        empty.append(f"module {master} ();\nendmodule\n")
        defined.add(master)
    if unmodelled:
        fail(f"no model for {' '.join(sorted(unmodelled))}")
    (out / "empty_cells.v").write_text("".join(empty))
    return [cells, clock_gates, out / "empty_cells.v"]


def netlist_files(netlist, out, odb=None):
    """The netlist, renamed for Verilator, and its cell models; with odb, the netlist is first written from it."""
    if odb is not None:
        odb = Path(odb).resolve()
        if not odb.is_file():
            fail(f"missing {odb}")
        netlist = out / "written.v"
        script = out / "write_netlist.tcl"
        script.write_text(f"read_db {odb}\nwrite_verilog {netlist}\n")
        run(["openroad", "-no_init", "-exit", str(script)], out / "write_netlist.log", 900)
    netlist = Path(netlist).resolve()
    if not netlist.is_file():
        fail(f"missing {netlist}")
    header = re.search(r"^module csi_capture\s*\((.*?)\);", netlist.read_text(), re.M | re.S)
    if not header:
        fail(f"{netlist} has no module csi_capture")
    for port in ("test_mode", "scan_en"):
        if not re.search(rf"\b{port}\b", header.group(1)):
            fail(f"csi_capture in {netlist} has no port {port}")
    flow_home = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    macros = json.loads((ROOT / "design.json").read_text())["macros"]
    renamed = unique_instance_names(netlist, out / "netlist.v")
    return [renamed, *cell_models(renamed, out, flow_home, macros)]


def rtl_files(folder, design_file="design.json"):
    """The RTL of a design file, with paths from folder, and the clock-gate model that its wrapper needs."""
    folder = Path(folder).resolve()
    design = json.loads((folder / design_file).read_text())
    return [ROOT / "scripts/clock_gate_cells.sv", *[folder / path for path in design["files"]]]


def simulate(design_file, test, dut, out, jobs=4, timeout=3600, start="zeros", seed=1, models=ROOT):
    """Builds the bench of design_file around the files of dut, with the SRAM models of models/rtl/models, and runs
    its run +test=test. Returns the run's output and exit code, and the build and run times."""
    if shutil.which("verilator") is None:
        fail("verilator is not on PATH")
    design = json.loads((ROOT / design_file).read_text())
    bench = design["bench"]
    macros = [Path(models).resolve() / "rtl/models" / f"{macro}.sv" for macro in design["macros"]]
    missing = [str(path) for path in dut + macros if not Path(path).is_file()]
    if missing:
        fail(f"missing {' '.join(missing)}")

    # The bench and its plusargs stay as signoff runs them, with the first clock's period added last.
    # test_mode, scan_en and scan_in are tied to 0 by the bench itself.
    plusargs = next((entry.split() for entry in bench["plusargs"] if entry.split()[0] == f"+test={test}"), None)
    if plusargs is None:
        fail(f"{design_file} has no bench run +test={test}")
    plusargs.append(f"+period_ns={design['clocks'][0]['period_ns']}")

    obj = out / "obj"
    shutil.rmtree(obj, ignore_errors=True)
    command = ["verilator", "--binary", "--timing", "--timescale", bench.get("timescale", "1ns/1ps"),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
               "--x-assign", "unique", "--x-initial", "unique", "-j", str(jobs),
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1", "--output-split", "20000", "--output-split-cfuncs", "2000",
               "--Mdir", str(obj), "--top-module", bench["top"], "-o", "bench",
               *[f"-I{ROOT / path}" for path in bench["inc"]],
               *map(str, dut + macros), *[str(ROOT / path) for path in bench["files"]]]
    (out / "build.cmd").write_text(" ".join(command) + "\n")
    _, build_seconds = run(command, out / "build.log", timeout)

    start_value = {"zeros": 0, "ones": 1, "random": 2}[start]
    command = [str(obj / "bench"), *plusargs, f"+verilator+rand+reset+{start_value}", f"+verilator+seed+{seed}"]
    (out / "run.cmd").write_text(f"cd {ROOT} && " + " ".join(command) + "\n")
    result, run_seconds = run(command, out / "run.log", timeout, check=False)
    return result.stdout, result.returncode, f"build {build_seconds:.0f} s, run {run_seconds:.0f} s"


def bench_failures(output, code):
    """The lines that fail a bench run, and whether it passed."""
    lines = output.splitlines()
    failed = [line for line in lines if "BENCH FAIL" in line or "%Error" in line or "Assertion failed" in line]
    if code != 0:
        failed.append(f"exit code {code}")
    passed = any(line.strip() == "BENCH PASS" for line in lines)
    return failed, passed and not failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="?", help="gate-level netlist of csi_capture, for example the flow's 6_final.v")
    parser.add_argument("--odb", help="a database whose netlist is written with write_verilog and run")
    parser.add_argument("--rtl", action="store_true", help="run the RTL of design.json in place of a netlist")
    parser.add_argument("--design", default="design.json", help="design file whose bench is run")
    parser.add_argument("--test", default="workload")
    parser.add_argument("--start", choices=("zeros", "ones", "random"), default="zeros",
                        help="the value of every variable at time 0, zeros as in signoff's bench runs")
    parser.add_argument("--seed", type=int, default=1, help="Verilator's seed for --start random")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds allowed for the build and for the run")
    parser.add_argument("--out", help="working folder, by default build/netlist_workload/<netlist or rtl>")
    args = parser.parse_args()
    if [bool(args.netlist), bool(args.odb), args.rtl].count(True) != 1:
        fail("give one of a netlist, --odb or --rtl")

    for tool in ("verilator", "yosys") + (("openroad",) if args.odb else ()):
        if shutil.which(tool) is None:
            fail(f"{tool} is not on PATH")
    limits = tomllib.loads((ROOT / "signoff/csi_capture.limits.toml").read_text())
    goals = [goal for goal in limits.get("goal", []) if goal.get("figure") == "bench_words_per_kcycle"]
    if len(goals) != 1 or "min" not in goals[0]:
        fail("signoff/csi_capture.limits.toml gives no minimum for bench_words_per_kcycle")
    minimum = goals[0]["min"]

    label = "rtl" if args.rtl else Path(args.odb or args.netlist).stem
    out = (ROOT / (args.out or f"build/netlist_workload/{label}")).resolve()
    out.mkdir(parents=True, exist_ok=True)

    # design under test
    if args.rtl:
        dut = rtl_files(ROOT, args.design)
        source = f"RTL of {args.design}"
    else:
        dut = netlist_files(args.netlist, out, args.odb)
        source = f"netlist of {Path(args.odb).resolve()}" if args.odb else f"netlist {Path(args.netlist).resolve()}"

    output, code, times = simulate(args.design, args.test, dut, out, args.jobs, args.timeout, args.start, args.seed)
    failed, passed = bench_failures(output, code)
    figures = re.findall(r"^FIGURE words_per_kcycle (\S+)$", output, re.M)
    if not passed:
        fail(f"the {args.test} run on the {source} did not pass ({times}): "
             f"{failed[0] if failed else 'no BENCH PASS line'}, see {out / 'run.log'}")
    if len(figures) != 1:
        fail(f"the {args.test} run printed {len(figures)} words_per_kcycle figures, see {out / 'run.log'}")
    figure = float(figures[0])
    print(f"FIGURE words_per_kcycle {figures[0]}")
    if figure < minimum:
        fail(f"{figure} words per 1000 core cycles on the {source}, below {minimum} ({times})")
    print(f"PASS {NAME}: {figure} words per 1000 core cycles on the {source}, at least {minimum}, "
          f"bench passed with no overflow ({times})")


if __name__ == "__main__":
    try:
        main()
    except Failure as error:
        print(f"FAIL {NAME}: {error}")
        sys.exit(1)
    except Exception as error:
        print(f"FAIL {NAME}: {type(error).__name__}: {error}")
        sys.exit(1)
