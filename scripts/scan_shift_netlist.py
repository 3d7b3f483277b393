"""Structural Verilog reader for the scan shift and reset checks."""

import os
import re
import subprocess

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<directive>`[^\n]*)
  | (?P<symbol>[()\[\]{}.,;:=#~&|^?+\-*!<>'"@])
""", re.S | re.X)

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"}
BEHAVIOURAL = {"always", "always_ff", "always_comb", "always_latch", "initial", "integer", "parameter",
               "localparam", "function", "task", "generate", "specify"}


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self.behavioural = False

    def port_bits(self, port):
        """Bit names of a port, most significant first."""
        if port not in self.ranges:
            return [port]
        msb, lsb = self.ranges[port]
        step = -1 if msb >= lsb else 1
        return [f"{port}[{index}]" for index in range(msb, lsb + step, step)]


class Instance:
    def __init__(self, cell, name, pins, parameters):
        self.cell = cell
        self.name = name
        self.pins = pins
        self.parameters = parameters


def tokenize(text, path):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"{path}: cannot read '{text[position:position + 40]}'")
        kind = match.lastgroup
        if kind != "space":
            value = match.group(kind)
            tokens.append((kind, value[1:] if kind == "escaped" else value, kind == "escaped"))
        position = match.end()
    return tokens


class Reader:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.path = path
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else (None, None, False)

    def take(self):
        token = self.peek()
        if token[0] is None:
            raise NetlistError(f"{self.path}: unexpected end of file")
        self.position += 1
        return token

    def expect(self, value):
        token = self.take()
        if token[1] != value or token[2]:
            raise NetlistError(f"{self.path}: expected '{value}', found '{token[1]}'")

    def skip_statement(self):
        depth = 0
        while True:
            _, value, escaped = self.take()
            if escaped:
                continue
            if value in "([{":
                depth += 1
            elif value in ")]}":
                depth -= 1
            elif value == ";" and depth == 0:
                return

    def skip_block(self, opening, closing):
        depth = 0
        while True:
            _, value, escaped = self.take()
            if escaped:
                continue
            if value in opening:
                depth += 1
            elif value in closing:
                depth -= 1
                if depth == 0:
                    return

    def number(self):
        kind, value, _ = self.take()
        if kind != "number" or not value.isdigit():
            raise NetlistError(f"{self.path}: expected a number, found '{value}'")
        return int(value)

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take()
        msb = self.number()
        self.expect(":")
        lsb = self.number()
        self.expect("]")
        return msb, lsb


def net_bits(reader, module):
    """Bits of one connection expression, most significant first."""
    kind, value, escaped = reader.take()
    if value == "{" and not escaped:
        bits = []
        while True:
            bits += net_bits(reader, module)
            _, separator, _ = reader.take()
            if separator == "}":
                return bits
            if separator != ",":
                raise NetlistError(f"{reader.path}: bad concatenation in {module.name}")
    if kind == "number":
        match = re.fullmatch(r"(\d*)'[bB]([01xXzZ_]+)", value)
        if not match:
            raise NetlistError(f"{reader.path}: constant {value} in {module.name} is not binary")
        digits = match.group(2).replace("_", "").lower()
        width = int(match.group(1)) if match.group(1) else len(digits)
        digits = digits.rjust(width, "0")[-width:]
        return [f"1'b{digit}" for digit in digits]
    if kind not in ("name", "escaped"):
        raise NetlistError(f"{reader.path}: unexpected '{value}' in a connection in {module.name}")
    name = "\\" + value if escaped else value
    if reader.peek()[1] == "[" and not escaped:
        reader.take()
        msb = reader.number()
        if reader.peek()[1] == ":":
            reader.take()
            lsb = reader.number()
            reader.expect("]")
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        reader.expect("]")
        return [f"{name}[{msb}]"]
    if name in module.ranges:
        return module.port_bits(name)
    return [name]


def read_module(reader):
    _, name, _ = reader.take()
    module = Module(name)
    if reader.peek()[1] == "#":
        module.behavioural = True
        reader.take()
        reader.skip_block("(", ")")
    reader.expect("(")
    direction = None
    while reader.peek()[1] != ")":
        kind, value, escaped = reader.take()
        if value in ("input", "output", "inout") and not escaped:
            direction = value
        elif value == "[" and not escaped:
            reader.position -= 1
            reader.skip_block("[", "]")
        elif kind in ("name", "escaped") and value not in DECLARATIONS:
            port = "\\" + value if escaped else value
            module.ports.append(port)
            if direction:
                module.directions[port] = direction
    reader.expect(")")
    reader.expect(";")
    if module.behavioural:
        while reader.take()[1] != "endmodule":
            pass
        return module

    while True:
        kind, value, escaped = reader.peek()
        if kind is None:
            raise NetlistError(f"{reader.path}: module {name} has no endmodule")
        if value == "endmodule" and not escaped:
            reader.take()
            return module
        if value in DECLARATIONS and not escaped:
            reader.take()
            if reader.peek()[1] in ("wire", "reg"):
                reader.take()
            declared_range = reader.range()
            while True:
                _, declared, declared_escaped = reader.take()
                declared = "\\" + declared if declared_escaped else declared
                if value in ("input", "output", "inout"):
                    module.directions[declared] = value
                if declared_range:
                    module.ranges[declared] = declared_range
                if reader.peek()[1] in ("=", "["):
                    reader.skip_statement()
                    break
                separator = reader.take()[1]
                if separator == ";":
                    break
            continue
        if value == "assign" and not escaped:
            reader.take()
            left = net_bits(reader, module)
            reader.expect("=")
            start = reader.position
            try:
                right = net_bits(reader, module)
                plain = reader.peek()[1] == ";"
            except NetlistError:
                plain = False
            if plain and len(left) == len(right):
                reader.take()
                module.assigns += list(zip(left, right))
            else:
                reader.position = start
                expression = []
                while reader.peek()[1] != ";":
                    token = reader.take()
                    expression.append("\\" + token[1] + " " if token[2] else token[1])
                reader.take()
                module.assigns.append((left, " ".join(expression)))
            continue
        if kind == "directive" or value in BEHAVIOURAL:
            # Only the ports of a behavioural model are needed.
            module.behavioural = True
            while reader.peek()[1] != "endmodule":
                reader.take()
            continue
        if kind in ("name", "escaped"):
            module.instances.append(read_instance(reader, module))
            continue
        reader.take()


def read_instance(reader, module):
    _, cell, _ = reader.take()
    parameters = {}
    if reader.peek()[1] == "#":
        reader.take()
        reader.expect("(")
        while reader.peek()[1] != ")":
            if reader.take()[1] == ".":
                _, key, _ = reader.take()
                reader.expect("(")
                value = []
                while reader.peek()[1] != ")":
                    value.append(reader.take()[1])
                reader.take()
                parameters[key] = "".join(value)
        reader.expect(")")
    _, name, escaped = reader.take()
    name = "\\" + name if escaped else name
    reader.expect("(")
    pins = {}
    while reader.peek()[1] != ")":
        _, value, _ = reader.take()
        if value == ",":
            continue
        if value != ".":
            raise NetlistError(f"{reader.path}: instance {name} in {module.name} is not connected by name")
        _, pin, _ = reader.take()
        reader.expect("(")
        if reader.peek()[1] == ")":
            pins[pin] = []
        else:
            start = reader.position
            try:
                pins[pin] = net_bits(reader, module)
            except NetlistError:
                reader.position = start
                expression = []
                while reader.peek()[1] != ")" or expression.count("(") > expression.count(")"):
                    expression.append(reader.take()[1])
                pins[pin] = ["(" + " ".join(expression) + ")"]
        reader.expect(")")
    reader.expect(")")
    reader.expect(";")
    return Instance(cell, name, pins, parameters)


def read_verilog(path, modules=None):
    modules = {} if modules is None else modules
    with open(path) as handle:
        text = handle.read()
    reader = Reader(tokenize(text, path), path)
    while reader.peek()[0] is not None:
        kind, value, _ = reader.take()
        if value == "module":
            module = read_module(reader)
            if module.name in modules:
                raise NetlistError(f"{path}: module {module.name} is defined twice")
            modules[module.name] = module
    return modules


def netlist_file(path, out_dir, level):
    """A Verilog netlist: the file itself, or one that OpenROAD writes from an .odb."""
    if not os.path.isfile(path):
        raise NetlistError(f"no netlist at {path}")
    if not path.endswith(".odb"):
        return path
    written = os.path.join(out_dir, f"{level}_{os.path.basename(path)[:-4]}.v")
    script = os.path.join(out_dir, f"write_{level}.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {os.path.abspath(path)}\nwrite_verilog {os.path.abspath(written)}\n")
    try:
        result = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "1", script],
                                capture_output=True, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise NetlistError(f"openroad could not write a netlist from {path}: {error}")
    if result.returncode != 0 or not os.path.isfile(written):
        raise NetlistError(f"openroad could not write a netlist from {path}: "
                           f"{result.stdout[-300:]}{result.stderr[-300:]}")
    return written


# Cell behaviour
# Buffers, inverters, scan flops and clock gates are recognized from the
# generated models, so the trace and the simulation read each cell alike.

VERILOG_TO_PYTHON = re.compile(r"1'b([01])")
NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_]*")


def evaluate(expression, values):
    """Value of a model's assign expression (~ & | ^ over names) for 0/1 values."""
    text = VERILOG_TO_PYTHON.sub(r"\1", expression)
    return eval(text, {"__builtins__": {}}, dict(values)) & 1


class CellKind:
    def __init__(self, module):
        self.name = module.name
        self.inputs = [port for port in module.ports if module.directions.get(port) == "input"]
        self.outputs = [port for port in module.ports if module.directions.get(port) == "output"]
        self.functions = {left[0] if isinstance(left, list) else left: right
                          for left, right in module.assigns}
        self.flop = next((instance for instance in module.instances if instance.cell == "cell_flop"), None)
        self.latch = next((instance for instance in module.instances if instance.cell == "cell_latch"), None)
        self.gate = next((instance for instance in module.instances if instance.cell == "cell_clock_gate"), None)
        self.passes = None
        self.scan = None
        if not self.flop and not self.latch and not self.gate and len(self.inputs) == 1 and len(self.outputs) == 1:
            if self.outputs[0] in self.functions:
                low = self.value(self.outputs[0], {self.inputs[0]: 0})
                high = self.value(self.outputs[0], {self.inputs[0]: 1})
                if low != high:
                    self.passes = (self.inputs[0], self.outputs[0], low == 1)
        if self.flop and "SI" in self.inputs and "SE" in self.inputs:
            self.scan = self.shift_stage()

    def value(self, name, values, depth=0):
        """Value of a pin or internal wire, from the given values and the model's assigns."""
        if name in values:
            return values[name]
        function = self.functions.get(name)
        if function is None or depth > 8:
            raise NetlistError(f"{self.name}: {name} cannot be evaluated")
        names = set(NAME.findall(VERILOG_TO_PYTHON.sub("", function)))
        return evaluate(function, {used: self.value(used, values, depth + 1) for used in names})

    @property
    def clock_pin(self):
        """The clock input, and whether the state element takes the inverted clock."""
        bits = (self.flop or self.latch).pins.get("clock" if self.flop else "enable", [])
        names = NAME.findall(bits[0]) if len(bits) == 1 else []
        if len(names) != 1 or names[0] not in self.inputs:
            raise NetlistError(f"{self.name}: no single clock input")
        return names[0], evaluate(bits[0], {names[0]: 0}) == 1

    def shift_stage(self):
        """The output that carries the shifted bit, and whether it inverts it."""
        state = self.flop.pins["q"][0]
        next_state = " ".join(self.flop.pins["next"])
        for output in self.outputs:
            results = set()
            for bit in (0, 1):
                for data in (0, 1):
                    values = {pin: 0 for pin in self.inputs}
                    values.update({"SE": 1, "SI": bit, "D": data})
                    values[state] = evaluate(next_state, values)
                    results.add(self.value(output, values) ^ bit)
            if len(results) == 1:
                return output, results.pop() == 1
        raise NetlistError(f"{self.name}: no output follows its scan input")


def cell_kinds(modules):
    return {name: CellKind(module) for name, module in modules.items()
            if not module.instances or module.instances[0].cell.startswith("cell_")}
