"""Traces the 16 scan chains of a csi_capture database from scan_in to scan_out and holds them to the flow's chain list.

    openroad -python -exit scripts/scan_chain_trace.py --odb DB --chains scan_chains.txt --trace chains.json
"""

import argparse
import json
import re
import sys
from pathlib import Path

import odb

CHAINS = 16
MAX_STAGES = 40


def fail(reason):
    print(f"FAIL scan_shift: {reason}")
    sys.exit(1)


def kind(inst):
    name = inst.getMaster().getName()
    if name.startswith("SDF"):
        return "flop"
    if name.startswith("BUF") or name.startswith("HB"):
        return "buffer"
    if name.startswith("INV"):
        return "inverter"
    return "other"


def follow(net, port_name):
    """The next scan flop or the scan output reached from a net through buffers and inverters, and the inversions."""
    found = []
    stack = [(net, 0, 0)]
    while stack:
        current, inversions, depth = stack.pop()
        if depth > MAX_STAGES:
            fail(f"more than {MAX_STAGES} buffers after {net.getName()}")
        for bterm in current.getBTerms():
            if bterm.getName() == port_name:
                found.append(("port", bterm.getName(), inversions))
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            if kind(inst) == "flop" and pin == "SI":
                found.append(("flop", inst, inversions))
            elif kind(inst) in ("buffer", "inverter"):
                output = [i for i in inst.getITerms() if i.isOutputSignal()]
                if output and output[0].getNet() is not None:
                    stack.append((output[0].getNet(), inversions + (kind(inst) == "inverter"), depth + 1))
    return found


def read_chains(path):
    chains = {}
    index = None
    for line in Path(path).read_text().splitlines():
        match = re.match(r"chain (\d+) (\S+) (\d+)$", line)
        if match:
            index = int(match.group(1))
            chains[index] = {"clock": match.group(2), "length": int(match.group(3)), "flops": []}
        elif line.startswith("  ") and index is not None:
            chains[index]["flops"].append(line.strip())
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--trace", required=True)
    args = parser.parse_args()
    for path in (args.odb, args.chains):
        if not Path(path).is_file():
            fail(f"missing {path}")

    planned = read_chains(args.chains)
    if sorted(planned) != list(range(CHAINS)):
        fail(f"{args.chains} lists chains {sorted(planned)}, not 0 to {CHAINS - 1}")

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()

    traced = []
    problems = []
    for index in range(CHAINS):
        scan_in = block.findBTerm(f"scan_in[{index}]")
        scan_out = f"scan_out[{index}]"
        if scan_in is None or scan_in.getNet() is None or block.findBTerm(scan_out) is None:
            fail(f"scan_in[{index}] or {scan_out} is missing or unconnected")
        flops = []
        inversions = 0
        seen = set()
        net = scan_in.getNet()
        while True:
            found = follow(net, scan_out)
            if len(found) != 1:
                problems.append(f"chain {index} reaches {len(found)} scan inputs or outputs after "
                                f"{flops[-1] if flops else scan_in.getName()}")
                break
            what, target, stages = found[0]
            inversions += stages
            if what == "port":
                break
            name = target.getName()
            if name in seen:
                problems.append(f"chain {index} loops at {name}")
                break
            seen.add(name)
            flops.append(name)
            inversions += 1
            net = target.findITerm("QN").getNet()
            if net is None:
                problems.append(f"chain {index} ends at {name}, whose QN is unconnected")
                break
        plan = planned[index]
        if flops != plan["flops"] or len(flops) != plan["length"]:
            problems.append(f"chain {index} has {len(flops)} flops against {plan['length']} in {args.chains}")
        traced.append({"index": index, "clock": plan["clock"], "length": len(flops), "inversions": inversions,
                       "first": flops[0] if flops else None, "last": flops[-1] if flops else None})

    Path(args.trace).write_text(json.dumps(traced, indent=1) + "\n")
    for problem in problems:
        print(f"FAIL scan_shift: {problem}")
    if problems:
        sys.exit(1)
    print(f"INFO scan_shift: {CHAINS} chains traced, {sum(c['length'] for c in traced)} flops, as in {args.chains}")


if __name__ == "__main__":
    main()
