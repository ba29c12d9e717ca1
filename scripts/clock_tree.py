#!/usr/bin/env python3
"""Clock insertion, skew and slew"""

import argparse
import sys

from level_table import CORNERS, MODES, TableError, midway, read_level

CLOCK = "core_clk"
# Insertion and skew are held at the slow corner, in the functional mode
JUDGED = ("func", "SS")
TILE_INSERTION_PS = 350.0
TILE_SKEW_PS = 80.0
TOP_SHARE_PS = 245.0
TILE_PIN_SPREAD_PS = 20.0
BLOCK_INSERTION_PS = 595.0
BLOCK_SKEW_PS = 100.0
LISTED = 5

faults = []


def fail(message):
    faults.append(message)
    print(f"FAIL {message}")


def spread(pins, what):
    """Least, mean and greatest midway arrival of the pins"""
    arrivals = []
    missing = []
    for pin in pins:
        arrival = midway(pin)
        if arrival is None:
            missing.append(pin["name"])
        else:
            arrivals.append((arrival, pin["name"]))
    if missing:
        fail(f"{what}: {len(missing)} pins have no rising arrival of {CLOCK}, such as {missing[0]}")
    if not arrivals:
        fail(f"{what}: no pin to measure")
        return None
    arrivals.sort()
    return arrivals[0], sum(value for value, _ in arrivals) / len(arrivals), arrivals[-1], len(arrivals)


def report_spread(what, result, insertion_limit, skew_limit, skew_name):
    if result is None:
        return
    (least, first), mean, (most, last), count = result
    print(f"{what}: {count} pins, arrival {least:.1f} to {most:.1f} ps (mean {mean:.1f}), "
          f"{skew_name} {most - least:.1f} ps")
    print(f"     latest {last}, earliest {first}")
    if most > insertion_limit:
        fail(f"{what}: insertion {most:.1f} ps at {last}, over {insertion_limit:.0f} ps")
    if most - least > skew_limit:
        fail(f"{what}: {skew_name} {most - least:.1f} ps, over {skew_limit:.0f} ps")


def register_pins(table, tile_cell):
    return [pin for pin in table["pins"]
            if pin["kind"] == "register" and pin["cell"] != tile_cell and CLOCK in pin["clocks"]]


def check_slews(level, tables):
    """Hold the slew at every pin of the clock network to the SDC's clock-path limits"""
    for mode in MODES:
        for corner in CORNERS:
            table = tables[mode, corner]
            limits = {}
            for limit in table["limits"]:
                limits.setdefault(limit["clock"], []).append(limit)
            worst = max(table["pins"], key=lambda pin: max(pin["rise"], pin["fall"]), default=None)
            if worst is None:
                fail(f"{level} {mode} {corner}: no clock network pin")
                continue
            text = (f"{level} {mode} {corner}: {len(table['pins'])} clock network pins, slew up to "
                    f"{max(worst['rise'], worst['fall']):.1f} ps at {worst['name']}")
            if not limits:
                print(f"{text}; the SDC sets no clock-path slew limit (set_max_transition -clock_path), "
                      "so none is judged")
                continue
            named = ", ".join(f"{clock} {min(entry['limit'] for entry in entries):.1f} ps"
                              for clock, entries in limits.items())
            print(f"{text}; clock-path limits {named}")
            over = []
            for pin in table["pins"]:
                for clock in pin["clocks"]:
                    for limit in limits.get(clock, []):
                        slews = {"rise": [pin["rise"]], "fall": [pin["fall"]]}.get(limit["edges"],
                                                                                 [pin["rise"], pin["fall"]])
                        if max(slews) > limit["limit"]:
                            over.append((max(slews), limit["limit"], pin["name"]))
            for slew, limit, name in sorted(over, reverse=True)[:LISTED]:
                fail(f"{level} {mode} {corner}: slew {slew:.1f} ps at {name}, over the clock-path limit of {limit:.1f} ps")
            if len(over) > LISTED:
                fail(f"{level} {mode} {corner}: {len(over) - LISTED} more clock pins over their slew limit")


def main():
    parser = argparse.ArgumentParser(description="Holds the clock tree of each level to its insertion, skew and "
                                                 "slew limits.")
    parser.add_argument("--tile", help="the tile's session tables")
    parser.add_argument("--top", help="the top's session tables, with the tile as its timing view")
    parser.add_argument("--flat", help="the flat block's session tables")
    parser.add_argument("--tile-cell", default="fcu_tile")
    parser.add_argument("--tiles", type=int, default=8, help="how many tile instances the top holds")
    parser.add_argument("--top-stage", default="final", help="the top's layout stage that the sessions read")
    args = parser.parse_args()

    levels = {}
    for level in ("tile", "top", "flat"):
        folder = getattr(args, level)
        if not folder:
            continue
        print(f"clock_tree: {level} from {folder}")
        try:
            levels[level] = read_level(folder)
        except TableError as error:
            fail(str(error))
            continue
        for (mode, corner), table in levels[level].items():
            for line in table["log_faults"][:5]:
                fail(f"{level} {mode} {corner}: {line}")
    if not levels and not faults:
        fail("no level given")

    # Tile, from its clock pin
    if "tile" in levels:
        report_spread("tile", spread(register_pins(levels["tile"][JUDGED], args.tile_cell), "tile"),
                      TILE_INSERTION_PS, TILE_SKEW_PS, "skew")

    # Top, from the block pin to the tile clock pins
    if "top" in levels:
        table = levels["top"][JUDGED]
        # Take a tile's clock pin whether the timer holds it as a leaf or as a register clock of the view
        tile_pins = [pin for pin in table["pins"] if pin["kind"] in ("leaf", "register")
                     and pin["cell"] == args.tile_cell and CLOCK in pin["clocks"]]
        if len(tile_pins) != args.tiles:
            fail(f"top: {len(tile_pins)} tile clock pins on {CLOCK}, not {args.tiles}")
        report_spread("top to the tile pins", spread(tile_pins, "top"), TOP_SHARE_PS, TILE_PIN_SPREAD_PS, "spread")
        own = spread(register_pins(table, args.tile_cell), "top registers")
        if own:
            (least, _), mean, (most, _), count = own
            print(f"top registers: {count} pins, arrival {least:.1f} to {most:.1f} ps (mean {mean:.1f})")

    # Flat, from the block pin to every flop
    if "flat" in levels:
        report_spread("flat", spread(register_pins(levels["flat"][JUDGED], args.tile_cell), "flat"),
                      BLOCK_INSERTION_PS, BLOCK_SKEW_PS, "skew")

    # Clock network slew in every mode and corner
    for level, tables in levels.items():
        check_slews(level, tables)

    print("arrivals are midway between early and late, in the functional mode at SS")
    if args.top_stage != "final" and ("top" in levels or "flat" in levels):
        print(f"clock_tree: FAIL, the top is at stage {args.top_stage} without its routed parasitics, so the top "
              "and flat figures only exercise the script and are not valid")
        return 1
    if faults:
        print(f"clock_tree: FAIL, {len(faults)} faults")
        return 1
    print("clock_tree: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
