#!/usr/bin/env python3
"""Functional Verilog models of the ASAP7 standard cells, from the installed Liberty and LEF files."""

import argparse
import glob
import gzip
import os
import re
import sys

LIBRARY_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
FLAVOURS = ("LVT", "RVT", "SLVT")


class ModelError(Exception):
    pass


def flow_home():
    home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    if not os.path.isdir(home):
        raise ModelError(f"FLOW_HOME {home} is not a folder")
    return home


def liberty_files(home):
    folder = os.path.join(home, "platforms/asap7/lib/NLDM")
    files = []
    for group in LIBRARY_GROUPS:
        for flavour in FLAVOURS:
            found = glob.glob(os.path.join(folder, f"asap7sc7p5t_{group}_{flavour}_SS_nldm_*.lib*"))
            if len(found) != 1:
                raise ModelError(f"expected one Liberty file for {group} {flavour}, found {len(found)}")
            files.append(found[0])
    return files


def lef_files(home):
    found = sorted(glob.glob(os.path.join(home, "platforms/asap7/lef/asap7sc7p5t_28_*_1x_*.lef")))
    found = [path for path in found if "_SRAM_" not in path]
    if len(found) != len(FLAVOURS):
        raise ModelError(f"expected {len(FLAVOURS)} cell LEF files, found {len(found)}")
    return found


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


# Liberty boolean expressions
TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_]*)|([01])|(.))")


def tokenize(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if match.group(1):
            tokens.append(("name", match.group(1)))
        elif match.group(2):
            tokens.append(("const", match.group(2)))
        elif match.group(3) in "!*&+|^()'":
            tokens.append(("op", match.group(3)))
        elif match.group(3) is not None and match.group(3).strip():
            raise ModelError(f"unexpected '{match.group(3)}' in function \"{text}\"")
        position = match.end()
    return tokens


class ExpressionParser:
    """Liberty precedence, highest first: ! and postfix ', then ^, then * & and juxtaposition, then + |."""

    def __init__(self, text):
        self.text = text
        self.tokens = tokenize(text)
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else (None, None)

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse(self):
        result = self.sum()
        if self.position != len(self.tokens):
            raise ModelError(f"cannot read function \"{self.text}\"")
        return result

    def sum(self):
        terms = [self.product()]
        while self.peek() in (("op", "+"), ("op", "|")):
            self.take()
            terms.append(self.product())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def product(self):
        factors = [self.exclusive()]
        while True:
            kind, value = self.peek()
            if (kind, value) in (("op", "*"), ("op", "&")):
                self.take()
            elif not (kind in ("name", "const") or (kind, value) in (("op", "("), ("op", "!"))):
                break
            factors.append(self.exclusive())
        return factors[0] if len(factors) == 1 else "(" + " & ".join(factors) + ")"

    def exclusive(self):
        operands = [self.unary()]
        while self.peek() == ("op", "^"):
            self.take()
            operands.append(self.unary())
        return operands[0] if len(operands) == 1 else "(" + " ^ ".join(operands) + ")"

    def unary(self):
        if self.peek() == ("op", "!"):
            self.take()
            return "(~" + self.unary() + ")"
        result = self.primary()
        while self.peek() == ("op", "'"):
            self.take()
            result = "(~" + result + ")"
        return result

    def primary(self):
        kind, value = self.take()
        if kind == "name":
            return value
        if kind == "const":
            return "1'b" + value
        if (kind, value) == ("op", "("):
            inner = self.sum()
            if self.take() != ("op", ")"):
                raise ModelError(f"unbalanced parentheses in \"{self.text}\"")
            return inner
        raise ModelError(f"cannot read function \"{self.text}\"")


def verilog_expression(text):
    return ExpressionParser(text).parse()


# Liberty reading, limited to what a functional model needs
CELL = re.compile(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", re.M)
PIN = re.compile(r"^\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", re.M)
DIRECTION = re.compile(r"^\s*direction\s*:\s*\"?(\w+)\"?\s*;", re.M)
FUNCTION = re.compile(r"^\s*(?:function|state_function)\s*:\s*\"([^\"]*)\"\s*;", re.M)
STATE_GROUP = re.compile(r"^\s*(ff|latch)\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{([^}]*)\}", re.M)
ATTRIBUTE = re.compile(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
GATING = re.compile(r"^\s*clock_gating_integrated_cell\s*:\s*\"?(\w+)\"?\s*;", re.M)
STATETABLE = re.compile(r"^\s*statetable\s*\(", re.M)
BUS = re.compile(r"^\s*(bus|bundle)\s*\(", re.M)


def read_cells(text, path):
    cells = {}
    starts = list(CELL.finditer(text))
    for index, match in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        body = text[match.end():end]
        name = match.group(1)
        if BUS.search(body):
            raise ModelError(f"{name} in {path} has a bus pin")
        pins = []
        pin_starts = list(PIN.finditer(body))
        for pin_index, pin in enumerate(pin_starts):
            pin_end = pin_starts[pin_index + 1].start() if pin_index + 1 < len(pin_starts) else len(body)
            pin_body = body[pin.end():pin_end]
            direction = DIRECTION.search(pin_body)
            if not direction:
                raise ModelError(f"pin {name}/{pin.group(1)} in {path} has no direction")
            function = FUNCTION.search(pin_body)
            pins.append((pin.group(1), direction.group(1), function.group(1) if function else None))
        states = []
        for state in STATE_GROUP.finditer(body):
            attributes = dict(ATTRIBUTE.findall(state.group(4)))
            attributes.pop("power_down_function", None)
            states.append((state.group(1), state.group(2), state.group(3), attributes))
        gating = GATING.search(body)
        cells[name] = {
            "pins": pins,
            "states": states,
            "gating": gating.group(1) if gating else None,
            "statetable": bool(STATETABLE.search(body)),
        }
    if not cells:
        raise ModelError(f"no cells read from {path}")
    return cells


def state_instance(kind, variable, inverse, attributes, cell):
    lines = [f"  wire {variable};", f"  wire {inverse};", f"  assign {inverse} = ~{variable};"]
    if kind == "ff":
        known = {"next_state", "clocked_on", "clear", "preset", "clear_preset_var1", "clear_preset_var2"}
        unknown = set(attributes) - known
        if unknown or "next_state" not in attributes or "clocked_on" not in attributes:
            raise ModelError(f"{cell}: cannot model its ff group ({sorted(attributes)})")
        # cell_flop gives clear the priority, as clear_preset_var1 L asks.
        if attributes.get("clear_preset_var1", "L") != "L":
            raise ModelError(f"{cell}: clear_preset_var1 is {attributes['clear_preset_var1']}")
        clear = verilog_expression(attributes["clear"]) if "clear" in attributes else "1'b0"
        preset = verilog_expression(attributes["preset"]) if "preset" in attributes else "1'b0"
        lines.append(f"  cell_flop u_{variable.lower()} (.clock({verilog_expression(attributes['clocked_on'])}), "
                     f".next({verilog_expression(attributes['next_state'])}), .clear({clear}), "
                     f".preset({preset}), .q({variable}));")
    else:
        if set(attributes) != {"enable", "data_in"}:
            raise ModelError(f"{cell}: cannot model its latch group ({sorted(attributes)})")
        lines.append(f"  cell_latch u_{variable.lower()} (.enable({verilog_expression(attributes['enable'])}), "
                     f".data({verilog_expression(attributes['data_in'])}), .q({variable}));")
    return lines


def cell_module(name, cell):
    ports = [(pin, direction) for pin, direction, _ in cell["pins"] if direction in ("input", "output")]
    odd = [pin for pin, direction, _ in cell["pins"] if direction not in ("input", "output", "internal")]
    if odd:
        raise ModelError(f"{name}: pins of unsupported direction {odd}")
    lines = [f"module {name} ({', '.join(pin for pin, _ in ports)});"]
    lines += [f"  {direction} {pin};" for pin, direction in ports]

    if cell["gating"] is not None:
        pins = {pin for pin, _ in ports}
        if cell["gating"] != "latch_posedge_precontrol" or pins != {"CLK", "ENA", "SE", "GCLK"}:
            raise ModelError(f"{name}: clock gate of type {cell['gating']} with pins {sorted(pins)}")
        lines.append("  cell_clock_gate u_gate (.clock(CLK), .enable(ENA), .test_enable(SE), .gated(GCLK));")
        return lines + ["endmodule", ""]
    if cell["statetable"]:
        raise ModelError(f"{name}: a statetable outside a clock gate")

    for kind, variable, inverse, attributes in cell["states"]:
        lines += state_instance(kind, variable, inverse, attributes, name)
    for pin, direction, function in cell["pins"]:
        if direction != "output":
            continue
        if function is None:
            raise ModelError(f"{name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {verilog_expression(function)};")
    return lines + ["endmodule", ""]


LEF_MACRO = re.compile(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", re.M | re.S)
LEF_PIN = re.compile(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", re.M | re.S)


def physical_modules(paths, modelled):
    """Empty modules for LEF cells without a Liberty view (taps, fillers, decaps)."""
    lines = []
    for path in paths:
        for macro in LEF_MACRO.finditer(read_text(path)):
            name = macro.group(1)
            if name in modelled:
                continue
            signals = [pin.group(1) for pin in LEF_PIN.finditer(macro.group(2))
                       if not re.search(r"USE\s+(POWER|GROUND)\s*;", pin.group(2))]
            if signals:
                raise ModelError(f"{name} has signal pins {signals} but no Liberty view")
            lines += [f"module {name} ();", "endmodule", ""]
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        home = flow_home()
        cells = {}
        for path in liberty_files(home):
            cells.update(read_cells(read_text(path), path))
        lines = ["// Generated by tests/sim/cell_models.py from the ASAP7 Liberty and LEF files", ""]
        for name in sorted(cells):
            lines += cell_module(name, cells[name])
        lines += physical_modules(lef_files(home), cells)
    except (ModelError, OSError) as error:
        print(f"cell_models: {error}", file=sys.stderr)
        return 1
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"cell_models: {len(cells)} cells written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
