#!/usr/bin/env python3
import argparse
import bisect
import sys

EDGES = ("north", "south", "east", "west")
AXIS_ALONG = {"north": 0, "south": 0, "east": 1, "west": 1}
DIE_SIDE = {"west": 0, "south": 1, "east": 2, "north": 3}   # index into (xlo, ylo, xhi, yhi)

# Placement orientations applied to a pin shape around its location
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (-y, -x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x),
}


class Unreadable(Exception):
    pass


class Port:
    def __init__(self):
        self.shapes = []   # (layer, rectangle or None for a polygon or via)
        self.location = None
        self.orientation = None


class Pin:
    def __init__(self, name):
        self.name = name
        self.net = None
        self.direction = None
        self.use = None
        self.special = False
        self.ports = []
        self.layer = None
        self.rectangle = None
        self.edge = None

    @property
    def supply(self):
        return self.special or self.use in ("POWER", "GROUND")


# DEF READING

def tokens(text):
    return text.replace(";", " ; ").replace("(", " ( ").replace(")", " ) ").split()


def integer(text):
    try:
        return int(text)
    except ValueError:
        raise ValueError(f"'{text}' is not an integer") from None


def points(words, count):
    start = words.index("(") if "(" in words else len(words)
    found = []
    for index in range(start, start + 4 * count, 4):
        group = words[index:index + 4]
        if len(group) < 4 or group[0] != "(" or group[3] != ")":
            raise ValueError(f"expected {count} points in '{' '.join(words)}'")
        found.append((integer(group[1]), integer(group[2])))
    return found, start + 4 * count


def parse_pin(words):
    if len(words) < 2 or words[0] != "-":
        raise ValueError(f"statement '{' '.join(words[:6])}' does not start with '- name'")
    pin = Pin(words[1])
    groups = []
    for word in words[2:]:
        if word == "+":
            groups.append([])
        elif not groups:
            raise ValueError(f"pin {pin.name} has '{word}' before its first '+'")
        else:
            groups[-1].append(word)

    port = None
    for group in groups:
        if not group:
            raise ValueError(f"pin {pin.name} has an empty '+' field")
        key, *values = group
        if key in ("LAYER", "POLYGON", "VIA", "PLACED", "FIXED", "COVER") and port is None:
            port = Port()
            pin.ports.append(port)
        if key == "NET":
            pin.net = values[0]
        elif key == "DIRECTION":
            pin.direction = values[0]
        elif key == "USE":
            pin.use = values[0]
        elif key == "SPECIAL":
            pin.special = True
        elif key == "PORT":
            port = Port()
            pin.ports.append(port)
        elif key == "LAYER":
            corners, _ = points(values, 2)
            port.shapes.append((values[0], corners))
        elif key in ("POLYGON", "VIA"):
            port.shapes.append((values[0], None))
        elif key in ("PLACED", "FIXED", "COVER"):
            location, end = points(values, 1)
            if end >= len(values) or values[end] not in ORIENTATIONS:
                raise ValueError(f"pin {pin.name} has no valid orientation after {key}")
            port.location, port.orientation = location[0], values[end]
    return pin


def read_def(path):
    units = die = declared = None
    section = []
    ended = False
    try:
        with open(path) as handle:
            for line in handle:
                line = line.split("#", 1)[0]
                words = line.split()
                if declared is not None:
                    if words[:2] == ["END", "PINS"]:
                        ended = True
                        break
                    section.append(line)
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(words) > 3:
                    units = integer(words[3])
                elif words[:1] == ["DIEAREA"]:
                    words = tokens(line)
                    corners, _ = points(words, (len(words) - 2) // 4)
                    if len(corners) < 2:
                        raise ValueError("DIEAREA has fewer than two points")
                    xs, ys = [x for x, _ in corners], [y for _, y in corners]
                    die = (min(xs), min(ys), max(xs), max(ys))
                elif words[:1] == ["PINS"] and len(words) > 1:
                    declared = integer(words[1])
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"cannot read {path}: {error}") from None
    except ValueError as error:
        raise Unreadable(f"{path}: {error}") from None

    for missing, value in (("UNITS DISTANCE MICRONS", units), ("DIEAREA", die), ("PINS section", declared)):
        if value is None:
            raise Unreadable(f"{path}: no {missing}")
    if not ended:
        raise Unreadable(f"{path}: PINS section has no END PINS")

    words = tokens(" ".join(section))
    statements = [[]]
    for word in words:
        if word == ";":
            statements.append([])
        else:
            statements[-1].append(word)
    if statements[-1]:
        raise Unreadable(f"{path}: PINS section ends without ';'")
    pins = {}
    for words in statements[:-1]:
        try:
            pin = parse_pin(words)
        except (ValueError, IndexError) as error:
            raise Unreadable(f"{path}: unparsed pin: {error}") from None
        if pin.name in pins:
            raise Unreadable(f"{path}: pin {pin.name} is given twice")
        pins[pin.name] = pin
    if len(pins) != declared:
        raise Unreadable(f"{path}: PINS {declared} declared, {len(pins)} found")

    for pin in pins.values():
        if not pin.supply:
            place(path, pin, die)
    return units, die, pins


def place(path, pin, die):
    shapes = [shape for port in pin.ports for shape in port.shapes]
    if len(pin.ports) != 1 or len(shapes) != 1 or shapes[0][1] is None:
        raise Unreadable(f"{path}: pin {pin.name} is not a single rectangle in one port")
    port = pin.ports[0]
    if port.location is None:
        raise Unreadable(f"{path}: pin {pin.name} is not placed")

    turn = ORIENTATIONS[port.orientation]
    corners = [turn(x, y) for x, y in shapes[0][1]]
    xs = [port.location[0] + x for x, _ in corners]
    ys = [port.location[1] + y for _, y in corners]
    pin.layer = shapes[0][0]
    pin.rectangle = (min(xs), min(ys), max(xs), max(ys))

    distance = {
        "north": die[3] - pin.rectangle[3],
        "south": pin.rectangle[1] - die[1],
        "east": die[2] - pin.rectangle[2],
        "west": pin.rectangle[0] - die[0],
    }
    pin.edge = min(EDGES, key=distance.get)


# COMPARISON

def shifted(rectangle, axis, shift):
    moved = list(rectangle)
    moved[axis] += shift
    moved[axis + 2] += shift
    return tuple(moved)


def text_of(rectangle):
    return "({} {}) ({} {})".format(*rectangle)


def out_of_order(sequence_a, sequence_b):
    # Pins outside the longest run that keeps A's order are the ones that moved.
    rank = {name: index for index, name in enumerate(sequence_a)}
    ranks = [rank[name] for name in sequence_b]
    tails, ends, links = [], [], []
    for index, value in enumerate(ranks):
        length = bisect.bisect_left(tails, value)
        if length == len(tails):
            tails.append(value)
            ends.append(index)
        else:
            tails[length] = value
            ends[length] = index
        links.append(ends[length - 1] if length else None)
    kept = set()
    index = ends[-1] if ends else None
    while index is not None:
        kept.add(sequence_b[index])
        index = links[index]
    return [name for name in sequence_b if name not in kept]


def compare(revision_a, revision_b, moving_edge):
    units_a, die_a, pins_a = revision_a
    units_b, die_b, pins_b = revision_b
    if units_a != units_b:
        raise Unreadable(f"database units differ ({units_a} and {units_b} per micron)")
    differences = []

    # Die edges
    for edge in EDGES:
        if edge != moving_edge and die_a[DIE_SIDE[edge]] != die_b[DIE_SIDE[edge]]:
            differences.append(("die", f"{edge} edge", die_a[DIE_SIDE[edge]], die_b[DIE_SIDE[edge]]))
    shift = 0
    if moving_edge in EDGES:
        shift = die_b[DIE_SIDE[moving_edge]] - die_a[DIE_SIDE[moving_edge]]
        axis = 1 - AXIS_ALONG[moving_edge]

    # Pin set
    signals_a = {name for name, pin in pins_a.items() if not pin.supply}
    signals_b = {name for name, pin in pins_b.items() if not pin.supply}
    for name in sorted(signals_a - signals_b):
        differences.append((name, "pin", "present", "absent"))
    for name in sorted(signals_b - signals_a):
        differences.append((name, "pin", "absent", "present"))

    # Each pin
    common = sorted(signals_a & signals_b)
    for name in common:
        pin_a, pin_b = pins_a[name], pins_b[name]
        for field in ("net", "direction", "edge", "layer"):
            if getattr(pin_a, field) != getattr(pin_b, field):
                differences.append((name, field, getattr(pin_a, field), getattr(pin_b, field)))
        expected = pin_a.rectangle
        if pin_a.edge == moving_edge:
            expected = shifted(pin_a.rectangle, axis, shift)
        if expected != pin_b.rectangle:
            differences.append((name, "position", text_of(expected), text_of(pin_b.rectangle)))

    # Order along each edge
    for edge in EDGES:
        along = AXIS_ALONG[edge]
        names = [name for name in common if pins_a[name].edge == edge and pins_b[name].edge == edge]
        sequence_a = sorted(names, key=lambda name: (sum(pins_a[name].rectangle[along::2]), name))
        sequence_b = sorted(names, key=lambda name: (sum(pins_b[name].rectangle[along::2]), name))
        total = len(names)
        for name in out_of_order(sequence_a, sequence_b):
            differences.append((name, f"order on {edge}",
                                f"{sequence_a.index(name) + 1} of {total}", f"{sequence_b.index(name) + 1} of {total}"))
    return differences, shift, len(common)


def main():
    parser = argparse.ArgumentParser(
        description="Compare the pins of two floorplan revisions, one of whose die edges has moved.")
    parser.add_argument("revision_a", help="DEF of revision A")
    parser.add_argument("revision_b", help="DEF of revision B")
    parser.add_argument("--edge", choices=EDGES + ("none",), default="east",
                        help="die edge that moves (default east), or none where both share one outline")
    arguments = parser.parse_args()

    try:
        revision_a = read_def(arguments.revision_a)
        revision_b = read_def(arguments.revision_b)
        differences, shift, count = compare(revision_a, revision_b, arguments.edge)
    except Unreadable as error:
        print(f"FAIL compare_pins: {error}")
        return 2

    supplies = sum(pin.supply for pin in revision_a[2].values())
    print(f"compare_pins: A {arguments.revision_a}, B {arguments.revision_b}")
    if arguments.edge == "none":
        print(f"compare_pins: no edge moves, {supplies} supply pins not compared")
    else:
        microns = shift / revision_a[0]
        print(f"compare_pins: {arguments.edge} edge moves by {shift} units ({microns:g} um), "
              f"{supplies} supply pins not compared")
    for name, field, value_a, value_b in differences:
        print(f"DIFF {name} {field}: A {value_a}, B {value_b}")
    if differences:
        plural = "" if len(differences) == 1 else "s"
        print(f"FAIL compare_pins: {len(differences)} difference{plural}, {count} signal pins in both revisions")
        return 1
    print(f"PASS compare_pins: {count} signal pins keep edge, layer, position and order")
    return 0


if __name__ == "__main__":
    sys.exit(main())
