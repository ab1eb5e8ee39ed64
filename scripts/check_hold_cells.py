import argparse
import os
import sys

import odb

CLASSES = ("scan shift", "SRAM", "functional")


def passes_hold(inst):
    return inst.getName().startswith("hold") or inst.getMaster().getName().startswith(("BUF", "HB"))


def endpoint_class(iterm):
    inst = iterm.getInst()
    master = inst.getMaster()
    if master.isBlock():
        return "SRAM"
    if iterm.getMTerm().getName() == "SI" and master.getName().startswith("SDFH"):
        return "scan shift"
    return "functional"


# classes of the pins that a hold cell feeds through further hold cells and buffers
def hold_classes(inst):
    classes = set()
    pending = [inst]
    seen = set()
    while pending and len(seen) < 200:
        cell = pending.pop(0)
        if cell.getId() in seen:
            continue
        seen.add(cell.getId())
        for output in cell.getITerms():
            if not output.isOutputSignal() or output.getNet() is None:
                continue
            net = output.getNet()

            # an output port counts as a functional endpoint
            if any(bterm.getIoType() == "OUTPUT" for bterm in net.getBTerms()):
                classes.add("functional")
            for load in net.getITerms():
                if not load.isInputSignal():
                    continue
                if passes_hold(load.getInst()):
                    pending.append(load.getInst())
                else:
                    classes.add(endpoint_class(load))
    return classes


def main():
    parser = argparse.ArgumentParser(description="Hold cells by the class of the pins they delay, under openroad -python")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--scan-limit", type=int, required=True)
    parser.add_argument("--total-limit", type=int, required=True)
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    counts = dict.fromkeys(CLASSES + ("unconnected",), 0)
    areas = dict.fromkeys(CLASSES + ("unconnected",), 0.0)
    total = 0
    total_area = 0.0
    for inst in block.getInsts():
        if not inst.getName().startswith("hold"):
            continue
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        total += 1
        total_area += area
        for name in hold_classes(inst) or {"unconnected"}:
            counts[name] += 1
            areas[name] += area

    print(f"{'class':<14} {'cells':>7} {'area um2':>10}")
    for name in counts:
        if counts[name] or name in CLASSES:
            print(f"{name:<14} {counts[name]:>7} {areas[name]:>10.1f}")
    print(f"{'distinct':<14} {total:>7} {total_area:>10.1f}")

    failures = 0
    if counts["scan shift"] > args.scan_limit:
        print(f"FAIL scan shift: {counts['scan shift']} hold cells, at most {args.scan_limit}")
        failures += 1
    else:
        print(f"ok   scan shift: {counts['scan shift']} hold cells, at most {args.scan_limit}")
    # release 1.1's 3,341 counted a cell once in each class that it feeds, so the total does the same
    by_class = sum(counts.values())
    text = f"{by_class} hold cells counted by class ({total} distinct), at most {args.total_limit}"
    if by_class > args.total_limit:
        print(f"FAIL total: {text}")
        failures += 1
    else:
        print(f"ok   total: {text}")

    sys.stdout.flush()
    if failures:
        # openroad's interpreter turns SystemExit into a traceback, so the status is set directly
        os._exit(1)


if __name__ == "__main__":
    main()
