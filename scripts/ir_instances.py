#!/usr/bin/env python3
"""Static IR drop of each tile instance

For each tile instance and rail (VDD, VSS):
1. Take the top's drop as the worst at the instance's supply pins in the top's own run.
2. Take the tile's drop as the worst in the tile's own run, scaled by the instance's power over that run's power.
3. Add the two, scale the sum by 1.25 to the power-virus margin, and hold it to 3% of the supply.
"""

import argparse
import csv
import os
import re
import sys

RAILS = {"VDD": "power", "VSS": "ground"}
SCALE = 1.25
LIMIT_PCT = 3.0


class InputError(Exception):
    pass


def supply_volts(folder, net):
    """Supply voltage that the run's own log gives for the net"""
    path = os.path.join(folder, "ir", f"{net}.log")
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    match = re.search(r"^Supply voltage\s*:\s*(\S+) V", open(path).read(), re.M)
    if not match:
        raise InputError(f"{path} gives no supply voltage")
    return float(match.group(1))


def voltages(folder, net):
    """Node voltages of the net by instance"""
    path = os.path.join(folder, "ir", f"{net}.voltage.csv")
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    by_instance = {}
    with open(path, newline="") as file:
        reader = csv.reader(file)
        header = next(reader, None)
        if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            raise InputError(f"{path} has the header {header}")
        for line_number, row in enumerate(reader, 2):
            if len(row) != 6:
                raise InputError(f"{path}:{line_number}: unparsed row {row}")
            try:
                by_instance.setdefault(row[0], []).append(float(row[5]))
            except ValueError:
                raise InputError(f"{path}:{line_number}: voltage '{row[5]}' is not a number")
    if not by_instance:
        raise InputError(f"{path} holds no node")
    return by_instance


def instance_power(folder):
    """Total power of each instance in watts, with its cell"""
    path = os.path.join(folder, "power", "instances.tsv")
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    power = {}
    with open(path, newline="") as file:
        reader = csv.reader(file, delimiter="\t")
        header = next(reader, None)
        if not header or header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            raise InputError(f"{path} has the header {header}")
        for line_number, row in enumerate(reader, 2):
            if len(row) != len(header):
                raise InputError(f"{path}:{line_number}: unparsed row {row}")
            try:
                power[row[0]] = (row[1], float(row[-1]))
            except ValueError:
                raise InputError(f"{path}:{line_number}: power '{row[-1]}' is not a number")
    return power


def drop(volts, supply, rail):
    return supply - volts if RAILS[rail] == "power" else volts


def main():
    parser = argparse.ArgumentParser(description="Holds each tile instance to the block's static IR limit.")
    parser.add_argument("--tile", required=True, help="the tile's own sign-off output folder")
    parser.add_argument("--top", required=True, help="the top's sign-off output folder")
    parser.add_argument("--cell", default="fcu_tile")
    parser.add_argument("--instances", type=int, default=8, help="how many tile instances the top holds")
    args = parser.parse_args()

    print(f"ir_instances: top {args.top}, tile {args.tile}")
    faults = []
    try:
        supply = supply_volts(args.top, "VDD")
        tile_supply = supply_volts(args.tile, "VDD")
        if abs(supply - tile_supply) > 1e-3:
            raise InputError(f"the top ran at {supply} V and the tile at {tile_supply} V")
        tile_power = sum(watts for _, watts in instance_power(args.tile).values())
        if tile_power <= 0:
            raise InputError("the tile's own run gives no power")
        instances = {name: watts for name, (cell, watts) in instance_power(args.top).items() if cell == args.cell}
        if len(instances) != args.instances:
            raise InputError(f"the top's power lists {len(instances)} instances of {args.cell}, not {args.instances}")
        print(f"supply {supply:.3f} V, tile's own run {1e3 * tile_power:.2f} mW")

        # Count a block that the top's table lists without power at its own run's power, as the top's drop does
        for name, watts in instances.items():
            if watts < 0:
                raise InputError(f"the top's power gives {name} a negative power")
            if watts == 0:
                print(f"note: the top lists {name} at 0 W; its own run's {1e3 * tile_power:.2f} mW is taken")
                instances[name] = tile_power

        rows = []
        for rail in RAILS:
            print(f"reading {rail}")
            tile_nodes = voltages(args.tile, rail)
            tile_drop = max(drop(volts, supply, rail) for nodes in tile_nodes.values() for volts in nodes)
            top_nodes = voltages(args.top, rail)
            for name in sorted(instances):
                if name not in top_nodes:
                    raise InputError(f"the top's {rail} run has no node at the pins of {name}")
                top_drop = max(drop(volts, supply, rail) for volts in top_nodes[name])
                share = instances[name] / tile_power
                total = SCALE * (top_drop + tile_drop * share)
                rows.append((name, rail, instances[name], top_drop, tile_drop * share, total))
    except InputError as error:
        print(f"FAIL {error}")
        print("ir_instances: FAIL, an input is missing or unreadable")
        return 1

    # Table by instance and rail
    print(f"{'instance':10} {'rail':4} {'power mW':>9} {'top mV':>8} {'tile mV':>8} {'x1.25 mV':>9} {'drop':>7} {'limit':>6}")
    for name, rail, watts, top_drop, tile_drop, total in rows:
        percent = 100.0 * total / supply
        print(f"{name:10} {rail:4} {1e3 * watts:9.2f} {1e3 * top_drop:8.2f} {1e3 * tile_drop:8.2f} "
              f"{1e3 * total:9.2f} {percent:6.2f}% {LIMIT_PCT:5.1f}%")
        if percent > LIMIT_PCT:
            faults.append(f"{name} {rail}: {percent:.2f}% at {SCALE}x the power-virus power, over {LIMIT_PCT}%")
    print("the tile's drop is scaled to each instance's power, and the sum to 1.25 times the power-virus power")

    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"ir_instances: FAIL, {len(faults)} faults")
        return 1
    print("ir_instances: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
