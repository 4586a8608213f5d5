"""Release 1.3: the confined metal-only change as one stage, on a copy of release 1.1's final database.

1. eco/revision_edit.py: the netlist edit, and the wiring that it leaves without a pin taken off;
2. eco/revision_scratch.py: the changed nets routed on M2 to M4 in a scratch session with every other net held;
3. eco/revision_splice.py: their wiring spliced into the edited database, each changed net checked to join its
   pins, and the V1 corner pairs counted on the whole die.

A router marker on a chosen spare means that its pin has no clean access with the neighbours held: the next
attempt leaves that spare out and takes the cluster's other spare of that kind, or the next cluster's. A marker on
no spare, or a fourth attempt, fails the stage. The scratch router does not hold its wires to every rule against
special wiring, so the splice runs the router's checker on the spliced database; a marker there on a changed net
makes the next round route with that place blocked (50 nm past the marker, on its layer), up to four rounds.

python3 eco/revision_stage.py BASE.odb WORK_DIR REPORTS_DIR THREADS END_ITERATION OUT.odb
"""

import json
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
# rounds of routing with the places of the check's markers blocked, and how far a blockage reaches past its marker
ROUNDS = 4
GROW = 50


def run(args):
    print("+ " + " ".join(args), flush=True)
    return subprocess.run(args).returncode


def main():
    if len(sys.argv) != 7:
        print("[ERROR FLW-1010] give BASE.odb WORK_DIR REPORTS_DIR THREADS END_ITERATION OUT.odb")
        sys.exit(1)
    base, work, reports, threads, end_iter, out = sys.argv[1:]
    os.makedirs(work, exist_ok=True)
    exclude = []
    for attempt in range(1, 4):
        prefix = os.path.join(work, f"6_0_attempt{attempt}")
        print(f"[INFO FLW-1011] Attempt {attempt}, spares left out: {', '.join(exclude) or 'none'}.", flush=True)
        edit = [f"{prefix}_edited.odb", f"{prefix}_edited.def", f"{prefix}_plan.json"]
        if run(["openroad", "-python", "-exit", os.path.join(HERE, "revision_edit.py"), base] + edit
               + (["--exclude"] + exclude if exclude else [])) != 0:
            print("[ERROR FLW-1012] The edit failed.")
            sys.exit(1)
        plan = json.load(open(edit[2]))
        plan["blockages"] = []
        next_attempt = False
        for round_ in range(1, ROUNDS + 1):
            stem = f"{prefix}_round{round_}"
            plan_path = f"{stem}_plan.json"
            with open(plan_path, "w") as f:
                json.dump(plan, f, indent=1)
            routed = [f"{stem}_scratch.odb", f"{stem}_scratch.def", f"{stem}_scratch.json"]
            status = run(["openroad", "-python", "-exit", os.path.join(HERE, "revision_scratch.py"), edit[1],
                          plan_path] + routed + [reports, threads, end_iter])
            if status == 3:
                markers = json.load(open(routed[2]))["markers"]
                hit = sorted({s for m in markers for s in m["spares"]})
                if not hit or any(not m["spares"] for m in markers):
                    print(f"[ERROR FLW-1013] {len(markers)} router markers, not all on a chosen spare; see {routed[2]}.")
                    sys.exit(1)
                print(f"[INFO FLW-1014] Markers on {', '.join(hit)}: the next attempt leaves them out.", flush=True)
                exclude += hit
                next_attempt = True
                break
            if status != 0:
                print("[ERROR FLW-1015] The scratch session failed.")
                sys.exit(1)
            status = run(["openroad", "-python", "-exit", os.path.join(HERE, "revision_splice.py"), edit[0], edit[1]]
                         + routed[:2] + [plan_path, out, threads])
            if status == 4:
                found = json.load(open(os.path.splitext(out)[0] + "_drc.json"))["on_changed_nets"]
                for m in found:
                    x1, y1, x2, y2 = m["box"]
                    plan["blockages"].append([m["layer"], x1 - GROW, y1 - GROW, x2 + GROW, y2 + GROW])
                print(f"[INFO FLW-1023] Round {round_}: the check found {len(found)} markers on changed nets that the "
                      f"scratch router did not see; round {round_ + 1} routes with their places blocked.", flush=True)
                continue
            if status != 0:
                print("[ERROR FLW-1016] The splice failed.")
                sys.exit(1)
            print(f"[INFO FLW-1017] The change routed at attempt {attempt}, round {round_}; plan {plan_path}.",
                  flush=True)
            with open(os.path.join(work, "6_0_plan.json"), "w") as f:
                plan["attempt"] = attempt
                plan["round"] = round_
                plan["excluded"] = exclude
                json.dump(plan, f, indent=1)
            return
        if not next_attempt:
            print(f"[ERROR FLW-1024] Markers on changed nets remain after {ROUNDS} rounds of attempt {attempt}.")
            sys.exit(1)
    print("[ERROR FLW-1018] No attempt routed without markers.")
    sys.exit(1)


if __name__ == "__main__":
    main()
