#!/usr/bin/env python3
"""Writes a copy of a LEF view with the first shape of one pin moved by one M4 track."""

import re
import sys

source, pin, target = sys.argv[1:4]
text = open(source).read()
match = re.search(r"(PIN\s+" + re.escape(pin) + r"\s.*?RECT\s+)([\d.]+)", text, re.S)
if not match:
    sys.exit(f"move_pin: no shape of pin {pin} in {source}")
moved = f"{float(match.group(2)) + 0.048:.3f}"
open(target, "w").write(text[:match.start(2)] + moved + text[match.end(2):])
