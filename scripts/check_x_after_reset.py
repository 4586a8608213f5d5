"""Four-state check that no control output or SRAM control pin of csi_capture is unknown after reset.

    python3 scripts/check_x_after_reset.py [--case tests/cases/x_after_reset/FILE.args]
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
RESET_CYCLES = 4
CHECK_CYCLES = 2000
MACRO_PINS = {"fakeram_256x128": ("ce_in", "we_in"), "fakeregfile_64x64": ("wen_in", "ren_in")}
CLOCK_GATE = "ICGx1_ASAP7_75t_R"
NAME = "x_after_reset"


def fail(reason):
    print(f"FAIL {NAME}: {reason}")
    sys.exit(1)


def run(command, log, cwd=ROOT, timeout=600):
    try:
        result = subprocess.run(command, cwd=cwd, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} ran past {timeout} s")
    log.write_text(result.stdout)
    if result.returncode != 0:
        print(result.stdout[-3000:])
        fail(f"{command[0]} exited with {result.returncode}, see {log}")
    return result.stdout


# Yosys writes every branch as a multiplexer, which merges both inputs under an unknown select, where an RTL
# simulator takes the else branch of an if. Multiplexers whose source is an if statement get the RTL's rule back.
MUX = re.compile(r"^(\s*assign .+? = )(.+?) \? ((?:\(\* [^*]*\*\) )*)(.+ : .+;)$")
SOURCE = re.compile(r'src = "([^"]+)"')
RANGE = re.compile(r"(.+):(\d+)\.(\d+)-\d+\.\d+$")


def rtl_semantics(elaborated, netlist):
    sources = {}
    statements = 0
    expressions = 0
    lines = []
    for line in elaborated.read_text().splitlines():
        match = MUX.match(line)
        if match:
            head, select, attributes, rest = match.groups()
            source = SOURCE.search(attributes)
            if source is None:
                fail(f"no source location on {line.strip()[:120]}")
            path, row, column = RANGE.match(source.group(1).split("|")[-1]).groups()
            if path not in sources:
                sources[path] = (ROOT / path).read_text().splitlines()
            text = sources[path][int(row) - 1][int(column) - 1:]
            if "|" in source.group(1) and re.match(r"(if|else|case|unique|priority)\b", text):
                line = f"{head}({select}) === 1'b1 ? {rest}"
                statements += 1
            else:
                line = f"{head}{select} ? {rest}"
                expressions += 1
        lines.append(re.sub(r"\(\*[^*]*\*\)\s*", "", line))
    netlist.write_text("\n".join(lines) + "\n")
    return statements, expressions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--case", help="file of plusargs for the testbench, one a line")
    parser.add_argument("--out", default="build/own_checks/x_after_reset")
    args = parser.parse_args()

    for tool in ("yosys", "iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not on PATH")
    flow_home = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    stdcell = flow_home / "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
    liberty = flow_home / "platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib"
    for path in (stdcell, liberty):
        if not path.is_file():
            fail(f"missing {path}")

    design = json.loads((ROOT / args.design).read_text())
    files = [ROOT / name for name in design["files"]]
    models = [ROOT / "rtl/models" / f"{macro}.sv" for macro in design["macros"]]
    missing = [str(path) for path in files + models if not path.is_file()]
    if missing:
        fail(f"missing {' '.join(missing)}")
    periods = {clock["port"]: clock["period_ns"] for clock in design["clocks"]}

    out = ROOT / args.out
    out.mkdir(parents=True, exist_ok=True)

    # Icarus 13 reads neither packed array parameters nor variable indices into multi-dimensional packed
    # arrays, so Yosys elaborates the RTL first into a flat word-level netlist, without optimization.
    elaborated = out / "csi_capture_elaborated.v"
    netlist = out / "csi_capture_rtl.v"
    blackboxes = " ".join(f"--blackboxed-module {macro}" for macro in design["macros"])
    script = out / "elaborate.ys"
    script.write_text("\n".join([
        f"read_liberty -lib {liberty}",
        f"read_slang --ignore-assertions --top {design['top']} {blackboxes} "
        + " ".join(str(path) for path in files + models),
        f"hierarchy -check -top {design['top']}",
        "proc",
        "flatten",
        "bwmuxmap",
        "opt_clean",
        f"write_verilog {elaborated}",
    ]) + "\n")
    run(["yosys", "-q", "-s", str(script)], out / "yosys.log")
    statements, expressions = rtl_semantics(elaborated, netlist)
    print(f"INFO {NAME}: {statements} multiplexers from if and case statements take the else branch under an "
          f"unknown condition, {expressions} from ?: merge both inputs")

    # SRAM control pins, by instance in the flat netlist
    text = netlist.read_text()
    pins = []
    for macro, names in MACRO_PINS.items():
        for instance in re.findall(rf"^\s*{macro}\s+(\\\S+|\w+)\s*\(", text, re.M):
            pins += [(instance, name) for name in names]
    instances = len({instance for instance, _ in pins})
    if instances == 0:
        fail("no SRAM instance in the elaborated netlist")
    if CLOCK_GATE not in text:
        fail(f"no {CLOCK_GATE} in the elaborated netlist")
    lines = [f"localparam int SRAM_PINS = {len(pins)};", "wire [SRAM_PINS-1:0] sram_pin;",
             "string sram_pin_name [SRAM_PINS];"]
    for index, (instance, name) in enumerate(pins):
        lines.append(f"assign sram_pin[{index}] = dut.{instance} .{name};")
        lines.append(f"initial sram_pin_name[{index}] = \"{instance.lstrip(chr(92))}.{name}\";")
    (out / "sram_pins.svh").write_text("\n".join(lines) + "\n")

    # The clock gate is the kit's own model, read in place.
    simulation = out / "x_after_reset.vvp"
    run(["iverilog", "-g2012", "-o", str(simulation), "-s", "x_after_reset_tb", "-I", str(out),
         str(ROOT / "scripts/x_after_reset_tb.sv"), str(netlist), *map(str, models), str(stdcell)],
        out / "iverilog.log")

    plusargs = [f"+core_period={periods['clk_core']}", f"+byte_period={periods['rx_byteclk0']}",
                f"+hclk_period={periods['hclk']}", f"+reset_cycles={RESET_CYCLES}", f"+check_cycles={CHECK_CYCLES}"]
    if args.case:
        case = Path(args.case)
        if not case.is_file():
            fail(f"missing case {case}")
        plusargs += [line.strip() for line in case.read_text().splitlines() if line.strip().startswith("+")]
    output = run(["vvp", "-n", str(simulation), *plusargs], out / "vvp.log", timeout=300)

    for line in output.splitlines():
        if line.startswith(("RESET", "UNKNOWN")):
            print(line)
    result = re.search(r"^RESULT outputs (\d+) unknown of (\d+), sram pins (\d+) unknown of (\d+), (\d+) core cycles "
                       r"from ([\d.]+) ns, (\d+) samples", output, re.M)
    if result is None:
        fail(f"no result line in {out / 'vvp.log'}")
    bad_outputs, outputs, bad_pins, sram_pins, cycles, start, samples = result.groups()
    figure = (f"{bad_outputs} of {outputs} control outputs and {bad_pins} of {sram_pins} SRAM control pins "
              f"({instances} SRAMs) unknown over {cycles} core cycles after the resets, {samples} samples")
    if int(samples) == 0 or int(sram_pins) != len(pins):
        fail(f"the testbench sampled nothing: {figure}")
    if int(bad_outputs) or int(bad_pins):
        fail(figure)
    print(f"PASS {NAME}: {figure}")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        fail(f"{type(error).__name__}: {error}")
