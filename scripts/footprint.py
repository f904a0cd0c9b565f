#!/usr/bin/env python3
"""Compare two layouts' footprints with their supply pins: two abstract LEFs, or two DEFs' supply pins and die."""
import argparse
import collections
import os
import re
import sys
from fractions import Fraction

SUPPLY_USES = ("POWER", "GROUND")
NUMBER = re.compile(r"^-?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?$")

# read but not compared: antenna figures follow the routing, which a metal fix changes
LEF_PIN_IGNORED = ("ANTENNA", "PROPERTY")
LEF_MACRO_ATTRIBUTES = ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "SOURCE", "EEQ", "LEQ", "FIXEDMASK")
LEF_PIN_ATTRIBUTES = ("DIRECTION", "USE", "SHAPE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY",
                      "TAPERRULE")


class Unreadable(Exception):
    pass


def value(words):
    return tuple(Fraction(word) if NUMBER.match(word) else word for word in words)


def text(values):
    return " ".join(format_number(item) if isinstance(item, Fraction) else str(item) for item in values)


def format_number(number):
    if number.denominator == 1:
        return str(number.numerator)
    return f"{float(number):.6f}".rstrip("0")


def lef_tokens(path):
    tokens = []
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            for word in line.split("#", 1)[0].split():
                tokens.append((word, number))
    return tokens


class LefReader:
    def __init__(self, path):
        self.path = path
        self.tokens = lef_tokens(path)
        self.index = 0

    def fail(self, message):
        line = self.tokens[min(self.index, len(self.tokens) - 1)][1] if self.tokens else 0
        raise Unreadable(f"{self.path}:{line}: {message}")

    def peek(self):
        if self.index >= len(self.tokens):
            self.fail("file ends inside a statement")
        return self.tokens[self.index][0]

    def take(self):
        word = self.peek()
        self.index += 1
        return word

    def statement(self):
        words = []
        while True:
            word = self.take()
            if word == ";":
                return words
            if word.endswith(";"):
                words.append(word[:-1])
                return words
            words.append(word)

    def end(self, name):
        self.take()
        if self.take() != name:
            self.fail(f"END does not close {name}")

    def library(self):
        settings = {}
        macros = {}
        while self.index < len(self.tokens):
            word = self.peek()
            if word == "MACRO":
                self.take()
                name = self.take()
                if name in macros:
                    self.fail(f"macro {name} given twice")
                macros[name] = self.macro(name)
            elif word == "UNITS":
                self.take()
                while self.peek() != "END":
                    words = self.statement()
                    settings["UNITS " + words[0]] = value(words[1:])
                self.end("UNITS")
            elif word == "PROPERTYDEFINITIONS":
                self.take()
                while self.peek() != "END":
                    self.statement()
                self.end("PROPERTYDEFINITIONS")
            elif word == "END":
                self.end("LIBRARY")
                return settings, macros
            elif word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID"):
                words = self.statement()
                settings[words[0]] = value(words[1:])
            else:
                self.fail(f"unexpected {word}")
        self.fail("no END LIBRARY")

    def macro(self, name):
        found = {"attributes": {}, "pins": {}, "obstructions": collections.Counter()}
        while True:
            word = self.peek()
            if word == "PIN":
                self.take()
                pin = self.take()
                if pin in found["pins"]:
                    self.fail(f"pin {pin} given twice")
                found["pins"][pin] = self.pin(pin)
            elif word == "OBS":
                self.take()
                found["obstructions"] += self.geometry()[1]
                self.end_block()
            elif word == "DENSITY":
                self.take()
                while self.peek() != "END":
                    self.statement()
                self.take()
            elif word == "END":
                self.end(name)
                return found
            elif word in LEF_MACRO_ATTRIBUTES:
                words = self.statement()
                found["attributes"].setdefault(words[0], []).append(value(words[1:]))
            elif word == "PROPERTY":
                self.statement()
            else:
                self.fail(f"unexpected {word} in macro {name}")

    def pin(self, name):
        found = {"attributes": {}, "ports": []}
        while True:
            word = self.peek()
            if word == "PORT":
                self.take()
                found["ports"].append(self.geometry())
                self.end_block()
            elif word == "END":
                self.end(name)
                return found
            elif word in LEF_PIN_ATTRIBUTES:
                words = self.statement()
                found["attributes"][words[0]] = value(words[1:])
            elif word.startswith(LEF_PIN_IGNORED):
                self.statement()
            else:
                self.fail(f"unexpected {word} in pin {name}")

    def end_block(self):
        if self.take() != "END":
            self.fail("block not closed by END")

    def geometry(self):
        shapes = collections.Counter()
        port_class = None
        layer = None
        width = None
        while self.peek() != "END":
            words = self.statement()
            keyword = words[0] if words else ""
            if keyword == "LAYER":
                layer = text(value(words[1:]))
                width = None
            elif keyword == "CLASS":
                port_class = words[1]
            elif keyword == "WIDTH":
                width = Fraction(words[1])
            elif keyword in ("RECT", "POLYGON", "PATH", "VIA"):
                if layer is None and keyword != "VIA":
                    self.fail(f"{keyword} before any LAYER")
                mask = ()
                rest = words[1:]
                if rest and rest[0] == "MASK":
                    mask, rest = ("MASK", rest[1]), rest[2:]
                if keyword == "RECT":
                    if len(rest) != 4:
                        self.fail("RECT without four numbers")
                    x1, y1, x2, y2 = (Fraction(word) for word in rest)
                    coordinates = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
                elif keyword == "VIA":
                    coordinates = value(rest)
                else:
                    coordinates = value(rest) + (("WIDTH", width) if keyword == "PATH" else ())
                shapes[(layer if keyword != "VIA" else "", keyword) + mask + coordinates] += 1
            else:
                self.fail(f"unexpected {keyword or ';'} in a port or obstruction")
        return port_class, shapes


def read_lef(path):
    settings, macros = LefReader(path).library()
    if not macros:
        raise Unreadable(f"{path}: no MACRO")
    for name, macro in macros.items():
        if not macro["pins"]:
            raise Unreadable(f"{path}: macro {name} has no pins")
        uses = {pin["attributes"].get("USE", ("SIGNAL",))[0] for pin in macro["pins"].values()}
        if not uses & set(SUPPLY_USES):
            raise Unreadable(f"{path}: macro {name} has no supply pins")
    return settings, macros


def shape_text(shape):
    return text(shape[:2]) + " " + text(shape[2:]) if shape[0] else text(shape[1:])


def shape_order(shape):
    return [(isinstance(item, Fraction), item if isinstance(item, Fraction) else str(item)) for item in shape]


def compare_shapes(where, new, old, differences):
    for shape in sorted(new - old, key=shape_order):
        differences.append(f"{where}: {shape_text(shape)} only in the new layout")
    for shape in sorted(old - new, key=shape_order):
        differences.append(f"{where}: {shape_text(shape)} only in the reference")


def compare_values(where, new, old, differences):
    if new != old:
        differences.append(f"{where}: {text(new) if new else 'absent'} against {text(old) if old else 'absent'}")


def port_groups(pin):
    return sorted((str(port_class), sorted(map(str, shapes.elements()))) for port_class, shapes in pin["ports"])


def compare_lef(new_path, old_path):
    new_settings, new_macros = read_lef(new_path)
    old_settings, old_macros = read_lef(old_path)
    differences = []
    for key in ("BUSBITCHARS", "DIVIDERCHAR", "UNITS DATABASE"):
        compare_values(key, new_settings.get(key, ()), old_settings.get(key, ()), differences)
    for name in sorted(set(new_macros) ^ set(old_macros)):
        differences.append(f"macro {name} only in {'the new layout' if name in new_macros else 'the reference'}")

    counts = collections.Counter()
    for name in sorted(set(new_macros) & set(old_macros)):
        new, old = new_macros[name], old_macros[name]
        for key in sorted(set(new["attributes"]) | set(old["attributes"])):
            new_values = [text(item) for item in new["attributes"].get(key, [])]
            old_values = [text(item) for item in old["attributes"].get(key, [])]
            if new_values != old_values:
                differences.append(f"{name} {key}: {' / '.join(new_values) or 'absent'} against "
                                   f"{' / '.join(old_values) or 'absent'}")
        for pin in sorted(set(new["pins"]) ^ set(old["pins"])):
            differences.append(f"{name} pin {pin} only in {'the new layout' if pin in new['pins'] else 'the reference'}")

        for pin in sorted(set(new["pins"]) & set(old["pins"])):
            new_pin, old_pin = new["pins"][pin], old["pins"][pin]
            for key in sorted(set(new_pin["attributes"]) | set(old_pin["attributes"])):
                compare_values(f"{name} pin {pin} {key}", new_pin["attributes"].get(key, ()),
                               old_pin["attributes"].get(key, ()), differences)
            new_shapes = sum((shapes for _, shapes in new_pin["ports"]), collections.Counter())
            old_shapes = sum((shapes for _, shapes in old_pin["ports"]), collections.Counter())
            if not new_shapes or not old_shapes:
                differences.append(f"{name} pin {pin} has no shapes")
            compare_shapes(f"{name} pin {pin}", new_shapes, old_shapes, differences)
            if new_shapes == old_shapes and port_groups(new_pin) != port_groups(old_pin):
                differences.append(f"{name} pin {pin}: the same shapes grouped into other ports")
            counts["pins"] += 1
            counts["shapes"] += sum(new_shapes.values())
            if new_pin["attributes"].get("USE", ("SIGNAL",))[0] in SUPPLY_USES:
                counts["supply"] += 1
                counts["supply shapes"] += sum(new_shapes.values())
        compare_shapes(f"{name} OBS", new["obstructions"], old["obstructions"], differences)
        counts["obstructions"] += sum(new["obstructions"].values())

    summary = (f"{counts['pins']} pins ({counts['supply']} supply pins with {counts['supply shapes']} shapes), "
               f"{counts['shapes']} pin shapes, {counts['obstructions']} obstruction shapes")
    return differences, summary


def def_entries(path, body, section, count):
    entries = [entry for entry in body.split(";") if entry.strip()]
    if len(entries) != count:
        raise Unreadable(f"{path}: {section} announces {count} entries, {len(entries)} found")
    return entries


DEF_ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def def_points(words, path, pin):
    points = []
    index = 0
    while index < len(words) and words[index] == "(":
        if index + 3 >= len(words) or words[index + 3] != ")":
            raise Unreadable(f"{path}: pin {pin}: broken point in {' '.join(words)}")
        points.append((int(words[index + 1]), int(words[index + 2])))
        index += 4
    return points, words[index:]


def read_def_pin(path, entry):
    words = entry.split()
    if len(words) < 2 or words[0] != "-":
        raise Unreadable(f"{path}: pin entry without a name: {' '.join(words[:8])}")
    name = words[1].replace("\\", "")
    pin = {"NET": None, "SPECIAL": False, "DIRECTION": None, "USE": "SIGNAL", "ports": []}
    port = None
    clauses = " ".join(words[2:]).split("+")
    if clauses[0].strip():
        raise Unreadable(f"{path}: pin {name}: unexpected {clauses[0].strip()}")
    for clause in clauses[1:]:
        parts = clause.split()
        if not parts:
            raise Unreadable(f"{path}: pin {name}: empty clause")
        keyword, rest = parts[0], parts[1:]
        if keyword == "NET":
            pin["NET"] = rest[0].replace("\\", "")
        elif keyword == "SPECIAL":
            pin["SPECIAL"] = True
        elif keyword in ("DIRECTION", "USE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"):
            pin[keyword] = " ".join(rest)
        elif keyword.startswith("ANTENNA"):
            continue
        elif keyword == "PORT":
            port = {"shapes": [], "place": None}
            pin["ports"].append(port)
        elif keyword in ("LAYER", "POLYGON", "VIA", "PLACED", "FIXED", "COVER"):
            if port is None:
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
            if keyword in ("PLACED", "FIXED", "COVER"):
                points, tail = def_points(rest, path, name)
                if len(points) != 1 or len(tail) != 1 or tail[0] not in DEF_ORIENTATIONS:
                    raise Unreadable(f"{path}: pin {name}: unreadable {clause.strip()}")
                port["place"] = (keyword, points[0], tail[0])
                continue
            layer, rest = (rest[0], rest[1:]) if keyword in ("LAYER", "POLYGON") else ("", rest)
            options = []
            while rest and rest[0] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                options += rest[:2]
                rest = rest[2:]
            if keyword == "VIA":
                options.append(rest.pop(0))
            points, tail = def_points(rest, path, name)
            if tail or not points or (keyword == "LAYER" and len(points) != 2):
                raise Unreadable(f"{path}: pin {name}: unreadable {clause.strip()}")
            port["shapes"].append((keyword, layer, tuple(options), points))
        else:
            raise Unreadable(f"{path}: pin {name}: unexpected clause {keyword}")
    if pin["NET"] is None:
        raise Unreadable(f"{path}: pin {name} has no NET")
    return name, pin


def absolute_shapes(pin, units):
    shapes = collections.Counter()
    for port in pin["ports"]:
        if port["place"] is None:
            raise Unreadable("pin shapes without a placement")
        _, (px, py), orientation = port["place"]
        turn = DEF_ORIENTATIONS[orientation]
        for keyword, layer, options, points in port["shapes"]:
            moved = [turn(x, y) for x, y in points]
            moved = [(Fraction(px + x, units), Fraction(py + y, units)) for x, y in moved]
            if keyword == "LAYER":
                (x1, y1), (x2, y2) = moved
                moved = [(min(x1, x2), min(y1, y2)), (max(x1, x2), max(y1, y2))]
                keyword = "RECT"
            shapes[(layer, keyword) + options + tuple(coordinate for point in moved for coordinate in point)] += 1
    return shapes


def read_def(path):
    with open(path) as design:
        content = design.read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", content, re.M)
    die = re.search(r"^\s*DIEAREA\s+(.*?);", content, re.M | re.S)
    if not units or not die:
        raise Unreadable(f"{path}: no UNITS or DIEAREA")
    units = int(units.group(1))
    die_points, tail = def_points(die.group(1).split(), path, "DIEAREA")
    if tail or len(die_points) < 2:
        raise Unreadable(f"{path}: unreadable DIEAREA {die.group(1)}")
    die = tuple((Fraction(x, units), Fraction(y, units)) for x, y in die_points)

    sections = {}
    for match in re.finditer(r"^\s*(PINS|SPECIALNETS)\s+(\d+)\s*;(.*?)^\s*END\s+\1\b", content, re.M | re.S):
        sections[match.group(1)] = (int(match.group(2)), match.group(3))
    if "PINS" not in sections:
        raise Unreadable(f"{path}: no PINS section")

    supply_nets = set()
    if "SPECIALNETS" in sections:
        count, body = sections["SPECIALNETS"]
        for entry in def_entries(path, body, "SPECIALNETS", count):
            use = re.search(r"\+\s*USE\s+(\w+)", entry)
            if use and use.group(1) in SUPPLY_USES:
                supply_nets.add(entry.split()[1].replace("\\", ""))

    count, body = sections["PINS"]
    pins = dict(read_def_pin(path, entry) for entry in def_entries(path, body, "PINS", count))
    supply_nets |= {pin["NET"] for pin in pins.values() if pin["USE"] in SUPPLY_USES}
    supply = {name: pin for name, pin in pins.items() if pin["USE"] in SUPPLY_USES or pin["NET"] in supply_nets}
    if not supply:
        raise Unreadable(f"{path}: no supply pins among {len(pins)} pins")
    for name, pin in supply.items():
        try:
            pin["shapes"] = absolute_shapes(pin, units)
        except Unreadable as error:
            raise Unreadable(f"{path}: pin {name}: {error}")
        if not pin["shapes"]:
            raise Unreadable(f"{path}: supply pin {name} has no shapes")
    return die, supply, supply_nets


def compare_def(new_path, old_path):
    new_die, new_pins, new_nets = read_def(new_path)
    old_die, old_pins, old_nets = read_def(old_path)
    differences = []
    if new_die != old_die:
        differences.append(f"DIEAREA {' '.join(f'({text(point)})' for point in new_die)} against "
                           f"{' '.join(f'({text(point)})' for point in old_die)}")
    if new_nets != old_nets:
        differences.append(f"supply nets {' '.join(sorted(new_nets))} against {' '.join(sorted(old_nets))}")
    for name in sorted(set(new_pins) ^ set(old_pins)):
        differences.append(f"supply pin {name} only in {'the new layout' if name in new_pins else 'the reference'}")

    for name in sorted(set(new_pins) & set(old_pins)):
        new, old = new_pins[name], old_pins[name]
        for key in ("NET", "SPECIAL", "DIRECTION", "USE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"):
            if new.get(key) != old.get(key):
                differences.append(f"pin {name} {key}: {new.get(key)} against {old.get(key)}")
        new_places = [port["place"] for port in new["ports"]]
        old_places = [port["place"] for port in old["ports"]]
        if new_places != old_places:
            differences.append(f"pin {name} placed at {new_places} against {old_places}")
        compare_shapes(f"pin {name}", new["shapes"], old["shapes"], differences)

    shapes = sum(sum(pin["shapes"].values()) for pin in new_pins.values())
    layers = sorted({shape[0] for pin in new_pins.values() for shape in pin["shapes"]})
    summary = (f"{len(new_pins)} supply pins ({', '.join(sorted(new_pins))}) with {shapes} shapes on "
               f"{', '.join(layers)}, die {' '.join(f'({text(point)})' for point in new_die)} um")
    return differences, summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=("lef", "def"), help="abstract LEFs, or the supply pins of DEFs")
    parser.add_argument("new")
    parser.add_argument("reference")
    arguments = parser.parse_args()

    compare = compare_lef if arguments.kind == "lef" else compare_def
    try:
        for path in (arguments.new, arguments.reference):
            if not os.path.isfile(path):
                raise Unreadable(f"{path}: no such file")
        differences, summary = compare(arguments.new, arguments.reference)
    except (Unreadable, ValueError, IndexError) as error:
        print(f"footprint: FAIL, cannot compare: {error}")
        sys.exit(2)

    for difference in differences:
        print(f"DIFF: {difference}")
    if differences:
        plural = "" if len(differences) == 1 else "s"
        print(f"footprint: FAIL, {len(differences)} difference{plural} between {arguments.new} and {arguments.reference}")
        sys.exit(1)
    print(f"footprint: pass, {summary} as in {arguments.reference}")


if __name__ == "__main__":
    main()
