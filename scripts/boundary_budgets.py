#!/usr/bin/env python3
"""Boundary cost of each tile interface, from the tile's and the block's slack on the same pins.

On a pin of the tile, the tile alone is timed against the tile's own budget B_tile and the block against its
own budget at its pins (outer edge) or against its registers (spine). On the same path the two slacks differ
only by what lies outside the tile, so

  outer edge: cost  = B_tile - B_block + slack_tile - slack_block
              the block's port buffer, its wire to the tile pin and the offset of the two references;
  spine:      share = B_tile + slack_tile - slack_block
              the time that the block's side of a spine path takes, from the far register to the tile pin
              (inputs) or from the tile pin to the far register (outputs).

The worst pin of each interface gives its figure. Inputs: the tables of scripts/boundary_slack.tcl for the tile
alone and for the block with the tile's view, and the budgets in ps that each level's SDC gave when they were
timed. Fails on an interface with no pin timed at both levels.
"""

import argparse
import fnmatch
import sys


def read_table(path):
    slack = {}
    with open(path) as table:
        for line in table:
            if line.startswith('#') or not line.strip():
                continue
            fields = line.split('\t')
            if len(fields) != 2:
                sys.exit(f'boundary_budgets: {path}: unparsed line: {line.rstrip()}')
            slack[fields[0]] = float(fields[1])
    return slack


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument('--tile', required=True, help='tile table')
    parser.add_argument('--block', required=True, help='block table')
    parser.add_argument('--edge', action='append', default=[], metavar='NAME=PATTERNS:B_TILE:B_BLOCK',
                        help='outer-edge interface, its pin patterns (comma-separated) and both budgets')
    parser.add_argument('--spine', action='append', default=[], metavar='NAME=PATTERNS:B_TILE',
                        help='spine interface, its pin patterns and the tile budget')
    args = parser.parse_args()

    tile = read_table(args.tile)
    block = read_table(args.block)
    failed = False
    print(f'{"interface":<12} {"kind":<6} {"figure":>8}  worst pin (tile slack, block slack)')
    for kind, entries in (('edge', args.edge), ('spine', args.spine)):
        for entry in entries:
            name, spec = entry.split('=', 1)
            parts = spec.split(':')
            patterns = parts[0].split(',')
            offset = float(parts[1]) - (float(parts[2]) if kind == 'edge' else 0.0)
            worst = None
            for pin, tile_slack in tile.items():
                if not any(fnmatch.fnmatchcase(pin, p) for p in patterns) or pin not in block:
                    continue
                figure = offset + tile_slack - block[pin]
                if worst is None or figure > worst[0]:
                    worst = (figure, pin, tile_slack, block[pin])
            if worst is None:
                print(f'{name:<12} {kind:<6} FAIL: no pin of {",".join(patterns)} timed at both levels')
                failed = True
                continue
            figure, pin, tile_slack, block_slack = worst
            print(f'{name:<12} {kind:<6} {figure:8.1f}  {pin} ({tile_slack:.1f}, {block_slack:.1f})')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
