#!/usr/bin/env python3
"""Worst setup and hold slack of two sign-off runs, item by item (check 'slack' of each report.json).

Prints an RST table of mode, corner and check with both slacks in ps and their difference. The table of
setup and hold before and after the ECO in runs/eco1.rst is this script's output for release 1.0's and
release 1.1's sign-off runs. An item that one report lacks, or a text that does not start with a slack in
ns, stops the script with an error.
"""
import argparse
import json
import re
import sys

CHECKS = ("setup", "hold", "output_setup", "output_hold")


def slacks(path):
    with open(path) as handle:
        report = json.load(handle)
    try:
        items = report["checks"]["slack"]["items"]
    except (KeyError, TypeError):
        sys.exit(f"{path}: no check 'slack' in the report")
    result = {}
    for item in items:
        name = item["name"]
        parts = name.split("/")
        if len(parts) != 3 or parts[0] not in CHECKS:
            continue
        match = re.match(r"(-?[0-9.]+(?:e-?[0-9]+)?) ns", item["text"])
        if not match:
            sys.exit(f"{path}: item {name} has no slack in ns: {item['text']!r}")
        result[name] = (float(match.group(1)) * 1000.0, item["text"].split(", ", 1)[-1])
    if not result:
        sys.exit(f"{path}: no setup or hold item in check 'slack'")
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("before")
    parser.add_argument("after")
    args = parser.parse_args()
    before = slacks(args.before)
    after = slacks(args.after)
    if set(before) != set(after):
        sys.exit(f"items differ: {sorted(set(before) ^ set(after))}")

    rows = [("Mode", "Corner", "Check", "Before (ps)", "After (ps)", "Change (ps)")]
    order = {check: index for index, check in enumerate(CHECKS)}
    for name in sorted(before, key=lambda n: (n.split("/")[1], n.split("/")[2], order[n.split("/")[0]])):
        check, mode, corner = name.split("/")
        old, new = before[name][0], after[name][0]
        rows.append((mode, corner, check, f"{old:+.1f}", f"{new:+.1f}", f"{new - old:+.1f}"))
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip())
    print(rule)
    for row in rows[1:]:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)
    worst_after = {check: min((after[n][0], n) for n in after if n.startswith(check + "/")) for check in ("setup", "hold")}
    for check, (value, name) in worst_after.items():
        print(f"\nworst {check} after: {value:+.1f} ps at {name}, {after[name][1]}")


if __name__ == "__main__":
    main()
