#!/usr/bin/env python3
# ============================================================================
# final_strips.py  Top nets routed where the final partition obstructs
# ============================================================================
"""List the base top's nets whose routed wires on M1 to M6 enter ground that
the final partition's LEF obstructs and the base partition's did not.

The two LEFs' OBS sections are compared layer by layer (one rectangle a
layer in each, as the abstract writes them); the ground that the final adds
is taken at every l1i_partition instance of the routed DEF (unrotated
placements only) and widened by 0.1 um for wire widths and via
enclosures. Each net with a segment or via there gets a line 'reroute NET'
for the apply session of hold_eco.tcl, which routes it again with the
final obstructions (final_eco.tcl). The names keep the DEF's escapes, which
are the database's.

Usage: final_strips.py BASE.lef FINAL.lef ROUTED.def > LIST
"""

import re
import sys

LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6")
MARGIN_UM = 0.1


def fail(message):
    print(f"FAIL final_strips: {message}", file=sys.stderr)
    sys.exit(1)


def obstructions(path):
    text = open(path).read()
    match = re.search(r"\n\s*OBS\s*\n(.*?)\n\s*END\s*\n", text, re.S)
    if not match:
        fail(f"no OBS section in {path}")
    rects, layer = {}, None
    for line in match.group(1).splitlines():
        found = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
        if found:
            layer = found.group(1)
            continue
        found = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
        if found:
            if layer in rects:
                fail(f"{path} has more than one OBS rectangle on {layer}")
            rects[layer] = tuple(float(value) for value in found.groups())
    return rects


def added_ground(base, final):
    """Parts of each final rectangle outside the base's, as up to 4 boxes"""
    boxes = []
    for layer in LAYERS:
        if layer not in final:
            continue
        fx0, fy0, fx1, fy1 = final[layer]
        if layer not in base:
            boxes.append((layer, fx0, fy0, fx1, fy1))
            continue
        bx0, by0, bx1, by1 = base[layer]
        for box in ((fx0, fy0, min(fx1, bx0), fy1), (max(fx0, bx1), fy0, fx1, fy1),
                    (max(fx0, bx0), fy0, min(fx1, bx1), min(fy1, by0)),
                    (max(fx0, bx0), max(fy0, by1), min(fx1, bx1), fy1)):
            if box[2] > box[0] and box[3] > box[1]:
                boxes.append((layer, *box))
    return boxes


def main():
    if len(sys.argv) != 4:
        fail("usage: final_strips.py BASE.lef FINAL.lef ROUTED.def")
    boxes = added_ground(obstructions(sys.argv[1]), obstructions(sys.argv[2]))
    dbu, places, strips, hits = None, [], [], set()
    section, net, nets_seen = None, None, 0
    for line in open(sys.argv[3]):
        if dbu is None:
            found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                dbu = int(found.group(1))
        if line.startswith("COMPONENTS"):
            section = "components"
        elif line.startswith("NETS"):
            section = "nets"
            if not places:
                fail("no l1i_partition instance in the DEF")
            for x, y in places:
                for layer, x0, y0, x1, y1 in boxes:
                    strips.append((layer, x + round((x0 - MARGIN_UM) * dbu), y + round((y0 - MARGIN_UM) * dbu),
                                   x + round((x1 + MARGIN_UM) * dbu), y + round((y1 + MARGIN_UM) * dbu)))
        elif line.startswith("END "):
            section = None
        if section == "components":
            found = re.search(r"l1i_partition\s.*\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", line)
            if found:
                if found.group(3) != "N":
                    fail(f"a partition placed in orientation {found.group(3)}, which this script does not turn")
                places.append((int(found.group(1)), int(found.group(2))))
        elif section == "nets":
            stripped = line.lstrip()
            if stripped.startswith("- "):
                net = stripped.split()[1]
                nets_seen += 1
            line = re.sub(r"RECT\s*\([^)]*\)", "", line)
            for found in re.finditer(r"(?:ROUTED|NEW)\s+(\S+)([^\n]*)", line):
                layer = found.group(1)
                if layer not in LAYERS:
                    continue
                xs, ys, x, y = [], [], None, None
                for a, b in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)", found.group(2)):
                    x = x if a == "*" else int(a)
                    y = y if b == "*" else int(b)
                    xs.append(x)
                    ys.append(y)
                if not xs:
                    continue
                for strip in strips:
                    if strip[0] == layer and max(xs) >= strip[1] and min(xs) <= strip[3] \
                            and max(ys) >= strip[2] and min(ys) <= strip[4]:
                        hits.add(net)
    if dbu is None or nets_seen == 0:
        fail(f"{sys.argv[3]} has no units or no nets")
    for net in sorted(hits):
        print(f"reroute {{{net}}}")
    print(f"final_strips: {len(boxes)} boxes a partition, {len(places)} partitions, "
          f"{nets_seen} nets read, {len(hits)} to route again", file=sys.stderr)


if __name__ == "__main__":
    main()
