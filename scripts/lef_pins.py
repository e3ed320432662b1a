#!/usr/bin/env python3
"""Pins of a built abstract LEF against the committed one."""

import re
import sys

TOKEN = re.compile(r'"[^"]*"|;|[^\s;]+')
NUMBER = re.compile(r"^[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?$")

# Pin statements that are read but not compared
PIN_OTHER = ("SHAPE", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY",
             "MUSTJOIN", "PROPERTY")
PORT_SHAPES = ("RECT", "POLYGON", "PATH", "VIA")


class ParseError(Exception):
    pass


def normal(token):
    if NUMBER.match(token):
        text = f"{float(token):.3f}"
        return "0.000" if text == "-0.000" else text
    return token


class Tokens:
    def __init__(self, text):
        text = "\n".join(line.split("#", 1)[0] for line in text.splitlines())
        self.words = TOKEN.findall(text)
        self.index = 0

    def next(self, what):
        if self.index >= len(self.words):
            raise ParseError(f"file ends inside {what}")
        word = self.words[self.index]
        self.index += 1
        return word

    def statement(self, first, what):
        words = [first]
        while True:
            word = self.next(what)
            if word == ";":
                return words
            words.append(word)


def read_port(tokens, pin):
    # Each shape is kept with its layer, so that shape order within a port is free.
    layer = None
    shapes = []
    while True:
        word = tokens.next(f"a PORT of pin {pin}")
        if word == "END":
            break
        words = tokens.statement(word, f"a PORT of pin {pin}")
        if word in ("LAYER", "WIDTH", "CLASS"):
            if word == "LAYER":
                layer = " ".join(words)
            continue
        if word not in PORT_SHAPES:
            raise ParseError(f"pin {pin} has '{' '.join(words)}' in a PORT")
        if word != "VIA" and layer is None:
            raise ParseError(f"pin {pin} has a {word} before any LAYER")
        shape = " ".join(normal(w) for w in words)
        shapes.append(shape if word == "VIA" else f"{layer} {shape}")
    if not shapes:
        raise ParseError(f"pin {pin} has a PORT without shapes")
    return tuple(sorted(shapes))


def read_pin(tokens, name):
    pin = {"DIRECTION": "(none)", "USE": "(none)", "ports": []}
    while True:
        word = tokens.next(f"pin {name}")
        if word == "END":
            end = tokens.next(f"pin {name}")
            if end != name:
                raise ParseError(f"pin {name} ends with END {end}")
            break
        if word == "PORT":
            pin["ports"].append(read_port(tokens, name))
            continue
        words = tokens.statement(word, f"pin {name}")
        if word in ("DIRECTION", "USE"):
            if pin[word] != "(none)":
                raise ParseError(f"pin {name} has two {word} statements")
            pin[word] = " ".join(words[1:])
        elif not (word in PIN_OTHER or word.startswith("ANTENNA")):
            raise ParseError(f"pin {name} has '{' '.join(words)}'")
    if not pin["ports"]:
        raise ParseError(f"pin {name} has no PORT")
    pin["ports"] = sorted(pin["ports"])
    return pin


def skip_block(tokens, what):
    while True:
        word = tokens.next(what)
        if word == "END":
            return
        tokens.statement(word, what)


def read_macro(tokens, name):
    macro = {"name": name, "SIZE": None, "pins": {}}
    while True:
        word = tokens.next(f"MACRO {name}")
        if word == "END":
            end = tokens.next(f"MACRO {name}")
            if end != name:
                raise ParseError(f"MACRO {name} ends with END {end}")
            break
        if word == "PIN":
            pin = tokens.next(f"MACRO {name}")
            if pin in macro["pins"]:
                raise ParseError(f"pin {pin} appears twice")
            macro["pins"][pin] = read_pin(tokens, pin)
        elif word in ("OBS", "DENSITY"):
            skip_block(tokens, f"the {word} of MACRO {name}")
        else:
            words = tokens.statement(word, f"MACRO {name}")
            if word == "SIZE":
                if len(words) != 4 or words[2] != "BY" or not all(NUMBER.match(w) for w in words[1:4:2]):
                    raise ParseError(f"MACRO {name} has '{' '.join(words)}'")
                macro["SIZE"] = f"{normal(words[1])} BY {normal(words[3])}"
    if macro["SIZE"] is None:
        raise ParseError(f"MACRO {name} has no SIZE")
    return macro


def read_lef(path):
    try:
        with open(path) as lef:
            text = lef.read()
    except OSError as error:
        raise ParseError(f"cannot be read ({error.strerror})")
    if not text.strip():
        raise ParseError("is empty")
    tokens = Tokens(text)
    macros = []
    while tokens.index < len(tokens.words):
        word = tokens.next("the library")
        if word == "MACRO":
            macros.append(read_macro(tokens, tokens.next("the library")))
    if len(macros) != 1:
        raise ParseError(f"holds {len(macros)} MACROs, not one")
    return macros[0]


def first_missing(ours, theirs):
    flat_ours = [shape for port in ours for shape in port]
    flat_theirs = [shape for port in theirs for shape in port]
    for shape in flat_ours:
        if shape in flat_theirs:
            flat_theirs.remove(shape)
        else:
            return shape
    return "(none)"


def main():
    if len(sys.argv) != 3:
        print("FAIL  usage: lef_pins.py BUILT.lef COMMITTED.lef")
        return 1

    sides = {}
    for side, path in zip(("built", "committed"), sys.argv[1:]):
        try:
            sides[side] = read_lef(path)
        except ParseError as error:
            print(f"FAIL  {side} LEF {path} {error}")
    if len(sides) != 2:
        return 1
    built = sides["built"]
    committed = sides["committed"]
    failures = 0

    # Outline
    if (built["name"], built["SIZE"]) == (committed["name"], committed["SIZE"]):
        print(f"pass  MACRO {built['name']} SIZE {built['SIZE']}")
    else:
        print(f"FAIL  MACRO {built['name']} SIZE {built['SIZE']} built, "
              f"MACRO {committed['name']} SIZE {committed['SIZE']} committed")
        failures += 1

    # Pin names
    only_built = sorted(set(built["pins"]) - set(committed["pins"]))
    only_committed = sorted(set(committed["pins"]) - set(built["pins"]))
    for name in only_built:
        print(f"FAIL  pin {name} only in the built LEF")
    for name in only_committed:
        print(f"FAIL  pin {name} missing from the built LEF")
    failures += len(only_built) + len(only_committed)
    common = sorted(set(built["pins"]) & set(committed["pins"]))
    if not only_built and not only_committed:
        print(f"pass  pin names, {len(common)} in both")

    # Direction and use
    for item in ("DIRECTION", "USE"):
        differ = 0
        for name in common:
            ours = built["pins"][name][item]
            theirs = committed["pins"][name][item]
            if ours != theirs:
                print(f"FAIL  pin {name} {item} {ours} built, {theirs} committed")
                differ += 1
        if not differ:
            print(f"pass  {item} of {len(common)} pins")
        failures += differ

    # Port shapes
    differ = 0
    for name in common:
        ours = built["pins"][name]["ports"]
        theirs = committed["pins"][name]["ports"]
        if ours != theirs:
            print(f"FAIL  pin {name} PORT shapes differ: built has {first_missing(ours, theirs)}, "
                  f"committed has {first_missing(theirs, ours)} "
                  f"({sum(map(len, ours))} and {sum(map(len, theirs))} shapes in "
                  f"{len(ours)} and {len(theirs)} ports)")
            differ += 1
    if not differ:
        shapes = sum(len(port) for name in common for port in built["pins"][name]["ports"])
        print(f"pass  PORT shapes of {len(common)} pins, {shapes} shapes")
    failures += differ

    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
