#!/usr/bin/env python3
# ---------------------------------------------------------------
# drc_nested_blackbox.py  Top DRC markers of one rule against the
#                         partitions' SRAM footprints
# ---------------------------------------------------------------
# The SRAMs have no layout: their GDS cells are empty. In the partition's
# own sign-off the deck takes them as their LEF pins, so the partition
# grid's vias onto the SRAMs' M4 supply bars merge with those bars. In the
# top's sign-off the partition is a block with its own GDS, the SRAMs
# inside it stay empty, and each via's M4 enclosure stands alone there
# (rule M4.W.3). This check passes only if every marker of the rule lies
# inside the footprint of an SRAM placed in a partition instance, so
# that a marker anywhere else still fails.
#
# Usage:
#   drc_nested_blackbox.py --top-def TOP.def --block-def BLOCK.def
#       --block xdb_port --violations violations.txt --rule M4.W.3
#       --macro-lef NAME=FILE.lef [--macro-lef ...]
import argparse
import re
import sys


def fail(message):
    print(f"NESTED FAIL: {message}")
    sys.exit(1)


def read_units(path, text):
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not match:
        fail(f"{path} has no UNITS line")
    return int(match.group(1))


def components(path, masters):
    """Placed components of the given masters: name, master, x, y, orient."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    units = read_units(path, text)
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        fail(f"{path} has no COMPONENTS section")
    pattern = re.compile(
        r"^\s*- (\S+) (\S+) .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (N|S|FN|FS)\b")
    found = []
    for line in text[start:end].splitlines():
        match = pattern.match(line)
        if match and match.group(2) in masters:
            name, master, x, y, orient = match.groups()
            found.append((name, master, int(x) / units, int(y) / units, orient))
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not die:
        fail(f"{path} has no DIEAREA")
    size = ((int(die.group(3)) - int(die.group(1))) / units,
            (int(die.group(4)) - int(die.group(2))) / units)
    return found, size


def lef_size(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    match = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
    if not match:
        fail(f"{path} has no SIZE")
    return float(match.group(1)), float(match.group(2))


def place(box, x, y, orient, width, height):
    """A box in a child's coordinates, in its parent's (no rotation)."""
    x0, y0, x1, y1 = box
    if orient in ("FN", "S"):
        x0, x1 = width - x1, width - x0
    if orient in ("FS", "S"):
        y0, y1 = height - y1, height - y0
    return (x + x0, y + y0, x + x1, y + y1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--block-def", required=True)
    parser.add_argument("--block", required=True)
    parser.add_argument("--violations", required=True)
    parser.add_argument("--rule", required=True)
    parser.add_argument("--macro-lef", action="append", required=True)
    args = parser.parse_args()

    sizes = {}
    for entry in args.macro_lef:
        if "=" not in entry:
            fail(f"--macro-lef {entry} is not NAME=FILE")
        name, path = entry.split("=", 1)
        sizes[name] = lef_size(path)

    macros, _ = components(args.block_def, set(sizes))
    if not macros:
        fail(f"no SRAM of {sorted(sizes)} placed in {args.block_def}")
    blocks, _ = components(args.top_def, {args.block})
    if not blocks:
        fail(f"no {args.block} placed in {args.top_def}")
    _, block_size = components(args.block_def, set())

    footprints = []
    for block, _, bx, by, borient in blocks:
        for macro, master, mx, my, _ in macros:
            width, height = sizes[master]
            local = (mx, my, mx + width, my + height)
            footprints.append((f"{block}/{macro}",
                               place(local, bx, by, borient, *block_size)))

    markers = 0
    outside = []
    try:
        with open(args.violations) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {args.violations}: {error}")
    tolerance = 0.001
    for line in lines:
        if line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 5:
            fail(f"unparsed line in {args.violations}: {line!r}")
        if fields[0] != args.rule:
            continue
        try:
            x0, y0, x1, y1 = (float(value) for value in fields[1:])
        except ValueError:
            fail(f"unparsed line in {args.violations}: {line!r}")
        markers += 1
        if not any(fx0 - tolerance <= min(x0, x1) and max(x0, x1) <= fx1 + tolerance and
                   fy0 - tolerance <= min(y0, y1) and max(y0, y1) <= fy1 + tolerance
                   for _, (fx0, fy0, fx1, fy1) in footprints):
            outside.append(line)

    if outside:
        for line in outside[:10]:
            print(f"outside every SRAM footprint: {line}")
        fail(f"{len(outside)} of {markers} {args.rule} markers lie outside the "
             f"{len(footprints)} SRAM footprints of the {args.block} instances")
    print(f"NESTED PASS: {markers} {args.rule} markers, all inside the "
          f"{len(footprints)} SRAM footprints of the {args.block} instances")


if __name__ == "__main__":
    main()
