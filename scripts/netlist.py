"""Structural netlist reader"""

import re

ESCAPED = re.compile(r"\\(\S+)\s")
DECLARATION = re.compile(r"^(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", re.S)
INSTANCE = re.compile(r"^(\S+)\s+(\S+)\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
CONSTANT = re.compile(r"^(\d+)'([bh])([0-9a-fA-FxXzZ]+)$")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []

    def bits(self, name):
        """Bit names of a signal, most significant first"""
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


# Replace each escaped identifier by its plain text, so that every name is one word
def unescape(text):
    return ESCAPED.sub(lambda match: match.group(1) + " ", text)


def expression_bits(module, text):
    """Bit names of a connection, most significant first, with constants as 1'b0 and 1'b1"""
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        if not text.endswith("}"):
            raise NetlistError(f"unparsed concatenation {text[:60]}")
        bits = []
        for part in text[1:-1].split(","):
            bits += expression_bits(module, part)
        return bits
    constant = CONSTANT.match(text)
    if constant:
        width, base, digits = int(constant.group(1)), constant.group(2), constant.group(3).lower()
        if base == "h":
            digits = "".join(format(int(digit, 16), "04b") if digit not in "xz" else digit * 4 for digit in digits)
        digits = digits.rjust(width, "0")[-width:]
        return [f"1'b{digit}" for digit in digits]
    part = re.match(r"^(\S+)\[(\d+):(\d+)\]$", text)
    if part:
        high, low = int(part.group(2)), int(part.group(3))
        step = -1 if high >= low else 1
        return [f"{part.group(1)}[{index}]" for index in range(high, low + step, step)]
    if re.match(r"^[^\s:{}]+$", text):
        return module.bits(text)
    raise NetlistError(f"unparsed connection {text[:60]}")


def read(path):
    """Modules of a netlist by name"""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = unescape(text)

    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+?)\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S):
        module = Module(match.group(1))
        module.ports = [port.strip() for port in match.group(2).split(",") if port.strip()]
        for statement in match.group(3).split(";"):
            statement = " ".join(statement.split())
            if not statement:
                continue
            declaration = DECLARATION.match(statement)
            if declaration:
                kind, high, low, names = declaration.groups()
                for name in names.split(","):
                    name = name.strip()
                    if high is not None:
                        module.ranges[name] = (int(high), int(low))
                    if kind != "wire":
                        module.directions[name] = kind
                continue
            if statement.startswith("assign "):
                left, _, right = statement[len("assign "):].partition("=")
                module.assigns.append((expression_bits(module, left), expression_bits(module, right)))
                continue
            instance = INSTANCE.match(statement)
            if not instance:
                raise NetlistError(f"{path}: unparsed statement {statement[:80]}")
            cell, name, body = instance.groups()
            pins = {}
            for pin, net in CONNECTION.findall(body):
                pins[pin] = expression_bits(module, net)
            module.instances[name] = (cell, pins)
        modules[module.name] = module
    if not modules:
        raise NetlistError(f"{path}: no module")
    return modules
