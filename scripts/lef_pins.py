#!/usr/bin/env python3
"""Pins and outline of a block abstract, written to a case file or checked against one."""
import argparse
import re
import sys
import textwrap
from collections import Counter
from decimal import Decimal, InvalidOperation
from pathlib import Path

TOKEN = re.compile(r'"[^"]*"|;|[^\s;]+')
ORDER_LINES = 20


class LefError(Exception):
    pass


class Macro:
    def __init__(self, name):
        self.name = name
        self.size = None
        self.pins = {}

    def add_pin(self, name, where):
        if name in self.pins:
            raise LefError(f"{where}: pin {name} appears twice")
        pin = Pin(name)
        self.pins[name] = pin
        return pin


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = None
        self.ports = []

    def shapes(self):
        """(port, layer, rectangle) of every shape, rectangle as decimals."""
        found = []
        for index, port in enumerate(self.ports, 1):
            for layer, rect in port:
                found.append((index, layer, tuple(Decimal(value) for value in rect)))
        return found


# LEF READER
def tokens(text):
    for line_number, line in enumerate(text.splitlines(), 1):
        for match in TOKEN.finditer(line):
            word = match.group(0)
            if word.startswith("#"):
                break
            yield line_number, word


class Reader:
    def __init__(self, path, text):
        self.path = path
        self.words = list(tokens(text))
        self.index = 0

    def where(self):
        if self.index < len(self.words):
            return f"{self.path} line {self.words[self.index][0]}"
        return f"{self.path} at its end"

    def peek(self):
        return self.words[self.index][1] if self.index < len(self.words) else None

    def take(self):
        if self.index >= len(self.words):
            raise LefError(f"{self.path} ends inside a statement or block")
        word = self.words[self.index][1]
        self.index += 1
        return word

    def statement(self):
        """The words up to the next semicolon, the semicolon dropped."""
        words = []
        while True:
            word = self.take()
            if word == ";":
                return words
            words.append(word)

    def skip_block(self, end_words):
        """Skip statements up to an END line of end_words, as in OBS or UNITS."""
        while True:
            if self.peek() == "END":
                self.take()
                if end_words:
                    self.take()
                return
            self.statement()


def read_lef(path):
    text = Path(path).read_text()
    if not text.strip():
        raise LefError(f"{path} is empty")
    reader = Reader(path, text)
    macros = []
    while reader.peek() is not None:
        where = reader.where()
        word = reader.take()
        if word == "MACRO":
            macros.append(read_macro(reader, reader.take()))
        elif word == "END":
            if reader.peek() != "LIBRARY":
                raise LefError(f"{where}: END {reader.peek()} outside any MACRO")
            break
        elif word in ("UNITS", "PROPERTYDEFINITIONS"):
            reader.skip_block(end_words=1)
        elif word in ("SITE", "VIA", "VIARULE", "NONDEFAULTRULE", "LAYER"):
            raise LefError(f"{where}: {word} is a technology statement, not part of a block abstract")
        else:
            reader.index -= 1
            reader.statement()
    if not macros:
        raise LefError(f"{path} has no MACRO")
    if len(macros) > 1:
        raise LefError(f"{path} has {len(macros)} MACROs, {', '.join(macro.name for macro in macros)}")
    macro = macros[0]
    if macro.size is None:
        raise LefError(f"{path}: MACRO {macro.name} has no SIZE")
    if not macro.pins:
        raise LefError(f"{path}: MACRO {macro.name} has no pins")
    return macro


def read_macro(reader, name):
    macro = Macro(name)
    while True:
        where = reader.where()
        word = reader.take()
        if word == "END":
            closing = reader.take()
            if closing != name:
                raise LefError(f"{where}: END {closing} inside MACRO {name}")
            return macro
        if word == "PIN":
            read_pin(reader, macro.add_pin(reader.take(), where))
        elif word in ("OBS", "DENSITY"):
            reader.skip_block(end_words=0)
        elif word == "SIZE":
            values = reader.statement()
            if len(values) != 3 or values[1] != "BY" or macro.size is not None:
                raise LefError(f"{where}: unread SIZE statement of MACRO {name}")
            macro.size = (values[0], values[2])
        else:
            reader.statement()


def read_pin(reader, pin):
    while True:
        where = reader.where()
        word = reader.take()
        if word == "END":
            closing = reader.take()
            if closing != pin.name:
                raise LefError(f"{where}: END {closing} inside PIN {pin.name}")
            break
        if word == "PORT":
            pin.ports.append(read_port(reader, pin))
        elif word in ("DIRECTION", "USE"):
            value = " ".join(reader.statement())
            setattr(pin, word.lower(), value)
        else:
            # Antenna figures, SHAPE and other attributes are not pin placement.
            reader.statement()
    for field in ("direction", "use"):
        if getattr(pin, field) is None:
            raise LefError(f"{reader.path}: pin {pin.name} has no {field.upper()}")
    if not any(pin.ports):
        raise LefError(f"{reader.path}: pin {pin.name} has no RECT")


def read_port(reader, pin):
    """[(layer, rectangle as written)] of one PORT."""
    shapes, layer = [], None
    while True:
        where = reader.where()
        if reader.peek() == "END":
            reader.take()
            return shapes
        words = reader.statement()
        if len(words) == 2 and words[0] == "LAYER":
            layer = words[1]
        elif len(words) == 5 and words[0] == "RECT" and layer is not None:
            for value in words[1:]:
                decimal_of(value, where)
            shapes.append((layer, tuple(words[1:])))
        else:
            raise LefError(f"{where}: pin {pin.name} has a port statement this check does not read, {' '.join(words)}")


def decimal_of(value, where):
    try:
        return Decimal(value)
    except InvalidOperation:
        raise LefError(f"{where}: {value} is not a number") from None


# CASE FILE
def write_case(path, macro, source):
    header = textwrap.wrap(f"Generated by scripts/lef_pins.py --write from {source}.", 94)
    header += [
        "Pins in the abstract's order with direction, use and port shapes, and the outline. The",
        "numbers are copied as the abstract writes them.",
    ]
    lines = [f"# {line}" for line in header] + [
        f"MACRO {macro.name}",
        f"SIZE {macro.size[0]} BY {macro.size[1]}",
    ]
    for pin in macro.pins.values():
        lines.append(f"PIN {pin.name} DIRECTION {pin.direction} USE {pin.use}")
        for port in pin.ports:
            lines.append("  PORT")
            layer = None
            for shape_layer, rect in port:
                if shape_layer != layer:
                    lines.append(f"    LAYER {shape_layer}")
                    layer = shape_layer
                lines.append(f"      RECT {' '.join(rect)}")
    Path(path).write_text("\n".join(lines) + "\n")


CASE_LINE = {
    "MACRO": re.compile(r"MACRO (\S+)"),
    "SIZE": re.compile(r"SIZE (\S+) BY (\S+)"),
    "PIN": re.compile(r"PIN (\S+) DIRECTION (.+) USE (\S+)"),
    "PORT": re.compile(r"PORT"),
    "LAYER": re.compile(r"LAYER (\S+)"),
    "RECT": re.compile(r"RECT (\S+) (\S+) (\S+) (\S+)"),
}


def read_case(path):
    text = Path(path).read_text()
    if not text.strip():
        raise LefError(f"{path} is empty")
    macro, pin, port, layer = None, None, None, None
    for line_number, line in enumerate(text.splitlines(), 1):
        where = f"{path} line {line_number}"
        stripped = line.strip()
        if not stripped or stripped.startswith("#"):
            continue
        keyword = stripped.split()[0]
        pattern = CASE_LINE.get(keyword)
        match = pattern.fullmatch(stripped) if pattern else None
        if not match:
            raise LefError(f"{where} does not parse: {stripped}")
        if keyword == "MACRO":
            if macro is not None:
                raise LefError(f"{where}: a second MACRO")
            macro = Macro(match.group(1))
            continue
        if macro is None:
            raise LefError(f"{where}: {keyword} before the MACRO line")
        if keyword == "SIZE":
            if macro.size is not None:
                raise LefError(f"{where}: a second SIZE")
            for value in match.groups():
                decimal_of(value, where)
            macro.size = match.groups()
        elif keyword == "PIN":
            pin = macro.add_pin(match.group(1), where)
            pin.direction, pin.use = match.group(2), match.group(3)
            port, layer = None, None
        elif keyword == "PORT":
            if pin is None:
                raise LefError(f"{where}: PORT outside a PIN")
            port, layer = [], None
            pin.ports.append(port)
        elif keyword == "LAYER":
            if port is None:
                raise LefError(f"{where}: LAYER outside a PORT")
            layer = match.group(1)
        else:
            if layer is None:
                raise LefError(f"{where}: RECT without a LAYER")
            for value in match.groups():
                decimal_of(value, where)
            port.append((layer, match.groups()))
    if macro is None:
        raise LefError(f"{path} has no MACRO line")
    if macro.size is None:
        raise LefError(f"{path} has no SIZE line")
    if not macro.pins:
        raise LefError(f"{path} has no pins")
    for pin in macro.pins.values():
        if not any(pin.ports):
            raise LefError(f"{path}: pin {pin.name} has no RECT")
    return macro


# COMPARISON
def shape_text(shape):
    port, layer, rect = shape
    return f"port {port} {layer} RECT {' '.join(str(value) for value in rect)}"


def differences(case, lef):
    found = []
    if case.name != lef.name:
        found.append(f"macro: {case.name} in the case, {lef.name} in the abstract")

    # Values compare as decimals, so 0.24 and 0.240 are the same coordinate.
    case_size = tuple(Decimal(value) for value in case.size)
    lef_size = tuple(Decimal(value) for value in lef.size)
    if case_size != lef_size:
        found.append(f"size: {' BY '.join(case.size)} in the case, {' BY '.join(lef.size)} in the abstract")

    for name in case.pins:
        if name not in lef.pins:
            found.append(f"missing pin {name}")
    for name in lef.pins:
        if name not in case.pins:
            found.append(f"extra pin {name}")

    for name, want in case.pins.items():
        have = lef.pins.get(name)
        if have is None:
            continue
        for field in ("direction", "use"):
            if getattr(want, field) != getattr(have, field):
                found.append(f"pin {name}: {field} {getattr(want, field)} in the case, "
                             f"{getattr(have, field)} in the abstract")
        want_shapes, have_shapes = Counter(want.shapes()), Counter(have.shapes())
        gone = sorted((want_shapes - have_shapes).elements())
        new = sorted((have_shapes - want_shapes).elements())
        if len(gone) == 1 and len(new) == 1:
            found.append(f"pin {name}: {shape_text(gone[0])} became {shape_text(new[0])}")
            continue
        for shape in gone:
            found.append(f"pin {name}: {shape_text(shape)} is missing")
        for shape in new:
            found.append(f"pin {name}: {shape_text(shape)} is extra")

    found.extend(order_differences(case, lef))
    return found


def order_differences(case, lef):
    case_order = [name for name in case.pins if name in lef.pins]
    lef_order = [name for name in lef.pins if name in case.pins]
    case_position = {name: index for index, name in enumerate(case.pins, 1)}
    lef_position = {name: index for index, name in enumerate(lef.pins, 1)}
    moved = [lef_name for case_name, lef_name in zip(case_order, lef_order) if case_name != lef_name]
    lines = [f"pin order: {name} is pin {lef_position[name]} of the abstract and pin {case_position[name]} of the case"
             for name in moved[:ORDER_LINES]]
    if len(moved) > ORDER_LINES:
        lines.append(f"pin order: {len(moved) - ORDER_LINES} more pins out of place")
    return lines


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    mode = parser.add_mutually_exclusive_group(required=True)
    mode.add_argument("--write", action="store_true", help="write CASE from LEF")
    mode.add_argument("--check", action="store_true", help="compare LEF with CASE")
    parser.add_argument("case")
    parser.add_argument("lef")
    parser.add_argument("--source", help="the abstract named in the case file's header, by default LEF")
    args = parser.parse_args(argv)

    try:
        lef = read_lef(args.lef)
        if args.write:
            write_case(args.case, lef, args.source or args.lef)
            print(f"lef_pins: wrote {args.case}, {len(lef.pins)} pins of MACRO {lef.name}")
            return 0
        case = read_case(args.case)
    except (OSError, UnicodeDecodeError, LefError) as error:
        if isinstance(error, OSError):
            print(f"lef_pins: {error.filename}: {error.strerror}")
        else:
            print(f"lef_pins: {error}")
        print(f"lef_pins: FAIL, {args.case} not written" if args.write else "lef_pins: FAIL, the check could not run")
        return 1

    found = differences(case, lef)
    for line in found:
        print(f"lef_pins: {line}")
    if found:
        print(f"lef_pins: FAIL, {len(found)} differences between {args.lef} and {args.case}")
        return 1
    print(f"lef_pins: PASS, {args.lef} has the {len(case.pins)} pins, pin order and outline of {args.case}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
