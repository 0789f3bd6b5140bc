#!/usr/bin/env python3
# ==============================================================================
# compare_lef.py  Two abstracts of the block, shape by shape
# ==============================================================================

import argparse
import collections
import sys
from decimal import Decimal, InvalidOperation
from pathlib import Path

LISTED = 20


class LefError(Exception):
    pass


# ------------------------------------------------------------------------------
# Reading
# ------------------------------------------------------------------------------

def tokens_of(text):
    tokens = []
    for number, line in enumerate(text.splitlines(), 1):
        line = line.split("#", 1)[0]
        for word in line.split():
            if word != ";" and word.endswith(";"):
                tokens.append((word[:-1], number))
                word = ";"
            tokens.append((word, number))
    return tokens


def number(text):
    try:
        return Decimal(text).normalize()
    except InvalidOperation:
        return None


def show(value):
    return format(value, "f")


class Reader:
    def __init__(self, path):
        self.path = path
        try:
            text = Path(path).read_text()
        except (OSError, UnicodeDecodeError) as error:
            raise LefError(f"{path}: cannot be read ({error})")
        self.tokens = tokens_of(text)
        self.position = 0

    def error(self, message):
        line = self.tokens[max(self.position - 1, 0)][1] if self.tokens else 0
        raise LefError(f"{self.path} line {line}: {message}")

    def next(self, where):
        if self.position >= len(self.tokens):
            self.error(f"file ends inside {where}")
        word = self.tokens[self.position][0]
        self.position += 1
        return word

    def statement(self, where):
        words = []
        while True:
            word = self.next(where)
            if word == ";":
                return words
            words.append(word)

    def end(self, name, where):
        word = self.next(where)
        if word != name:
            self.error(f"{where} closes with END {word}")

    def coordinates(self, words, what):
        values = [number(word) for word in words]
        if not values or None in values:
            self.error(f"{what} with a coordinate that is not a number: {' '.join(words)}")
        return values

    def shape(self, keyword, layer, where):
        if layer is None:
            self.error(f"{keyword} ahead of any LAYER in {where}")
        words = self.statement(where)
        mask = ""
        if words[:1] == ["MASK"]:
            if len(words) < 2:
                self.error(f"{keyword} MASK without its number in {where}")
            mask = f" MASK {words[1]}"
            words = words[2:]
        values = self.coordinates(words, keyword)
        if keyword == "RECT":
            if len(values) != 4:
                self.error(f"RECT with {len(values)} coordinates in {where}")
            x1, y1, x2, y2 = values
            points = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
        else:
            if len(values) < 6 or len(values) % 2:
                self.error(f"POLYGON with {len(values)} coordinates in {where}")
            points = tuple(values)
        return (layer, keyword + mask, points)

    def geometry(self, where):
        """LAYER, RECT and POLYGON statements up to END, as a list of shapes."""
        shapes = []
        layer = None
        while True:
            word = self.next(where)
            if word == "END":
                return shapes
            if word == "LAYER":
                words = self.statement(where)
                if not words:
                    self.error(f"LAYER without a name in {where}")
                layer = " ".join(words)
            elif word in ("RECT", "POLYGON"):
                shapes.append(self.shape(word, layer, where))
            elif word == "CLASS" and where.startswith("PORT"):
                self.statement(where)
            else:
                self.error(f"{word} is not understood in {where}")

    def pin(self, macro):
        name = self.next("PIN")
        where = f"PIN {name}"
        pin = {"direction": None, "use": None, "shape": None, "ports": 0, "shapes": []}
        while True:
            word = self.next(where)
            if word == "END":
                self.end(name, where)
                return name, pin
            if word == "DIRECTION":
                pin["direction"] = " ".join(self.statement(where))
            elif word == "USE":
                pin["use"] = " ".join(self.statement(where))
            elif word == "SHAPE":
                pin["shape"] = " ".join(self.statement(where))
            elif word == "PORT":
                pin["ports"] += 1
                pin["shapes"] += self.geometry(f"PORT of {where}")
            else:
                self.error(f"{word} is not understood in {where} of MACRO {macro}")

    def macro(self):
        name = self.next("MACRO")
        where = f"MACRO {name}"
        macro = {"name": name, "class": None, "origin": None, "size": None, "pins": {}, "obs": [], "obs_blocks": 0}
        while True:
            word = self.next(where)
            if word == "END":
                self.end(name, where)
                return macro
            if word == "CLASS":
                macro["class"] = " ".join(self.statement(where))
            elif word in ("FOREIGN", "SYMMETRY", "SITE"):
                self.statement(where)
            elif word == "ORIGIN":
                macro["origin"] = tuple(self.coordinates(self.statement(where), "ORIGIN"))
            elif word == "SIZE":
                words = self.statement(where)
                if len(words) != 3 or words[1] != "BY":
                    self.error(f"SIZE is not 'width BY height': {' '.join(words)}")
                macro["size"] = tuple(self.coordinates([words[0], words[2]], "SIZE"))
            elif word == "PIN":
                pin_name, pin = self.pin(name)
                if pin_name in macro["pins"]:
                    self.error(f"PIN {pin_name} appears twice in {where}")
                macro["pins"][pin_name] = pin
            elif word == "OBS":
                macro["obs_blocks"] += 1
                macro["obs"] += self.geometry(f"OBS of {where}")
            else:
                self.error(f"{word} is not understood in {where}")

    def read(self):
        macros = {}
        header = {}
        while self.position < len(self.tokens):
            word = self.next("the library")
            if word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID"):
                header[word] = " ".join(self.statement(word))
            elif word == "UNITS":
                while True:
                    word = self.next("UNITS")
                    if word == "END":
                        self.end("UNITS", "UNITS")
                        break
                    if word != "DATABASE":
                        self.error(f"{word} is not understood in UNITS")
                    header["DATABASE"] = " ".join(self.statement("UNITS"))
            elif word == "MACRO":
                macro = self.macro()
                if macro["name"] in macros:
                    self.error(f"MACRO {macro['name']} appears twice")
                macros[macro["name"]] = macro
            elif word == "END":
                self.end("LIBRARY", "the library")
                if self.position < len(self.tokens):
                    self.error("text after END LIBRARY")
            else:
                self.error(f"{word} is not understood at the library level")
        return header, macros


def read_macro(path, name):
    header, macros = Reader(path).read()
    if not macros:
        raise LefError(f"{path} holds no MACRO")
    if name is None:
        if len(macros) != 1:
            raise LefError(f"{path} holds {len(macros)} macros ({', '.join(sorted(macros))}), name one with --macro")
        name = next(iter(macros))
    if name not in macros:
        raise LefError(f"{path} holds no MACRO {name}")
    macro = macros[name]
    if macro["size"] is None:
        raise LefError(f"{path}: MACRO {name} has no SIZE")
    for pin_name, pin in macro["pins"].items():
        if not pin["shapes"]:
            raise LefError(f"{path}: PIN {pin_name} has no port shape")
    return header, macro


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

def describe(shape):
    layer, keyword, points = shape
    return f"{layer} {keyword} {' '.join(show(value) for value in points)}"


def shape_difference(first, second):
    first_count = collections.Counter(first)
    second_count = collections.Counter(second)
    return sorted((first_count - second_count).elements()), sorted((second_count - first_count).elements())


def main():
    parser = argparse.ArgumentParser(description="Compare the outline, pins and blockages of two LEF abstracts.")
    parser.add_argument("first", type=Path)
    parser.add_argument("second", type=Path)
    parser.add_argument("--macro", help="macro to compare where a file holds more than one")
    parser.add_argument("--listed", type=int, default=LISTED, help="differences to list")
    args = parser.parse_args()

    try:
        first_header, first = read_macro(args.first, args.macro)
        second_header, second = read_macro(args.second, args.macro)
    except LefError as error:
        print(f"compare_lef: FAIL, {error}")
        return 2

    differences = []
    rows = []

    # Outline
    outline = [first["size"] != second["size"], (first["origin"] or (0, 0)) != (second["origin"] or (0, 0))]
    if outline[0]:
        differences.append(f"outline: SIZE {' x '.join(map(show, first['size']))} against "
                           f"{' x '.join(map(show, second['size']))} um")
    if outline[1]:
        differences.append(f"outline: ORIGIN {first['origin']} against {second['origin']}")
    if first["name"] != second["name"] or first["class"] != second["class"]:
        differences.append(f"macro: {first['name']} CLASS {first['class']} against "
                           f"{second['name']} CLASS {second['class']}")
    rows.append(("Outline", " x ".join(map(show, first["size"])), " x ".join(map(show, second["size"])), sum(outline)))

    # Pins by name
    first_pins = first["pins"]
    second_pins = second["pins"]
    common = sorted(first_pins.keys() & second_pins.keys())
    only_first = sorted(first_pins.keys() - second_pins.keys())
    only_second = sorted(second_pins.keys() - first_pins.keys())
    differences += [f"pin {name}: only in the first" for name in only_first]
    differences += [f"pin {name}: only in the second" for name in only_second]
    rows.append(("Pins", len(first_pins), len(second_pins), len(only_first) + len(only_second)))

    counts = collections.Counter()
    rectangles = collections.Counter()
    for name in common:
        one, other = first_pins[name], second_pins[name]
        for field in ("direction", "use", "shape"):
            if one[field] != other[field]:
                counts[field] += 1
                differences.append(f"pin {name}: {field.upper()} {one[field]} against {other[field]}")
        extra_first, extra_second = shape_difference(one["shapes"], other["shapes"])
        rectangles["first"] += len(one["shapes"])
        rectangles["second"] += len(other["shapes"])
        if extra_first or extra_second:
            counts["shapes"] += 1
            rectangles["only first"] += len(extra_first)
            rectangles["only second"] += len(extra_second)
            differences += [f"pin {name}: {describe(shape)} only in the first" for shape in extra_first]
            differences += [f"pin {name}: {describe(shape)} only in the second" for shape in extra_second]
        if one["ports"] != other["ports"]:
            counts["ports"] += 1
            differences.append(f"pin {name}: {one['ports']} PORT groups against {other['ports']}")
    rows.append(("Pin directions", "", "", counts["direction"]))
    rows.append(("Pin uses", "", "", counts["use"]))
    rows.append(("Pin shape classes", "", "", counts["shape"]))
    rows.append(("Pins with other shapes", "", "", counts["shapes"]))
    rows.append(("Pins with other PORTs", "", "", counts["ports"]))
    rows.append(("Pin shapes, common pins", rectangles["first"], rectangles["second"],
                 rectangles["only first"] + rectangles["only second"]))

    # Blockages
    extra_first, extra_second = shape_difference(first["obs"], second["obs"])
    first_layers = sorted({shape[0] for shape in first["obs"]})
    second_layers = sorted({shape[0] for shape in second["obs"]})
    layer_difference = sorted(set(first_layers) ^ set(second_layers))
    differences += [f"OBS: layer {layer} only in the {'first' if layer in first_layers else 'second'}"
                    for layer in layer_difference]
    differences += [f"OBS: {describe(shape)} only in the first" for shape in extra_first]
    differences += [f"OBS: {describe(shape)} only in the second" for shape in extra_second]
    rows.append(("OBS layers", len(first_layers), len(second_layers), len(layer_difference)))
    rows.append(("OBS shapes", len(first["obs"]), len(second["obs"]), len(extra_first) + len(extra_second)))

    # Report
    print(f"compare_lef: {args.first} against {args.second}, MACRO {first['name']}")
    for key in sorted(first_header.keys() | second_header.keys()):
        if first_header.get(key) != second_header.get(key):
            print(f"INFO  {key} {first_header.get(key)} against {second_header.get(key)}, not compared")
    print()
    print(f"{'Item':<24} {'First':>16} {'Second':>16} {'Differ':>7}")
    for item, one, other, differ in rows:
        print(f"{item:<24} {str(one):>16} {str(other):>16} {differ:>7}")
    print()
    for line in differences[:args.listed]:
        print(f"DIFF  {line}")
    if len(differences) > args.listed:
        print(f"DIFF  and {len(differences) - args.listed} more")
    if differences:
        print(f"compare_lef: FAIL, {len(differences)} differences")
        return 1
    print(f"compare_lef: PASS, same outline, {len(common)} pins and {len(first['obs'])} OBS shapes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
