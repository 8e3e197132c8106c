#!/usr/bin/env python3
import re
import sys
from decimal import Decimal, InvalidOperation

MAX_LINES = 20
TOKEN = re.compile(r'"[^"]*"|;|[^\s;]+')
NUMBER = re.compile(r"[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?")
PIN_STATEMENTS = {
    "DIRECTION", "USE", "SHAPE", "MUSTJOIN", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY",
    "GROUNDSENSITIVITY", "PROPERTY",
}
COORDINATES = {
    "RECT": lambda count: count == 4,
    "POLYGON": lambda count: count >= 6 and count % 2 == 0,
    "PATH": lambda count: count >= 2 and count % 2 == 0,
    "VIA": lambda count: count == 2,
}


class LefError(Exception):
    pass


def canonical(word):
    # Numbers compare by value, so 0 and 0.0 are the same coordinate.
    if not NUMBER.fullmatch(word):
        return word
    return format((Decimal(word) + 0).normalize(), "f")


# TOKENS
class Reader:
    def __init__(self, path, text):
        self.path = path
        self.tokens = []
        for line, content in enumerate(text.splitlines(), 1):
            for match in TOKEN.finditer(content):
                if match.group().startswith("#"):
                    break
                self.tokens.append((match.group(), line))
        self.position = 0

    def fail(self, line, message):
        raise LefError(f"{self.path}:{line}: {message}")

    def peek(self, context):
        if self.position >= len(self.tokens):
            self.fail(self.tokens[-1][1] if self.tokens else 0, f"file ends inside {context}")
        return self.tokens[self.position]

    def next(self, context):
        token = self.peek(context)
        self.position += 1
        return token

    # The abstract writer puts every statement on one line, so a statement that does not end on the line where
    # it starts is taken as a broken line rather than joined with the next.
    def statement(self, context):
        words = []
        word, first = self.next(context)
        while word != ";":
            words.append(word)
            word, line = self.next(context)
            if line != first:
                self.fail(first, f"cannot parse '{' '.join(words)}' (no ';') in {context}")
        if not words:
            self.fail(first, f"empty statement in {context}")
        return words, first


# PINS
def read_shape(reader, words, line, context):
    kind, rest = words[0], words[1:]
    prefix = []
    if rest[:1] == ["MASK"]:
        if len(rest) < 2 or not rest[1].isdigit():
            reader.fail(line, f"cannot parse MASK in {context}")
        prefix, rest = rest[:2], rest[2:]
    if kind == "VIA":
        prefix, rest = prefix + rest[-1:], rest[:-1]
    if not all(NUMBER.fullmatch(word) for word in rest) or not COORDINATES[kind](len(rest)):
        reader.fail(line, f"cannot parse '{' '.join(words)} ;' in {context}")
    return (kind, *prefix, *(canonical(word) for word in rest))


def read_port(reader, pin):
    context = f"a PORT of pin {pin}"
    layer = None
    shapes = []
    while reader.peek(context)[0] != "END":
        words, line = reader.statement(context)
        keyword = words[0]
        if keyword == "CLASS" and not shapes and layer is None:
            shapes.append(("CLASS", *words[1:]))
        elif keyword == "LAYER" and len(words) >= 2:
            layer = ("LAYER", *(canonical(word) for word in words[1:]))
        elif keyword == "VIA":
            shapes.append(read_shape(reader, words, line, context))
        elif keyword in COORDINATES and layer is not None:
            shapes.append(layer + read_shape(reader, words, line, context))
        else:
            reader.fail(line, f"cannot parse '{' '.join(words)} ;' in {context}")
    reader.next(context)
    return sorted(shapes)


def read_pin(reader, name):
    context = f"pin {name}"
    statements = {}
    ports = []
    while True:
        word, line = reader.peek(context)
        if word == "END":
            reader.next(context)
            end, line = reader.next(context)
            if end != name:
                reader.fail(line, f"END {end} closes pin {name}")
            return {"statements": statements, "ports": sorted(ports)}
        if word == "PORT":
            reader.next(context)
            ports.append(read_port(reader, name))
            continue
        words, line = reader.statement(context)
        keyword = words[0]
        if keyword not in PIN_STATEMENTS and not keyword.startswith("ANTENNA"):
            reader.fail(line, f"cannot parse '{' '.join(words)} ;' in {context}")
        statements.setdefault(keyword, []).append(" ".join(canonical(word) for word in words[1:]))


# MACRO
def read_macro(reader, name):
    context = f"MACRO {name}"
    header = {}
    pins = {}
    while True:
        word, line = reader.next(context)
        if word == "END":
            end, line = reader.next(context)
            if end != name:
                reader.fail(line, f"END {end} closes MACRO {name}")
            return {"name": name, "header": header, "pins": pins}
        if word == "PIN":
            pin, line = reader.next(context)
            if pin in pins:
                reader.fail(line, f"pin {pin} appears twice")
            pins[pin] = read_pin(reader, pin)
        elif word in ("OBS", "DENSITY"):
            while reader.peek(context)[0] != "END":
                reader.statement(f"{word} of {context}")
            reader.next(context)
        else:
            reader.position -= 1
            words, line = reader.statement(context)
            header.setdefault(words[0], []).append(" ".join(canonical(word) for word in words[1:]))


def read_lef(path):
    try:
        with open(path, encoding="ascii") as channel:
            reader = Reader(path, channel.read())
    except (OSError, UnicodeDecodeError) as error:
        raise LefError(f"cannot read {path}: {error}")
    starts = [index for index, (word, line) in enumerate(reader.tokens)
              if word == "MACRO" and (index == 0 or reader.tokens[index - 1][1] != line)]
    if not starts:
        raise LefError(f"{path}: no MACRO")
    if len(starts) > 1:
        raise LefError(f"{path}: {len(starts)} macros where an abstract has one")
    reader.position = starts[0] + 1
    name, _ = reader.next("MACRO")
    macro = read_macro(reader, name)
    if not macro["pins"]:
        raise LefError(f"{path}: MACRO {name} has no pins")
    if "SIZE" not in macro["header"]:
        raise LefError(f"{path}: MACRO {name} has no SIZE")
    return macro


# COMPARISON
def listed(values):
    return " / ".join(values) if values else "(none)"


def compare(reference, built):
    differences = []
    if reference["name"] != built["name"]:
        differences.append(f"MACRO {built['name']}, reference {reference['name']}")
    for keyword in sorted(set(reference["header"]) | set(built["header"])):
        old = reference["header"].get(keyword, [])
        new = built["header"].get(keyword, [])
        if old != new:
            differences.append(f"{keyword} {listed(new)}, reference {listed(old)}")

    for pin in reference["pins"]:
        if pin not in built["pins"]:
            differences.append(f"pin {pin} missing")
    for pin in built["pins"]:
        if pin not in reference["pins"]:
            differences.append(f"pin {pin} not in the reference")
    old_order = [pin for pin in reference["pins"] if pin in built["pins"]]
    new_order = [pin for pin in built["pins"] if pin in reference["pins"]]
    for position, (old, new) in enumerate(zip(old_order, new_order)):
        if old != new:
            differences.append(f"pin order differs at position {position + 1}: {new}, reference {old}")
            break

    for pin in old_order:
        old, new = reference["pins"][pin], built["pins"][pin]
        for keyword in sorted(set(old["statements"]) | set(new["statements"])):
            before = old["statements"].get(keyword, [])
            after = new["statements"].get(keyword, [])
            if before != after:
                differences.append(f"pin {pin} {keyword} {listed(after)}, reference {listed(before)}")
        if len(old["ports"]) != len(new["ports"]):
            differences.append(f"pin {pin} has {len(new['ports'])} PORTs, reference {len(old['ports'])}")
            continue
        for index, (before, after) in enumerate(zip(old["ports"], new["ports"])):
            label = f"pin {pin}" + (f" PORT {index + 1}" if len(old["ports"]) > 1 else "")
            for shape in before:
                if shape not in after:
                    differences.append(f"{label} lost {' '.join(shape)}")
            for shape in after:
                if shape not in before:
                    differences.append(f"{label} has {' '.join(shape)}")
    return differences


def main(arguments):
    if len(arguments) != 2:
        print("usage: check_abstract.py REFERENCE BUILT", file=sys.stderr)
        print("ABSTRACT FAIL: wrong arguments")
        return 1

    macros = []
    for label, path in zip(("reference", "built"), arguments):
        try:
            macro = read_lef(path)
        except LefError as error:
            print(error)
            print(f"ABSTRACT FAIL: the {label} abstract could not be read")
            return 1
        shapes = sum(shape[0] != "CLASS" for pin in macro["pins"].values() for port in pin["ports"] for shape in port)
        print(f"{label} {path}: MACRO {macro['name']}, SIZE {macro['header']['SIZE'][0]}, "
              f"{len(macro['pins'])} pins, {shapes} port shapes")
        macros.append(macro)

    differences = compare(*macros)
    for line in differences[:MAX_LINES]:
        print(line)
    if len(differences) > MAX_LINES:
        print(f"... and {len(differences) - MAX_LINES} more")
    if differences:
        count = len(differences)
        print(f"ABSTRACT FAIL: {count} difference{'s' if count > 1 else ''} from the reference")
        return 1
    print(f"ABSTRACT PASS: MACRO {macros[1]['name']} has the reference's header and {len(macros[1]['pins'])} pins")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
