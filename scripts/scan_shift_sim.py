"""Scan shift simulation of csi_capture: a pattern through each of the 16 chains of the stitched netlist.

    python3 scripts/scan_shift_sim.py [--odb build/flow/results/asap7/csi_capture/base/6_final.odb]
"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RESULTS = "build/flow/results/asap7/csi_capture/base"
PATTERN = 96
NAME = "scan_shift"
LIBERTY = ("AO_{vt}_TT_nldm_211120.lib.gz", "INVBUF_{vt}_TT_nldm_220122.lib.gz", "OA_{vt}_TT_nldm_211120.lib.gz",
           "SEQ_{vt}_TT_nldm_220123.lib", "SIMPLE_{vt}_TT_nldm_211120.lib.gz")

# Yosys builds no model of a Liberty clock gate, so each clock gate master gets this one: a latch open while
# the clock is low, then an AND with the clock.
CLOCK_GATE = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable <= ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""


def fail(reason):
    print(f"FAIL {NAME}: {reason}")
    sys.exit(1)


def run(command, log, timeout=900):
    try:
        result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"{Path(command[0]).name} ran past {timeout} s, see {log}")
    log.write_text(result.stdout)
    return result


def checked(command, log, timeout=900):
    result = run(command, log, timeout)
    if result.returncode != 0:
        print(result.stdout[-3000:])
        fail(f"{Path(command[0]).name} exited with {result.returncode}, see {log}")
    return result.stdout


# The flow names each scan-enable buffer after the net that it drives, which Verilog forbids in one scope, so
# such instances get a suffix in the simulated copy of the netlist.
def unique_instance_names(netlist, renamed):
    text = netlist.read_text()
    nets = set(re.findall(r"^\s*(?:wire|input|output)\s+(?:\[[^\]]*\]\s*)?(\\\S+|\w+)\s*;", text, re.M))
    count = 0

    def rename(match):
        nonlocal count
        indent, master, name = match.groups()
        if name not in nets:
            return match.group(0)
        count += 1
        return f"{indent}{master} {name}_cell ("

    text = re.sub(r"^(\s*)(\w+) (\w+) \(", rename, text, flags=re.M)
    renamed.write_text(text)
    if count:
        print(f"INFO {NAME}: {count} instances named like a net get the suffix _cell in {renamed.name}")
    return renamed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", default=f"{RESULTS}/6_final.odb")
    parser.add_argument("--chains", help="the flow's chain list, by default scan_chains.txt beside the database")
    parser.add_argument("--netlist", help="a netlist written from the database, in place of writing one")
    parser.add_argument("--out", default="build/own_checks/scan_shift")
    args = parser.parse_args()

    for tool in ("openroad", "yosys", "iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not on PATH")
    odb_path = (ROOT / args.odb).resolve()
    chains_path = (ROOT / args.chains).resolve() if args.chains else odb_path.parent / "scan_chains.txt"
    for path in (odb_path, chains_path):
        if not path.is_file():
            fail(f"missing {path}")
    flow_home = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    libraries = [flow_home / "platforms/asap7/lib/NLDM" / f"asap7sc7p5t_{name.format(vt=vt)}"
                 for vt in ("LVT", "RVT", "SLVT") for name in LIBERTY]
    design = json.loads((ROOT / "design.json").read_text())
    models = [ROOT / "rtl/models" / f"{macro}.sv" for macro in design["macros"]]
    missing = [str(path) for path in libraries + models if not path.is_file()]
    if missing:
        fail(f"missing {' '.join(missing)}")
    out = ROOT / args.out
    out.mkdir(parents=True, exist_ok=True)

    # chains as built, against the flow's list
    trace = out / "chains.json"
    result = run(["openroad", "-python", "-exit", str(ROOT / "scripts/scan_chain_trace.py"), "--odb", str(odb_path),
                  "--chains", str(chains_path), "--trace", str(trace)], out / "trace.log")
    for line in result.stdout.splitlines():
        if line.startswith(("INFO", "FAIL")):
            print(line)
    if result.returncode != 0 or not trace.is_file():
        fail(f"the chains could not be traced, see {out / 'trace.log'}")
    chains = json.loads(trace.read_text())

    # netlist of the database, unless one written from it is given, and cell models from the kit's Liberty functions
    if args.netlist:
        netlist = (ROOT / args.netlist).resolve()
        if not netlist.is_file():
            fail(f"missing {netlist}")
    else:
        netlist = out / "netlist.v"
        script = out / "write_netlist.tcl"
        script.write_text(f"read_db {odb_path}\nwrite_verilog {netlist}\n")
        checked(["openroad", "-no_init", "-exit", str(script)], out / "write_netlist.log")
    netlist = unique_instance_names(netlist, out / "netlist_sim.v")
    cells = out / "cells.v"
    commands = "".join(f"read_liberty -ignore_miss_func {path}; " for path in libraries)
    checked(["yosys", "-q", "-p", f"{commands}write_verilog -noattr {cells}"], out / "yosys.log")

    # Clock gates get the model above. Taps and other cells with no pins get an empty module.
    defined = set(re.findall(r"^module (\S+?)\s*\(", cells.read_text(), re.M))
    defined |= set(design["macros"])
    extra = []
    unmodelled = set()
    for master, connections in re.findall(r"^\s*(\w+) \\?\S+\s+\((.*?)\);", netlist.read_text(), re.M | re.S):
        if master in defined or master in ("module", "input", "output", "wire", "assign"):
            continue
        if master.startswith("ICG"):
            extra.append(CLOCK_GATE.format(name=master))
        elif not connections.strip():
            extra.append(f"module {master} ();\nendmodule\n")
        else:
            unmodelled.add(master)
            continue
        defined.add(master)
    if unmodelled:
        fail(f"no model for {' '.join(sorted(unmodelled))}")
    (out / "extra_cells.v").write_text("".join(extra))

    # Icarus takes no array parameters, so the chains' figures are flat vectors, chain 0 rightmost.
    lines = [f"localparam int CHAINS = {len(chains)};", f"localparam int PATTERN = {PATTERN};",
             "localparam logic [32*CHAINS-1:0] LENGTHS = {"
             + ", ".join(f"32'd{c['length']}" for c in reversed(chains)) + "};",
             "localparam logic [CHAINS-1:0] INVERTED = {"
             + ", ".join(f"1'b{c['inversions'] % 2}" for c in reversed(chains)) + "};"]
    (out / "chains.svh").write_text("\n".join(lines) + "\n")

    simulation = out / "scan_shift.vvp"
    checked(["iverilog", "-g2012", "-o", str(simulation), "-s", "scan_shift_tb", "-I", str(out),
             str(ROOT / "scripts/scan_shift_tb.sv"), str(netlist), str(cells), str(out / "extra_cells.v"),
             *map(str, models)], out / "iverilog.log")
    output = checked(["vvp", "-n", str(simulation)], out / "vvp.log", timeout=1200)

    results = re.findall(r"^CHAIN (\d+) length (\d+) inverted (\d) compared (\d+) mismatches (\d+) first (-?\d+)$",
                         output, re.M)
    if len(results) != len(chains) or "RESULT" not in output:
        fail(f"the simulation reported {len(results)} of {len(chains)} chains, see {out / 'vvp.log'}")
    bad = []
    for index, length, inverted, compared, mismatches, first in results:
        clock = chains[int(index)]["clock"]
        if int(compared) != PATTERN or int(mismatches):
            bad.append(f"chain {index} ({clock}, {length} flops): {mismatches} of {compared} bits wrong, first at bit {first}")
    lengths = [c["length"] for c in chains]
    cycles = re.search(r"^RESULT shifted (\d+) cycles", output, re.M).group(1)
    for line in bad:
        print(f"FAIL {NAME}: {line}")
    figure = (f"{len(chains)} chains of {min(lengths)} to {max(lengths)} flops ({sum(lengths)} in all), a {PATTERN}-bit "
              f"pattern each, {cycles} cycles of the 100 MHz test clock, in {odb_path.name}")
    if bad:
        fail(f"{len(bad)} chains did not return their pattern; {figure}")
    print(f"PASS {NAME}: every scan_out returned its pattern after its chain's length; {figure}")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        fail(f"{type(error).__name__}: {error}")
