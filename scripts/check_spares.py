import argparse
import collections
import os
import re
import sys

import odb

SKIPPED = ("TAPCELL", "FILLER", "DECAP", "TIE")


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_spares(path):
    groups = collections.defaultdict(list)
    with open(path) as lines:
        next(lines)
        for line in lines:
            if line.strip():
                group, lattice_x, lattice_y, instance, master, x, y = line.rstrip("\n").split("\t")
                groups[group].append((float(lattice_x), float(lattice_y), instance, master, float(x), float(y)))
    return groups


def master_name(inst):
    return inst.getMaster().getName()


def overlaps(box, window):
    return box.xMin() < window[2] and box.xMax() > window[0] and box.yMin() < window[3] and box.yMax() > window[1]


def clock_port(net):
    for _ in range(100):
        if net is None:
            return None
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            return ports[0]
        driver = net.getFirstOutput()
        if driver is None or not master_name(driver.getInst()).startswith(("BUF", "ICG")):
            return None
        cell = driver.getInst()
        net = cell.findITerm("CLK" if master_name(cell).startswith("ICG") else "A").getNet()
    return None


def summary(problems):
    return f"{len(problems)} found, first {problems[:4]}"


def main():
    parser = argparse.ArgumentParser(description="Spare cell groups of a placed design, under openroad -python")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--share-min", type=float, default=0.8)
    parser.add_argument("--share-max", type=float, default=1.5)
    args = parser.parse_args()

    settings = read_settings(args.config)
    listed = read_spares(args.spares)
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    pitch = round(float(settings["SPARE_PITCH"]) * dbu)
    failures = []

    def report(check, problems, text):
        print(f"{'FAIL' if problems else 'ok  '} {check}: {summary(problems) if problems else text}")
        if problems:
            failures.append(check)

    groups = collections.defaultdict(list)
    for inst in block.getInsts():
        match = re.match(r"^(spare_\d+)_(\d+)$", inst.getName())
        if match:
            groups[match.group(1)].append((int(match.group(2)), inst))
    groups = {group: [inst for _, inst in sorted(members)] for group, members in groups.items()}
    cells = sum(len(members) for members in groups.values())

    # cells as written at insertion
    problems = []
    for group, rows in listed.items():
        for _, _, name, master, x, y in rows:
            inst = block.findInst(name)
            if inst is None:
                problems.append(f"{name} missing")
            elif master_name(inst) != master:
                problems.append(f"{name} is {master_name(inst)}, listed as {master}")
            elif inst.getLocation() != [round(x * dbu), round(y * dbu)]:
                problems.append(f"{name} moved to {inst.getLocation()[0] / dbu:.3f} {inst.getLocation()[1] / dbu:.3f}")
    names = {row[2] for rows in listed.values() for row in rows}
    problems += [f"{inst.getName()} not listed" for members in groups.values() for inst in members if inst.getName() not in names]
    if not groups:
        problems.append("no spare cells in the database")
    report("placement", problems, f"{len(listed)} groups and {cells} cells where the file puts them")

    # one mix of masters
    mixes = collections.Counter(tuple(sorted(master_name(inst) for inst in members)) for members in groups.values())
    common = mixes.most_common(1)[0][0] if mixes else ()
    problems = [f"{group} holds {len(members)} cells of another mix" for group, members in groups.items()
                if tuple(sorted(master_name(inst) for inst in members)) != common]
    if not groups:
        problems.append("no groups in the database")
    report("mix", problems, f"every group holds {len(common)} cells of one mix")

    # first cell at its lattice point, which lies on the lattice
    core = block.getCoreArea()
    problems = []
    for group, rows in listed.items():
        lattice_x, lattice_y = round(rows[0][0] * dbu), round(rows[0][1] * dbu)
        if (lattice_x - core.xMin() - pitch // 2) % pitch or (lattice_y - core.yMin() - pitch // 2) % pitch:
            problems.append(f"{group} lattice point {rows[0][0]:.3f} {rows[0][1]:.3f} off the lattice")
        first = groups.get(group, [None])[0]
        if first is not None:
            x, y = first.getLocation()
            if abs(x - lattice_x) > pitch / 2 or abs(y - lattice_y) > pitch / 2:
                problems.append(f"{first.getName()} over half a pitch from its lattice point")
    report("lattice", problems, f"first cells within {pitch / 2 / dbu:.1f} um of their lattice points")

    # macros with their halo, the keep-out and blockages
    halo = round(float(settings["MACRO_HALO"]) * dbu)
    size = round(float(settings["KEEPOUT_SIZE"]) * dbu)
    die = block.getDieArea()
    windows = [("keep-out", (die.xMax() - size, die.yMax() - size, die.xMax(), die.yMax()))]
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    for inst in macros:
        box = inst.getBBox()
        windows.append((inst.getName(), (box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo)))
    for blockage in block.getBlockages():
        box = blockage.getBBox()
        windows.append(("blockage", (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    problems = [f"{inst.getName()} on {name}" for members in groups.values() for inst in members
                for name, window in windows if overlaps(inst.getBBox(), window)]
    report("blocked areas", problems, f"no cell on the {len(macros)} macros with their halo, the keep-out or a blockage")

    # inputs on the group's own tie cell, outputs open
    tie_problems = []
    output_problems = []
    for group, members in groups.items():
        ties = [inst for inst in members if master_name(inst).startswith("TIELO")]
        net = block.findNet(f"{group}_tie")
        if len(ties) != 1 or net is None:
            tie_problems.append(f"{group} has {len(ties)} TIELO cells and {'a' if net else 'no'} tie net")
            continue
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if [iterm.getInst().getName() for iterm in drivers] != [ties[0].getName()]:
            tie_problems.append(f"{net.getName()} driven by {[iterm.getInst().getName() for iterm in drivers]}")
        strangers = [iterm.getInst().getName() for iterm in net.getITerms() if iterm.getInst() not in members]
        if strangers or net.getBTerms():
            tie_problems.append(f"{net.getName()} also reaches {strangers[:2] or 'a port'}")
        for inst in members:
            for iterm in inst.getITerms():
                pin = iterm.getMTerm().getName()
                if iterm.isInputSignal() and not (pin == "CLK" and master_name(inst).startswith("SDFH")):
                    if iterm.getNet() != net:
                        tie_problems.append(f"{inst.getName()}/{pin} off {net.getName()}")
                elif iterm.isOutputSignal() and inst != ties[0] and iterm.getNet() is not None:
                    other = iterm.getNet()
                    if other.getITermCount() > 1 or other.getBTermCount():
                        output_problems.append(f"{inst.getName()}/{pin} drives {other.getName()}")
    report("tie inputs", tie_problems, "every input but the flop clocks on its group's TIELO net alone")
    report("open outputs", output_problems, "every output unconnected")

    # flop clocks from a buffer on the clk tree
    problems = []
    flops = [inst for members in groups.values() for inst in members if master_name(inst).startswith("SDFH")]
    for inst in flops:
        net = inst.findITerm("CLK").getNet()
        driver = net.getFirstOutput() if net is not None else None
        if driver is None or not master_name(driver.getInst()).startswith("BUF"):
            problems.append(f"{inst.getName()} clock not driven by a clock buffer")
        elif clock_port(driver.getInst().findITerm("A").getNet()) != "clk":
            problems.append(f"{inst.getName()} clock buffer {driver.getInst().getName()} not on the clk tree")
    report("flop clocks", problems, f"{len(flops)} flops on clock buffers of the clk tree")

    # share of the logic cells
    spare_logic = 0
    logic = 0
    area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if inst.getName().startswith("spare_"):
            area += master.getWidth() * master.getHeight() / dbu / dbu
            spare_logic += not master.getName().startswith("TIE")
        elif not master.isBlock() and not master.getName().startswith(SKIPPED):
            logic += 1
    share = 100.0 * spare_logic / logic if logic else 0.0
    problems = [] if args.share_min <= share <= args.share_max else [
        f"{share:.2f}% outside {args.share_min} to {args.share_max}%"]
    report("share", problems, f"{share:.2f}% (from {args.share_min} to {args.share_max}%)")
    print(f"spares: {len(groups)} groups, {cells} cells, {spare_logic} without the tie cells, "
          f"{share:.2f}% of {logic} logic cells, {area:.1f} um2")

    sys.stdout.flush()
    if failures:
        # openroad's interpreter turns SystemExit into a traceback, so the status is set directly
        os._exit(1)


if __name__ == "__main__":
    main()
