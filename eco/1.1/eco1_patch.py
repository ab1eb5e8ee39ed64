import argparse
import re
import sys

# cell pins that drive, in the kit's standard cells
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}


def fail(message):
    sys.exit(f"eco1_patch: {message}")


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\s+\[", "[", name).strip()


def read_netlist(path):
    text = open(path).read()
    match = re.search(r"^module\s+(\S+)\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not match:
        fail(f"no module in {path}")
    body = match.group(3)
    inputs = set()
    outputs = set()
    for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = unescape(name)
            if width:
                high, low = map(int, width[1:-1].split(":"))
                bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            else:
                bits = [name]
            (inputs if kind == "input" else outputs).update(bits)
    cells = {}
    for master, name, pins in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.M | re.S):
        if master in ("module", "input", "output", "wire", "assign", "reg"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins):
            if net.strip():
                connections[pin] = unescape(net)
        cells[unescape(name)] = (master, connections)
    assigns = {}
    for left, right in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?);", body, re.M):
        assigns[unescape(left)] = unescape(right)
    return inputs, outputs, cells, assigns


def is_register(master):
    return master.startswith("DFF") or master.startswith("SDF")


def main():
    parser = argparse.ArgumentParser(description="Cells and nets that the new registers of the patched netlist need")
    parser.add_argument("--old", required=True, help="release netlist from synthesis")
    parser.add_argument("--new", required=True, help="patched netlist from synthesis")
    parser.add_argument("--out", required=True, help="Tcl file of the patch")
    parser.add_argument("--prefix", default="eco1_")
    args = parser.parse_args()

    _, _, old_cells, _ = read_netlist(args.old)
    inputs, outputs, cells, assigns = read_netlist(args.new)
    old_registers = {name for name, (master, _) in old_cells.items() if is_register(master)}
    new_registers = {name for name, (master, _) in cells.items() if is_register(master)}

    added = sorted(new_registers - old_registers)
    gone = sorted(old_registers - new_registers)
    if gone:
        fail(f"{len(gone)} registers of the release have another name in the patched netlist, first {gone[:3]}")
    if not added:
        fail("the patched netlist adds no register")

    # drivers
    driver = {}
    for name, (master, connections) in cells.items():
        for pin, net in connections.items():
            if pin in OUTPUT_PINS:
                if net in driver:
                    fail(f"net {net} has two drivers")
                driver[net] = (name, pin)

    def resolve(net):
        seen = set()
        while net in assigns and net not in driver and net not in seen:
            seen.add(net)
            net = assigns[net]
        return net

    # fan-in cones of the new registers, back to registers, ports and constants
    boundary = {}
    copied = []
    copied_set = set()
    todo = []
    for name in added:
        master, connections = cells[name]
        for pin, net in connections.items():
            if pin not in OUTPUT_PINS and pin != "CLK":
                todo.append(resolve(net))
    while todo:
        net = todo.pop()
        if net in boundary or net in driver and driver[net][0] in copied_set:
            continue
        if re.fullmatch(r"\d+'[hb][01]", net):
            boundary[net] = ("const", net[-1])
            continue
        if net in inputs:
            boundary[net] = ("input", net)
            continue
        if net in outputs:
            boundary[net] = ("output", net)
            continue
        if net not in driver:
            fail(f"net {net} in a new register's cone has no driver")
        cell, pin = driver[net]
        master, connections = cells[cell]
        if is_register(master):
            if cell in added:
                continue
            boundary[net] = ("register", cell, pin)
            continue
        if master.startswith("ICG") or master.startswith("fake"):
            fail(f"cone reaches {master} {cell}")
        copied.append(cell)
        copied_set.add(cell)
        for input_pin, input_net in connections.items():
            if input_pin not in OUTPUT_PINS:
                todo.append(resolve(input_net))

    # net names in the database: boundary nets are looked up there, the rest are new
    names = {}
    for index, net in enumerate(sorted({resolve(net) for cell in added + copied for net in cells[cell][1].values()})):
        if net not in boundary:
            names[net] = f"{args.prefix}net_{index}"

    def net_ref(net):
        net = resolve(net)
        if net in boundary:
            return "{" + " ".join(boundary[net]) + "}"
        return "{new " + names[net] + "}"

    with open(args.out, "w") as out:
        out.write(f"# written by scripts/eco1_patch.py from {args.new} against {args.old}\n")
        out.write("set eco_registers {\n")
        for name in added:
            master, connections = cells[name]
            clock = resolve(connections["CLK"])
            pins = " ".join(f"{pin} {net_ref(net)}" for pin, net in sorted(connections.items()) if pin != "CLK")
            out.write(f"    {{{{{name}}} {master} {{{clock}}} {{{pins}}}}}\n")
        out.write("}\n")
        out.write("set eco_cells {\n")
        for index, cell in enumerate(copied):
            master, connections = cells[cell]
            pins = " ".join(f"{pin} {net_ref(net)}" for pin, net in sorted(connections.items()))
            out.write(f"    {{{args.prefix}{index} {master} {{{pins}}}}}\n")
        out.write("}\n")

    kinds = {}
    for value in boundary.values():
        kinds[value[0]] = kinds.get(value[0], 0) + 1
    print(f"eco1_patch: {len(added)} new registers, {len(copied)} gates in their cones, "
          f"{len(boundary)} cone inputs ({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))})")
    for net, value in sorted(boundary.items()):
        print(f"eco1_patch: cone input {net}: {' '.join(value)}")


if __name__ == "__main__":
    main()
