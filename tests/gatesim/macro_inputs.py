#!/usr/bin/env python3
# Registers at the retained macros' inputs

import argparse
import fnmatch
import os
import re
import sys
from pathlib import Path

LIBERTY_TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\[ \t]*\n|\n|[{}();:,]|[^\s{}();:,"]+', re.S)
VERILOG_TOKEN = re.compile(r"/\*.*?\*/|//[^\n]*|\(\*.*?\*\)|\\\S+|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|"
                           r"[A-Za-z_][A-Za-z0-9_$]*|\d+|\S", re.S)
CONSTANT = re.compile(r"(\d+)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_?]+)")
IDENTIFIER = re.compile(r"[A-Za-z_][A-Za-z0-9_]*")


class CheckError(Exception):
    pass


def bare(name):
    """Name without the backslash of an escaped identifier."""
    return name[1:] if name.startswith("\\") else name


# Liberty

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.children = []


def parse_liberty(path):
    """Groups and simple attributes of a Liberty file, as a tree."""
    tokens = []
    for token in LIBERTY_TOKEN.findall(Path(path).read_text()):
        if token.startswith("/*"):
            tokens.extend(["\n"] * token.count("\n"))
        elif not token.startswith("\\"):
            tokens.append(token)
    root = Group("root", [])
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("\n", ";"):
            index += 1
            continue
        if token == "}":
            stack.pop()
            if not stack:
                raise CheckError(f"{path}: unbalanced braces")
            index += 1
            continue
        if index + 1 >= len(tokens):
            raise CheckError(f"{path}: unexpected end after '{token}'")
        following = tokens[index + 1]
        if following == ":":
            # A simple attribute ends at a semicolon or at the end of its line
            end = index + 2
            while end < len(tokens) and tokens[end] not in (";", "\n", "}"):
                end += 1
            stack[-1].attributes[token] = " ".join(tokens[index + 2:end]).strip('"')
            index = end
        elif following == "(":
            end = tokens.index(")", index)
            args = [t.strip('"') for t in tokens[index + 2:end] if t not in (",", "\n")]
            after = end + 1
            while after < len(tokens) and tokens[after] == "\n":
                after += 1
            if after < len(tokens) and tokens[after] == "{":
                group = Group(token, args)
                stack[-1].children.append(group)
                stack.append(group)
                index = after + 1
            else:
                index = end + 1
        else:
            raise CheckError(f"{path}: cannot read '{token} {following}'")
    if len(stack) != 1:
        raise CheckError(f"{path}: unbalanced braces")
    return root


class Master:
    def __init__(self, name):
        self.name = name
        self.inputs = set()
        self.outputs = set()
        self.clocks = set()
        self.sequential = False
        self.asynchronous = set()


def read_masters(paths):
    """Pin directions of each cell, whether it holds state, and its asynchronous set and reset pins."""
    masters = {}
    for path in paths:
        library = parse_liberty(path)
        for top in library.children:
            for cell in (g for g in top.children if g.kind == "cell"):
                master = Master(cell.args[0])
                for group in cell.children:
                    if group.kind in ("pin", "bus"):
                        direction = group.attributes.get("direction")
                        if direction == "input":
                            master.inputs.add(group.args[0])
                        elif direction == "output":
                            master.outputs.add(group.args[0])
                        if group.attributes.get("clock") == "true":
                            master.clocks.add(group.args[0])
                    elif group.kind in ("ff", "latch", "ff_bank", "latch_bank", "statetable", "memory"):
                        master.sequential = True
                        for key in ("clear", "preset"):
                            master.asynchronous.update(IDENTIFIER.findall(group.attributes.get(key, "")))
                masters[master.name] = master
    return masters


# Netlist

class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}


class Netlist:
    """Flat structural Verilog as Yosys or OpenROAD writes it, reduced to bit nets."""

    def __init__(self, path, top):
        self.path = path
        self.ranges = {}
        self.inputs = set()
        self.instances = []
        self.assigns = []
        tokens = [t for t in VERILOG_TOKEN.findall(Path(path).read_text())
                  if not t.startswith(("/*", "//", "(*"))]
        self.tokens = tokens
        self.position = 0
        found = False
        while self.position < len(tokens):
            if self.next() != "module":
                raise CheckError(f"{path}: expected a module, found '{tokens[self.position - 1]}'")
            name = bare(self.next())
            if name == top:
                self.read_module()
                found = True
            else:
                self.skip_module()
        if not found:
            raise CheckError(f"{path}: no module {top}")

    def next(self):
        if self.position >= len(self.tokens):
            raise CheckError(f"{self.path}: unexpected end of file")
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else ""

    def expect(self, text):
        token = self.next()
        if token != text:
            raise CheckError(f"{self.path}: expected '{text}', found '{token}'")

    def skip_module(self):
        while self.next() != "endmodule":
            pass

    def until(self, text):
        start = self.position
        while self.next() != text:
            pass
        return self.tokens[start:self.position - 1]

    def read_range(self):
        self.expect("[")
        msb = int(self.next())
        self.expect(":")
        lsb = int(self.next())
        self.expect("]")
        return msb, lsb

    def read_module(self):
        if self.peek() == "(":
            self.until(";")
        else:
            self.expect(";")
        while True:
            token = self.next()
            if token == "endmodule":
                return
            if token in ("input", "output", "inout", "wire", "reg", "tri"):
                self.read_declaration(token)
            elif token == "assign":
                left = self.read_expression()
                self.expect("=")
                right = self.read_expression()
                self.expect(";")
                if len(left) != len(right):
                    raise CheckError(f"{self.path}: assign of {len(right)} bits to {len(left)}")
                self.assigns.extend(zip(left, right))
            else:
                self.read_instance(token)

    def read_declaration(self, kind):
        if self.peek() == "wire":
            self.next()
        bits = self.read_range() if self.peek() == "[" else None
        for name in self.until(";"):
            if name == ",":
                continue
            name = bare(name)
            if bits:
                self.ranges[name] = bits
            if kind == "input":
                self.inputs.update(self.expand(name))

    def expand(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]

    def read_expression(self):
        """Bits of an expression, most significant first: a name, a select, a constant or a concatenation."""
        token = self.next()
        if token == "{":
            bits = []
            while True:
                bits.extend(self.read_expression())
                token = self.next()
                if token == "}":
                    return bits
                if token != ",":
                    raise CheckError(f"{self.path}: expected ',' in a concatenation, found '{token}'")
        constant = CONSTANT.fullmatch(token)
        if constant:
            width = int(constant.group(1))
            radix = {"b": 2, "o": 8, "d": 10, "h": 16}[constant.group(2).lower()]
            digits = constant.group(3).replace("_", "")
            if re.search(r"[xXzZ?]", digits):
                raise CheckError(f"{self.path}: constant {token} holds an unknown or floating bit")
            value = int(digits, radix)
            return [f"1'b{(value >> i) & 1}" for i in range(width - 1, -1, -1)]
        if not (token.startswith("\\") or IDENTIFIER.match(token)):
            raise CheckError(f"{self.path}: cannot read an expression at '{token}'")
        name = bare(token)
        if self.peek() != "[":
            return self.expand(name)
        self.next()
        first = int(self.next())
        if self.peek() == ":":
            self.next()
            second = int(self.next())
            self.expect("]")
            step = -1 if first >= second else 1
            return [f"{name}[{i}]" for i in range(first, second + step, step)]
        self.expect("]")
        return [f"{name}[{first}]"]

    def read_instance(self, master):
        if not (master.startswith("\\") or IDENTIFIER.fullmatch(master)):
            raise CheckError(f"{self.path}: cannot read a statement at '{master}'")
        instance = Instance(master, bare(self.next()))
        self.expect("(")
        while self.peek() != ")":
            self.expect(".")
            pin = self.next()
            self.expect("(")
            instance.pins[pin] = [] if self.peek() == ")" else self.read_expression()
            self.expect(")")
            if self.peek() == ",":
                self.next()
        self.expect(")")
        self.expect(";")
        self.instances.append(instance)


# Trace

class Tracer:
    def __init__(self, netlist, masters):
        self.netlist = netlist
        self.masters = masters
        self.drivers = {}
        self.unknown = {}
        for instance in netlist.instances:
            master = masters.get(instance.master)
            for pin, bits in instance.pins.items():
                for bit in bits:
                    if master is None:
                        self.unknown[bit] = instance
                    elif pin in master.outputs:
                        self.drivers.setdefault(bit, []).append((instance, pin))
        for left, right in netlist.assigns:
            self.drivers.setdefault(left, []).append((None, right))
        for bit in netlist.inputs:
            self.drivers.setdefault(bit, []).append((None, "input"))
        self.constant_nets = {}

    def driver(self, bit):
        """The one driver of a bit net: (instance, pin), (None, source bit) for an assign, or (None, 'input')."""
        found = self.drivers.get(bit, [])
        if not found and bit in self.unknown:
            instance = self.unknown[bit]
            raise CheckError(f"net {bit} meets {instance.name}, a {instance.master} that no Liberty file describes")
        if not found:
            raise CheckError(f"net {bit} has no driver")
        if len(found) > 1:
            raise CheckError(f"net {bit} has {len(found)} drivers")
        return found[0]

    def master(self, instance):
        master = self.masters.get(instance.master)
        if master is None:
            raise CheckError(f"{instance.name} is a {instance.master}, which no Liberty file describes")
        return master

    def is_constant(self, bit, depth=0):
        """Whether a net is a tie: a constant, or logic whose every input is a tie."""
        if bit.startswith("1'b"):
            return True
        if bit in self.constant_nets:
            return self.constant_nets[bit]
        if depth > 50:
            return False
        instance, source = self.driver(bit)
        if instance is None:
            result = source != "input" and self.is_constant(source, depth + 1)
        else:
            master = self.master(instance)
            inputs = [b for pin in master.inputs for b in instance.pins.get(pin, [None])]
            result = (not master.sequential and
                      all(b is not None and self.is_constant(b, depth + 1) for b in inputs))
        self.constant_nets[bit] = result
        return result

    def origin(self, bit):
        """The net that a chain of one-input cells starts from, to name a reset in the report."""
        for _ in range(100):
            if bit.startswith("1'b"):
                return bit
            instance, source = self.driver(bit)
            if instance is None:
                if source == "input":
                    return bit
                bit = source
                continue
            master = self.master(instance)
            inputs = [pin for pin in master.inputs if pin in instance.pins]
            if master.sequential or len(inputs) != 1 or len(instance.pins[inputs[0]]) != 1:
                return bit
            bit = instance.pins[inputs[0]][0]
        return bit

    def sources(self, bit):
        """Sequential cells, ties and input ports that reach a net through combinational cells alone."""
        registers = {}
        ties = set()
        ports = set()
        stack = [bit]
        seen = {bit}
        while stack:
            net = stack.pop()
            if self.is_constant(net):
                ties.add(net)
                continue
            instance, source = self.driver(net)
            if instance is None:
                if source == "input":
                    ports.add(net)
                elif source not in seen:
                    seen.add(source)
                    stack.append(source)
                continue
            master = self.master(instance)
            if master.sequential:
                registers[instance.name] = (instance, net)
                continue
            for pin in master.inputs:
                if not instance.pins.get(pin):
                    raise CheckError(f"{instance.name} leaves input {pin} unconnected")
                for input_bit in instance.pins[pin]:
                    if input_bit not in seen:
                        seen.add(input_bit)
                        stack.append(input_bit)
        return registers, ties, ports


def natural(name):
    """Sort key that puts bit 2 before bit 10."""
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def pin_bits(pin, bits):
    """Names of a pin's bits, from its connection's width."""
    if len(bits) == 1:
        return [pin]
    return [f"{pin}[{i}]" for i in range(len(bits) - 1, -1, -1)]


def default_liberty():
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise CheckError("PDK_ROOT is not set, so the kit's Liberty cannot be found")
    library = Path(root) / "ihp-sg13g2" / "libs.ref"
    return [library / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
            library / "sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib",
            library / "sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib"]


def check(args):
    liberty = args.liberty or default_liberty()
    for path in [args.netlist, *liberty]:
        if not Path(path).is_file():
            raise CheckError(f"{path} is missing")
    print(f"macro inputs: reading {args.netlist} and {len(liberty)} Liberty files")
    masters = read_masters(liberty)
    if args.master not in masters:
        raise CheckError(f"no Liberty file describes {args.master}")
    netlist = Netlist(args.netlist, args.top)
    tracer = Tracer(netlist, masters)

    # Find the retained macros by master and hierarchy
    macros = [i for i in netlist.instances
              if i.master == args.master and fnmatch.fnmatchcase(i.name, args.instances)]
    print(f"macro inputs: {len(macros)} of {args.master} under {args.instances} in {args.top}")
    if not macros:
        raise CheckError(f"no instance of {args.master} matches {args.instances}")
    if args.count is not None and len(macros) != args.count:
        raise CheckError(f"{len(macros)} retained macros found where the design has {args.count}")

    # Trace each input bit back to its registers
    master = masters[args.master]
    offenders = {}
    for macro in macros:
        traced = 0
        registers_seen = set()
        tied = 0
        missing = sorted(master.inputs - master.clocks - set(macro.pins))
        if missing:
            raise CheckError(f"{macro.name} leaves input {missing[0]} unconnected")
        for pin in sorted(master.inputs - master.clocks):
            bits = macro.pins[pin]
            for name, bit in zip(pin_bits(pin, bits), bits):
                registers, ties, ports = tracer.sources(bit)
                if not registers and not ties and not ports:
                    raise CheckError(f"{macro.name}/{name} traces to no register, tie or port")
                if ports:
                    raise CheckError(f"{macro.name}/{name} is reached from input port {sorted(ports)[0]} "
                                     f"through logic alone, so its register lies outside this netlist")
                traced += 1
                tied += not registers
                for register, (instance, net) in registers.items():
                    registers_seen.add(register)
                    cell = tracer.master(instance)
                    for reset_pin in sorted(cell.asynchronous):
                        reset_bits = instance.pins.get(reset_pin, [])
                        if len(reset_bits) == 1 and tracer.is_constant(reset_bits[0]):
                            continue
                        where = tracer.origin(reset_bits[0]) if len(reset_bits) == 1 else "no net"
                        key = (register, reset_pin)
                        entry = offenders.setdefault(key, {"net": net, "cell": instance.master, "reset": where,
                                                           "pins": []})
                        entry["pins"].append(f"{macro.name}/{name}")
        print(f"macro inputs: {macro.name}: {traced} input bits, {tied} of them tied, traced to "
              f"{len(registers_seen)} registers")

    # Report each register with an asynchronous set or reset, and the pins it reaches
    for (register, reset_pin), entry in sorted(offenders.items(), key=lambda item: natural(item[1]["net"])):
        pins = entry["pins"]
        shown = " ".join(pins[:4]) + (f" and {len(pins) - 4} more" if len(pins) > 4 else "")
        print(f"macro inputs: register {entry['net']} ({entry['cell']} {register}, {reset_pin} on {entry['reset']}) "
              f"reaches {shown}")
    if offenders:
        count = "1 register with an asynchronous set or reset drives" if len(offenders) == 1 else \
            f"{len(offenders)} registers with an asynchronous set or reset drive"
        print(f"MACRO INPUTS FAIL: {count} the inputs of the retained macros in {args.netlist}")
        return 1
    print(f"MACRO INPUTS PASS: no register at the inputs of the {len(macros)} retained macros has an asynchronous "
          f"set or reset in {args.netlist}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Registers at the retained macros' inputs")
    parser.add_argument("--netlist", required=True, help="flat gate-level netlist")
    parser.add_argument("--top", required=True, help="module to check")
    parser.add_argument("--master", required=True, help="master of the retained macros")
    parser.add_argument("--instances", required=True, help="glob of the retained macros' instance names")
    parser.add_argument("--count", type=int, help="number of retained macros that the design holds")
    parser.add_argument("--liberty", action="append", help="Liberty file (default: the kit's typical corner)")
    args = parser.parse_args()
    try:
        sys.exit(check(args))
    except (CheckError, OSError, ValueError, IndexError, RecursionError) as error:
        print(f"MACRO INPUTS FAIL: the check cannot run: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
