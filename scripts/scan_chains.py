#!/usr/bin/env python3
"""Scan chains of a netlist"""

import argparse
import re
import sys

import netlist

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_\w+$")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)\w*_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
TABLE_HEADER = ["chain", "length", "inverting", "last"]
REPORT_LINE = re.compile(r"^chain\s+(\d+)\s+length\s+(\d+)\s+first\s+(\S+)\s+last\s+(\S+)\s*$")

faults = []


def fail(message):
    faults.append(message)
    print(f"FAIL {message}")


def read_table(path):
    """Chain table of a block, as this script writes it"""
    lines = open(path).read().splitlines()
    if not lines or lines[0].split() != TABLE_HEADER:
        raise SystemExit(f"scan_chains: {path} is not a chain table")
    chains = {}
    for line in lines[1:]:
        fields = line.split()
        if len(fields) != len(TABLE_HEADER) or not all(field.isdigit() for field in fields[:3]):
            raise SystemExit(f"scan_chains: unparsed line in {path}: {line.strip()}")
        chains[int(fields[0])] = (int(fields[1]), int(fields[2]))
    if not chains:
        raise SystemExit(f"scan_chains: {path} holds no chain")
    return chains


def read_report(path):
    """Chains as the stitching step reported them"""
    chains = {}
    for line in open(path):
        if not line.strip():
            continue
        match = REPORT_LINE.match(line)
        if not match:
            raise SystemExit(f"scan_chains: unparsed line in {path}: {line.strip()}")
        chains[int(match.group(1))] = (int(match.group(2)), match.group(3).replace("\\", ""),
                                       match.group(4).replace("\\", ""))
    if not chains:
        raise SystemExit(f"scan_chains: {path} holds no chain")
    return chains


def trace(module, blocks):
    """Length, inversion, end flops and elements of each chain from scan_in[k] to scan_out[k]"""
    scan_in = module.bits("scan_in")[::-1]
    scan_out = module.bits("scan_out")[::-1]
    if len(scan_in) != len(scan_out) or len(scan_in) < 2:
        raise SystemExit(f"scan_chains: {module.name} has {len(scan_in)} scan inputs and {len(scan_out)} outputs")
    scan_out_bits = set(scan_out)

    loads = {}
    for name, (cell, pins) in module.instances.items():
        for pin, bits in pins.items():
            for index, bit in enumerate(bits):
                loads.setdefault(bit, []).append((name, pin, index))
    for left, right in module.assigns:
        for target, source in zip(left, right):
            loads.setdefault(source, []).append(("assign", target, 0))

    # Return the chain elements that a net reaches through buffers and inverters
    def reached(net, inverted, seen):
        found = []
        if net in scan_out_bits:
            found.append(("port", net, inverted))
        for name, pin, index in loads.get(net, []):
            if name == "assign":
                found += reached(pin, inverted, seen)
                continue
            cell, pins = module.instances[name]
            if SCAN_FLOP.match(cell) and pin == "SI":
                found.append(("flop", name, inverted))
            elif cell in blocks and pin == "scan_in":
                found.append(("block", (name, len(pins[pin]) - 1 - index), inverted))
            elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A" and name not in seen:
                seen.add(name)
                found += reached(pins["Y"][0], inverted ^ bool(INVERTER.match(cell)), seen)
        return found


    on_chain = {}
    chains = []
    orders = []
    for chain, (port_in, port_out) in enumerate(zip(scan_in, scan_out)):
        net = port_in
        length = 0
        order = []
        inverted = False
        first = last = None
        while True:
            found = reached(net, inverted, set())
            if len(found) != 1:
                fail(f"chain {chain} reaches {len(found)} scan inputs after {last or port_in}")
                length = None
                break
            kind, element, inverted = found[0]
            if kind == "port":
                if element != port_out:
                    fail(f"chain {chain} ends on {element}, not {port_out}")
                    length = None
                break
            if kind == "block":
                name, index = element
                if index != chain:
                    fail(f"chain {chain} enters chain {index} of {name}")
                block_length, block_inverts = blocks[module.instances[name][0]][index]
                length += block_length
                inverted ^= bool(block_inverts)
                order.append(f"{name} chain {index} ({block_length} flops)")
                net = module.instances[name][1]["scan_out"][::-1][index]
                first = first or f"{name}/{index}"
                last = f"{name}/{index}"
                continue
            if element in on_chain:
                fail(f"{element} is on chains {on_chain[element]} and {chain}")
                length = None
                break
            on_chain[element] = chain
            length += 1
            order.append(element)
            inverted = not inverted
            first = first or element
            last = element
            net = module.instances[element][1]["QN"][0]
        chains.append((length, inverted, first, last))
        orders.append(order)

    flops = {name for name, (cell, _) in module.instances.items() if SCAN_FLOP.match(cell)}
    missing = sorted(flops - set(on_chain))
    if missing:
        fail(f"{len(missing)} scan flops are on no chain, such as {missing[0]}")
    plain = sorted(name for name, (cell, _) in module.instances.items() if PLAIN_FLOP.match(cell))
    if plain:
        fail(f"{len(plain)} flops have no scan, such as {plain[0]}")
    return chains, orders


def main():
    parser = argparse.ArgumentParser(description="Traces the scan chains of a netlist for the scan shift testbench.")
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[], metavar="MODULE=TABLE",
                        help="chain table of a block that the netlist instantiates")
    parser.add_argument("--report", help="the stitching step's chain report, to compare with")
    parser.add_argument("--table", required=True, help="chain table to write")
    parser.add_argument("--header", help="testbench include to write")
    parser.add_argument("--order", help="list of each chain's elements from scan_in to scan_out to write")
    args = parser.parse_args()

    print(f"scan_chains: {args.netlist}")
    blocks = {}
    for entry in args.block:
        name, _, path = entry.partition("=")
        blocks[name] = read_table(path)
        print(f"     block {name}: {len(blocks[name])} chains from {path}")
    try:
        modules = netlist.read(args.netlist)
    except netlist.NetlistError as error:
        raise SystemExit(f"scan_chains: {error}")
    if args.top not in modules:
        raise SystemExit(f"scan_chains: {args.netlist} has no module {args.top}")
    chains, orders = trace(modules[args.top], blocks)

    # Compare with the stitching report
    if args.report:
        report = read_report(args.report)
        if sorted(report) != list(range(len(chains))):
            fail(f"the report lists chains {sorted(report)}, the netlist has {len(chains)}")
        for chain, (length, _, first, last) in enumerate(chains):
            if chain not in report or length is None:
                continue
            if (length, first, last) != report[chain]:
                fail(f"chain {chain}: netlist {length} flops {first} to {last}, report {report[chain]}")

    for chain, (length, inverted, first, last) in enumerate(chains):
        if length is not None:
            print(f"     chain {chain:2d}  length {length:5d}  {'inverting' if inverted else 'true     '}  "
                  f"{first} to {last}")
    if faults:
        print(f"scan_chains: FAIL, {len(faults)} faults")
        return 1

    # Write the table and the include
    with open(args.table, "w") as table:
        table.write(" ".join(TABLE_HEADER) + "\n")
        for chain, (length, inverted, _, last) in enumerate(chains):
            table.write(f"{chain} {length} {int(inverted)} {last}\n")
    lengths = ", ".join(str(length) for length, _, _, _ in chains)
    inversions = ", ".join(str(int(inverted)) for _, inverted, _, _ in chains)
    if args.header:
        with open(args.header, "w") as header:
            header.write(f"// Scan chains of {args.top}, written by scripts/scan_chains.py from {args.netlist}\n")
            header.write(f"localparam int CHAIN_COUNT = {len(chains)};\n")
            header.write(f"localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{{{lengths}}};\n")
            header.write(f"localparam bit CHAIN_INVERTS [CHAIN_COUNT] = '{{{inversions}}};\n")

    # Write each chain's elements in shift order, a block's chain as one line
    if args.order:
        with open(args.order, "w") as order_file:
            order_file.write(f"# Scan chains of {args.top} from {args.netlist}, in order from scan_in to scan_out\n")
            for chain, ((length, inverted, _, _), order) in enumerate(zip(chains, orders)):
                order_file.write(f"chain {chain} length {length} {'inverting' if inverted else 'true'}\n")
                for position, element in enumerate(order, 1):
                    order_file.write(f"  {position} {element}\n")
    print(f"scan_chains: PASS, {len(chains)} chains, {sum(c[0] for c in chains)} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
