#!/usr/bin/env python3
# ===========================================================================
# abstract_access.py
# Pad and pin access in an abstract LEF's obstructions
# ===========================================================================

import argparse
import re
import sys

UNITS = 1000


def to_units(text):
    return int(round(float(text) * UNITS))


def to_text(value):
    return ("%.3f" % (value / UNITS)).rstrip("0").rstrip(".")


def read_macro(lines):
    """Signal pin shapes by layer, the OBS section's span and its rectangles by layer."""
    pins = {}
    obs_start = obs_end = None
    obstructions = {}
    layer = None
    use = None
    section = None
    for number, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            section, use = "pin", None
        elif words[0] == "USE" and section == "pin":
            use = words[1]
        elif words[0] == "OBS":
            section, obs_start, layer = "obs", number, None
        elif words[0] == "END" and section == "obs" and len(words) == 1:
            obs_end = number
            section = None
        elif words[0] == "END" and section == "pin" and len(words) == 2:
            section = None
        elif words[0] == "LAYER":
            layer = words[1]
            if section == "obs":
                obstructions.setdefault(layer, [])
        elif words[0] == "RECT":
            box = tuple(to_units(value) for value in words[1:5])
            if section == "obs":
                obstructions[layer].append(box)
            elif section == "pin" and use in (None, "SIGNAL", "CLOCK"):
                pins.setdefault(layer, []).append(box)
        elif words[0] in ("POLYGON", "VIA") and section == "obs":
            raise ValueError("line %d: %s in OBS is not handled" % (number + 1, words[0]))
    if obs_start is None or obs_end is None:
        raise ValueError("no OBS section")
    return pins, obs_start, obs_end, obstructions


def subtract(box, holes):
    """A rectangle less a set of rectangles, as rectangles in vertical slabs."""
    x1, y1, x2, y2 = box
    inside = [(max(x1, a), max(y1, b), min(x2, c), min(y2, d)) for a, b, c, d in holes
              if a < x2 and c > x1 and b < y2 and d > y1]
    if not inside:
        return [box]
    edges = sorted({x1, x2} | {a for a, _, _, _ in inside} | {c for _, _, c, _ in inside})
    slabs = []
    for left, right in zip(edges, edges[1:]):
        covered = sorted((b, d) for a, b, c, d in inside if a <= left and c >= right)
        spans, low = [], y1
        for bottom, top in covered:
            if bottom > low:
                spans.append((low, bottom))
            low = max(low, top)
        if low < y2:
            spans.append((low, y2))
        if slabs and slabs[-1][2] == spans and slabs[-1][1] == left:
            slabs[-1][1] = right
        else:
            slabs.append([left, right, spans])
    return [(left, bottom, right, top) for left, right, spans in slabs for bottom, top in spans]


def access_holes(pins, outline, margin):
    """Each pin grown by the margin along its edge, and drawn out to that edge.

    The obstruction stays in place behind the pin, over the block's own wire.
    """
    holes = []
    for x1, y1, x2, y2 in pins:
        distances = []
        for left, bottom, right, top in outline:
            if left <= x1 and x2 <= right and bottom <= y1 and y2 <= top:
                distances = [(x1 - left, "west", left), (right - x2, "east", right),
                             (y1 - bottom, "south", bottom), (top - y2, "north", top)]
        if not distances:
            raise ValueError("pin at %s lies outside the outline" % to_text(x1))
        _, side, edge = min(distances)
        if side == "west":
            holes.append((edge, y1 - margin, x2, y2 + margin))
        elif side == "east":
            holes.append((x1, y1 - margin, edge, y2 + margin))
        elif side == "south":
            holes.append((x1 - margin, edge, x2 + margin, y2))
        else:
            holes.append((x1 - margin, y1, x2 + margin, edge))
    return holes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--free", default="Pad", help="layers left out of the obstructions")
    parser.add_argument("--pin-margin", type=float, default=0.0,
                        help="obstruction opened this far round each signal pin, in microns")
    args = parser.parse_args()

    lines = open(args.lef).read().splitlines()
    pins, start, end, obstructions = read_macro(lines)
    free = set(args.free.split(","))
    margin = to_units(args.pin_margin)
    outline = obstructions.get("M1", [])
    if margin and not outline:
        raise ValueError("no M1 obstruction to take the outline from")

    body = [lines[start]]
    counts = {}
    for layer, boxes in obstructions.items():
        if layer in free:
            continue
        if margin and layer in pins:
            holes = access_holes(pins[layer], outline, margin)
            boxes = [piece for box in boxes for piece in subtract(box, holes)]
        counts[layer] = len(boxes)
        body.append("    LAYER %s ;" % layer)
        body += ["     RECT  %s ;" % " ".join(to_text(value) for value in box) for box in boxes]
    body.append(lines[end])
    with open(args.lef, "w") as handle:
        handle.write("\n".join(lines[:start] + body + lines[end + 1:]) + "\n")
    opened = ", ".join("%s %d" % (layer, counts[layer]) for layer in sorted(pins) if layer in counts)
    print("abstract access: %s left free; obstruction rectangles on pin layers: %s" % (
        ",".join(sorted(free & set(obstructions))) or "no layer", opened or "none"))


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError) as error:
        print("abstract access: %s" % error, file=sys.stderr)
        sys.exit(1)
