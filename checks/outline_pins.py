#!/usr/bin/env python3
"""Outline and pin edges of the tall derivative, against the base's abstract or DEF."""

import argparse
import re
import sys
from collections import Counter
from fractions import Fraction
from pathlib import Path

# core height over width
RATIO = Fraction("1.6")
DIE_AREA_LIMIT = 31200.0
CLOCK_PIN = "core_clk"
CLOCK_REACH_UM = 5.0

WEST_PREFIXES = ("hdr_", "probe_")
EAST_PREFIXES = ("result_",)
EDGES = ("west", "south", "east", "north")

# DEF orientations as maps of a point relative to the pin's origin
ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}

TOKEN = re.compile(r"\(|\)|[^\s()]+")
UNITS = re.compile(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", re.M)
DIEAREA = re.compile(r"^\s*DIEAREA\b([^;]*);", re.M)
ROW = re.compile(r"^\s*ROW\b[^;]*;", re.M)
ROW_FIELDS = re.compile(r"ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(F?[NSEW])"
                        r"(?:\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(-?\d+)\s+(-?\d+))?)?"
                        r"(?:\s+\+\s+PROPERTY\b.*)?\s*;", re.S)
PINS_START = re.compile(r"^\s*PINS\s+(\d+)\s*;", re.M)
PINS_END = re.compile(r"^\s*END\s+PINS\b", re.M)
LEF_MACRO = re.compile(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", re.M | re.S)
LEF_PIN = re.compile(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", re.M | re.S)


class InputError(Exception):
    pass


class Layout:
    """Die box and signal pin shapes in database units."""

    def __init__(self, path, units, die, pins):
        self.path = path
        self.units = units
        self.die = die
        self.pins = pins
        self.rows = None

    def um(self, value):
        return value / self.units


def read_text(path):
    try:
        return Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        reason = getattr(error, "strerror", None) or str(error)
        raise InputError(f"cannot read {path}: {reason}")


def line_of(text, position):
    return text.count("\n", 0, position) + 1


def box_of(points):
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return min(xs), min(ys), max(xs), max(ys)


def take_points(tokens, where):
    """Points of a token list such as ( 1 2 ) ( * 5 ), where * repeats the last value."""
    points = []
    index = 0
    while index < len(tokens):
        if tokens[index] != "(":
            raise InputError(f"{where}: '{tokens[index]}' where a point was expected")
        if index + 3 >= len(tokens) or tokens[index + 3] != ")":
            raise InputError(f"{where}: unclosed point")
        values = []
        for axis, word in enumerate(tokens[index + 1:index + 3]):
            if word == "*" and points:
                values.append(points[-1][axis])
            elif re.fullmatch(r"-?\d+", word):
                values.append(int(word))
            else:
                raise InputError(f"{where}: '{word}' is not a coordinate")
        points.append(tuple(values))
        index += 4
    return points


# DEF

def read_def(path, need_rows):
    text = read_text(path)
    if not re.search(r"^\s*END\s+DESIGN\b", text, re.M):
        raise InputError(f"no END DESIGN in {path}, the file is cut short")
    pins_start = PINS_START.search(text)
    header = text[:pins_start.start()] if pins_start else text

    units = UNITS.search(header)
    if not units:
        raise InputError(f"no UNITS DISTANCE MICRONS in {path}")
    die_match = DIEAREA.search(header)
    if not die_match:
        raise InputError(f"no DIEAREA in {path}")
    die_tokens = TOKEN.findall(die_match.group(1))
    die_points = take_points(die_tokens, f"{path} line {line_of(text, die_match.start())}")
    if len(die_points) < 2:
        raise InputError(f"DIEAREA of {path} has {len(die_points)} points")
    die = box_of(die_points)
    if len(die_points) > 2 and polygon_area(die_points) != box_area(die):
        raise InputError(f"DIEAREA of {path} is not a rectangle")

    if not pins_start:
        raise InputError(f"no PINS section in {path}")
    pins_end = PINS_END.search(text, pins_start.end())
    if not pins_end:
        raise InputError(f"PINS section of {path} has no END PINS")
    pins = read_def_pins(text, pins_start, pins_end.start(), path)
    layout = Layout(path, int(units.group(1)), die, pins)

    if need_rows:
        layout.rows = read_rows(text, header, path)
    return layout


def polygon_area(points):
    total = 0
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        total += x0 * y1 - x1 * y0
    return abs(total) // 2


def box_area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def read_rows(text, header, path):
    """Core box, row height and site width from the ROW statements."""
    rows = []
    for match in ROW.finditer(header):
        fields = ROW_FIELDS.fullmatch(match.group(0).strip())
        if not fields:
            raise InputError(f"{path} line {line_of(text, match.start())}: cannot read the ROW statement")
        site, x, y = fields.group(2), int(fields.group(3)), int(fields.group(4))
        across = int(fields.group(6) or 1)
        up = int(fields.group(7) or 1)
        step_x = int(fields.group(8) or 0)
        if up != 1:
            raise InputError(f"{path} line {line_of(text, match.start())}: "
                             f"row {fields.group(1)} is not a single horizontal row")
        rows.append((site, x, y, across, step_x))
    if not rows:
        raise InputError(f"no ROWs in {path}")

    # The most used site sets the row height and site width. Its width is the
    # step of its rows, and its height the pitch of their origins.
    site = Counter(row[0] for row in rows).most_common(1)[0][0]
    steps = {row[4] for row in rows if row[0] == site and row[3] > 1}
    if len(steps) != 1:
        raise InputError(f"rows of site {site} in {path} have steps {sorted(steps)}, not one")
    site_width = steps.pop()
    heights = sorted({row[2] for row in rows if row[0] == site})
    pitches = [upper - lower for lower, upper in zip(heights, heights[1:])]
    if not pitches:
        raise InputError(f"{path} has one row of site {site}, so its height is unknown")
    row_height = min(pitches)

    left = min(row[1] for row in rows)
    right = max(row[1] + row[3] * site_width for row in rows)
    bottom = min(row[2] for row in rows)
    top = max(row[2] for row in rows) + row_height
    return (left, bottom, right, top), row_height, site_width


def read_def_pins(text, start, end, path):
    """Signal pins {name: [box, ...]} of the PINS section, one list entry per placed shape."""
    body = text[start.end():end]
    first_line = line_of(text, start.end())
    statements = []
    tokens = []
    line = first_line
    for match in re.finditer(r"\n|;|\(|\)|[^\s();]+", body):
        word = match.group(0)
        if word == "\n":
            line += 1
        elif word == ";":
            if tokens:
                statements.append(tokens)
            tokens = []
        else:
            tokens.append((word, line))
    if tokens:
        raise InputError(f"{path} line {tokens[0][1]}: PINS statement without ';'")
    if len(statements) != int(start.group(1)):
        raise InputError(f"{path}: PINS {start.group(1)} but {len(statements)} pins in the section")

    pins = {}
    for statement in statements:
        name, signal, shapes = read_def_pin(statement, path)
        if signal:
            pins[name] = shapes
    if not pins:
        raise InputError(f"no signal pins in {path}")
    return pins


def read_def_pin(statement, path):
    words = [word for word, _ in statement]
    where = f"{path} line {statement[0][1]}"
    if len(words) < 2 or words[0] != "-":
        raise InputError(f"{where}: cannot read '{' '.join(words[:6])}' in PINS")
    name = words[1].replace("\\", "")

    # split into '+ KEYWORD ...' groups
    groups = []
    for index, word in enumerate(words[2:], start=2):
        if word == "+":
            groups.append((statement[index][1], []))
        elif not groups:
            raise InputError(f"{where}: '{word}' after the pin name {name}")
        else:
            groups[-1][1].append(word)

    special = False
    use = "SIGNAL"
    ports = [{"shapes": [], "place": None}]
    for line, group in groups:
        where = f"{path} line {line}"
        if not group:
            raise InputError(f"{where}: empty '+' in pin {name}")
        keyword, rest = group[0], group[1:]
        port = ports[-1]
        if keyword == "SPECIAL":
            special = True
        elif keyword == "USE":
            if not rest:
                raise InputError(f"{where}: USE without a value in pin {name}")
            use = rest[0]
        elif keyword in ("NET", "DIRECTION", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY",
                         "PROPERTY") or keyword.startswith("ANTENNA"):
            pass
        elif keyword == "PORT":
            if port["shapes"] or port["place"]:
                ports.append({"shapes": [], "place": None})
        elif keyword in ("LAYER", "POLYGON", "VIA"):
            port["shapes"].append(read_shape(keyword, rest, where))
        elif keyword in ("FIXED", "PLACED", "COVER"):
            if port["place"]:
                raise InputError(f"{where}: second placement of a port of pin {name}")
            if len(rest) != 5 or rest[4] not in ORIENT:
                raise InputError(f"{where}: cannot read the placement of pin {name}")
            x, y = take_points(rest[:4], where)[0]
            port["place"] = (x, y, rest[4])
        else:
            raise InputError(f"{where}: unknown '+ {keyword}' in pin {name}")

    shapes = []
    for port in ports:
        if not port["place"]:
            continue
        x, y, orient = port["place"]
        for box in port["shapes"]:
            ax, ay = ORIENT[orient](box[0], box[1])
            bx, by = ORIENT[orient](box[2], box[3])
            shapes.append((x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by)))
    return name, not special and use not in ("POWER", "GROUND"), shapes


def read_shape(keyword, words, where):
    if not words:
        raise InputError(f"{where}: {keyword} without a layer or via name")
    words = words[1:]
    while words and words[0] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
        words = words[2:]
    points = take_points(words, where)
    if keyword == "LAYER" and len(points) != 2:
        raise InputError(f"{where}: LAYER shape with {len(points)} points")
    if keyword == "VIA" and len(points) != 1:
        raise InputError(f"{where}: VIA with {len(points)} points")
    if keyword == "POLYGON" and len(points) < 3:
        raise InputError(f"{where}: POLYGON with {len(points)} points")
    return box_of(points)


# LEF

def read_lef(path, units):
    text = read_text(path)
    macros = LEF_MACRO.findall(text)
    if len(macros) != 1:
        raise InputError(f"{path} holds {len(macros)} macros, not one")
    database = re.search(r"^\s*DATABASE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    units = int(database.group(1)) if database else units
    name, body = macros[0]
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        raise InputError(f"{path}: no SIZE in macro {name}")
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", body, re.M)

    def dbu(word):
        try:
            return round(float(word) * units)
        except ValueError:
            raise InputError(f"{path}: '{word}' is not a number")

    left, bottom = (-dbu(origin.group(1)), -dbu(origin.group(2))) if origin else (0, 0)
    die = (left, bottom, left + dbu(size.group(1)), bottom + dbu(size.group(2)))

    pins = {}
    for pin, pin_body in LEF_PIN.findall(body):
        use = re.search(r"^\s*USE\s+(\S+)\s*;", pin_body, re.M)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        shapes = []
        for statement in pin_body.split(";"):
            words = statement.split()
            if words[:1] not in (["RECT"], ["POLYGON"]):
                continue
            words = words[1:]
            if words[:1] == ["MASK"]:
                words = words[2:]
            if words[:1] == ["ITERATE"] or len(words) % 2 or len(words) < 4:
                raise InputError(f"{path}: cannot read '{statement.strip()}' in pin {pin}")
            values = [dbu(word) for word in words]
            shapes.append(box_of(list(zip(values[::2], values[1::2]))))
        if not shapes:
            raise InputError(f"{path}: pin {pin} has no shape")
        pins[pin.replace("\\", "")] = shapes
    if not pins:
        raise InputError(f"no signal pins in {path}")
    return Layout(path, units, die, pins)


# edges

def touched_edges(shape, die):
    left, bottom, right, top = die
    x0, y0, x1, y1 = shape
    across = x0 <= right and x1 >= left
    along = y0 <= top and y1 >= bottom
    edges = []
    if x0 <= left <= x1 and along:
        edges.append("west")
    if y0 <= bottom <= y1 and across:
        edges.append("south")
    if x0 <= right <= x1 and along:
        edges.append("east")
    if y0 <= top <= y1 and across:
        edges.append("north")
    return edges


def pin_edges(layout):
    """{edge: [(position along the edge, name), ...]} sorted, and {name: [edge, ...]}."""
    by_edge = {edge: [] for edge in EDGES}
    of_pin = {}
    for name, shapes in layout.pins.items():
        of_pin[name] = []
        for edge in EDGES:
            touching = [shape for shape in shapes if edge in touched_edges(shape, layout.die)]
            if not touching:
                continue
            box = box_of([point for shape in touching for point in (shape[:2], shape[2:])])
            # twice the centre, to stay in whole database units
            if edge in ("west", "east"):
                position = box[1] + box[3]
            else:
                position = box[0] + box[2]
            by_edge[edge].append((position, name))
            of_pin[name].append(edge)
    for edge in EDGES:
        by_edge[edge].sort()
    return by_edge, of_pin


def wanted_edge(name):
    if name.startswith(WEST_PREFIXES):
        return "west"
    if name.startswith(EAST_PREFIXES):
        return "east"
    return "south"


def counted(number, noun):
    return f"{number} {noun}" + ("" if number == 1 else "s")


def listed(items, limit=3):
    items = list(items)
    shown = ", ".join(items[:limit])
    return shown + (f" and {len(items) - limit} more" if len(items) > limit else "")


# rules

def aspect_rule(tall):
    (left, bottom, right, top), row_height, site_width = tall.rows
    width, height = right - left, top - bottom
    slack = abs(height - RATIO * width)
    allowed = row_height + RATIO * site_width
    margins = sorted({left - tall.die[0], bottom - tall.die[1], tall.die[2] - right, tall.die[3] - top})
    figure = (f"{tall.um(width):.3f} x {tall.um(height):.3f} um, ratio {height / width:.3f}, "
              f"core {', '.join(f'{tall.um(margin):.3f}' for margin in margins)} um inside the die")
    faults = []
    if slack > allowed:
        faults.append(f"|H - {float(RATIO):g} W| = {tall.um(float(slack)):.3f} um, more than one row "
                      f"and {float(RATIO):g} sites ({tall.um(float(allowed)):.3f} um)")
    if height < width:
        faults.append("the core is wider than tall")
    if faults:
        faults[0] = f"{tall.um(width):.3f} x {tall.um(height):.3f} um, {faults[0]}"
    return faults, figure


def area_rule(tall, limit):
    left, bottom, right, top = tall.die
    area = tall.um(right - left) * tall.um(top - bottom)
    figure = f"{tall.um(right - left):.3f} x {tall.um(top - bottom):.3f} um, {area:.1f} um2"
    faults = []
    if area > limit:
        faults.append(f"{figure}, over the limit of {limit:.1f} um2")
    return faults, figure + f", limit {limit:.1f}"


def edge_rule(tall, by_edge, of_pin):
    faults = []
    misplaced = []
    for name in sorted(of_pin):
        edges = of_pin[name]
        wanted = wanted_edge(name)
        if edges != [wanted]:
            where = " and ".join(edges) if edges else "no edge"
            misplaced.append(f"{name} on {where} instead of {wanted}")
    if misplaced:
        faults.append(f"{counted(len(misplaced), 'pin')} away from the wanted edge: {listed(misplaced)}")

    south = [name for _, name in by_edge["south"]]
    if CLOCK_PIN not in south:
        faults.append(f"{CLOCK_PIN} is not on the south edge")
    else:
        if south[0] != CLOCK_PIN:
            faults.append(f"{south[0]} is west of {CLOCK_PIN} on the south edge")
        position = {name: place for place, name in by_edge["south"]}[CLOCK_PIN]
        reach = tall.um(position / 2 - tall.die[0])
        if reach > CLOCK_REACH_UM:
            faults.append(f"{CLOCK_PIN} is {reach:.3f} um from the south-west corner, "
                          f"more than {CLOCK_REACH_UM:g} um")

    counts = ", ".join(f"{edge} {len(by_edge[edge])}" for edge in EDGES if by_edge[edge])
    return faults, f"{len(of_pin)} pins, {counts}"


def order_rule(by_edge, reference_by_edge):
    faults = []
    start = {"west": "south", "east": "south", "south": "west", "north": "west"}
    for edge in EDGES:
        names = [name for _, name in by_edge[edge]]
        reference = [name for _, name in reference_by_edge[edge]]
        if names == reference:
            continue
        for index in range(max(len(names), len(reference))):
            here = names[index] if index < len(names) else "no pin"
            there = reference[index] if index < len(reference) else "no pin"
            if here != there:
                faults.append(f"{edge} edge, pin {index + 1} from the {start[edge]} is {here}, "
                              f"in the reference {there}")
                break
    counts = ", ".join(f"{edge} {len(by_edge[edge])}" for edge in EDGES if by_edge[edge])
    return faults, f"{counts} in the reference's order"


def port_rule(tall, reference):
    missing = sorted(set(reference.pins) - set(tall.pins))
    extra = sorted(set(tall.pins) - set(reference.pins))
    faults = []
    if missing:
        faults.append(f"{counted(len(missing), 'port')} missing: {listed(missing)}")
    if extra:
        faults.append(f"{counted(len(extra), 'port')} not in the reference: {listed(extra)}")
    return faults, f"{len(tall.pins)} signal ports, as in the reference"


class Arguments(argparse.ArgumentParser):
    def error(self, message):
        print(f"check-outline: ERROR, {message}")
        sys.exit(1)


def main():
    parser = Arguments(description="Outline and pin edges of the tall derivative.")
    parser.add_argument("tall", metavar="TALL.def")
    parser.add_argument("reference", metavar="REFERENCE", help="the base's LEF abstract or DEF")
    parser.add_argument("--max-die-area", type=float, default=DIE_AREA_LIMIT, metavar="UM2",
                        help=f"largest die area in um2 (default {DIE_AREA_LIMIT:g})")
    arguments = parser.parse_args()

    try:
        tall = read_def(arguments.tall, need_rows=True)
        if arguments.reference.lower().endswith(".lef"):
            reference = read_lef(arguments.reference, tall.units)
        elif arguments.reference.lower().endswith(".def"):
            reference = read_def(arguments.reference, need_rows=False)
        else:
            raise InputError(f"reference {arguments.reference} is neither a .lef nor a .def")
    except InputError as error:
        print(f"check-outline: ERROR, {error}")
        return 1

    print(f"derivative  {tall.path}")
    print(f"reference   {reference.path}")
    by_edge, of_pin = pin_edges(tall)
    reference_by_edge, _ = pin_edges(reference)
    rules = [
        ("aspect-ratio", aspect_rule(tall)),
        ("die-area", area_rule(tall, arguments.max_die_area)),
        ("pin-edges", edge_rule(tall, by_edge, of_pin)),
        ("pin-order", order_rule(by_edge, reference_by_edge)),
        ("port-set", port_rule(tall, reference)),
    ]
    failed = []
    for name, (faults, figure) in rules:
        if faults:
            failed.append(name)
            print(f"{name:<13} FAIL  {'; '.join(faults)}")
        else:
            print(f"{name:<13} PASS  {figure}")

    if failed:
        print(f"check-outline: FAIL, {len(failed)} of {len(rules)} rules failed: {', '.join(failed)}")
        return 1
    left, bottom, right, top = tall.rows[0]
    print(f"check-outline: PASS, core {tall.um(right - left):.3f} x {tall.um(top - bottom):.3f} um, "
          f"{len(tall.pins)} pins on their edges in the reference's order")
    return 0


if __name__ == "__main__":
    sys.exit(main())
