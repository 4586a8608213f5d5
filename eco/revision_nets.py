"""Routed length and vias of each net that the ECO stage changed, as its log names them (FLW-0958)."""

import re
import sys

import odb


def main():
    if len(sys.argv) != 3:
        print("FAIL revision nets: give the ECO stage's log and its database")
        sys.exit(1)
    log, path = sys.argv[1], sys.argv[2]
    names = re.findall(r"^\[INFO FLW-0958\] Net (\S+): ", open(log).read(), re.M)
    if not names:
        print(f"FAIL revision nets: {log} names no changed net")
        sys.exit(1)
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    micron = block.getDbUnitsPerMicron()
    failed = False
    for name in names:
        net = block.findNet(name)
        if net is None:
            print(f"FAIL revision nets: {name} is not in {path}")
            failed = True
            continue
        wire = net.getWire()
        if wire is None or wire.getLength() == 0:
            print(f"FAIL revision nets: {name} has no routed wire")
            failed = True
            continue
        print(f"revision net {name}: {len(net.getITerms())} pins, {wire.getLength() / micron:.2f} um routed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
