#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# scan_enable.py
# Scan enable reaches every scan flop through buffers
# ---------------------------------------------------------------------------

import argparse
import os
import re
import sys

PORT = "scan_en"
KIT_LIBERTY = "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"


class CheckError(Exception):
    pass


# -- Liberty ------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(r"""
    \s*(?:
      (?P<group>\w+)\s*\((?P<arguments>[^()]*)\)\s*\{ |
      (?P<close>\}) |
      (?P<attribute>\w+)\s*:\s*(?P<value>"[^"]*"|[^;]*?)\s*; |
      (?P<complex>\w+)\s*\([^;]*\)\s*;
    )""", re.VERBOSE)


def read_liberty(path, cells):
    """Adds each cell's pin directions, buffer function and scan enable pin."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = re.sub(r"\\\n", " ", text)

    stack = []
    position = 0
    end = len(text.rstrip())
    while position < end:
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise CheckError(f"{path}:{line}: unparsed Liberty text")
        position = match.end()

        if match.group("group"):
            stack.append((match.group("group"), match.group("arguments").strip()))
            kinds = [kind for kind, _ in stack]
            if kinds == ["library", "cell"]:
                cells[stack[-1][1].strip('"')] = {"pins": {}, "functions": {}, "scan_enable": None}
            continue
        if match.group("close"):
            if not stack:
                raise CheckError(f"{path}: unbalanced braces")
            stack.pop()
            continue
        if not match.group("attribute"):
            continue

        kinds = [kind for kind, _ in stack]
        value = match.group("value").strip().strip('"').strip()
        attribute = match.group("attribute")
        if len(stack) < 3 or kinds[1] != "cell":
            continue
        cell = cells[stack[1][1]]
        pins = [pin.strip().strip('"') for pin in stack[-1][1].split(",")]

        # Pins and buses of the cell itself
        if kinds[2:] in (["pin"], ["bus"]):
            for pin in pins:
                if attribute == "direction":
                    cell["pins"][pin] = value
                elif attribute == "function":
                    cell["functions"][pin] = value

        # The scan view of a scan flop names its enable
        elif kinds[2:] == ["test_cell", "pin"] and attribute == "signal_type":
            if value == "test_scan_enable":
                cell["scan_enable"] = pins[0]

    if stack:
        raise CheckError(f"{path}: {len(stack)} groups are not closed")


def is_buffer(cell):
    inputs = [pin for pin, direction in cell["pins"].items() if direction == "input"]
    outputs = [pin for pin, direction in cell["pins"].items() if direction == "output"]
    if len(inputs) != 1 or len(outputs) != 1:
        return False
    return cell["functions"].get(outputs[0], "").replace(" ", "") == inputs[0]


def read_lef(path, cells):
    """Adds the pin directions of each macro in a LEF file."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    macro = None
    pin = None
    found = 0
    for line in lines:
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = {"pins": {}, "functions": {}, "scan_enable": None}
            cells[words[1]] = macro
            found += 1
        elif words[:1] == ["PIN"] and macro is not None:
            pin = re.sub(r"\[\d+\]$", "", words[1])
        elif words[:1] == ["DIRECTION"] and pin is not None:
            macro["pins"][pin] = words[1].lower()
        elif words[:1] == ["END"] and len(words) > 1 and words[1] == pin:
            pin = None
    if not found:
        raise CheckError(f"{path} holds no macro")


# -- Netlist ------------------------------------------------------------------

NETLIST_TOKEN = re.compile(r"""
    \s*(?:
      (?P<escaped>\\\S+) |
      (?P<constant>\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+) |
      (?P<number>\d+) |
      (?P<name>[A-Za-z_][\w$]*) |
      (?P<symbol>[()\[\]{},;.:=])
    )""", re.VERBOSE)


def tokens_of(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", " ", text)

    tokens = []
    position = 0
    end = len(text.rstrip())
    while position < end:
        match = NETLIST_TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise CheckError(f"{path}:{line}: unparsed netlist text")
        kind = match.lastgroup
        value = match.group(kind)
        if kind == "escaped":
            kind, value = "name", value[1:]
        tokens.append((kind, value, match.start(kind)))
        position = match.end()
    return text, tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}        # name: direction
        self.widths = {}       # name: (msb, lsb)
        self.instances = []    # (cell, name, {pin: [bit, ...] or None})
        self.assigns = []      # (left bits, right bits)


class Parser:
    def __init__(self, path):
        self.path = path
        self.text, self.tokens = tokens_of(path)
        self.at = 0

    def fail(self, message):
        position = self.tokens[min(self.at, len(self.tokens) - 1)][2] if self.tokens else 0
        line = self.text.count("\n", 0, position) + 1
        raise CheckError(f"{self.path}:{line}: {message}")

    def peek(self):
        return self.tokens[self.at][1] if self.at < len(self.tokens) else None

    def take(self, expected=None):
        if self.at >= len(self.tokens):
            self.fail("unexpected end of file")
        kind, value, _ = self.tokens[self.at]
        if expected is not None and value != expected:
            self.fail(f"expected '{expected}', found '{value}'")
        self.at += 1
        return kind, value

    def take_name(self):
        kind, value = self.take()
        if kind != "name":
            self.fail(f"expected a name, found '{value}'")
        return value

    def take_number(self):
        kind, value = self.take()
        if kind != "number":
            self.fail(f"expected a number, found '{value}'")
        return int(value)

    def modules(self):
        found = {}
        while self.at < len(self.tokens):
            self.take("module")
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        module = Module(self.take_name())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                self.take_name()
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
        self.take(";")

        while True:
            keyword = self.peek()
            if keyword == "endmodule":
                self.take()
                return module
            if keyword in ("input", "output", "inout", "wire"):
                self.declaration(module)
            elif keyword == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    self.fail("assign with sides of different widths")
                module.assigns.append((left, right))
            else:
                self.instance(module)

    def declaration(self, module):
        _, keyword = self.take()
        width = None
        if self.peek() == "[":
            self.take("[")
            msb = self.take_number()
            self.take(":")
            lsb = self.take_number()
            self.take("]")
            width = (msb, lsb)
        while True:
            name = self.take_name()
            if keyword != "wire":
                module.ports[name] = keyword
            if width:
                module.widths[name] = width
            if self.peek() != ",":
                break
            self.take(",")
        self.take(";")

    def expression(self, module):
        """Bits of an expression, most significant first."""
        kind, value = self.take()
        if value == "{":
            bits = []
            while True:
                bits += self.expression(module)
                if self.peek() != ",":
                    break
                self.take(",")
            self.take("}")
            return bits
        if kind == "constant":
            width, digits = value.split("'")
            if digits[0] in "bB" and width and len(digits) - 1 == int(width):
                return [f"1'b{digit}" for digit in digits[1:]]
            return [f"const {value}"] * int(width or 1)
        if kind != "name":
            self.fail(f"unexpected '{value}' in an expression")

        if self.peek() == "[":
            self.take("[")
            msb = self.take_number()
            lsb = msb
            if self.peek() == ":":
                self.take(":")
                lsb = self.take_number()
            self.take("]")
        elif value in module.widths:
            msb, lsb = module.widths[value]
        else:
            return [value]
        step = -1 if msb >= lsb else 1
        return [f"{value}[{index}]" for index in range(msb, lsb + step, step)]

    def instance(self, module):
        cell = self.take_name()
        name = self.take_name()
        pins = {}
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.take_name()
            self.take("(")
            pins[pin] = None if self.peek() == ")" else self.expression(module)
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))


# -- Trace ----------------------------------------------------------------------

def build_drivers(module, cells):
    """Driver of each net bit: ('port',), ('assign', bit) or ('cell', index, pin)."""
    drivers = {}

    def add(bit, driver):
        drivers.setdefault(bit, []).append(driver)

    for name, direction in module.ports.items():
        if direction in ("input", "inout"):
            if name in module.widths:
                msb, lsb = module.widths[name]
                step = -1 if msb >= lsb else 1
                for index in range(msb, lsb + step, step):
                    add(f"{name}[{index}]", ("port",))
            else:
                add(name, ("port",))
    for left, right in module.assigns:
        for left_bit, right_bit in zip(left, right):
            add(left_bit, ("assign", right_bit))
    for index, (cell, _, pins) in enumerate(module.instances):
        for pin, bits in pins.items():
            if bits and cells[cell]["pins"].get(pin) in ("output", "inout"):
                for bit in bits:
                    add(bit, ("cell", index, pin))
    return drivers


def trace(bits, module, cells, drivers):
    """Buffers from the scan enable port to a pin, or raises CheckError."""
    if bits is None:
        raise CheckError("unconnected")
    if len(bits) != 1:
        raise CheckError(f"connected to {len(bits)} bits")
    bit = bits[0]
    buffers = 0
    seen = set()
    while True:
        if bit.startswith("1'b") or bit.startswith("const "):
            raise CheckError(f"tied to {bit.replace('const ', '')}")
        if bit in seen:
            raise CheckError(f"loop through net {bit}")
        seen.add(bit)

        sources = drivers.get(bit, [])
        if not sources:
            raise CheckError(f"net {bit} has no driver")
        if len(sources) > 1:
            raise CheckError(f"net {bit} has {len(sources)} drivers")
        source = sources[0]

        if source[0] == "port":
            if bit != PORT:
                raise CheckError(f"driven by port {bit}")
            return buffers
        if source[0] == "assign":
            bit = source[1]
            continue

        cell, name, pins = module.instances[source[1]]
        if not is_buffer(cells[cell]):
            raise CheckError(f"driven by {cell} {name}/{source[2]}")
        input_pin = next(pin for pin, direction in cells[cell]["pins"].items() if direction == "input")
        if not pins.get(input_pin):
            raise CheckError(f"buffer {name} has its input unconnected")
        buffers += 1
        bit = pins[input_pin][0]


# -- Main -----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Checks that scan_en reaches every scan flop through buffers only.")
    parser.add_argument("--netlist", required=True, help="Verilog netlist of one level")
    parser.add_argument("--top", help="module to check (default: the last in the file)")
    parser.add_argument("--liberty", help="standard cell Liberty (default: the kit's typical corner)")
    parser.add_argument("--lef", action="append", default=[],
                        help="LEF of the macros, SRAMs and hardened blocks, for their pin directions")
    arguments = parser.parse_args()

    try:
        liberty = arguments.liberty
        if not liberty:
            if "FLOW_HOME" not in os.environ:
                raise CheckError("FLOW_HOME is not set, so the kit's Liberty cannot be found")
            liberty = os.path.join(os.environ["FLOW_HOME"], KIT_LIBERTY)
        cells = {}
        read_liberty(liberty, cells)
        for path in arguments.lef:
            read_lef(path, cells)

        modules = Parser(arguments.netlist).modules()
        if not modules:
            raise CheckError(f"{arguments.netlist} holds no module")
        top = arguments.top or list(modules)[-1]
        if top not in modules:
            raise CheckError(f"{arguments.netlist} has no module {top}")
        module = modules[top]
        if module.ports.get(PORT) != "input":
            raise CheckError(f"module {top} has no input {PORT}")

        unknown = sorted({cell for cell, _, _ in module.instances if cell not in cells})
        if unknown:
            raise CheckError(f"no Liberty or LEF for {len(unknown)} cells: {', '.join(unknown[:5])}")
        drivers = build_drivers(module, cells)
    except CheckError as error:
        print(f"SCAN ENABLE FAIL: {error}")
        return 1

    # Scan flops by their scan view, and block pins named as the port
    targets = []
    for cell, name, pins in module.instances:
        enable = cells[cell]["scan_enable"]
        if enable:
            targets.append((f"{name}/{enable}", cell, pins.get(enable)))
        elif PORT in cells[cell]["pins"]:
            targets.append((f"{name}/{PORT}", cell, pins.get(PORT)))

    counts = {}
    depths = []
    failures = []
    for pin, cell, bits in targets:
        counts[cell] = counts.get(cell, 0) + 1
        try:
            depths.append(trace(bits, module, cells, drivers))
        except CheckError as error:
            failures.append(f"{pin} ({cell}): {error}")

    print(f"{'Cell':<36} {'Pins':>8}")
    print("-" * 46)
    for cell in sorted(counts):
        print(f"{cell:<36} {counts[cell]:8d}")
    print("-" * 46)
    if depths:
        print(f"buffers from {PORT}: {min(depths)} to {max(depths)}")

    if not targets:
        print(f"SCAN ENABLE FAIL: {top} has no scan flop")
        return 1
    if failures:
        for failure in failures[:20]:
            print(f"FAIL  {failure}")
        print(f"SCAN ENABLE FAIL: {len(failures)} of {len(targets)} enable pins do not reach {PORT} through buffers only")
        return 1
    print(f"SCAN ENABLE PASS: {len(targets)} enable pins of {top} reach {PORT} through buffers only")
    return 0


if __name__ == "__main__":
    sys.exit(main())
