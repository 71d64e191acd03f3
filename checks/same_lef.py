#!/usr/bin/env python3
"""Compares two abstract LEF views of the block: size, pins with their shapes, and obstructions."""

import re
import sys


def read_view(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"same_lef: FAIL: cannot read {path}: {error}")
    text = re.sub(r"#[^\n]*", "", text)
    macro = re.search(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.S | re.M)
    if not macro:
        sys.exit(f"same_lef: FAIL: no MACRO in {path}")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
    if not size:
        sys.exit(f"same_lef: FAIL: no SIZE in {path}")
    view = {"macro": macro.group(1), "size": (size.group(1), size.group(2))}
    for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        view["pin " + pin] = " ".join(pin_body.split())
    obstruction = re.search(r"^\s*OBS(.*?)^\s*END\s*$", body, re.S | re.M)
    view["obstruction"] = " ".join(obstruction.group(1).split()) if obstruction else ""
    return view


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: same_lef.py REFERENCE.lef OTHER.lef")
    reference = read_view(sys.argv[1])
    other = read_view(sys.argv[2])
    differences = sorted(key for key in set(reference) | set(other) if reference.get(key) != other.get(key))
    pins = sum(1 for key in reference if key.startswith("pin "))
    if differences:
        for key in differences[:10]:
            print(f"same_lef: differs: {key}")
        sys.exit(f"same_lef: FAIL: {len(differences)} differences between {sys.argv[1]} and {sys.argv[2]}")
    print(f"same_lef: PASS: {reference['macro']} {reference['size'][0]} x {reference['size'][1]} um, {pins} pins and the obstructions equal")


if __name__ == "__main__":
    main()
