#!/usr/bin/env python3
"""Pin tables from an abstract LEF."""

import argparse
import math
import re
import sys
from collections import defaultdict

POWER_USES = {"POWER", "GROUND"}
SIDES = ("north", "south", "east", "west")
SIDE_AXIS = {"north": "x", "south": "x", "east": "y", "west": "y"}


class LefError(Exception):
    pass


def progress(message):
    print(f"lef_pins: {message}", file=sys.stderr, flush=True)


# Read the tokens
def tokenize(text):
    tokens = []
    for number, line in enumerate(text.splitlines(), 1):
        position = 0
        while position < len(line):
            character = line[position]
            if character.isspace():
                position += 1
            elif character == "#":
                break
            elif character == '"':
                end = line.find('"', position + 1)
                if end < 0:
                    raise LefError(f"line {number}: unterminated string")
                tokens.append((line[position:end + 1], number))
                position = end + 1
            else:
                end = position
                while end < len(line) and not line[end].isspace():
                    end += 1
                word = line[position:end]
                # Split a semicolon written against its last value
                if len(word) > 1 and word.endswith(";"):
                    tokens.append((word[:-1], number))
                    tokens.append((";", number))
                else:
                    tokens.append((word, number))
                position = end
    return tokens


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0
        self.statement_line = 0

    def peek(self):
        if self.index < len(self.tokens):
            return self.tokens[self.index][0]
        return None

    def line(self):
        if self.index < len(self.tokens):
            return self.tokens[self.index][1]
        return self.tokens[-1][1] if self.tokens else 0

    def take(self, inside):
        if self.index >= len(self.tokens):
            raise LefError(f"file ends inside {inside}")
        token = self.tokens[self.index][0]
        self.index += 1
        return token

    def statement(self, inside):
        words = []
        self.statement_line = self.line()
        while True:
            token = self.take(inside)
            if token == ";":
                if not words:
                    raise LefError(f"line {self.statement_line}: empty statement in {inside}")
                return words
            words.append(token)

    def expect_end(self, name, inside):
        line = self.line()
        found = self.take(inside)
        if found != name:
            raise LefError(f"line {line}: END {found} closes {inside}")

    def number(self, word, inside):
        try:
            return float(word)
        except ValueError:
            raise LefError(f"line {self.statement_line}: '{word}' is not a number in {inside}") from None

    # Walk the library
    def library(self):
        library = {"dbu": 1000, "macros": {}}
        closed = False
        while self.peek() is not None:
            line = self.line()
            keyword = self.take("the library")
            if keyword == "END":
                if self.take("the library") != "LIBRARY":
                    raise LefError(f"line {line}: unexpected END")
                closed = True
                break
            if keyword == "UNITS":
                self.units(library)
            elif keyword in ("PROPERTYDEFINITIONS", "SPACING"):
                self.skip_block(keyword)
            elif keyword in ("SITE", "LAYER", "VIA", "VIARULE", "NONDEFAULTRULE"):
                name = self.take(keyword)
                self.skip_block(name, keyword)
            elif keyword == "MACRO":
                name = self.take("MACRO")
                library["macros"][name] = self.macro(name)
            elif keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE",
                             "MANUFACTURINGGRID", "CLEARANCEMEASURE", "USEMINSPACING",
                             "NOWIREEXTENSIONATPIN", "FIXEDMASK", "MAXVIASTACK"):
                self.statement(keyword)
            else:
                raise LefError(f"line {line}: unexpected '{keyword}'")
        # Take a missing END LIBRARY for a cut file, since write_abstract_lef always ends with it
        if not closed:
            raise LefError("file ends without END LIBRARY")
        if self.index < len(self.tokens):
            raise LefError(f"line {self.line()}: text after END LIBRARY")
        return library

    def skip_block(self, name, kind=None):
        inside = f"{kind} {name}" if kind else name
        while True:
            if self.peek() == "END":
                self.take(inside)
                self.expect_end(name, inside)
                return
            self.statement(inside)

    def units(self, library):
        while True:
            if self.peek() == "END":
                self.take("UNITS")
                self.expect_end("UNITS", "UNITS")
                return
            words = self.statement("UNITS")
            if words[:2] == ["DATABASE", "MICRONS"] and len(words) == 3:
                library["dbu"] = int(self.number(words[2], "UNITS"))

    def macro(self, name):
        inside = f"MACRO {name}"
        macro = {"name": name, "size": None, "origin": (0.0, 0.0), "pins": {}, "obstructions": []}
        while True:
            keyword = self.peek()
            if keyword is None:
                raise LefError(f"file ends inside {inside}")
            if keyword == "END":
                self.take(inside)
                self.expect_end(name, inside)
                break
            if keyword == "PIN":
                self.take(inside)
                pin_name = self.take(inside)
                if pin_name in macro["pins"]:
                    raise LefError(f"line {self.line()}: pin {pin_name} appears twice")
                macro["pins"][pin_name] = self.pin(pin_name)
            elif keyword == "OBS":
                self.take(inside)
                macro["obstructions"] = self.shapes("OBS of " + name)
            elif keyword == "DENSITY":
                self.take(inside)
                while self.peek() != "END":
                    self.statement("DENSITY of " + name)
                self.take(inside)
            else:
                words = self.statement(inside)
                if words[0] == "SIZE":
                    if len(words) != 4 or words[2] != "BY":
                        raise LefError(f"line {self.statement_line}: SIZE is not 'SIZE w BY h'")
                    macro["size"] = (self.number(words[1], inside), self.number(words[3], inside))
                elif words[0] == "ORIGIN":
                    if len(words) != 3:
                        raise LefError(f"line {self.statement_line}: ORIGIN is not 'ORIGIN x y'")
                    macro["origin"] = (self.number(words[1], inside), self.number(words[2], inside))
        if macro["size"] is None:
            raise LefError(f"{inside} has no SIZE")
        return macro

    def pin(self, name):
        inside = f"PIN {name}"
        pin = {"name": name, "direction": "", "use": "SIGNAL", "shapes": []}
        while True:
            keyword = self.peek()
            if keyword is None:
                raise LefError(f"file ends inside {inside}")
            if keyword == "END":
                self.take(inside)
                self.expect_end(name, inside)
                return pin
            if keyword == "PORT":
                self.take(inside)
                pin["shapes"].extend(self.shapes(inside))
                continue
            words = self.statement(inside)
            if words[0] == "DIRECTION":
                pin["direction"] = " ".join(words[1:])
            elif words[0] == "USE":
                pin["use"] = words[1] if len(words) > 1 else ""

    # Read the shapes of a PORT or OBS up to its bare END
    def shapes(self, inside):
        shapes = []
        layer = None
        while True:
            if self.peek() == "END":
                self.take(inside)
                return shapes
            line = self.line()
            words = self.statement(inside)
            keyword = words[0]
            values = words[1:]
            if values[:1] == ["MASK"]:
                values = values[2:]
            if keyword == "LAYER":
                layer = values[0] if values else None
                continue
            if keyword in ("CLASS", "WIDTH", "SPACING", "DESIGNRULEWIDTH"):
                continue
            if keyword == "VIA":
                continue
            if keyword in ("RECT", "POLYGON", "PATH"):
                if layer is None:
                    raise LefError(f"line {line}: {keyword} before any LAYER in {inside}")
                if keyword == "RECT" and len(values) != 4:
                    raise LefError(f"line {line}: RECT needs four values in {inside}")
                points = [self.number(value, inside) for value in values]
                if len(points) < 4 or len(points) % 2:
                    raise LefError(f"line {line}: {keyword} has {len(points)} values in {inside}")
                xs = points[0::2]
                ys = points[1::2]
                shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
                continue
            raise LefError(f"line {line}: unexpected '{keyword}' in {inside}")


# Place the pins
def place(macro, tolerance):
    width, height = macro["size"]
    origin_x, origin_y = macro["origin"]
    signals = defaultdict(list)
    power = []
    for pin in macro["pins"].values():
        shapes = [(layer, x1 + origin_x, y1 + origin_y, x2 + origin_x, y2 + origin_y)
                  for layer, x1, y1, x2, y2 in pin["shapes"]]
        if pin["use"] in POWER_USES:
            power.append((pin, shapes))
            continue
        if not shapes:
            raise LefError(f"pin {pin['name']} has no shape, so it cannot be placed on a side")
        layers = sorted({shape[0] for shape in shapes})
        x1 = min(shape[1] for shape in shapes)
        y1 = min(shape[2] for shape in shapes)
        x2 = max(shape[3] for shape in shapes)
        y2 = max(shape[4] for shape in shapes)
        touched = [side for side, touches in (
            ("west", abs(x1) <= tolerance), ("east", abs(x2 - width) <= tolerance),
            ("south", abs(y1) <= tolerance), ("north", abs(y2 - height) <= tolerance)) if touches]
        if len(touched) != 1:
            where = "no edge" if not touched else " and ".join(touched)
            raise LefError(f"pin {pin['name']} at ({x1:g}, {y1:g}) to ({x2:g}, {y2:g}) touches "
                           f"{where} of the {width:g} x {height:g} um outline, so it has no side")
        side = touched[0]
        position = (x1 + x2) / 2 if side in ("north", "south") else (y1 + y2) / 2
        signals[side].append({"name": pin["name"], "direction": pin["direction"].lower(),
                              "layer": ",".join(layers), "position": position})
    return signals, power


def bus_key(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


# Collapse evenly spaced buses into one row
def rows_of_side(pins, decimals):
    grid = 0.5 * 10 ** -decimals
    buses = defaultdict(list)
    rows = []
    for pin in pins:
        base, bit = bus_key(pin["name"])
        if bit is None:
            rows.append((pin["position"], pin["name"], pin["direction"], pin["layer"],
                         fmt(pin["position"], decimals), ""))
        else:
            buses[base].append((bit, pin))
    for base, bits in buses.items():
        bits.sort()
        ordered = sorted(bits, key=lambda entry: entry[1]["position"])
        positions = [pin["position"] for _, pin in ordered]
        gaps = [b - a for a, b in zip(positions, positions[1:])]
        indices = [bit for bit, _ in ordered]
        monotonic = indices == sorted(indices) or indices == sorted(indices, reverse=True)
        contiguous = [bit for bit, _ in bits] == list(range(bits[0][0], bits[-1][0] + 1))
        same = len({(pin["direction"], pin["layer"]) for _, pin in bits}) == 1
        even = gaps and gaps[0] > grid and all(abs(gap - gaps[0]) <= grid for gap in gaps)
        if len(bits) > 1 and monotonic and contiguous and same and even:
            first = ordered[0][1]
            label = f"{base}[{indices[0]}:{indices[-1]}]"
            rows.append((positions[0], label, first["direction"], first["layer"],
                         f"{fmt(positions[0], decimals)} to {fmt(positions[-1], decimals)}",
                         fmt(gaps[0], decimals)))
            continue
        for _, pin in bits:
            rows.append((pin["position"], pin["name"], pin["direction"], pin["layer"],
                         fmt(pin["position"], decimals), ""))
    rows.sort(key=lambda row: (row[0], row[1]))
    return [row[1:] for row in rows]


def fmt(value, decimals):
    return f"{value:.{decimals}f}"


# Summarize the supply pins
def power_rows(power, decimals):
    grid = 0.5 * 10 ** -decimals
    rows = []
    for pin, shapes in sorted(power, key=lambda entry: entry[0]["name"]):
        if not shapes:
            raise LefError(f"power pin {pin['name']} has no shape")
        by_layer = defaultdict(list)
        for shape in shapes:
            by_layer[shape[0]].append(shape)
        for layer in sorted(by_layer):
            layer_shapes = by_layer[layer]
            widths = {round(x2 - x1, decimals) for _, x1, _, x2, _ in layer_shapes}
            heights = {round(y2 - y1, decimals) for _, _, y1, _, y2 in layer_shapes}
            vertical = sum(1 for _, x1, y1, x2, y2 in layer_shapes if y2 - y1 >= x2 - x1)
            if vertical == len(layer_shapes):
                direction, span = "north-south", widths
                across = [(x1 + x2) / 2 for _, x1, _, x2, _ in layer_shapes]
            elif vertical == 0:
                direction, span = "west-east", heights
                across = [(y1 + y2) / 2 for _, _, y1, _, y2 in layer_shapes]
            else:
                direction, span, across = "mixed", widths | heights, []
            x1 = min(shape[1] for shape in layer_shapes)
            y1 = min(shape[2] for shape in layer_shapes)
            x2 = max(shape[3] for shape in layer_shapes)
            y2 = max(shape[4] for shape in layer_shapes)
            width = " / ".join(fmt(value, decimals) for value in sorted(span))
            across = sorted(set(round(value, decimals) for value in across))
            gaps = [b - a for a, b in zip(across, across[1:])]
            if not gaps:
                pitch = ""
            elif all(abs(gap - gaps[0]) <= grid for gap in gaps):
                pitch = fmt(gaps[0], decimals)
            else:
                pitch = f"{fmt(min(gaps), decimals)} to {fmt(max(gaps), decimals)}"
            extent = f"({fmt(x1, decimals)}, {fmt(y1, decimals)}) to ({fmt(x2, decimals)}, {fmt(y2, decimals)})"
            rows.append((pin["name"], pin["use"].lower(), layer, str(len(layer_shapes)),
                         direction, width, pitch, extent))
    return rows


def simple_table(caption, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "   " + "  ".join("=" * width for width in widths)

    def line(cells):
        return ("   " + "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths))).rstrip()

    text = [f".. table:: {caption}", "", rule, line(header), rule]
    text.extend(line(row) for row in rows)
    text.extend([rule, ""])
    return "\n".join(text)


def main():
    parser = argparse.ArgumentParser(description="Print reStructuredText pin tables of an abstract LEF.")
    parser.add_argument("lef", help="abstract LEF of the block")
    parser.add_argument("--macro", help="macro to tabulate when the file holds several")
    parser.add_argument("--output", "-o", help="file for the tables (standard output by default)")
    parser.add_argument("--signal-only", action="store_true",
                        help="accept an abstract without power pins (a database before the power grid)")
    parser.add_argument("--tolerance", type=float, default=0.0005,
                        help="distance in um within which a pin counts as touching an edge")
    arguments = parser.parse_args()

    try:
        # Parse the file
        progress(f"reading {arguments.lef}")
        try:
            with open(arguments.lef, encoding="utf-8") as handle:
                text = handle.read()
        except (OSError, UnicodeDecodeError) as error:
            raise LefError(f"cannot read {arguments.lef}: {error}") from None
        tokens = tokenize(text)
        if not tokens:
            raise LefError("the file is empty")
        library = Parser(tokens).library()
        macros = library["macros"]
        if not macros:
            raise LefError("no MACRO in the file")
        if arguments.macro:
            if arguments.macro not in macros:
                raise LefError(f"no MACRO {arguments.macro} (found {', '.join(sorted(macros))})")
            macro = macros[arguments.macro]
        elif len(macros) == 1:
            macro = next(iter(macros.values()))
        else:
            raise LefError(f"{len(macros)} macros ({', '.join(sorted(macros))}); choose one with --macro")
        decimals = max(0, round(math.log10(library["dbu"])))
        width, height = macro["size"]
        progress(f"macro {macro['name']}, {width:g} x {height:g} um, {len(macro['pins'])} pins")

        # Place every signal pin on a side
        signals, power = place(macro, arguments.tolerance)
        for side in SIDES:
            progress(f"{side}: {len(signals[side])} signal pins")
        progress(f"power: {len(power)} pins")
        if not power and not arguments.signal_only:
            raise LefError("no power or ground pin in the abstract (use --signal-only for a database before the grid)")

        # Write the tables
        blocks = [f".. Generated by scripts/lef_pins.py from {arguments.lef}", ""]
        blocks.append(simple_table("Outline", ("Macro", "Width (um)", "Height (um)", "Area (um2)"),
                                   [(macro["name"], fmt(width, decimals), fmt(height, decimals),
                                     f"{width * height:.1f}")]))
        for side in SIDES:
            if not signals[side]:
                continue
            rows = rows_of_side(signals[side], decimals)
            caption = f"{side.capitalize()} side, {SIDE_AXIS[side]} of each pin centre"
            blocks.append(simple_table(caption, ("Pin", "Direction", "Layer", "Position (um)", "Pitch (um)"), rows))
        if power:
            blocks.append(simple_table("Power pins",
                                       ("Pin", "Use", "Layer", "Shapes", "Direction", "Width (um)",
                                        "Pitch (um)", "Extent (um)"),
                                       power_rows(power, decimals)))
        obstructions = defaultdict(int)
        for shape in macro["obstructions"]:
            obstructions[shape[0]] += 1
        if obstructions:
            blocks.append(simple_table("Obstructions", ("Layer", "Shapes"),
                                       sorted((layer, str(count)) for layer, count in obstructions.items())))
        output = "\n".join(blocks)
        if arguments.output:
            with open(arguments.output, "w", encoding="utf-8") as handle:
                handle.write(output)
            progress(f"tables written to {arguments.output}")
        else:
            sys.stdout.write(output)
            progress("tables written")
    except LefError as error:
        progress(f"error: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
