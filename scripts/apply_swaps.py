import argparse
import sys

import odb


def main():
    parser = argparse.ArgumentParser(description="Apply threshold-voltage swaps to a routed database, under openroad -python")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--swaps", required=True, help="lines of instance and new master")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()

    swapped = 0
    for line in open(args.swaps):
        if not line.strip():
            continue
        name, master_name = line.split()
        inst = block.findInst(name)
        master = db.findMaster(master_name)
        if inst is None or master is None:
            sys.exit(f"apply_swaps: no instance {name} or master {master_name}")
        old = inst.getMaster()
        if (old.getWidth(), old.getHeight()) != (master.getWidth(), master.getHeight()):
            sys.exit(f"apply_swaps: {name}: {old.getName()} and {master_name} differ in outline")
        if not inst.swapMaster(master):
            sys.exit(f"apply_swaps: {name}: swap to {master_name} refused")
        swapped += 1

    unrouted = [net.getName() for net in block.getNets()
                if net.getWire() is None and not net.isSpecial() and net.getSigType() == "SIGNAL"
                and len(net.getITerms()) + len(net.getBTerms()) > 1]
    if unrouted:
        sys.exit(f"apply_swaps: {len(unrouted)} signal nets without wires, first {unrouted[:5]}")
    odb.write_db(db, args.out)
    print(f"apply_swaps: {swapped} cells swapped, every signal net still wired")


if __name__ == "__main__":
    main()
