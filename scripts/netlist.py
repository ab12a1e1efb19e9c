"""Structural netlist reader"""

import os
import re
from pathlib import Path

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
KIT_LEFS = [FLOW_HOME / "platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
            FLOW_HOME / "platforms/asap7/lef/fakeram_256x128.lef"]
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")

IDENTIFIER = r"(?:\\\S+\s|[A-Za-z_][\w$]*)"
TOKEN = re.compile(r"\\\S+\s|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


class NetlistError(Exception):
    pass


def clean(name):
    """An escaped identifier without its backslash and closing space."""
    return name[1:].rstrip() if name.startswith("\\") else name


def base_cell(master):
    """The cell name without the flavour suffix (SDFHx1 from SDFHx1_ASAP7_75t_SL)."""
    return FLAVOUR.sub("", master)


def flavour(master):
    match = FLAVOUR.search(master)
    return match.group(1) if match else None


def output_pins(lefs=KIT_LEFS):
    """{base cell: set of output pins, buses by their names alone} from the kit's LEFs."""
    outputs = {}
    for lef in lefs:
        if not lef.is_file():
            raise NetlistError(f"missing {lef}")
        cell = pin = None
        for line in lef.read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                cell = base_cell(words[1])
                outputs[cell] = set()
            elif words[0] == "PIN":
                pin = words[1].split("[")[0]
            elif words[0] == "DIRECTION" and cell and pin and words[1] == "OUTPUT":
                outputs[cell].add(pin)
    return outputs


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []

    def bits(self, name):
        """The bit names of a port or wire, most significant first."""
        if name in self.widths:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]


def _expression(tokens, position, module):
    """Parse a connection expression; return (bits, next position)."""
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            part, position = _expression(tokens, position, module)
            bits.extend(part)
            if tokens[position] == ",":
                position += 1
        return bits, position + 1
    if re.fullmatch(r"\d+'[bBhHdD].+", token):
        width, value = token.split("'")
        base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
        digits = value[1:].replace("_", "")
        if re.search(r"[xXzZ]", digits):
            return ["1'bx"] * int(width), position + 1
        number = int(digits, base)
        return [f"1'b{(number >> index) & 1}" for index in reversed(range(int(width)))], position + 1
    name = clean(token)
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        high = int(tokens[position + 1])
        if tokens[position + 2] == ":":
            low = int(tokens[position + 3])
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)], position + 5
        return [f"{name}[{high}]"], position + 3
    return module.bits(name), position


def read(path):
    """{module name: Module} from a netlist written by yosys or OpenROAD."""
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.DOTALL)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(" + IDENTIFIER + r")(.*?)\bendmodule\b", text, re.DOTALL):
        module = Module(clean(match.group(1)))
        body = match.group(2)
        header_end = body.index(";")
        statements = body[header_end + 1:].split(";")

        # Read declarations first, so that whole buses expand to their bits
        for statement in statements:
            declaration = re.match(r"\s*(input|output|inout|wire)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)", statement, re.DOTALL)
            if not declaration:
                continue
            kind, _, high, low, names = declaration.groups()
            for name in re.findall(IDENTIFIER, names):
                name = clean(name)
                if high is not None:
                    module.widths[name] = (int(high), int(low))
                if kind != "wire":
                    module.ports[name] = kind

        # Read instances and assignments
        for statement in statements:
            statement = statement.strip()
            if not statement or re.match(r"(input|output|inout|wire|reg)\b", statement):
                continue
            tokens = TOKEN.findall(statement + " ")
            if tokens[0] == "assign":
                equals = tokens.index("=")
                left, _ = _expression(tokens, 1, module)
                right, _ = _expression(tokens, equals + 1, module)
                if len(left) != len(right):
                    raise NetlistError(f"{path}: assignment widths differ in {statement[:80]}")
                for target, source in zip(left, right):
                    module.instances.append(("assign", f"assign_{target}", {"A": [source], "Y": [target]}))
                continue
            if len(tokens) < 3 or tokens[2] != "(":
                raise NetlistError(f"{path}: cannot read '{statement[:80]}'")
            master, name = clean(tokens[0]), clean(tokens[1])
            pins = {}
            position = 3
            while position < len(tokens) and tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                if tokens[position] != "." or tokens[position + 2] != "(":
                    raise NetlistError(f"{path}: cannot read the pins of {name}")
                pin = clean(tokens[position + 1])
                position += 3
                if tokens[position] == ")":
                    pins[pin] = []
                    position += 1
                    continue
                bits, position = _expression(tokens, position, module)
                pins[pin] = bits
                if tokens[position] != ")":
                    raise NetlistError(f"{path}: cannot read pin {pin} of {name}")
                position += 1
            module.instances.append((master, name, pins))
        modules[module.name] = module
    if not modules:
        raise NetlistError(f"{path} has no module")
    return modules


class Graph:
    """Each net's driver and sinks within one module, as (master, instance, pin bit)."""

    def __init__(self, module, outputs, blocks):
        self.module = module
        self.blocks = blocks
        self.driver = {}
        self.sinks = {}
        self.outputs = {}
        self.connection = {}
        for master, name, pins in module.instances:
            self.outputs[name] = []
            block = blocks.get(master)
            for pin, bits in pins.items():
                if master == "assign":
                    output = pin == "Y"
                elif block:
                    output = block.ports.get(pin) == "output"
                else:
                    cell_outputs = outputs.get(base_cell(master))
                    if cell_outputs is None:
                        raise NetlistError(f"{module.name}: {name} is a {master}, which no LEF or netlist describes")
                    output = pin in cell_outputs
                if block:
                    names = block.bits(pin)
                elif len(bits) > 1:
                    names = [f"{pin}[{index}]" for index in reversed(range(len(bits)))]
                else:
                    names = [pin]
                if len(names) != len(bits):
                    raise NetlistError(f"{module.name}: {name}.{pin} has {len(bits)} bits for a port of {len(names)}")
                for port_bit, bit in zip(names, bits):
                    entry = (master, name, port_bit)
                    self.connection[(name, port_bit)] = bit
                    if output:
                        self.driver[bit] = entry
                        self.outputs[name].append(bit)
                    else:
                        self.sinks.setdefault(bit, []).append(entry)
