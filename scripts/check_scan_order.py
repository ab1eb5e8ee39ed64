import argparse
import math
import os
import re
import sys

import odb


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_chains(path):
    chains = {}
    with open(path) as lines:
        next(lines)
        for line in lines:
            chain, position, instance, clock = line.rstrip("\n").split("\t")
            chains.setdefault(int(chain), []).append(instance)
    return chains


def master_name(inst):
    return inst.getMaster().getName()


def is_scan_flop(inst):
    return master_name(inst).startswith("SDFH") and not inst.getName().startswith("spare_")


def passes_scan(inst):
    return inst.getName().startswith("hold") or master_name(inst).startswith(("BUF", "HB"))


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            return iterm.getNet()
    return None


# next flop on a chain, "end" at the scan output
def next_flop(net, end_net):
    frontier = [net]
    seen = set()
    while frontier:
        current = frontier.pop(0)
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        if current.getId() == end_net.getId():
            return "end"
        loads = [iterm for iterm in current.getITerms() if iterm.isInputSignal()]
        for iterm in loads:
            if iterm.getMTerm().getName() == "SI" and is_scan_flop(iterm.getInst()):
                return iterm.getInst()
        frontier += [output_net(iterm.getInst()) for iterm in loads if passes_scan(iterm.getInst())]
    return None


def trace_chain(block, index):
    start = block.findBTerm(f"scan_in[{index}]")
    end = block.findBTerm(f"scan_out[{index}]")
    if start is None or end is None or start.getNet() is None or end.getNet() is None:
        return [], "no scan ports"
    flops = []
    seen = set()
    step = next_flop(start.getNet(), end.getNet())
    while step != "end":
        if step is None or step.getId() in seen:
            return flops, f"broken after {len(flops)} flops"
        seen.add(step.getId())
        flops.append(step)
        step = next_flop(output_net(step), end.getNet())
    return flops, None


# first clock gate and the port behind a flop's CLK
def clock_source(inst):
    gate = None
    net = inst.findITerm("CLK").getNet()
    for _ in range(100):
        if net is None:
            return gate, None
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            return gate, ports[0]
        driver = net.getFirstOutput()
        if driver is None:
            return gate, None
        cell = driver.getInst()
        if master_name(cell).startswith("ICG"):
            gate = gate or cell.getName()
            net = cell.findITerm("CLK").getNet()
        elif master_name(cell).startswith("BUF"):
            net = cell.findITerm("A").getNet()
        else:
            return gate, None
    return gate, None


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def hop_length(points):
    return sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(points, points[1:]))


def serpentine(points, downward):
    if not points:
        return []
    left = min(x for x, _ in points)
    right = max(x for x, _ in points)
    bottom = min(y for _, y in points)
    top = max(y for _, y in points)
    width = right - left + 1
    height = top - bottom + 1
    band = max(1, int(math.sqrt(3 * width * height / len(points))))

    def key(point):
        x, y = point
        index = (top - y) // band if downward else (y - bottom) // band
        offset = x - left if index % 2 == 0 else right - x
        return index * 2 * width + offset

    return sorted(points, key=key)


def strip_sizes(total, count):
    return [total // count + (index < total % count) for index in range(count)]


# The reference orders a clock's flops by placement alone, as release 1.0 did before it grouped them
# by clock gate, so the ratio shows what the grouping costs in wire.
def reference_length(points, chains):
    points = sorted(points)
    length = 0
    start = 0
    for size in strip_sizes(len(points), chains):
        strip = points[start:start + size]
        start += size
        west = (len(strip) + 1) // 2
        length += hop_length(serpentine(strip[:west], True) + serpentine(strip[west:], False))
    return length


def main():
    parser = argparse.ArgumentParser(description="Scan chain order of a routed design, under openroad -python")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--hop-limit", type=float, default=1.3)
    args = parser.parse_args()

    settings = read_settings(args.config)
    clocks = settings["SCAN_CHAIN_CLOCKS"].split()
    count = int(settings["SCAN_CHAINS"])
    listed = read_chains(args.chains)
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    failures = []

    def report(check, passed, text):
        print(f"{'ok  ' if passed else 'FAIL'} {check}: {text}")
        if not passed:
            failures.append(check)

    # chains as stitched
    traced = {}
    for index in range(count):
        flops, problem = trace_chain(block, index)
        if problem:
            report("stitching", False, f"chain {index} {problem}")
        traced[index] = flops
        print(f"chain {index} on {clocks[index]}: {len(flops)} flops")

    # stitched against the chain file
    differences = []
    for index in range(count):
        names = [inst.getName() for inst in traced[index]]
        expected = listed.get(index, [])
        if names != expected:
            first = next((i for i, pair in enumerate(zip(names, expected)) if pair[0] != pair[1]), min(len(names), len(expected)))
            differences.append(f"chain {index} ({len(names)} stitched, {len(expected)} listed, first difference at {first})")
    extra = sorted(set(listed) - set(range(count)))
    if extra:
        differences.append(f"chains {extra} listed but not configured")
    report("chain file", not differences, "; ".join(differences) or f"{count} chains stitched as listed")

    # length balance by clock
    for clock in sorted(set(clocks)):
        lengths = [len(traced[index]) for index in range(count) if clocks[index] == clock]
        report(f"balance {clock}", max(lengths) - min(lengths) <= 1,
               f"chains of {', '.join(map(str, lengths))} flops, at most one apart")

    # first flop on the free clock
    gated = []
    for index in range(count):
        if not traced[index]:
            continue
        first = traced[index][0]
        gate, port = clock_source(first)
        if gate is not None or port != clocks[index]:
            gated.append(f"chain {index} starts on {first.getName()} behind {gate or 'no port'}")
    report("chain start", not gated, "; ".join(gated) or "every chain starts on an ungated flop")

    # last flop not a synchronizer's first stage
    ends = [f"chain {index} ends on {traced[index][-1].getName()}" for index in range(count)
            if traced[index] and "_sync.stage$" in traced[index][-1].getName()]
    report("chain end", not ends, "; ".join(ends) or "no chain ends on a synchronizer's first stage")

    # hops against placement order
    actual = 0
    reference = 0
    pairs = {"one leaf": 0, "one gate": 0, "between gates": 0}
    for clock in sorted(set(clocks)):
        chains = [index for index in range(count) if clocks[index] == clock]
        points = [centre(inst) for index in chains for inst in traced[index]]
        if points:
            reference += reference_length(points, len(chains))
        for index in chains:
            flops = traced[index]
            actual += hop_length([centre(inst) for inst in flops])
            for previous, current in zip(flops, flops[1:]):
                if previous.findITerm("CLK").getNet() == current.findITerm("CLK").getNet():
                    pairs["one leaf"] += 1
                elif clock_source(previous) == clock_source(current):
                    pairs["one gate"] += 1
                else:
                    pairs["between gates"] += 1
    print(f"pairs: {pairs['one leaf']} on one leaf, {pairs['one gate']} between leaves of one gate, "
          f"{pairs['between gates']} between gates")
    ratio = actual / reference if reference else float("inf")
    report("hop length", ratio <= args.hop_limit,
           f"{actual / dbu:.0f} um against {reference / dbu:.0f} um in placement order, "
           f"ratio {ratio:.2f} (limit {args.hop_limit:.2f})")

    sys.stdout.flush()
    if failures:
        # openroad's interpreter turns SystemExit into a traceback, so the status is set directly
        os._exit(1)


if __name__ == "__main__":
    main()
