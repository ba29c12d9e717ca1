#!/usr/bin/env python3
"""Netlist with one pin tied low"""

import re
import sys

source, copy, instance, pin = sys.argv[1:5]
text = open(source).read()

# Find the instance, written plain or escaped
name = re.escape(instance)
match = re.search(rf"^\s*\S+\s+(?:\\{name}|{name})\s+\((.*?)\);", text, re.M | re.S)
if not match:
    raise SystemExit(f"tie_pin: {source} has no instance {instance}")

# Replace the pin's net
body = match.group(1)
connection = re.search(rf"\.{pin}\((.*?)\)", body)
if not connection:
    raise SystemExit(f"tie_pin: {instance} has no pin {pin}")
start = match.start(1) + connection.start(1)
end = match.start(1) + connection.end(1)
open(copy, "w").write(text[:start] + "1'b0" + text[end:])
print(f"tie_pin: {copy} has {instance} {pin} tied low, away from {connection.group(1)}")
