import argparse
import fnmatch
import os
import re
import sys

import odb

EDGES = ("west", "south", "east", "north")
ALLOWED_ORIENTATIONS = {"R0", "MY"}
TOP_LAYER = "M7"


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


class Findings:
    def __init__(self):
        self.failures = []

    def fail(self, check, text):
        self.failures.append(f"FAIL {check}: {text}")

    def report(self, check, text):
        print(f"ok   {check}: {text}")


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def overlaps(box, window):
    return box.xMin() < window[2] and box.xMax() > window[0] and box.yMin() < window[3] and box.yMax() > window[1]


# utilization and outline
def check_utilization(block, settings, findings):
    core = block.getCoreArea()
    die = block.getDieArea()
    core_area = microns(block, core.dx()) * microns(block, core.dy())
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() == "CORE_SPACER" or master.getName().startswith(("FILLER", "DECAP")):
            continue
        used += microns(block, master.getWidth()) * microns(block, master.getHeight())
    utilization = 100.0 * used / core_area
    target = float(settings["CORE_UTILIZATION"])
    ceiling = float(settings["CORE_UTILIZATION_MAX"])
    text = f"{utilization:.1f}% of the {core_area:.0f} um2 core (target {target:.0f}%, at most {ceiling:.0f}%)"
    if target - 1.0 <= utilization <= ceiling:
        findings.report("utilization", text)
    else:
        findings.fail("utilization", text)

    aspect = die.dx() / die.dy()
    wanted = float(settings["DIE_ASPECT"])
    text = f"die {microns(block, die.dx()):.2f} x {microns(block, die.dy()):.2f} um, {aspect:.3f} to 1 (wanted {wanted})"
    if abs(aspect - wanted) <= 0.01 * wanted:
        findings.report("outline", text)
    else:
        findings.fail("outline", text)


# north-east keep-out
def wire_boxes(wire):
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            yield shape.shape


def box_layers(box):
    if box.isVia():
        via = box.getTechVia() or box.getBlockVia()
        return {via.getBottomLayer().getName(), via.getTopLayer().getName()}
    return {box.getTechLayer().getName()}


def check_keepout(block, settings, findings):
    die = block.getDieArea()
    size = round(float(settings["KEEPOUT_SIZE"]) * block.getDbUnitsPerMicron())
    window = (die.xMax() - size, die.yMax() - size, die.xMax(), die.yMax())
    layers = set(settings["KEEPOUT_LAYERS"].split())

    inside = [inst.getName() for inst in block.getInsts() if inst.isPlaced() and overlaps(inst.getBBox(), window)]
    if inside:
        findings.fail("keep-out", f"{len(inside)} instances inside, first {inside[:5]}")

    shapes = []
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if overlaps(box, window) and box_layers(box) & layers:
                    shapes.append(f"{net.getName()} {'/'.join(sorted(box_layers(box)))}")
        wire = net.getWire()
        if wire is not None:
            for shape in wire_boxes(wire):
                if overlaps(shape.getBox(), window):
                    layer = shape.getTechLayer() if not shape.isVia() else shape.getTechVia().getBottomLayer()
                    if layer is not None and layer.getName() in layers:
                        shapes.append(f"{net.getName()} {layer.getName()}")
    if shapes:
        findings.fail("keep-out", f"{len(shapes)} shapes on {' '.join(sorted(layers))}, first {shapes[:5]}")

    pins = [bterm.getName() for bterm in block.getBTerms() for bpin in bterm.getBPins()
            for box in bpin.getBoxes() if overlaps(box, window)
            and (bterm.getSigType() not in ("POWER", "GROUND") or box.getTechLayer().getName() in layers)]
    if pins:
        findings.fail("keep-out", f"{len(pins)} signal pins or low supply pins inside, first {pins[:5]}")

    if not (inside or shapes or pins):
        findings.report("keep-out", f"no cell, pin or {'/'.join(sorted(layers))} shape in the "
                        f"{settings['KEEPOUT_SIZE']} um square at the north-east corner")


# pins by edge
def pin_edge(box, die):
    distances = {
        "west": box.xMin() - die.xMin(),
        "south": box.yMin() - die.yMin(),
        "east": die.xMax() - box.xMax(),
        "north": die.yMax() - box.yMax(),
    }
    return min(distances, key=distances.get)


def check_pins(block, settings, findings):
    die = block.getDieArea()
    patterns = {edge: settings[f"PINS_{edge.upper()}"].split() for edge in EDGES}
    layers = {
        "west": settings["PIN_LAYERS_WEST_EAST"].split(),
        "east": settings["PIN_LAYERS_WEST_EAST"].split(),
        "north": settings["PIN_LAYERS_NORTH_SOUTH"].split(),
        "south": settings["PIN_LAYERS_NORTH_SOUTH"].split(),
    }
    wrong = []
    counted = dict.fromkeys(EDGES, 0)
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        wanted = [edge for edge in EDGES if any(fnmatch.fnmatchcase(name, p) for p in patterns[edge])]
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not boxes:
            wrong.append(f"{name} has no pin shape")
            continue
        for box in boxes:
            edge = pin_edge(box, die)
            layer = box.getTechLayer().getName()
            if len(wanted) != 1:
                wrong.append(f"{name} matches {len(wanted)} edge patterns")
            elif edge != wanted[0] or layer not in layers[edge]:
                wrong.append(f"{name} on the {edge} edge in {layer}, wanted {wanted[0]} in {'/'.join(layers[wanted[0]])}")
            else:
                counted[edge] += 1
    if wrong:
        findings.fail("pins", f"{len(wrong)} pins misplaced, first {wrong[:5]}")
    else:
        findings.report("pins", ", ".join(f"{counted[edge]} {edge}" for edge in EDGES))


# macros
def check_macros(block, findings):
    core = block.getCoreArea()
    wrong = []
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    for inst in macros:
        box = inst.getBBox()
        if inst.getOrient() not in ALLOWED_ORIENTATIONS:
            wrong.append(f"{inst.getName()} in {inst.getOrient()}")
        if not inst.isPlaced():
            wrong.append(f"{inst.getName()} not placed")
        elif box.xMin() < core.xMin() or box.yMin() < core.yMin() or box.xMax() > core.xMax() or box.yMax() > core.yMax():
            wrong.append(f"{inst.getName()} outside the core")
    if wrong:
        findings.fail("macros", f"{len(wrong)} wrong, first {wrong[:5]}")
    else:
        findings.report("macros", f"{len(macros)} placed in R0 or MY inside the core")


# routing layers
def check_layers(block, settings, findings):
    tech = block.getTech()
    routing = [layer.getName() for layer in tech.getLayers() if layer.getType() == "ROUTING"]
    top = tech.findLayer(TOP_LAYER).getRoutingLevel()
    above = [name for name in routing if tech.findLayer(name).getRoutingLevel() > top]
    highest = tech.findLayer(settings["MAX_ROUTING_LAYER"])
    used = set()
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                used |= box_layers(box)
        wire = net.getWire()
        if wire is not None:
            for shape in wire_boxes(wire):
                if not shape.isVia():
                    used.add(shape.getTechLayer().getName())
    used_above = sorted(name for name in used if name in above)
    if above or used_above or highest is None or highest.getRoutingLevel() > top:
        findings.fail("layers", f"layers above {TOP_LAYER}: {above + used_above}, "
                      f"MAX_ROUTING_LAYER {settings['MAX_ROUTING_LAYER']}")
    else:
        findings.report("layers", f"{len(routing)} routing layers up to {routing[-1]}, "
                        f"MAX_ROUTING_LAYER {settings['MAX_ROUTING_LAYER']}")


# scan chains
def is_scan_flop(inst):
    return inst.getMaster().getName().startswith("SDF")


def is_repeater(inst):
    return inst.getMaster().getName().startswith(("BUF", "INV", "HB"))


def sinks(net):
    return [] if net is None else [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


def output_net(inst):
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet() is not None]
    return outputs[0].getNet() if outputs else None


def clock_source(inst):
    pins = [iterm for iterm in inst.getITerms() if iterm.isClocked() or iterm.getMTerm().getName() in ("CLK", "clk")]
    net = pins[0].getNet() if pins else None
    for _ in range(64):
        if net is None:
            return None
        bterms = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if bterms:
            return bterms[0].getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return None
        driver = drivers[0].getInst()
        inputs = [iterm for iterm in driver.getITerms()
                  if iterm.isInputSignal() and iterm.getMTerm().getName() in ("A", "CLK")]
        net = inputs[0].getNet() if inputs else None
    return None


def enable_source(inst):
    """The input port that drives a flop's SE through repeaters, None if there is none."""
    net = inst.findITerm("SE").getNet()
    for _ in range(64):
        if net is None:
            return None
        bterms = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if bterms:
            return bterms[0].getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers or not is_repeater(drivers[0].getInst()):
            return None
        inputs = [iterm for iterm in drivers[0].getInst().getITerms() if iterm.isInputSignal()]
        net = inputs[0].getNet() if inputs else None
    return None


def next_on_chain(net, end_net):
    """The scan flop that a net feeds through buffers and inverters, "end" at the scan output, None if there is none."""
    frontier = [net]
    seen = set()
    while frontier:
        current = frontier.pop(0)
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        if end_net is not None and current.getId() == end_net.getId():
            return "end"
        for iterm in sinks(current):
            if is_scan_flop(iterm.getInst()) and iterm.getMTerm().getName() == "SI":
                return iterm.getInst()
        frontier += [output_net(iterm.getInst()) for iterm in sinks(current) if is_repeater(iterm.getInst())]
    return None


def trace_chain(block, index):
    start = block.findBTerm(f"scan_in[{index}]")
    end = block.findBTerm(f"scan_out[{index}]")
    if start is None or end is None:
        return None, f"no scan_in[{index}] or scan_out[{index}] port"
    flops = []
    seen = set()
    step = next_on_chain(start.getNet(), end.getNet())
    while step != "end":
        if step is None or step.getId() in seen:
            return flops, "not stitched" if not flops else f"broken after {len(flops)} flops"
        seen.add(step.getId())
        flops.append(step)
        step = next_on_chain(output_net(step), end.getNet())
    return flops, None


def check_scan(block, settings, findings, required):
    chains = int(settings["SCAN_CHAINS"])
    clocks = settings["SCAN_CHAIN_CLOCKS"].split()
    flops = [inst for inst in block.getInsts() if is_scan_flop(inst) and not inst.getName().startswith("spare_")]
    scan_flops = len(flops)
    in_chains = 0
    problems = []
    plain = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("DFF")]
    if plain:
        problems.append(f"{len(plain)} flops without scan, for example {plain[0]}")
    enable = block.findBTerm("scan_en")
    off_enable = [inst.getName() for inst in flops if enable_source(inst) != "scan_en"]
    if enable is None or off_enable:
        problems.append(f"{len(off_enable)} of {scan_flops} scan flops have SE off the scan_en port, for example {off_enable[:1]}")
    stitched = 0
    for index in range(chains):
        flops, problem = trace_chain(block, index)
        if problem == "not stitched":
            print(f"note scan: chain {index} not stitched")
            continue
        if problem:
            problems.append(f"chain {index} {problem}")
            continue
        stitched += 1
        in_chains += len(flops)
        sources = {clock_source(inst) for inst in flops}
        if sources != {clocks[index]}:
            problems.append(f"chain {index} mixes or misses its clock: {sorted(map(str, sources))}, wanted {clocks[index]}")
        print(f"note scan: chain {index} has {len(flops)} flops on {clocks[index]}")
    if stitched and in_chains != scan_flops:
        problems.append(f"{scan_flops - in_chains} of {scan_flops} scan flops are in no chain")
    if required and stitched < chains:
        problems.append(f"{chains - stitched} of {chains} chains not stitched")
    if problems:
        findings.fail("scan", "; ".join(problems[:5]))
    elif stitched:
        findings.report("scan", f"{stitched} chains hold all {scan_flops} scan flops")
    else:
        findings.report("scan", f"chains not stitched yet, {scan_flops} scan flops on scan_en")

# threshold-voltage mix, as a share of standard-cell instances
def check_vt(block, settings, findings):
    counts = {"L": 0, "R": 0, "SL": 0}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP"):
            continue
        flavour = master.getName().rsplit("_", 1)[-1]
        if flavour in counts:
            counts[flavour] += 1
    total = sum(counts.values())
    share = {flavour: 100.0 * count / total for flavour, count in counts.items()}
    ceiling = float(settings.get("SLVT_SHARE_MAX", 25))
    text = (f"SLVT {share['SL']:.1f}%, LVT {share['L']:.1f}%, RVT {share['R']:.1f}% of {total} instances"
            f" (SLVT at most {ceiling:.0f}%)")
    if share["SL"] <= ceiling:
        findings.report("vt", text)
    else:
        findings.fail("vt", text)


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan targets of a placed design, under openroad -python")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--scan", action="store_true", help="fail unless every scan chain is stitched")
    args = parser.parse_args()

    settings = read_settings(args.config)
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()

    findings = Findings()
    check_utilization(block, settings, findings)
    check_keepout(block, settings, findings)
    check_pins(block, settings, findings)
    check_macros(block, findings)
    check_layers(block, settings, findings)
    check_vt(block, settings, findings)
    check_scan(block, settings, findings, args.scan)

    for line in findings.failures:
        print(line)
    if findings.failures:
        sys.stdout.flush()
        # openroad's interpreter turns SystemExit into a traceback, so the status is set directly
        os._exit(1)
    print("check_floorplan: all targets met")


if __name__ == "__main__":
    main()
