#!/usr/bin/env python3
"""Threshold flavor share of each level"""

import argparse
import os
import re
import sys

SLVT_MAX_PCT = 32.0
FLAVORS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w\[\]$.]*)\s*\(")


def kit_cells():
    """Flavor of every cell that the kit's LEFs hold"""
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise SystemExit("vt_share: FLOW_HOME is not set, so the kit's cells can't be read")
    cells = {}
    for suffix in FLAVORS:
        path = os.path.join(flow_home, "platforms", "asap7", "lef", f"asap7sc7p5t_28_{suffix}_1x_220121a.lef")
        for name in re.findall(r"^MACRO (\S+)", open(path).read(), re.M):
            cells[name] = FLAVORS[suffix]
    return cells


def count_cells(path, module, blocks, cells):
    """Cells of each flavor among the module's own instances, and its instances of hardened blocks"""
    if not os.path.isfile(path):
        raise SystemExit(f"vt_share: FAIL, {path} is missing")
    counts = {flavor: 0 for flavor in FLAVORS.values()}
    placed = {}
    unknown = []
    unparsed = []
    found = False
    inside = False
    statement = False
    for line_number, line in enumerate(open(path), 1):
        text = line.strip()
        words = text.split()
        if statement:
            statement = not text.endswith(");")
            continue
        if not words:
            continue
        if words[0] == "module":
            inside = re.split(r"[\s(]", text)[1] == module
            found = found or inside
            statement = not text.endswith(");")
            continue
        if words[0] == "endmodule":
            inside = False
            continue
        if not inside or words[0] in KEYWORDS:
            continue
        match = INSTANCE.match(line)
        if not match:
            unparsed.append(f"{path}:{line_number}")
            continue
        statement = not text.endswith(");")
        master = match.group(1)
        if master in blocks:
            placed[master] = placed.get(master, 0) + 1
        elif master in cells:
            if not PHYSICAL.match(master):
                counts[cells[master]] += 1
        else:
            unknown.append(master)
    if not found:
        raise SystemExit(f"vt_share: FAIL, {path} holds no module {module}")
    return counts, placed, unknown, unparsed


def main():
    parser = argparse.ArgumentParser(description="Holds the SLVT share of every level's final netlist.")
    parser.add_argument("--level", action="append", required=True, metavar="MODULE=NETLIST",
                        help="a level's module and its netlist, the blocks first")
    parser.add_argument("--top-stage", default="final", help="the top's layout stage that the netlist comes from")
    args = parser.parse_args()

    cells = kit_cells()
    faults = []
    levels = {}
    print(f"{'level':10} {'cells':>8} {'LVT':>8} {'SLVT':>8} {'RVT':>6} {'SLVT share':>11}")
    for level in args.level:
        module, path = level.split("=", 1)
        counts, placed, unknown, unparsed = count_cells(path, module, set(levels), cells)
        if unparsed:
            faults.append(f"{module}: {len(unparsed)} unparsed lines, the first at {unparsed[0]}")
        if unknown:
            faults.append(f"{module}: {len(unknown)} instances of cells that neither the kit nor a level holds, "
                          f"such as {unknown[0]}")
        total = sum(counts.values())
        if not total:
            faults.append(f"{module}: {path} holds no cell of the kit")
            continue
        share = 100.0 * counts["SLVT"] / total
        levels[module] = (counts, placed)
        print(f"{module:10} {total:8d} {counts['LVT']:8d} {counts['SLVT']:8d} {counts['RVT']:6d} {share:10.1f}%")
        if share > SLVT_MAX_PCT:
            faults.append(f"{module}: SLVT is {share:.1f}% of its own cells, over {SLVT_MAX_PCT:.0f}%")
        for block, count in placed.items():
            print(f"{'':10} and {count} instances of {block}")

    # Whole block, each hardened block counted once for every instance
    if len(levels) > 1:
        module = list(levels)[-1]
        flat = dict(levels[module][0])
        for block, count in levels[module][1].items():
            for flavor, number in levels[block][0].items():
                flat[flavor] += count * number
        total = sum(flat.values())
        print(f"{'flat':10} {total:8d} {flat['LVT']:8d} {flat['SLVT']:8d} {flat['RVT']:6d} "
              f"{100.0 * flat['SLVT'] / total:10.1f}%")

    for fault in faults:
        print(f"FAIL {fault}")
    if args.top_stage != "final":
        print(f"vt_share: FAIL, the top is at stage {args.top_stage}, so its figure is not the final one")
        return 1
    if faults:
        print(f"vt_share: FAIL, {len(faults)} faults")
        return 1
    print("vt_share: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
