#!/usr/bin/env python3
"""Top floorplan check"""

import argparse
import os
import re
import sys

from check_floorplan import read_settings, read_sizes, section

# Targets of the top floorplan
TILE_CELL = "fcu_tile"
TILES_PER_ROW = 4
CHANNEL_MAX_UM = 12.0
# The specification gives the top no utilization figure, so no region of it may be packed denser than the tile
UTILIZATION_MAX_PCT = 58.0
TOP_LAYER = 7
SUPPLY_LAYERS = {"M8", "M9"}
SUPPLY_NETS = {"VDD", "VSS"}
OUTER_BUSES = ["rx_valid", "rx_sop", "rx_data", "tx_valid", "tx_sop", "tx_data", "tx_ready", "qd_depth",
               "lk_req_valid", "lk_req_group", "lk_req_prio", "lk_rsp_valid", "lk_rsp_mask"]
WEST_PREFIXES = ("reg_", "scan_", "rst_n")
CLOCK_PIN = "core_clk"
LAYER_SETTINGS = ("signal_layers", "clock_layers", "clock_wire_layer", "route_top_layer", "clock_layer", "west_layers")
EDGE_TOLERANCE_UM = 1e-3
LISTED = 5
FILL = re.compile(r"^(FILLER|DECAP)")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_\w+$")
PASS_CELL = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
CORE_CHAINS = 16
SYNC_FIRST_STAGE = re.compile(r"sync.*stage\W*0\W")

faults = []


def fail(message):
    faults.append(message)
    print(f"FAIL {message}")


def note(message):
    print(f"     {message}")


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else None


def read_def(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise SystemExit("check_top_floorplan: the DEF has no units or die area")
    dbu = float(units.group(1))
    design = {"die": [int(value) / dbu for value in die.groups()]}

    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    if not rows:
        raise SystemExit("check_top_floorplan: the DEF has no rows")
    design["rows"] = [(int(x) / dbu, int(y) / dbu, int(count) * int(step) / dbu) for x, y, count, _, step, _ in rows]

    components = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section(text, "COMPONENTS"), re.M | re.S):
        place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
        if not place:
            fail(f"component {match.group(1)} is not placed")
            continue
        components[match.group(1)] = {"master": match.group(2), "x": int(place.group(2)) / dbu,
                                      "y": int(place.group(3)) / dbu, "orient": place.group(4)}
    design["components"] = components

    pins = {}
    for match in re.finditer(r"^\s*- (\S+) \+ NET (\S+)(.*?);", section(text, "PINS"), re.M | re.S):
        body = match.group(3)
        use = re.search(r"\+ USE (\w+)", body)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", body)
        shapes = re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body)
        if not place or not shapes:
            fail(f"pin {match.group(1)} is not placed")
            continue
        x, y = int(place.group(2)) / dbu, int(place.group(3)) / dbu
        pins[match.group(1)] = {"use": use.group(1) if use else "SIGNAL",
                                "boxes": [(layer, x + int(a) / dbu, y + int(b) / dbu, x + int(c) / dbu,
                                           y + int(d) / dbu) for layer, a, b, c, d in shapes]}
    design["pins"] = pins

    special = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?);", section(text, "SPECIALNETS"), re.M | re.S):
        special[match.group(1)] = set(re.findall(r"(?:ROUTED|NEW) (\w+)", match.group(2)))
    design["special"] = special

    wired = {}
    connections = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?);", section(text, "NETS"), re.M | re.S):
        for layer in set(re.findall(r"(?:ROUTED|NEW) (\w+)", match.group(2))):
            wired.setdefault(layer, match.group(1))
        terminals = re.findall(r"\( (\S+) (\S+) \)", match.group(2).split("+")[0])
        for terminal in terminals:
            connections[terminal] = terminals
    design["wired"] = wired
    design["connections"] = connections
    return design


def tile_size(lef):
    match = re.search(rf"^MACRO {TILE_CELL}\b.*?^\s*SIZE ([\d.]+) BY ([\d.]+)", open(lef).read(), re.M | re.S)
    if not match:
        raise SystemExit(f"check_top_floorplan: {lef} gives no size for {TILE_CELL}")
    return float(match.group(1)), float(match.group(2))


def check_settings(settings):
    print("flow settings")
    for name in LAYER_SETTINGS:
        if name not in settings:
            fail(f"setup has no {name}")
            continue
        numbers = [layer_number(word) for word in re.split(r"[\s-]+", settings[name]) if word]
        if None in numbers or not numbers:
            fail(f"setup sets {name} to '{settings[name]}', which names no metal layer")
        elif max(numbers) > TOP_LAYER:
            fail(f"setup sets {name} to {settings[name]}, above M{TOP_LAYER}")
        else:
            note(f"{name} {settings[name]}")
    channel = float(settings.get("channel_width", "nan"))
    if not channel <= CHANNEL_MAX_UM:
        fail(f"setup sets channel_width to {settings.get('channel_width')}, the most is {CHANNEL_MAX_UM} um")
    else:
        note(f"channel_width {channel} um")


def check_tiles(design, width, height):
    print("tiles")
    tiles = {name: component for name, component in design["components"].items()
             if component["master"] == TILE_CELL}
    rows = {"north": [f"u_tile_{index}" for index in range(TILES_PER_ROW)],
            "south": [f"u_tile_{index}" for index in range(TILES_PER_ROW, 2 * TILES_PER_ROW)]}
    expected = set(rows["north"] + rows["south"])
    if set(tiles) != expected:
        fail(f"the tiles are {', '.join(sorted(tiles))}, not {', '.join(sorted(expected))}")
        return None
    boxes = {name: (tile["x"], tile["y"], tile["x"] + width, tile["y"] + height) for name, tile in tiles.items()}
    x0, y0, x1, y1 = design["die"]
    for name, box in boxes.items():
        if box[0] < x0 or box[1] < y0 or box[2] > x1 or box[3] > y1:
            fail(f"{name} reaches outside the die")

    # Orientation, so that every outer edge faces the block edge
    for row, orient in (("north", "N"), ("south", "FS")):
        for name in rows[row]:
            if tiles[name]["orient"] != orient:
                fail(f"{name} in the {row} row is placed {tiles[name]['orient']}, not {orient}")
        if len({boxes[name][1] for name in rows[row]}) != 1:
            fail(f"the {row} row's tiles do not share one y")
    note(f"north row {' '.join(tiles[name]['orient'] for name in rows['north'])}, "
         f"south row {' '.join(tiles[name]['orient'] for name in rows['south'])}")
    if boxes[rows["south"][0]][3] > boxes[rows["north"][0]][1]:
        fail("the south row is not below the north row")
    for north, south in zip(rows["north"], rows["south"]):
        if abs(boxes[north][0] - boxes[south][0]) > EDGE_TOLERANCE_UM:
            fail(f"{south} does not stand under {north}")

    # Channels between neighbours, west to east
    for row, names in rows.items():
        gaps = []
        for west, east in zip(names, names[1:]):
            gap = boxes[east][0] - boxes[west][2]
            gaps.append(gap)
            if gap < 0:
                fail(f"{west} and {east} overlap by {-gap:.3f} um")
            elif gap > CHANNEL_MAX_UM + EDGE_TOLERANCE_UM:
                fail(f"the channel between {west} and {east} is {gap:.3f} um, over {CHANNEL_MAX_UM} um")
        note(f"{row} row channels {', '.join(f'{gap:.3f}' for gap in gaps)} um")
    spine = boxes[rows["north"][0]][1] - boxes[rows["south"][0]][3]
    note(f"die {x1 - x0:.3f} x {y1 - y0:.3f} um, tiles {width:.3f} x {height:.3f} um, spine {spine:.3f} um, "
         f"bands {y1 - boxes[rows['north'][0]][3]:.3f} and {boxes[rows['south'][0]][1] - y0:.3f} um")
    return boxes, rows


def edge_of(pin, die):
    x0, y0, x1, y1 = die
    for _, bx0, by0, bx1, by1 in pin["boxes"]:
        if abs(by1 - y1) < EDGE_TOLERANCE_UM:
            return "north"
        if abs(by0 - y0) < EDGE_TOLERANCE_UM:
            return "south"
        if abs(bx0 - x0) < EDGE_TOLERANCE_UM:
            return "west"
        if abs(bx1 - x1) < EDGE_TOLERANCE_UM:
            return "east"
    return "inside"


def centre_x(pin):
    _, bx0, _, bx1, _ = pin["boxes"][0]
    return (bx0 + bx1) / 2


def centre_y(pin):
    _, _, by0, _, by1 = pin["boxes"][0]
    return (by0 + by1) / 2


def check_pins(design, boxes, rows):
    print("pins")
    die = design["die"]
    signal = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    widths = {}
    for name in signal:
        bus = re.sub(r"\[\d+\]$", "", name)
        widths[bus] = widths.get(bus, 0) + 1
    tile_count = 2 * TILES_PER_ROW
    spine_low = boxes[rows["south"][0]][3]
    spine_high = boxes[rows["north"][0]][1]
    placed = {"outer": 0, "west": 0}
    misplaced = []
    link_x = {}

    for name, pin in sorted(signal.items()):
        bus = re.sub(r"\[\d+\]$", "", name)
        edge = edge_of(pin, die)
        if bus in OUTER_BUSES:
            bit = int(re.search(r"\[(\d+)\]$", name).group(1)) if "[" in name else 0
            if widths[bus] % tile_count:
                fail(f"bus {bus} has {widths[bus]} pins, no whole share for {tile_count} tiles")
                continue
            tile = f"u_tile_{bit // (widths[bus] // tile_count)}"
            want = "north" if tile in rows["north"] else "south"
            x = centre_x(pin)
            if edge != want:
                misplaced.append(f"{name} of {tile} is on the {edge} edge, not the {want} edge")
            elif not boxes[tile][0] <= x <= boxes[tile][2]:
                misplaced.append(f"{name} at x {x:.3f} um lies outside the span of {tile}")
            else:
                placed["outer"] += 1
            if bus == "rx_valid":
                link_x.setdefault(want, []).append((bit, x))
        elif name == CLOCK_PIN:
            left, right = boxes[rows["north"][1]][2], boxes[rows["north"][2]][0]
            if edge != "north" or not left <= centre_x(pin) <= right:
                fail(f"{CLOCK_PIN} is on the {edge} edge at x {centre_x(pin):.3f} um, not on the north edge "
                     f"in the channel from {left:.3f} to {right:.3f} um")
            else:
                note(f"{CLOCK_PIN} on the north edge at x {centre_x(pin):.3f} um, in the centre channel")
        elif name.startswith(WEST_PREFIXES):
            if edge != "west" or not spine_low <= centre_y(pin) <= spine_high:
                fail(f"{name} is on the {edge} edge at y {centre_y(pin):.3f} um, not on the west edge at the spine")
            else:
                placed["west"] += 1
        else:
            fail(f"{name} has no planned side")

        for layer, *_ in pin["boxes"]:
            number = layer_number(layer)
            if number is None or number > TOP_LAYER:
                fail(f"signal pin {name} is on {layer}, above M{TOP_LAYER}")

    for message in misplaced[:LISTED]:
        fail(message)
    if len(misplaced) > LISTED:
        fail(f"{len(misplaced) - LISTED} more outer pins off the edge or span of their tile")

    # Link order from west to east in each row
    for row, pairs in link_x.items():
        xs = [x for _, x in sorted(pairs)]
        if any(later <= earlier for earlier, later in zip(xs, xs[1:])):
            fail(f"the {row} row's rx_valid pins are not in link order from west to east")
        else:
            note(f"{row} edge: rx_valid of {len(xs)} links in link order from west to east")
    note(f"{placed['outer']} outer pins within the span of their tile, {placed['west']} pins on the west edge "
         "at the spine")


def check_layers(design):
    print("layers")
    supply_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    for name in SUPPLY_NETS:
        if name not in supply_pins:
            fail(f"the top has no {name} pin")
        else:
            note(f"{name} pins on {', '.join(sorted({box[0] for box in supply_pins[name]['boxes']}))}")
    for net, layers in design["special"].items():
        if net not in SUPPLY_NETS and layers & SUPPLY_LAYERS:
            fail(f"special net {net} has wires on {', '.join(sorted(layers & SUPPLY_LAYERS))}")
    for net in SUPPLY_NETS:
        layers = design["special"].get(net, set())
        if not SUPPLY_LAYERS <= layers:
            fail(f"{net} has no straps on {', '.join(sorted(SUPPLY_LAYERS - layers))}")
        else:
            note(f"{net} wired on {', '.join(sorted(layers, key=layer_number))}")
    above = {layer: net for layer, net in design["wired"].items()
             if layer_number(layer) is None or layer_number(layer) > TOP_LAYER}
    for layer, net in above.items():
        fail(f"signal net {net} is routed on {layer}, above M{TOP_LAYER}")
    if design["wired"]:
        note(f"signal wires on {', '.join(sorted(design['wired'], key=lambda layer: layer_number(layer) or 99))}")
    else:
        note("no signal wires yet")


def check_utilization(design, sizes, boxes, rows):
    print("utilization outside the tiles, fill left out")
    row_height = sizes["site"][1]
    north_top = boxes[rows["north"][0]][3]
    north_bottom = boxes[rows["north"][0]][1]
    south_top = boxes[rows["south"][0]][3]
    south_bottom = boxes[rows["south"][0]][1]

    def region(y):
        if y >= north_top - EDGE_TOLERANCE_UM:
            return "north band"
        if y < south_bottom - EDGE_TOLERANCE_UM:
            return "south band"
        if south_top - EDGE_TOLERANCE_UM <= y < north_bottom - EDGE_TOLERANCE_UM:
            return "spine"
        return "channels and ends"

    free = {}
    for _, y, width in design["rows"]:
        free[region(y)] = free.get(region(y), 0.0) + width * row_height
    used = {}
    for name, component in design["components"].items():
        if component["master"] == TILE_CELL or FILL.match(component["master"]):
            continue
        if component["master"] not in sizes:
            fail(f"component {name} is of {component['master']}, which no LEF of the kit holds")
            continue
        width, height = sizes[component["master"]]
        place = region(component["y"])
        used[place] = used.get(place, 0.0) + width * height
    for place in ("north band", "spine", "south band", "channels and ends"):
        if place not in free:
            fail(f"the region '{place}' has no rows")
            continue
        percent = 100.0 * used.get(place, 0.0) / free[place]
        note(f"{place:18} {used.get(place, 0.0):9.1f} um2 of cells over {free[place]:9.1f} um2 of rows: {percent:.1f}%")
        if percent > UTILIZATION_MAX_PCT:
            fail(f"the region '{place}' is {percent:.1f}% full, over {UTILIZATION_MAX_PCT}%")
    total = 100.0 * sum(used.values()) / sum(free.values())
    note(f"{'all':18} {sum(used.values()):9.1f} um2 of cells over {sum(free.values()):9.1f} um2 of rows: {total:.1f}%")


def check_chains(design):
    """Follows each scan chain from its input to its output, with the tiles as black boxes"""
    print("scan chains")
    components = design["components"]
    connections = design["connections"]
    chain_count = len([name for name in design["pins"] if re.fullmatch(r"scan_in\[\d+\]", name)])
    if chain_count != CORE_CHAINS + 1:
        fail(f"the top has {chain_count} scan inputs, the target is {CORE_CHAINS + 1}")
        return
    tiles = sorted((name for name, part in components.items() if part["master"] == TILE_CELL),
                   key=lambda name: int(re.search(r"(\d+)$", name).group(1)))

    # Return the chain elements on the net of a terminal, through buffers
    def reached(terminal, seen):
        found = []
        for component, pin in connections.get(terminal, []):
            if (component, pin) == terminal:
                continue
            master = components.get(component, {}).get("master", "")
            if component == "PIN" and pin.startswith("scan_out["):
                found.append(("port", pin))
            elif SCAN_FLOP.match(master) and pin == "SI":
                found.append(("flop", component))
            elif master == TILE_CELL and pin.startswith("scan_in["):
                found.append(("tile", (component, pin)))
            elif PASS_CELL.match(master) and pin == "A" and component not in seen:
                seen.add(component)
                found += reached((component, "Y"), seen)
        return found

    on_chain = set()
    for chain in range(chain_count):
        terminal = ("PIN", f"scan_in[{chain}]")
        passed = []
        flops = 0
        last = None
        while True:
            found = reached(terminal, set())
            if len(found) != 1:
                fail(f"chain {chain} reaches {len(found)} chain elements after {last or terminal[1]}")
                break
            kind, element = found[0]
            if kind == "port":
                if element != f"scan_out[{chain}]":
                    fail(f"chain {chain} ends on {element}")
                elif last and SYNC_FIRST_STAGE.search(last):
                    fail(f"chain {chain} ends on the synchronizer stage {last}")
                else:
                    note(f"chain {chain:2d}: tiles {len(passed)}, top flops {flops:4d}, last {last}")
                break
            if kind == "tile":
                component, pin = element
                if pin != f"scan_in[{chain}]":
                    fail(f"chain {chain} enters {component} at {pin}")
                    break
                passed.append(component)
                terminal = (component, f"scan_out[{chain}]")
                last = f"{component}/scan_out[{chain}]"
                continue
            if element in on_chain:
                fail(f"{element} is on two chains")
                break
            on_chain.add(element)
            flops += 1
            last = element
            terminal = (element, "QN")
        expected = tiles if chain < CORE_CHAINS else []
        if passed != expected:
            fail(f"chain {chain} passes {' '.join(passed) or 'no tile'}, the target is {' '.join(expected) or 'no tile'}")
    unchained = sorted(name for name, part in components.items() if SCAN_FLOP.match(part["master"]) and name not in on_chain)
    if unchained:
        fail(f"{len(unchained)} scan flops are on no chain, such as {unchained[0]}")
    plain = sorted(name for name, part in components.items() if re.match(r"^(DFF|DHL|DLL)", part["master"]))
    if plain:
        fail(f"{len(plain)} flops have no scan, such as {plain[0]}")
    note(f"{len(on_chain)} top flops on {chain_count} chains")


def main():
    parser = argparse.ArgumentParser(description="Holds the placed top and its flow settings to the floorplan "
                                                 "targets.")
    parser.add_argument("def_file")
    parser.add_argument("--setup", required=True, help="the top's flow settings (setup.tcl)")
    parser.add_argument("--tile-lef", required=True, help="the tile's abstract")
    args = parser.parse_args()

    print(f"check_top_floorplan: {args.def_file}")
    for path in (args.def_file, args.setup, args.tile_lef):
        if not os.path.isfile(path):
            raise SystemExit(f"check_top_floorplan: FAIL, {path} is missing")
    sizes, _ = read_sizes()

    # Let the settings find the tile's views beside its abstract
    os.environ["TILE_VIEWS"] = os.path.dirname(os.path.abspath(args.tile_lef))
    check_settings(read_settings(args.setup))
    design = read_def(args.def_file)
    width, height = tile_size(args.tile_lef)
    placed = check_tiles(design, width, height)
    if placed:
        boxes, rows = placed
        check_pins(design, boxes, rows)
        check_layers(design)
        check_utilization(design, sizes, boxes, rows)
    check_chains(design)
    if faults:
        print(f"check_top_floorplan: FAIL, {len(faults)} faults")
        return 1
    print("check_top_floorplan: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
