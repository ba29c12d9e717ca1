"""Tables of the level timing sessions"""

import math
import os
import re

MODES = ("func", "shift")
CORNERS = ("SS", "FF")
# A SPEF that does not match the netlist, or a cell that no library holds, leaves wires or arcs out unseen.
LOG_FAULT = re.compile(r"^Warning \d+: \S+\.spef line \d+|Creating black box")


class TableError(Exception):
    pass


def number(text, path, line_number):
    try:
        return float(text)
    except ValueError:
        raise TableError(f"{path}:{line_number}: '{text}' is not a number")


def read_table(path):
    """Read one session's table, in ps, and refuse any line that it does not know"""
    if not os.path.isfile(path):
        raise TableError(f"{path} is missing, so that session did not finish")
    table = {"path": path, "slack": {}, "enable": {}, "limits": [], "pins": [], "blocks": []}
    scale = None
    ended = False
    for line_number, line in enumerate(open(path).read().splitlines(), 1):
        fields = line.split("\t")
        kind = fields[0]
        if ended:
            raise TableError(f"{path}:{line_number}: a line after the end")
        if kind == "design" and len(fields) == 4:
            table["design"], table["mode"], table["corner"] = fields[1:]
        elif kind == "time_unit_s" and len(fields) == 2:
            scale = number(fields[1], path, line_number) / 1e-12
        elif kind == "block" and len(fields) == 3:
            table["blocks"].append((fields[1], fields[2]))
        elif kind == "slack" and len(fields) == 5 and scale:
            worst, total, count = (number(value, path, line_number) for value in fields[2:])
            table["slack"][fields[1]] = {"worst": worst * scale, "total": total * scale, "count": int(count)}
        elif kind == "enable" and len(fields) == 5 and scale:
            worst, timed, pins = (number(value, path, line_number) for value in fields[2:])
            table["enable"][fields[1]] = {"worst": worst * scale if timed else math.inf, "timed": int(timed),
                                          "pins": int(pins)}
        elif kind in ("unclocked_registers", "unannotated_drivers") and len(fields) == 2:
            table[kind] = int(number(fields[1], path, line_number))
        elif kind == "limit" and len(fields) == 4 and scale:
            table["limits"].append({"clock": fields[1], "limit": number(fields[2], path, line_number) * scale,
                                    "edges": fields[3]})
        elif kind == "pin" and len(fields) == 10 and scale:
            rise, fall, early, late = (number(value, path, line_number) * scale for value in fields[6:])
            table["pins"].append({"kind": fields[1], "name": fields[2], "cell": fields[3], "direction": fields[4],
                                  "clocks": fields[5].split(",") if fields[5] else [], "rise": rise, "fall": fall,
                                  "early": early, "late": late})
        elif kind == "end" and len(fields) == 1:
            ended = True
        else:
            raise TableError(f"{path}:{line_number}: unparsed line '{line[:80]}'")
    for key in ("design", "unclocked_registers", "unannotated_drivers"):
        if key not in table:
            raise TableError(f"{path} has no {key} line")
    if set(table["slack"]) != {"setup", "hold"}:
        raise TableError(f"{path} lacks a setup or a hold line")
    if set(table["enable"]) != {"setup", "hold"}:
        raise TableError(f"{path} lacks a scan enable setup or hold line")
    if not ended:
        raise TableError(f"{path} has no end line")
    return table


def read_level(folder):
    """Read the tables of every mode and corner of one level, and the faults in their logs"""
    tables = {}
    for mode in MODES:
        for corner in CORNERS:
            path = os.path.join(folder, f"{mode}_{corner}.tsv")
            table = read_table(path)
            if (table["mode"], table["corner"]) != (mode, corner):
                raise TableError(f"{path} holds mode {table['mode']} at {table['corner']}")
            log = os.path.splitext(path)[0] + ".log"
            if not os.path.isfile(log):
                raise TableError(f"{log} is missing")
            table["log_faults"] = [line.strip() for line in open(log) if LOG_FAULT.search(line)]
            tables[mode, corner] = table
    return tables


def midway(pin):
    """Arrival midway between early and late, which takes out the symmetric derate"""
    if not (math.isfinite(pin["early"]) and math.isfinite(pin["late"])):
        return None
    return (pin["early"] + pin["late"]) / 2
