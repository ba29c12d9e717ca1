#!/usr/bin/env python3
"""Tile DEF with two outer-edge pins swapped"""

import re
import sys

FIRST, SECOND = "rx_valid[0]", "qd_depth[39]"

source, copy = sys.argv[1:3]
text = open(source).read()


# Return the span of a pin's shape and place in the PINS section
def port_span(name):
    match = re.search(rf"^\s*- {re.escape(name)} \+ NET .*?(\+ PORT.*?);", text, re.M | re.S)
    if not match:
        raise SystemExit(f"swap_pins: {source} has no pin {name}")
    return match.span(1)


first, second = sorted([port_span(FIRST), port_span(SECOND)])
text = (text[:first[0]] + text[second[0]:second[1]] + text[first[1]:second[0]]
        + text[first[0]:first[1]] + text[second[1]:])
open(copy, "w").write(text)
print(f"swap_pins: {copy} has {FIRST} and {SECOND} in each other's place")
