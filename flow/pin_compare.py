#!/usr/bin/env python3
# Revision B's hand-off pins against the base's

import argparse
import csv
import re
import sys

# Pin lists are written to 1 nm, and a pin counts as on an edge when its centre is within a micron of it
SAME = 0.0005
EDGE_REACH = 1.0
EDGE_NAMES = {"N": "north", "S": "south", "W": "west", "E": "east"}


class ViewError(Exception):
    pass


def read_size(lef_path):
    try:
        text = open(lef_path).read()
    except OSError as error:
        raise ViewError(f"{lef_path}: {error.strerror}")
    match = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not match:
        raise ViewError(f"{lef_path}: no SIZE line")
    return float(match.group(1)), float(match.group(2))


def read_pins(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ViewError(f"{path}: {error.strerror}")
    if not lines or lines[0] != "name,direction,layer,x,y":
        raise ViewError(f"{path}: header is not name,direction,layer,x,y")
    pins = {}
    for number, row in enumerate(csv.reader(lines[1:]), start=2):
        try:
            name, direction, layer, x, y = row
            shape = (direction, layer, float(x), float(y))
        except ValueError:
            raise ViewError(f"{path} line {number}: cannot read {','.join(row)!r}")
        pins.setdefault(name, []).append(shape)
    if not pins:
        raise ViewError(f"{path}: no pins")
    return pins


def edge_of(x, y, width, height):
    distances = {"W": x, "E": width - x, "S": y, "N": height - y}
    edge = min(distances, key=distances.get)
    return edge if distances[edge] <= EDGE_REACH else None


def compare(base_pins, base_size, revb_pins, revb_size):
    failures = []
    counts = {edge: 0 for edge in EDGE_NAMES}
    largest = {edge: 0.0 for edge in EDGE_NAMES}
    east_shift = base_size[0] - revb_size[0]
    east_base = []
    east_revb = []

    # Pins present in one list only
    for name in sorted(set(base_pins) - set(revb_pins)):
        failures.append(f"{name} is missing from revision B")
    for name in sorted(set(revb_pins) - set(base_pins)):
        failures.append(f"{name} is in revision B only")

    for name in sorted(set(base_pins) & set(revb_pins)):
        base_shapes = sorted(base_pins[name])
        revb_shapes = sorted(revb_pins[name])
        if len(base_shapes) != len(revb_shapes):
            failures.append(f"{name} has {len(base_shapes)} shapes in the base, {len(revb_shapes)} in revision B")
            continue
        for (direction, layer, x, y), (revb_direction, revb_layer, revb_x, revb_y) in zip(base_shapes, revb_shapes):
            edge = edge_of(x, y, *base_size)
            revb_edge = edge_of(revb_x, revb_y, *revb_size)
            if edge is None:
                failures.append(f"{name} at ({x:.3f}, {y:.3f}) is on no edge of the base")
                continue
            counts[edge] += 1
            if direction != revb_direction or layer != revb_layer:
                failures.append(f"{name} is {direction} on {layer} in the base, {revb_direction} on {revb_layer} in revision B")
            if revb_edge != edge:
                failures.append(f"{name} is on the {EDGE_NAMES[edge]} edge of the base and "
                                f"{EDGE_NAMES.get(revb_edge, 'no')} edge of revision B")
                continue

            # North, south and west pins keep their coordinates; east pins keep their height and
            # their distance from the edge
            if edge == "E":
                move = max(abs(revb_y - y), abs((x - east_shift) - revb_x))
                east_base.append((y, name))
                east_revb.append((revb_y, name))
            else:
                move = max(abs(revb_x - x), abs(revb_y - y))
            largest[edge] = max(largest[edge], move)
            if move > SAME:
                failures.append(f"{name} ({EDGE_NAMES[edge]}) moved from ({x:.3f}, {y:.3f}) to "
                                f"({revb_x:.3f}, {revb_y:.3f}), {move:.3f} um off its place")

    # Order of the east pins from south to north
    base_order = [name for y, name in sorted(east_base)]
    revb_order = [name for y, name in sorted(east_revb)]
    for position, (base_name, revb_name) in enumerate(zip(base_order, revb_order)):
        if base_name != revb_name:
            failures.append(f"east pin {position} from the south is {base_name} in the base, {revb_name} in revision B")

    return counts, largest, east_shift, failures


def main():
    parser = argparse.ArgumentParser(description="Compare revision B's pin list with the base's.")
    parser.add_argument("base_pins")
    parser.add_argument("base_lef")
    parser.add_argument("revb_pins")
    parser.add_argument("revb_lef")
    arguments = parser.parse_args()

    try:
        base_size = read_size(arguments.base_lef)
        revb_size = read_size(arguments.revb_lef)
        base_pins = read_pins(arguments.base_pins)
        revb_pins = read_pins(arguments.revb_pins)
    except ViewError as error:
        print(f"FAIL pin comparison: {error}")
        return 1

    if abs(base_size[1] - revb_size[1]) > SAME:
        print(f"FAIL pin comparison: die height {base_size[1]:.3f} um in the base, {revb_size[1]:.3f} um in revision B")
        return 1
    counts, largest, east_shift, failures = compare(base_pins, base_size, revb_pins, revb_size)

    print(f"base {arguments.base_pins} ({base_size[0]:.2f} x {base_size[1]:.2f} um)")
    print(f"revision B {arguments.revb_pins} ({revb_size[0]:.2f} x {revb_size[1]:.2f} um), "
          f"east edge {east_shift:.2f} um in")
    for edge, label in EDGE_NAMES.items():
        rule = "height and order on the new edge" if edge == "E" else "same coordinates and layer"
        print(f"{label:5} {counts[edge]:4d} pins compared, largest move {largest[edge]:.3f} um ({rule})")
    for failure in failures[:40]:
        print(f"  {failure}")
    if len(failures) > 40:
        print(f"  and {len(failures) - 40} more")

    compared = sum(counts.values())
    if failures:
        print(f"FAIL pin comparison: {len(failures)} differences in {compared} pins")
        return 1
    print(f"PASS pin comparison: {compared} pins, none moved")
    return 0


if __name__ == "__main__":
    sys.exit(main())
