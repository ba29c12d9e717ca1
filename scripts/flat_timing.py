#!/usr/bin/env python3
"""Flat timing across the hierarchy"""

import argparse
import math
import sys

from level_table import CORNERS, MODES, TableError, read_level


def main():
    parser = argparse.ArgumentParser(description="Judges the slack of the flat sessions in every mode and corner.")
    parser.add_argument("folder", help="the sessions' tables and logs, MODE_CORNER.tsv and .log")
    parser.add_argument("--blocks", nargs="*", default=[], metavar="MODULE=COUNT",
                        help="hardened blocks and how many instances the flat design must hold")
    parser.add_argument("--top-stage", default="final", help="the top's layout stage that the sessions read")
    parser.add_argument("--levels", nargs="*", default=[], metavar="NAME=FOLDER",
                        help="sessions of single levels whose scan enable slack is printed beside the flat one")
    args = parser.parse_args()

    print(f"flat_timing: {args.folder}")
    try:
        tables = read_level(args.folder)
    except TableError as error:
        print(f"FAIL {error}")
        print("flat_timing: FAIL, the sessions' results are incomplete")
        return 1

    levels = []
    for level in args.levels:
        name, folder = level.split("=", 1)
        try:
            levels.append((name, read_level(folder)))
        except TableError as error:
            print(f"FAIL {error}")
            print("flat_timing: FAIL, the sessions' results are incomplete")
            return 1

    faults = []
    for mode in MODES:
        for corner in CORNERS:
            table = tables[mode, corner]
            for block in args.blocks:
                module, count = block.split("=")
                found = [instance for name, instance in table["blocks"] if name == module]
                if len(found) != int(count):
                    faults.append(f"{mode} {corner}: parasitics of {len(found)} {module} instances, not {count}")
            for line in table["log_faults"][:5]:
                faults.append(f"{mode} {corner}: {line}")
            if table["unclocked_registers"]:
                faults.append(f"{mode} {corner}: {table['unclocked_registers']} registers have no clock")
            for check in ("setup", "hold"):
                slack = table["slack"][check]
                if not math.isfinite(slack["worst"]) or abs(slack["worst"]) > 1e9:
                    faults.append(f"{mode} {corner}: no {check} path is timed")
                elif slack["worst"] < 0:
                    faults.append(f"{mode} {corner}: {check} slack {slack['worst']:.1f} ps, "
                                  f"{slack['count']} endpoints, total {slack['total']:.1f} ps")
            # Shift mode must time every scan enable pin, which the functional mode holds at 0
            for check in ("setup", "hold"):
                enable = table["enable"][check]
                if mode == "shift" and enable["timed"] < enable["pins"]:
                    faults.append(f"{mode} {corner}: {enable['pins'] - enable['timed']} of {enable['pins']} scan enable "
                                  f"pins have no {check} check")

    # Table of the worst slacks
    print(f"{'mode':6} {'corner':6} {'setup':>9} {'tns':>9} {'hold':>9} {'tns':>9} {'unannotated':>12}")
    for mode in MODES:
        for corner in CORNERS:
            table = tables[mode, corner]
            setup, hold = table["slack"]["setup"], table["slack"]["hold"]
            print(f"{mode:6} {corner:6} {setup['worst']:9.1f} {setup['total']:9.1f} {hold['worst']:9.1f} "
                  f"{hold['total']:9.1f} {table['unannotated_drivers']:12d}")
    print("slack in ps; unannotated drivers are those of nets without wires, listed but not judged")

    # Table of the scan enables in shift mode, at each level and flat
    print(f"{'level':6} {'corner':6} {'enable setup':>13} {'enable hold':>12} {'pins timed':>11}")
    for name, level in levels + [("flat", tables)]:
        for corner in CORNERS:
            enable = level["shift", corner]["enable"]
            print(f"{name:6} {corner:6} {enable['setup']['worst']:13.1f} {enable['hold']['worst']:12.1f} "
                  f"{enable['hold']['timed']:5d} of {enable['hold']['pins']}")
    print("scan enable slack in ps at the scan flops' and clock gates' SE pins in shift mode, and at the tiles' "
          "scan_en pins where a tile is a timing view")

    for fault in faults:
        print(f"FAIL {fault}")
    if args.top_stage != "final":
        print(f"flat_timing: FAIL, the top is at stage {args.top_stage} without its routed parasitics, so these "
              "figures only exercise the script and are not valid")
        return 1
    if faults:
        print(f"flat_timing: FAIL, {len(faults)} faults")
        return 1
    print("flat_timing: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
