import argparse
import re
import sys

SIDES = ("west", "north", "east", "south")
COLUMNS = ["pin", "direction", "side", "layer", "position_um", "order"]
ROW_FORMAT = "{:<16} {:<9} {:<6} {:<10} {:>12.3f} {:>6d}"

# orientation of a placed pin, applied to its shape offsets
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (-y, -x),
    "FE": lambda x, y: (y, x),
}


class Unreadable(Exception):
    pass


class Pin:
    def __init__(self, name, direction, side, layer, position, order=None):
        self.name = name
        self.direction = direction
        self.side = side
        self.layer = layer
        self.position = position
        self.order = order


# pin order table
def read_pin_table(path):
    with open(path) as table:
        lines = table.read().splitlines()
    if not lines or lines[0].split() != COLUMNS:
        raise Unreadable(f"{path}: first line is not the column names {' '.join(COLUMNS)}")

    pins = []
    for number, line in enumerate(lines[1:], 2):
        words = line.split()
        if not words:
            continue
        if len(words) != len(COLUMNS):
            raise Unreadable(f"{path}, line {number}: {len(words)} columns, not {len(COLUMNS)}")
        name, direction, side, layer, position, order = words
        if side not in SIDES + ("top",):
            raise Unreadable(f"{path}, line {number}: side {side}")
        try:
            pins.append(Pin(name, direction, side, layer, float(position), int(order)))
        except ValueError:
            raise Unreadable(f"{path}, line {number}: position {position} or order {order} is no number")
    if not pins:
        raise Unreadable(f"{path}: no pins")

    # The order column must follow the positions, otherwise the file was not written by the views.
    for side in SIDES + ("top",):
        listed = sorted((pin for pin in pins if pin.side == side), key=lambda pin: pin.order)
        for before, after in zip(listed, listed[1:]):
            if before.order == after.order:
                raise Unreadable(f"{path}: {before.name} and {after.name} share place {after.order} "
                                 f"on the {side} side")
            if before.position > after.position:
                raise Unreadable(f"{path}: order column puts {before.name} before {after.name}, "
                                 f"against their positions")
    return pins


# DEF, pins section
def def_statements(path):
    units = None
    die = None
    statements = []
    words = []
    in_pins = False
    with open(path) as layout:
        for line in layout:
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            if not in_pins:
                fields = line.rstrip(";").split() or [""]
                if fields[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(fields[3])
                elif fields[0] == "DIEAREA":
                    die = die_rectangle(path, fields[1:])
                elif fields[0] == "PINS":
                    in_pins = True
                continue
            if line.startswith("END PINS"):
                return units, die, statements
            words.extend(line.split())
            while ";" in words:
                end = words.index(";")
                statements.append(words[:end])
                words = words[end + 1:]
            if words and words[-1].endswith(";"):
                words[-1] = words[-1][:-1]
                statements.append(words)
                words = []
    raise Unreadable(f"{path}: no complete PINS section")


def die_rectangle(path, fields):
    numbers = [int(field) for field in fields if field not in ("(", ")")]
    xs, ys = numbers[0::2], numbers[1::2]
    if len(numbers) % 2 or len(xs) not in (2, 4):
        raise Unreadable(f"{path}: DIEAREA is not a rectangle")
    corners = {(x, y) for x in (min(xs), max(xs)) for y in (min(ys), max(ys))}
    if len(xs) == 4 and set(zip(xs, ys)) != corners:
        raise Unreadable(f"{path}: DIEAREA is not a rectangle")
    return min(xs), min(ys), max(xs), max(ys)


def read_def(path):
    units, die, statements = def_statements(path)
    if units is None or die is None:
        raise Unreadable(f"{path}: no UNITS DISTANCE MICRONS or no DIEAREA ahead of PINS")

    pins = []
    for words in statements:
        if len(words) < 2 or words[0] != "-":
            raise Unreadable(f"{path}: pin statement '{' '.join(words[:6])}'")
        name = re.sub(r"\\(.)", r"\1", words[1])
        direction = "input"
        use = "SIGNAL"
        ports = [{"boxes": [], "place": None}]
        index = 2
        while index < len(words):
            keyword = words[index + 1] if words[index] == "+" and index + 1 < len(words) else None
            if keyword == "PORT":
                if ports[-1]["boxes"] or ports[-1]["place"]:
                    ports.append({"boxes": [], "place": None})
                index += 2
            elif keyword == "DIRECTION":
                direction = words[index + 2].lower()
                index += 3
            elif keyword == "USE":
                use = words[index + 2]
                index += 3
            elif keyword in ("LAYER", "POLYGON"):
                layer = words[index + 2]
                index += 3
                numbers = []
                while index < len(words) and words[index] != "+":
                    if words[index] == "(":
                        numbers.extend(int(value) for value in words[index + 1:index + 3])
                        index += 4
                    else:
                        index += 1
                if len(numbers) < 4:
                    raise Unreadable(f"{path}: pin {name} has a {keyword} without points")
                xs, ys = numbers[0::2], numbers[1::2]
                ports[-1]["boxes"].append((layer, min(xs), min(ys), max(xs), max(ys)))
            elif keyword in ("FIXED", "PLACED", "COVER"):
                if words[index + 2] != "(" or words[index + 5] != ")":
                    raise Unreadable(f"{path}: pin {name} has no point after {keyword}")
                point = int(words[index + 3]), int(words[index + 4])
                ports[-1]["place"] = point, words[index + 6]
                index += 7
            elif keyword == "VIA":
                raise Unreadable(f"{path}: pin {name} has a VIA shape, which is not read")
            else:
                index += 1

        shapes = 0
        for port in ports:
            if not port["boxes"]:
                continue
            if port["place"] is None:
                raise Unreadable(f"{path}: pin {name} is not placed")
            (origin_x, origin_y), orientation = port["place"]
            if orientation not in ORIENTATIONS:
                raise Unreadable(f"{path}: pin {name} has orientation {orientation}")
            turn = ORIENTATIONS[orientation]
            for layer, *box in port["boxes"]:
                corners = [turn(x, y) for x in (box[0], box[2]) for y in (box[1], box[3])]
                x_min = origin_x + min(x for x, _ in corners)
                x_max = origin_x + max(x for x, _ in corners)
                y_min = origin_y + min(y for _, y in corners)
                y_max = origin_y + max(y for _, y in corners)
                x = (x_min + x_max) / 2 / units
                y = (y_min + y_max) / 2 / units
                if use in ("POWER", "GROUND"):
                    pins.append(Pin(name, direction, "top", layer, x))
                elif x_min == die[0]:
                    pins.append(Pin(name, direction, "west", layer, y))
                elif x_max == die[2]:
                    pins.append(Pin(name, direction, "east", layer, y))
                elif y_max == die[3]:
                    pins.append(Pin(name, direction, "north", layer, x))
                elif y_min == die[1]:
                    pins.append(Pin(name, direction, "south", layer, x))
                else:
                    raise Unreadable(f"{path}: pin {name} does not touch the die edge")
                shapes += 1
        if shapes == 0:
            raise Unreadable(f"{path}: pin {name} has no shape")
    if not pins:
        raise Unreadable(f"{path}: no pins")

    for side in SIDES + ("top",):
        listed = sorted((pin for pin in pins if pin.side == side), key=lambda pin: pin.position)
        for place, pin in enumerate(listed, 1):
            pin.order = place
    return pins


def read_pins(path):
    try:
        with open(path) as probe:
            head = probe.read(4096)
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    if head.split()[:1] == ["pin"]:
        return "pins", read_pin_table(path)
    if re.search(r"^\s*(VERSION|DESIGN|UNITS|DIEAREA)\b", head, re.MULTILINE):
        return "def", read_def(path)
    raise Unreadable(f"{path}: neither a pin order table nor a DEF")


# comparison
def compare(reference, new):
    problems = []
    sides = {}
    repeated = set()
    for label, pins in (("reference", reference), ("new", new)):
        sides[label] = {}
        shapes = {}
        for pin in pins:
            if pin.side == "top":
                sides[label][pin.name] = "top"
            else:
                shapes[pin.name] = shapes.get(pin.name, 0) + 1
                sides[label].setdefault(pin.name, pin.side)
        for name, count in sorted(shapes.items()):
            if count > 1:
                repeated.add(name)
                problems.append(f"shapes {name}: {count} shapes in {label}, so its place is not defined")

        # Pins at one position on one side have no defined order.
        for side in SIDES:
            places = {}
            for pin in pins:
                if pin.side == side:
                    places.setdefault(round(pin.position, 3), []).append(pin.name)
            for position, names in sorted(places.items()):
                if len(names) > 1:
                    problems.append(f"tie {' '.join(names)}: all at {position:.3f} um on the {side} side in {label}")

    for name in sorted(sides["reference"]):
        if name not in sides["new"]:
            problems.append(f"missing {name}: {sides['reference'][name]} in reference, not in new")
        elif sides["new"][name] != sides["reference"][name]:
            problems.append(f"side {name}: {sides['reference'][name]} in reference, {sides['new'][name]} in new")
    for name in sorted(sides["new"]):
        if name not in sides["reference"]:
            problems.append(f"extra {name}: {sides['new'][name]} in new, not in reference")

    # Each side's pins that both hold there are ranked among themselves, so that a missing or
    # extra pin is reported once and does not move every pin after it.
    for side in SIDES:
        common = {name for name in sides["reference"] if name not in repeated
                  and sides["reference"][name] == side and sides["new"].get(name) == side}
        ranked = {}
        for label, pins in (("reference", reference), ("new", new)):
            listed = sorted((pin for pin in pins if pin.side == side and pin.name in common),
                            key=lambda pin: pin.position)
            ranked[label] = {pin.name: (rank, pin.order) for rank, pin in enumerate(listed)}
        for name in sorted(common, key=lambda name: ranked["reference"][name]):
            (reference_rank, reference_place), (new_rank, new_place) = ranked["reference"][name], ranked["new"][name]
            if reference_rank != new_rank:
                problems.append(f"order {name}: place {reference_place} on the {side} side in reference, "
                                f"{new_place} in new")
    return problems


def summary(pins):
    signal = {pin.name for pin in pins if pin.side != "top"}
    straps = sum(1 for pin in pins if pin.side == "top")
    counts = ", ".join(f"{side} {sum(1 for pin in pins if pin.side == side)}" for side in SIDES)
    return f"{len(signal)} pins ({counts}) and {straps} supply straps"


# faulty copy with two pins swapped
def write_swapped(path, first, second, faulty):
    kind, pins = read_pins(path)
    chosen = []
    for name in (first, second):
        found = [pin for pin in pins if pin.name == name]
        if len(found) != 1 or found[0].side == "top":
            raise Unreadable(f"{path}: {name} is not a signal pin with one shape")
        chosen.append(found[0])
    if chosen[0].side != chosen[1].side:
        raise Unreadable(f"{first} and {second} are not on one side ({chosen[0].side}, {chosen[1].side})")
    described = f"{first} (place {chosen[0].order}) and {second} (place {chosen[1].order}) on the {chosen[0].side} side"

    if kind == "pins":
        chosen[0].position, chosen[1].position = chosen[1].position, chosen[0].position
        chosen[0].order, chosen[1].order = chosen[1].order, chosen[0].order
        rows = sorted(pins, key=lambda pin: ((SIDES + ("top",)).index(pin.side), pin.order))
        with open(faulty, "w") as table:
            table.write(f"{'pin':<16} {'direction':<9} {'side':<6} {'layer':<10} {'position_um':>12} {'order':>6}\n")
            for pin in rows:
                table.write(ROW_FORMAT.format(pin.name, pin.direction, pin.side, pin.layer, pin.position, pin.order)
                            + "\n")
    else:
        swap_def_points(path, first, second, faulty)
        _, copied = read_pins(faulty)
        for pin in chosen:
            if [other.side for other in copied if other.name == pin.name] != [pin.side]:
                raise Unreadable(f"{faulty}: {pin.name} left the {pin.side} side when swapped")

    return described


def swap_def_points(path, first, second, faulty):
    with open(path) as layout:
        lines = layout.readlines()
    placement = re.compile(r"(\+\s*(?:FIXED|PLACED|COVER)\s*\(\s*)(-?\d+\s+-?\d+)(\s*\))")
    found = {}
    name = None
    in_pins = False
    for number, line in enumerate(lines):
        if re.match(r"\s*PINS\b", line):
            in_pins = True
        elif re.match(r"\s*END\s+PINS\b", line):
            break
        elif in_pins:
            start = re.match(r"\s*-\s+(\S+)", line)
            if start:
                name = re.sub(r"\\(.)", r"\1", start.group(1))
            if name in (first, second) and placement.search(line):
                found.setdefault(name, []).append(number)
    if any(len(found.get(pin, [])) != 1 for pin in (first, second)):
        raise Unreadable(f"{path}: {first} or {second} has no single placement line")

    line_first, line_second = found[first][0], found[second][0]
    point_first = placement.search(lines[line_first]).group(2)
    point_second = placement.search(lines[line_second]).group(2)
    lines[line_first] = placement.sub(lambda match: match.group(1) + point_second + match.group(3), lines[line_first])
    lines[line_second] = placement.sub(lambda match: match.group(1) + point_first + match.group(3), lines[line_second])
    with open(faulty, "w") as copy:
        copy.writelines(lines)


def main():
    parser = argparse.ArgumentParser(
        description="Compares the pins, their sides and their order along each side with a reference. "
                    "NEW is a pin order table of the views or a placed DEF.")
    parser.add_argument("reference")
    parser.add_argument("new")
    parser.add_argument("--swap", nargs=3, metavar=("PIN", "PIN", "FAULTY"),
                        help="write a copy of NEW with the two pins of one side swapped in position to FAULTY, "
                             "and check nothing")
    args = parser.parse_args()

    if args.swap:
        first, second, faulty = args.swap
        try:
            swapped = write_swapped(args.new, first, second, faulty)
        except (Unreadable, OSError, ValueError, IndexError) as error:
            print(f"fault: no copy written, {error}")
            return 1
        print(f"fault: {swapped} swapped in position, copy in {faulty}")
        return 0

    # Any file that cannot be read fails the check.
    pins = {}
    for label, path in (("reference", args.reference), ("new", args.new)):
        try:
            kind, pins[label] = read_pins(path)
        except (Unreadable, OSError, ValueError, IndexError) as error:
            print(f"PIN ORDER FAIL: {label} not read, {error}")
            return 1
        print(f"{label}: {path}, {'DEF' if kind == 'def' else 'pin order table'}, {summary(pins[label])}")

    problems = compare(pins["reference"], pins["new"])
    for problem in problems:
        print(problem)
    if problems:
        kinds = {}
        for problem in problems:
            kinds[problem.split()[0]] = kinds.get(problem.split()[0], 0) + 1
        counted = ", ".join(f"{count} {kind}" for kind, count in kinds.items())
        print(f"PIN ORDER FAIL: {len(problems)} difference{'s' if len(problems) > 1 else ''} ({counted})")
        return 1
    signal = len({pin.name for pin in pins["new"] if pin.side != "top"})
    print(f"PIN ORDER PASS: {signal} pins on the same sides in the same order, supply straps not compared by place")
    return 0


if __name__ == "__main__":
    sys.exit(main())
