#!/usr/bin/env python3
"""Writes a copy of an ECO netlist in which the sum of the first split adder
is built with XOR2x1 in place of XNOR2x1, so that its polarity is wrong."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()
pattern = re.compile(r"^(\s*)XNOR2x1_ASAP7_75t_(\w+)(\s+\\?\S+_sum\s)", re.M)
text, count = pattern.subn(r"\1XOR2x1_ASAP7_75t_\2\3", text, count=1)
if count != 1:
    sys.exit(f"{source}: no XNOR2x1 sum of a split adder")
with open(target, "w") as handle:
    handle.write(text)
