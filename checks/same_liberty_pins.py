#!/usr/bin/env python3
"""Compares the pins and buses of the one cell that two Liberty views describe."""

import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"""
    (?P<space>[ \t\r\f]+)
  | (?P<newline>\n)
  | (?P<continuation>\\[ \t\r]*\n)
  | (?P<comment>/\*.*?\*/)
  | (?P<string>"(?:[^"\\\n]|\\.)*")
  | (?P<symbol>[(){}:;,])
  | (?P<word>(?!/\*)[^\s(){}:;,"\\]+)
""", re.X | re.S)


class CheckFailure(Exception):
    pass


class Group:
    def __init__(self, kind, names, line):
        self.kind = kind
        self.names = names
        self.line = line
        self.groups = []
        self.attributes = {}


def tokens(path, text):
    """Words, strings and symbols with their line; a newline token ends a logical line."""
    found = []
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise CheckFailure(f"{path}:{line}: cannot parse '{text[position:position + 40].splitlines()[0]}'")
        kind = match.lastgroup
        value = match.group()
        if kind in ("newline", "symbol", "word", "string"):
            found.append((kind, value, line))
        line += value.count("\n")
        position = match.end()
    found.append(("end", "", line))
    return found


class Parser:
    def __init__(self, path, text):
        self.path = path
        self.items = tokens(path, text)
        self.index = 0

    def fail(self, message, line=None):
        line = self.items[self.index][2] if line is None else line
        raise CheckFailure(f"{self.path}:{line}: {message}")

    def peek(self, skip_newlines=True):
        index = self.index
        while skip_newlines and self.items[index][0] == "newline":
            index += 1
        return self.items[index]

    def take(self, skip_newlines=True):
        while skip_newlines and self.items[self.index][0] == "newline":
            self.index += 1
        item = self.items[self.index]
        if item[0] != "end":
            self.index += 1
        return item

    def arguments(self):
        values = []
        while True:
            kind, value, line = self.take()
            if value == ")" and kind == "symbol":
                return values
            if kind in ("word", "string"):
                values.append(value)
                if self.peek()[1] == ",":
                    self.take()
            else:
                self.fail(f"cannot parse '{value}' in a list of values", line)

    def statements(self, group):
        """Statements up to the closing brace of group, or to the end of the file at the top."""
        while True:
            kind, value, line = self.take()
            if kind == "end":
                if group is not None:
                    self.fail(f"the file ends inside {group.kind} ({', '.join(group.names)}) of line {group.line}",
                              line)
                return
            if kind == "symbol" and value == "}":
                if group is None:
                    self.fail("a closing brace has no group", line)
                return
            if kind == "symbol" and value == ";":
                continue
            if kind != "word":
                self.fail(f"cannot parse '{value}' where a statement starts", line)
            self.statement(group, value, line)

    def statement(self, group, name, line):
        kind, value, _ = self.take(skip_newlines=False)

        # Simple attribute, closed by a semicolon or by the end of its line
        if kind == "symbol" and value == ":":
            values = []
            while True:
                kind, value, at = self.take(skip_newlines=False)
                if kind in ("word", "string"):
                    values.append(value)
                elif (kind == "symbol" and value == ";") or kind == "newline":
                    break
                elif kind == "symbol" and value == "}":
                    self.index -= 1
                    break
                else:
                    self.fail(f"cannot parse '{value}' in the value of {name}", at)
            if not values:
                self.fail(f"attribute {name} has no value", line)
            if group is None:
                self.fail(f"attribute {name} stands outside any group", line)
            group.attributes.setdefault(name, []).append((" ".join(unquote(value) for value in values), line))
            return

        # Group or complex attribute
        if not (kind == "symbol" and value == "("):
            self.fail(f"cannot parse '{name} {value}'", line)
        names = [unquote(value) for value in self.arguments()]
        if self.peek()[1] == "{":
            self.take()
            child = Group(name, names, line)
            self.statements(child)
            if group is None:
                self.top.append(child)
            else:
                group.groups.append(child)
            return
        if group is None:
            self.fail(f"{name} stands outside any group", line)
        following = self.peek(skip_newlines=False)
        if following[1] == ";":
            self.take()
        elif following[0] not in ("newline", "end") and following[1] != "}":
            self.fail(f"cannot parse '{following[1]}' after {name} (...)", following[2])

    def parse(self):
        self.top = []
        self.statements(None)
        return self.top


def unquote(value):
    return value[1:-1] if len(value) >= 2 and value[0] == value[-1] == '"' else value


def single(group, name, where):
    values = group.attributes.get(name, [])
    if len(values) > 1:
        raise CheckFailure(f"{where} gives {name} {len(values)} times, at lines "
                           f"{', '.join(str(line) for _, line in values)}")
    return values[0][0] if values else None


def bus_range(bus_type, types, where):
    if bus_type not in types:
        raise CheckFailure(f"{where} has bus_type {bus_type}, which no type group declares")
    declared = types[bus_type]
    numbers = []
    for name in ("bit_width", "bit_from", "bit_to"):
        value = single(declared, name, f"type {bus_type}")
        if value is None or not re.fullmatch(r"-?\d+", value):
            raise CheckFailure(f"type {bus_type} has no whole {name}")
        numbers.append(int(value))
    return tuple(numbers)


def read_view(path):
    try:
        text = Path(path).read_text(encoding="utf-8")
    except OSError as error:
        raise CheckFailure(f"cannot read {path}: {error.strerror}") from None
    except UnicodeDecodeError:
        raise CheckFailure(f"{path} is not a text Liberty file") from None

    top = Parser(path, text).parse()
    if len(top) != 1 or top[0].kind != "library":
        raise CheckFailure(f"{path} holds {', '.join(group.kind for group in top) or 'nothing'}, "
                           f"not one library group")
    library = top[0]
    cells = [group for group in library.groups if group.kind == "cell"]
    if len(cells) != 1 or len(cells[0].names) != 1:
        raise CheckFailure(f"{path} describes {len(cells)} cells, not one")
    cell = cells[0]
    name = cell.names[0]
    types = {}
    for group in library.groups + cell.groups:
        if group.kind == "type":
            if len(group.names) != 1:
                raise CheckFailure(f"{path}:{group.line}: a type group must have one name")
            types[group.names[0]] = group

    # Pins, buses with their members, and supply pins of the cell
    pins = {}
    buses = {}
    for group in cell.groups:
        where = f"{path}:{group.line}: {group.kind} ({', '.join(group.names)})"
        if group.kind == "bundle":
            raise CheckFailure(f"{where} is a bundle, which this check does not read")
        if group.kind not in ("pin", "bus", "pg_pin"):
            continue
        if not group.names:
            raise CheckFailure(f"{where} has no name")
        for member in group.names:
            if member in pins or member in buses:
                raise CheckFailure(f"{where} names {member} a second time")
        if group.kind == "pg_pin":
            for member in group.names:
                pins[member] = f"supply {single(group, 'pg_type', where)}"
            continue
        direction = single(group, "direction", where)
        if group.kind == "pin":
            if direction is None:
                raise CheckFailure(f"{where} has no direction")
            for member in group.names:
                pins[member] = direction
            continue

        if len(group.names) != 1:
            raise CheckFailure(f"{where} must have one name")
        bus_type = single(group, "bus_type", where)
        if bus_type is None:
            raise CheckFailure(f"{where} has no bus_type")
        members = {}
        for child in group.groups:
            if child.kind != "pin":
                continue
            own = single(child, "direction", f"{path}:{child.line}: pin ({', '.join(child.names)})")
            if own is None and direction is None:
                raise CheckFailure(f"{path}:{child.line}: pin ({', '.join(child.names)}) of bus "
                                   f"{group.names[0]} has no direction")
            for member in child.names:
                if member in members:
                    raise CheckFailure(f"{where} names member {member} a second time")
                members[member] = own or direction
        buses[group.names[0]] = {"direction": direction, "range": bus_range(bus_type, types, where),
                                 "members": members}

    if not pins and not buses:
        raise CheckFailure(f"{path} describes cell {name} without pins")
    return name, pins, buses


def describe_range(numbers):
    width, start, end = numbers
    return f"[{start}:{end}] of width {width}"


def compare(reference_path, other_path):
    reference = read_view(reference_path)
    other = read_view(other_path)
    first, second = Path(reference_path).name, Path(other_path).name
    if first == second:
        first, second = reference_path, other_path

    differences = []
    if reference[0] != other[0]:
        differences.append(f"the cell is {reference[0]} in {first} and {other[0]} in {second}")

    for kind, index in (("pin", 1), ("bus", 2)):
        ours, theirs = reference[index], other[index]
        for name in sorted(set(ours) | set(theirs)):
            if name not in theirs:
                differences.append(f"{kind} {name} is in {first} but not in {second}")
                continue
            if name not in ours:
                differences.append(f"{kind} {name} is in {second} but not in {first}")
                continue
            if kind == "pin":
                if ours[name] != theirs[name]:
                    differences.append(f"pin {name} is {ours[name]} in {first} and {theirs[name]} in {second}")
                continue
            if ours[name]["direction"] != theirs[name]["direction"]:
                differences.append(f"bus {name} is {ours[name]['direction']} in {first} and "
                                   f"{theirs[name]['direction']} in {second}")
            if ours[name]["range"] != theirs[name]["range"]:
                differences.append(f"bus {name} is {describe_range(ours[name]['range'])} in {first} and "
                                   f"{describe_range(theirs[name]['range'])} in {second}")
            ours_members, theirs_members = ours[name]["members"], theirs[name]["members"]
            for member in sorted(set(ours_members) | set(theirs_members)):
                if member not in theirs_members:
                    differences.append(f"bus {name} has member {member} in {first} but not in {second}")
                elif member not in ours_members:
                    differences.append(f"bus {name} has member {member} in {second} but not in {first}")
                elif ours_members[member] != theirs_members[member]:
                    differences.append(f"bus {name} member {member} is {ours_members[member]} in {first} and "
                                       f"{theirs_members[member]} in {second}")

    if len(differences) > 1:
        for difference in differences:
            print(f"same_liberty_pins: differs: {difference}")
        raise CheckFailure(f"{first} and {second} differ in {len(differences)} ways, first: {differences[0]}")
    if differences:
        raise CheckFailure(f"{first} and {second} differ: {differences[0]}")
    _, pins, buses = reference
    bits = sum(bus["range"][0] for bus in buses.values())
    print(f"same_liberty_pins: PASS: cell {reference[0]} has the same {len(pins)} pins and {len(buses)} buses "
          f"({bits} bits) with the same directions and ranges in {first} and {second}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", metavar="REFERENCE.lib")
    parser.add_argument("other", metavar="OTHER.lib")
    arguments = parser.parse_args()
    try:
        compare(arguments.reference, arguments.other)
    except CheckFailure as error:
        print(f"same_liberty_pins: FAIL: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
