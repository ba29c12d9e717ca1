#!/usr/bin/env python3
"""Top IR run with one tile instance short of supply"""

import csv
import os
import re
import shutil
import sys

# Drop of the top's grid at each instance's pins in volts, and the one instance that sees far more
TOP_DROP = {"VDD": 0.004, "VSS": 0.003}
STARVED = "u_tile_5"
STARVED_DROP = 0.020

tile, top = sys.argv[1:3]
os.makedirs(os.path.join(top, "ir"), exist_ok=True)
os.makedirs(os.path.join(top, "power"), exist_ok=True)

# Take the supply lines and the tile's power from the tile's own run
for rail in TOP_DROP:
    shutil.copy(os.path.join(tile, "ir", f"{rail}.log"), os.path.join(top, "ir", f"{rail}.log"))
with open(os.path.join(tile, "power", "instances.tsv"), newline="") as file:
    reader = csv.reader(file, delimiter="\t")
    header = next(reader)
    tile_power = sum(float(row[-1]) for row in reader)
supply = float(re.search(r"^Supply voltage\s*:\s*(\S+) V", open(os.path.join(tile, "ir", "VDD.log")).read(), re.M).group(1))

# Write each instance's supply pin nodes and its power
for rail, drop in TOP_DROP.items():
    with open(os.path.join(top, "ir", f"{rail}.voltage.csv"), "w", newline="") as file:
        writer = csv.writer(file)
        writer.writerow(["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"])
        for index in range(8):
            name = f"u_tile_{index}"
            volts = STARVED_DROP if name == STARVED and rail == "VDD" else drop
            for pin in range(4):
                writer.writerow([name, rail, "M6", f"{10.0 * pin:.4f}", f"{20.0 * index:.4f}",
                                 f"{supply - volts if rail == 'VDD' else volts:.6f}"])
with open(os.path.join(top, "power", "instances.tsv"), "w", newline="") as file:
    writer = csv.writer(file, delimiter="\t")
    writer.writerow(header)
    for index in range(8):
        writer.writerow([f"u_tile_{index}", "fcu_tile"] + ["0.0"] * (len(header) - 3)
                        + [f"{tile_power * (0.9 + 0.03 * index):.6g}"])
print(f"ir_bad_case: {top} has {STARVED} {1e3 * STARVED_DROP:.0f} mV down on VDD at its pins")
