#!/usr/bin/env python3
"""Tile floorplan check"""

import argparse
import os
import re
import subprocess
import sys

# Targets of the tile floorplan
UTILIZATION_PCT = 58.0
UTILIZATION_ROOM_PCT = 6.0
OUTLINE_RATIO = 2.0
LINK_BUSES = ["rx_valid", "rx_sop", "rx_data", "tx_valid", "tx_sop", "tx_data", "tx_ready", "qd_depth"]
LOOKUP_PREFIXES = ("lk_req_", "lk_rsp_")
SPINE_PREFIXES = ("st_", "fs_", "cfg_", "scan_in", "scan_out")
SPINE_SINGLES = ("core_clk", "rst_n", "scan_en")
EDGE_PIN_TRACKS = {"M3": 2, "M5": 3}
CLOCK_CENTRE_UM = 1.0
STRAP_CLEARANCE_UM = 0.5
CHAIN_COUNT = 16
TOP_LAYER = 6
SUPPLY_LAYER = "M6"
PASS_THROUGH = re.compile(r"^(BUF|HB|INV)\w*_ASAP7_75t_")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)\w*_ASAP7_75t_")
SYNC_FIRST_STAGE = re.compile(r"sync.*stage\W*0\W")

faults = []


def fail(message):
    faults.append(message)
    print(f"FAIL {message}")


def note(message):
    print(f"     {message}")


def section(text, name):
    match = re.search(rf"^{name}\b.*?;\n(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise SystemExit(f"check_floorplan: the DEF has no {name} section")
    return match.group(1)


def read_def(path):
    text = open(path).read()
    design = {"text": text}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise SystemExit("check_floorplan: the DEF has no units or die area")
    dbu = float(units.group(1))
    design["die"] = [int(v) / dbu for v in die.groups()]

    rows = re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    if not rows:
        raise SystemExit("check_floorplan: the DEF has no rows")
    design["rows"] = [[int(v) / dbu for v in row[:2]] + [int(row[2]), int(row[4]) / dbu] for row in rows]

    components = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section(text, "COMPONENTS"), re.M | re.S):
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
        if not place:
            fail(f"component {match.group(1)} is not placed")
            continue
        components[match.group(1)] = (match.group(2), int(place.group(2)) / dbu, int(place.group(3)) / dbu)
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
        boxes = [(layer, x + int(a) / dbu, y + int(b) / dbu, x + int(c) / dbu, y + int(d) / dbu)
                 for layer, a, b, c, d in shapes]
        pins.setdefault(match.group(1), []).append(
            {"use": use.group(1) if use else "SIGNAL", "x": x, "y": y, "boxes": boxes})
    design["pins"] = pins

    stripes = []
    for match in re.finditer(r"(?:ROUTED|NEW) (\w+) (\d+)[^()]*\( (-?\d+) (-?\d+) (?:-?\d+ )?\) \( (\*|-?\d+) (\*|-?\d+)",
                             section(text, "SPECIALNETS")):
        layer, width, x0, y0, x1, y1 = match.groups()
        x1 = x0 if x1 == "*" else x1
        y1 = y0 if y1 == "*" else y1
        stripes.append((layer, int(width) / dbu, int(x0) / dbu, int(y0) / dbu, int(x1) / dbu, int(y1) / dbu))
    design["stripes"] = stripes

    nets = {}
    for match in re.finditer(r"^\s*- (\S+)((?:\s*\( \S+ \S+ \))*)", section(text, "NETS"), re.M):
        nets[match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
    design["nets"] = nets
    return design


def read_sizes():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise SystemExit("check_floorplan: FLOW_HOME is not set, so the cell sizes can't be read")
    sizes = {}
    lef_dir = os.path.join(flow_home, "platforms", "asap7", "lef")
    site = re.search(r"^SITE asap7sc7p5t.*?SIZE ([\d.]+) BY ([\d.]+)",
                     open(os.path.join(lef_dir, "asap7sc7p5t_28_L_1x_220121a.lef")).read(), re.M | re.S)
    sizes["site"] = (float(site.group(1)), float(site.group(2)))
    for flavor in ("L", "SL", "R"):
        path = os.path.join(lef_dir, f"asap7sc7p5t_28_{flavor}_1x_220121a.lef")
        for name, width, height in re.findall(r"^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", open(path).read(), re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes, os.path.join(flow_home, "platforms", "asap7", "openRoad", "make_tracks.tcl")


def read_settings(setup):
    """Source the flow's settings in a plain Tcl shell and return its variables"""
    script = """
        proc set_thread_count {args} {}
        set ::env(PLATFORM_DIR) {}
        set ::env(THREADS) 1
        source [lindex $argv 0]
        foreach name [info globals] {
            if {[array exists ::$name] || $name in {env argv argv0 argc tcl_interactive}} continue
            puts "$name\t[string map {"\n" " "} [set ::$name]]"
        }
    """
    result = subprocess.run(["tclsh", "/dev/stdin", setup], input=script, capture_output=True, text=True)
    if result.returncode:
        raise SystemExit(f"check_floorplan: {setup} could not be read: {result.stderr.strip()}")
    return dict(line.split("\t", 1) for line in result.stdout.splitlines() if "\t" in line)


def bit_of(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


def bus_of(name):
    return re.sub(r"\[\d+\]$", "", name)


def check_settings(settings):
    print("flow settings")
    expected = {
        "target_utilization": float(UTILIZATION_PCT),
        "outline_ratio": float(OUTLINE_RATIO),
    }
    for name, value in expected.items():
        if name not in settings:
            fail(f"setup has no {name}")
        elif float(settings[name]) != value:
            fail(f"setup sets {name} to {settings[name]}, the target is {value}")
        else:
            note(f"{name} {settings[name]}")
    layers = settings.get("signal_layers", "")
    match = re.fullmatch(r"M(\d)-M(\d)", layers)
    if not match:
        fail(f"setup gives no signal layer range (signal_layers '{layers}')")
    elif int(match.group(2)) > TOP_LAYER:
        fail(f"signal routing reaches M{match.group(2)}, above M{TOP_LAYER}")
    else:
        note(f"signal layers {layers}")
    tracks = settings.get("edge_pin_tracks", "").split()
    if dict(zip(tracks[::2], map(int, tracks[1::2]))) != EDGE_PIN_TRACKS:
        fail(f"setup spaces the outer-edge pins by '{settings.get('edge_pin_tracks')}', the target is {EDGE_PIN_TRACKS}")
    else:
        note(f"outer-edge pin tracks {settings['edge_pin_tracks']}")


def check_outline(design, sizes):
    print("outline and utilization")
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    ratio = width / height
    note(f"die {width:.3f} x {height:.3f} um, ratio {ratio:.3f}")
    if abs(ratio - OUTLINE_RATIO) > 0.005 * OUTLINE_RATIO:
        fail(f"outline ratio {ratio:.3f}, the target is {OUTLINE_RATIO}")

    core = sum(count * step * sizes["site"][1] for _, _, count, step in design["rows"])
    cell_area = 0.0
    for name, (master, _, _) in design["components"].items():
        if master not in sizes:
            fail(f"component {name} is of {master}, which no LEF of the kit holds")
            continue
        cell_area += sizes[master][0] * sizes[master][1]
    utilization = 100.0 * cell_area / core
    note(f"cells {cell_area:.1f} um2 over {core:.1f} um2 of rows: {utilization:.1f}%")
    if utilization > UTILIZATION_PCT + 1.0:
        fail(f"utilization {utilization:.1f}% is over the target of {UTILIZATION_PCT}%")
    if utilization < UTILIZATION_PCT - UTILIZATION_ROOM_PCT:
        fail(f"utilization {utilization:.1f}% leaves more room than the clock tree and repair need")


def edge_of(pin, die):
    x0, y0, x1, y1 = die
    for layer, bx0, by0, bx1, by1 in pin["boxes"]:
        if abs(by1 - y1) < 1e-3:
            return "north"
        if abs(by0 - y0) < 1e-3:
            return "south"
        if abs(bx0 - x0) < 1e-3:
            return "west"
        if abs(bx1 - x1) < 1e-3:
            return "east"
    return "inside"


def read_tracks(path):
    tracks = {}
    for layer, offset, pitch in re.findall(r"make_tracks (M\d) -x_offset ([\d.]+) -x_pitch ([\d.]+)", open(path).read()):
        tracks.setdefault(layer, (float(offset), float(pitch)))
    return tracks


def check_pins(design, tracks):
    print("pins")
    pins = design["pins"]
    die = design["die"]
    signal = {name: shapes[0] for name, shapes in pins.items() if shapes[0]["use"] not in ("POWER", "GROUND")}
    edges = {name: edge_of(pin, die) for name, pin in signal.items()}
    link_count = len([name for name in signal if bus_of(name) == "rx_valid"])
    if link_count != CHAIN_COUNT:
        fail(f"the tile has {link_count} rx_valid pins, the target is {CHAIN_COUNT} links")

    # Expected order on the outer edge
    groups = []
    for link in range(link_count):
        group = []
        for bus in LINK_BUSES:
            bits = sorted((name for name in signal if bus_of(name) == bus), key=bit_of)
            width = len(bits) // link_count
            if not bits or width * link_count != len(bits):
                fail(f"bus {bus} has {len(bits)} pins, no whole share for {link_count} links")
                continue
            group += bits[link * width:(link + 1) * width]
        groups.append(group)
    lookup = sorted(name for name in signal if name.startswith(LOOKUP_PREFIXES))
    expected = [name for group in groups[:link_count // 2] for name in group] + lookup + \
               [name for group in groups[link_count // 2:] for name in group]
    lookup_start = sum(len(group) for group in groups[:link_count // 2])

    north = sorted((name for name, edge in edges.items() if edge == "north"), key=lambda name: signal[name]["x"])
    for name in expected:
        if edges.get(name) != "north":
            fail(f"{name} is on the {edges.get(name, 'missing')} edge, not the north edge")
    others = [name for name in north if name not in set(expected)]
    if others:
        fail(f"the north edge also holds {', '.join(others[:5])}")
    if len(north) == len(expected) and not others:
        for index, (name, want) in enumerate(zip(north, expected)):
            in_lookup = lookup_start <= index < lookup_start + len(lookup)
            if (in_lookup and name not in lookup) or (not in_lookup and name != want):
                fail(f"north pin {index} from the west is {name}, the order wants {want}")
                break
        else:
            note(f"north edge: {len(north)} pins in link order, the lookup group after link {link_count // 2 - 1}")

    # Spacing and tracks on each layer
    for edge_name in ("north", "south"):
        by_layer = {}
        for name, edge in edges.items():
            if edge == edge_name:
                by_layer.setdefault(signal[name]["boxes"][0][0], []).append(signal[name]["x"])
        for layer, xs in sorted(by_layer.items()):
            if layer not in EDGE_PIN_TRACKS:
                fail(f"{edge_name} pins on {layer}, not on M3 or M5")
                continue
            offset, pitch = tracks[layer]
            off_track = [x for x in xs if abs(((x - offset) / pitch) - round((x - offset) / pitch)) > 1e-3]
            if off_track:
                fail(f"{len(off_track)} {edge_name} pins on {layer} are off its tracks")
            xs.sort()
            gaps = [b - a for a, b in zip(xs, xs[1:])]
            least = EDGE_PIN_TRACKS[layer] * pitch
            if gaps and min(gaps) < least - 1e-4:
                fail(f"{edge_name} pins on {layer} stand {min(gaps):.3f} um apart, under {least:.3f} um")
            elif gaps:
                note(f"{edge_name} edge {layer}: {len(xs)} pins, at least {min(gaps):.3f} um apart")

    # Edge fill and the lookup group at the centre
    width = die[2] - die[0]
    spans = []
    column = width / (link_count + 1)
    for group in groups[:link_count // 2] + [lookup] + groups[link_count // 2:]:
        xs = [signal[name]["x"] for name in group if name in signal]
        if xs:
            spans.append(max(xs) - min(xs))
            if spans[-1] > column:
                fail(f"the group of {group[0]} spans {spans[-1]:.2f} um, over its column of {column:.2f} um")
    note(f"north edge fill {100 * sum(spans) / width:.0f}% ({sum(spans):.1f} of {width:.1f} um), "
         f"groups {min(spans):.2f} to {max(spans):.2f} um wide")
    lookup_xs = [signal[name]["x"] for name in lookup]
    centre = (die[0] + die[2]) / 2
    if lookup_xs and abs((min(lookup_xs) + max(lookup_xs)) / 2 - centre) > column / 2:
        fail("the lookup group is not at the centre of the north edge")

    # Spine edge
    spine = [name for name in signal if name.startswith(SPINE_PREFIXES) or name in SPINE_SINGLES]
    for name in spine:
        if edges[name] != "south":
            fail(f"{name} is on the {edges[name]} edge, not the south edge")
    for name, edge in edges.items():
        if edge in ("east", "west", "inside"):
            fail(f"{name} is on the {edge} edge")
        if edge == "south" and name not in spine:
            fail(f"{name} is on the south edge, which is for the spine")
    if "core_clk" in signal and abs(signal["core_clk"]["x"] - centre) > CLOCK_CENTRE_UM:
        fail(f"core_clk stands {signal['core_clk']['x'] - centre:.2f} um from the centre of the south edge")
    note(f"south edge: {len(spine)} spine, clock and scan pins, core_clk at {signal['core_clk']['x']:.3f} um")
    return [pin for name in north for pin in [signal[name]]]


def check_grid(design, north_pins):
    print("power grid and layers")
    die = design["die"]
    band_bottom = min(box[2] for pin in north_pins for box in pin["boxes"])
    m5_top = max((max(y0, y1) + width / 2 for layer, width, x0, y0, x1, y1 in design["stripes"] if layer == "M5"),
                 default=None)
    if m5_top is None:
        fail("the grid has no M5 straps")
    elif m5_top > band_bottom - STRAP_CLEARANCE_UM:
        fail(f"M5 straps reach {m5_top:.3f} um, into the pin band from {band_bottom:.3f} um")
    else:
        note(f"M5 straps end at {m5_top:.3f} um, {band_bottom - m5_top:.3f} um below the pin band")
    for layer, width, x0, y0, x1, y1 in design["stripes"]:
        if int(layer[1:]) > TOP_LAYER:
            fail(f"supply wire on {layer}, above M{TOP_LAYER}")
            break
    supply = [pin for shapes in design["pins"].values() for pin in shapes if pin["use"] in ("POWER", "GROUND")]
    layers = {box[0] for pin in supply for box in pin["boxes"]}
    if not supply:
        fail("the tile has no supply pins")
    elif layers != {SUPPLY_LAYER}:
        fail(f"supply pins on {', '.join(sorted(layers))}, not on {SUPPLY_LAYER} alone")
    else:
        note(f"supply pins on {SUPPLY_LAYER}: {sum(len(pin['boxes']) for pin in supply)} strap shapes")
    for name, shapes in design["pins"].items():
        for pin in shapes:
            for box in pin["boxes"]:
                if int(box[0][1:]) > TOP_LAYER:
                    fail(f"pin {name} on {box[0]}, above M{TOP_LAYER}")
    if re.search(rf"\bM[{TOP_LAYER + 1}-9]\b", section(design["text"], "NETS")):
        fail(f"signal routing above M{TOP_LAYER}")


def check_chains(design):
    print("scan chains")
    components = design["components"]
    nets = design["nets"]
    net_of = {}
    for net, terms in nets.items():
        for term in terms:
            net_of[term] = net
    flops = {name for name, (master, _, _) in components.items() if SCAN_FLOP.match(master)}
    plain = [name for name, (master, _, _) in components.items() if PLAIN_FLOP.match(master)]
    if plain:
        fail(f"{len(plain)} flops have no scan, such as {plain[0]}")

    def next_elements(net, seen):
        """Scan inputs and scan-out pins reached from a net through buffers and inverters"""
        found = []
        for comp, pin in nets.get(net, []):
            if comp == "PIN":
                if pin.startswith("scan_out"):
                    found.append(("PIN", pin))
            elif pin == "SI":
                found.append((comp, pin))
            elif PASS_THROUGH.match(components.get(comp, ("",))[0]) and pin == "A" and comp not in seen:
                seen.add(comp)
                found += next_elements(net_of.get((comp, "Y"), ""), seen)
        return found

    on_chain = {}
    lengths = []
    for chain in range(CHAIN_COUNT):
        port_in, port_out = f"scan_in[{chain}]", f"scan_out[{chain}]"
        net = net_of.get(("PIN", port_in))
        length = 0
        last = None
        while True:
            reached = next_elements(net, set()) if net else []
            if len(reached) != 1:
                fail(f"chain {chain} reaches {len(reached)} scan inputs after {last or port_in}")
                break
            comp, pin = reached[0]
            if comp == "PIN":
                if pin != port_out:
                    fail(f"chain {chain} ends on {pin}, not {port_out}")
                break
            if comp in on_chain:
                fail(f"{comp} is on chains {on_chain[comp]} and {chain}")
                break
            on_chain[comp] = chain
            length += 1
            last = comp
            net = net_of.get((comp, "QN"))
        if last and SYNC_FIRST_STAGE.search(last):
            fail(f"chain {chain} ends on a synchronizer's first stage, {last}")
        lengths.append(length)
    missing = flops - set(on_chain)
    if missing:
        fail(f"{len(missing)} scan flops are on no chain, such as {sorted(missing)[0]}")
    note(f"{len(lengths)} chains, {sum(lengths)} of {len(flops)} scan flops, lengths {min(lengths)} to {max(lengths)}")
    if max(lengths) - min(lengths) > 1:
        fail(f"chains differ in length by {max(lengths) - min(lengths)}")
    return lengths


def main():
    parser = argparse.ArgumentParser(description="Holds a placed tile and its flow settings to the floorplan targets.")
    parser.add_argument("def_file")
    parser.add_argument("--setup", required=True, help="the tile's flow settings (setup.tcl)")
    args = parser.parse_args()

    print(f"check_floorplan: {args.def_file}")
    sizes, track_file = read_sizes()
    check_settings(read_settings(args.setup))
    design = read_def(args.def_file)
    check_outline(design, sizes)
    north_pins = check_pins(design, read_tracks(track_file))
    check_grid(design, north_pins)
    check_chains(design)
    if faults:
        print(f"check_floorplan: FAIL, {len(faults)} faults")
        return 1
    print("check_floorplan: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
