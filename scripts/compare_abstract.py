import argparse
import json
import os
import re
import sys

import odb

BLOCKS = ("MACRO", "PIN", "UNITS", "PROPERTYDEFINITIONS")


def statements(path):
    words = re.sub(r"#.*", "", open(path).read()).replace(";", " ; ").split()
    stack = []
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("PORT", "OBS") and stack and stack[-1] in ("PIN", "MACRO"):
            stack.append(word)
            yield [word]
            index += 1
        elif word in BLOCKS:
            named = word in ("MACRO", "PIN")
            stack.append(word)
            yield words[index:index + 1 + named]
            index += 1 + named
        elif word == "END":
            if stack and stack[-1] in ("PORT", "OBS"):
                yield ["END"]
                index += 1
            else:
                yield ["END", words[index + 1]]
                index += 2
            if stack:
                stack.pop()
        else:
            end = words.index(";", index)
            yield words[index:end]
            index = end + 1


def number(text):
    return round(float(text), 4)


def read_lef(path):
    digest = {"size": None, "pins": [], "obstructions": []}
    macro = None
    pin = None
    target = None
    for statement in statements(path):
        key = statement[0]
        if key == "MACRO":
            if macro is not None:
                sys.exit(f"{path}: more than one macro")
            macro = statement[1]
        elif key == "SIZE":
            digest["size"] = [number(statement[1]), number(statement[3])]
        elif key == "PIN":
            pin = {"name": statement[1], "direction": None, "use": None, "ports": []}
            digest["pins"].append(pin)
        elif key == "DIRECTION" and pin is not None:
            pin["direction"] = statement[1]
        elif key == "USE" and pin is not None:
            pin["use"] = statement[1]
        elif key == "PORT":
            target = []
            pin["ports"].append(target)
        elif key == "OBS":
            target = digest["obstructions"]
        elif key == "LAYER" and target is not None:
            target.append({"layer": statement[1], "rects": []})
        elif key == "RECT" and target:
            target[-1]["rects"].append([number(value) for value in statement[-4:]])
        elif key == "END" and len(statement) == 1:
            target = None
        elif key == "END" and pin is not None and statement[1] == pin["name"]:
            pin = None
    return digest


def read_odb(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    def microns(box):
        return [round(value / dbu, 4) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]

    macros = []
    for inst in sorted(block.getInsts(), key=lambda inst: inst.getName()):
        if inst.getMaster().isBlock():
            x, y = inst.getLocation()
            macros.append({"name": inst.getName(), "master": inst.getMaster().getName(),
                           "location": [round(x / dbu, 4), round(y / dbu, 4)], "orient": inst.getOrient()})
    return {"die": microns(block.getDieArea()), "core": microns(block.getCoreArea()), "macros": macros}


def compare_shapes(label, reference, actual):
    if len(reference) != len(actual):
        return [f"{label}: {len(actual)} layer groups, reference {len(reference)}"]
    differences = []
    for expected, found in zip(reference, actual):
        if expected["layer"] != found["layer"]:
            differences.append(f"{label}: layer {found['layer']}, reference {expected['layer']}")
        elif len(expected["rects"]) != len(found["rects"]):
            differences.append(f"{label} on {found['layer']}: {len(found['rects'])} rectangles, "
                               f"reference {len(expected['rects'])}")
        else:
            for old, new in zip(expected["rects"], found["rects"]):
                if old != new:
                    differences.append(f"{label} on {found['layer']}: rectangle {new}, reference {old}")
    return differences


def compare_pins(reference, actual):
    expected = {pin["name"]: pin for pin in reference}
    found = {pin["name"]: pin for pin in actual}
    differences = [f"pin {name} missing" for name in expected if name not in found]
    differences += [f"pin {name} not in the reference" for name in found if name not in expected]
    common = [name for name in found if name in expected]
    if common != [name for name in expected if name in found]:
        differences.append("pins in another order")
    for name in common:
        for key in ("direction", "use"):
            if expected[name][key] != found[name][key]:
                differences.append(f"pin {name} {key} {found[name][key]}, reference {expected[name][key]}")
        ports = expected[name]["ports"], found[name]["ports"]
        if len(ports[0]) != len(ports[1]):
            differences.append(f"pin {name} has {len(ports[1])} ports, reference {len(ports[0])}")
        for index, (old, new) in enumerate(zip(*ports)):
            differences += compare_shapes(f"pin {name} port {index}", old, new)
    return differences


def compare_macros(reference, actual):
    expected = {macro["name"]: macro for macro in reference}
    found = {macro["name"]: macro for macro in actual}
    differences = [f"macro {name} missing" for name in expected if name not in found]
    differences += [f"macro {name} not in the reference" for name in found if name not in expected]
    for name in expected:
        if name in found:
            for key in ("master", "location", "orient"):
                if expected[name][key] != found[name][key]:
                    differences.append(f"macro {name} {key} {found[name][key]}, reference {expected[name][key]}")
    return differences


def write_digest(path, digest):
    lines = []
    for key, value in digest.items():
        if isinstance(value, list) and value and isinstance(value[0], dict):
            items = ",\n".join(f"  {json.dumps(item)}" for item in value)
            lines.append(f" {json.dumps(key)}: [\n{items}\n ]")
        else:
            lines.append(f" {json.dumps(key)}: {json.dumps(value)}")
    with open(path, "w") as output:
        output.write("{\n" + ",\n".join(lines) + "\n}\n")


def main():
    parser = argparse.ArgumentParser(description="Abstract and floorplan against a reference, under openroad -python")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--write", action="store_true", help="write the reference instead of comparing")
    parser.add_argument("--source", default="", help="release that a written reference comes from")
    args = parser.parse_args()

    digest = read_lef(args.lef)
    digest.update(read_odb(args.odb))
    if args.write:
        notes = {"generator": "scripts/compare_abstract.py --write", "source": args.source}
        write_digest(args.reference, {**notes, **digest})
        print(f"wrote {args.reference}: {len(digest['pins'])} pins, {len(digest['macros'])} macros")
        return

    reference = json.load(open(args.reference))
    sections = {
        "size": [] if reference["size"] == digest["size"] else [f"size {digest['size']}, reference {reference['size']}"],
        "pins": compare_pins(reference["pins"], digest["pins"]),
        "obstructions": compare_shapes("OBS", reference["obstructions"], digest["obstructions"]),
        "die": [] if reference["die"] == digest["die"] else [f"die {digest['die']}, reference {reference['die']}"],
        "core": [] if reference["core"] == digest["core"] else [f"core {digest['core']}, reference {reference['core']}"],
        "macros": compare_macros(reference["macros"], digest["macros"]),
    }
    counts = {"size": f"{digest['size'][0]} x {digest['size'][1]} um", "pins": f"{len(digest['pins'])} pins",
              "obstructions": f"{len(digest['obstructions'])} layers", "die": "die area", "core": "core area",
              "macros": f"{len(digest['macros'])} macros"}
    failed = False
    for section, differences in sections.items():
        for line in differences:
            print(f"FAIL {section}: {line}")
        if not differences:
            print(f"ok   {section}: {counts[section]} as in the reference")
        failed = failed or bool(differences)

    sys.stdout.flush()
    if failed:
        # openroad's interpreter turns SystemExit into a traceback, so the status is set directly
        os._exit(1)


if __name__ == "__main__":
    main()
