#!/usr/bin/env python3
# ============================================================================
# abstract_obs.py  Obstructions per layer in a hardened block's LEF
# ============================================================================
"""Trim each obstruction of a block's LEF to the ground that its own layer
uses in the block's routed DEF.

OpenROAD's write_abstract_lef -bloat_occupied_layers blocks every occupied
layer to the bounding box of all the block's shapes. The final partition
has four M2 to M4 wires west of its core, so its LEF blocked M1 to M6 from
x = 0.493 um where the core begins at 1.08 um, and the top's M6 grid at the
partitions' west edge read as 5 shorts in sign-off's routing check (run 47),
though the partition has no M5 or M6 shape there.

Each OBS rectangle becomes its intersection with the box that holds the
rows (the cells and their implant and M1 shapes) and every routed and
special wire point of that layer. Signal wire points and via points are
widened by MARGIN_UM for wire widths, end extensions and via sizes; a
special wire ends at its points. A via point counts for the metal above it
too. A layer with no wire keeps the rows' box. The LEF is rewritten in
place.

Usage: abstract_obs.py BLOCK.lef ROUTED.def
"""

import re
import sys

MARGIN_UM = 0.3


def fail(message):
    print(f"FAIL abstract_obs: {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 3:
        fail("usage: abstract_obs.py BLOCK.lef ROUTED.def")
    lef_path, def_path = sys.argv[1:]
    dbu, rows, extents, section = None, None, {}, None
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", open(def_path).read(20000))
    if not units:
        fail(f"{def_path} has no units")
    wire_margin = round(MARGIN_UM * int(units.group(1)))

    def grow(layer, x, y, margin):
        box = extents.setdefault(layer, [x - margin, y - margin, x + margin, y + margin])
        box[0], box[1] = min(box[0], x - margin), min(box[1], y - margin)
        box[2], box[3] = max(box[2], x + margin), max(box[3], y + margin)

    for line in open(def_path):
        if dbu is None:
            found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                dbu = int(found.group(1))
        found = re.match(r"ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", line)
        if found:
            x, y, count, _, step, _ = (int(value) for value in found.groups())
            box = [x, y, x + count * step, y + 270]
            rows = box if rows is None else [min(rows[0], box[0]), min(rows[1], box[1]),
                                              max(rows[2], box[2]), max(rows[3], box[3])]
        if line.startswith("NETS"):
            section = "nets"
        elif line.startswith("SPECIALNETS"):
            section = "special"
        elif line.startswith("END "):
            section = None
        if section is None:
            continue
        line = re.sub(r"RECT\s*\([^)]*\)", "", line)
        for found in re.finditer(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD)\s+(M(\d+))\s([^\n]*)", line):
            layer, level, rest = found.group(1), int(found.group(2)), found.group(3)
            x = y = None
            for a, b, tail in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)[^)]*\)\s*(\S*)", rest):
                x = x if a == "*" else int(a)
                y = y if b == "*" else int(b)
                via = bool(tail) and not tail.startswith("(")
                # A special wire ends at its points; a signal wire and any
                # via reach beyond them.
                margin = wire_margin if section == "nets" or via else 0
                grow(layer, x, y, margin)
                if via:
                    grow(f"M{level + 1}", x, y, margin)
    if dbu is None or rows is None:
        fail(f"{def_path} has no units or no rows")
    text = open(lef_path).read()
    match = re.search(r"(\n\s*OBS\s*\n)(.*?)(\n\s*END\s*\n)", text, re.S)
    if not match:
        fail(f"no OBS section in {lef_path}")
    layer, lines, trimmed = None, [], 0
    for line in match.group(2).split("\n"):
        found = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
        if found:
            layer = found.group(1)
        found = re.match(r"(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s*;.*)", line)
        if found and layer is not None:
            rect = [round(float(value) * dbu) for value in found.groups()[1:5]]
            box = list(rows)
            if layer in extents:
                wires = extents[layer]
                box = [min(box[0], wires[0]), min(box[1], wires[1]),
                       max(box[2], wires[2]), max(box[3], wires[3])]
            new = [max(rect[0], box[0]), max(rect[1], box[1]), min(rect[2], box[2]), min(rect[3], box[3])]
            if new[2] <= new[0] or new[3] <= new[1]:
                fail(f"the obstruction on {layer} vanishes")
            if new != rect:
                trimmed += 1
            line = found.group(1) + " ".join(f"{value / dbu:g}" for value in new) + found.group(6)
        lines.append(line)
    text = text[:match.start(2)] + "\n".join(lines) + text[match.end(2):]
    open(lef_path, "w").write(text)
    print(f"abstract_obs: {trimmed} obstructions of {lef_path} trimmed to their layers' ground")


if __name__ == "__main__":
    main()
