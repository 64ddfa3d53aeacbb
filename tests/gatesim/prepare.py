#!/usr/bin/env python3
# Gate-level netlist preparation

import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxXzZ]+|\d+|\S")
CONSTANT = re.compile(r"\d+'[bhd][0-9a-fA-FxXzZ]+")
CONTROL_CLAMP = re.compile(r"u_clamp\.u_(tvalid|reg_ack|idle|overrun)\.")
UDP_STATE = re.compile(r"^\s*ihp_(?:dff|latch)\w*\s*\(\s*(\w+)\s*,", re.M)
DELAYED_Q = re.compile(r"^\s*buf\s*#\s*\(\s*[0-9.]+\s*\)\s*\(\s*Q\s*,", re.M)


def fail(message):
    print(f"prepare: FAIL, {message}")
    sys.exit(1)


def bare(token):
    """Name without the backslash of an escaped identifier."""
    return token[1:] if token.startswith("\\") else token


def ref(token):
    """Token as it must be written, with the space that ends an escaped identifier."""
    return token + " " if token.startswith("\\") else token


class Cell:
    def __init__(self, name):
        self.name = name
        self.outputs = set()
        self.inputs = set()
        self.state = None
        self.delayed = False


def read_library(paths):
    """Pin directions of every cell and macro, and the net that holds a sequential cell's state."""
    cells = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\bendmodule\b", text, re.S):
            cell = Cell(match.group(1))
            body = match.group(2)
            for direction, names in re.findall(r"^\s*(input|output)\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?([^;]+);",
                                               body, re.M):
                for name in names.split(","):
                    (cell.outputs if direction == "output" else cell.inputs).add(name.strip())
            state = UDP_STATE.search(body)
            if state:
                cell.state = state.group(1)
            cell.delayed = DELAYED_Q.search(body) is not None
            cells[cell.name] = cell
    return cells


class Instance:
    def __init__(self, cell, name, first_line, last_line):
        self.cell = cell
        self.name = name
        self.first_line = first_line
        self.last_line = last_line
        self.pins = {}


class Netlist:
    """One flat module as OpenROAD writes it: declarations, instances and assigns, each ending with a semicolon."""

    def __init__(self, path):
        self.path = path
        self.lines = Path(path).read_text().splitlines()
        self.module = None
        self.ports = {}
        self.wires = set()
        self.instances = []
        self.assigns = []
        self.parse()

    def parse(self):
        statement = []
        start = 0
        for number, line in enumerate(self.lines):
            if not statement:
                start = number
            statement.append(line)
            if line.rstrip().endswith(";") or line.strip() == "endmodule":
                self.take(TOKEN.findall(" ".join(statement)), start, number)
                statement = []
        if self.module is None:
            fail(f"{self.path} holds no module")

    def take(self, tokens, start, end):
        if not tokens or tokens[0] == "endmodule":
            return
        head = tokens[0]
        if head == "module":
            if self.module is not None:
                fail(f"{self.path} holds more than one module")
            self.module = tokens[1]
        elif head in ("input", "output", "inout", "wire"):
            width = 1
            names = tokens[1:]
            if names[0] == "[":
                width = abs(int(names[1]) - int(names[3])) + 1
                names = names[5:]
            for name in names:
                if name in (",", ";"):
                    continue
                if head == "wire":
                    self.wires.add(name)
                else:
                    self.ports[name] = (head, width)
        elif head == "assign":
            self.assigns.append(tokens[1])
        else:
            instance = Instance(head, tokens[1], start, end)
            index = 3
            while index < len(tokens):
                if tokens[index] == "." and tokens[index + 2] == "(":
                    pin = tokens[index + 1]
                    nets = []
                    depth = 0
                    index += 2
                    while True:
                        token = tokens[index]
                        if token == "(":
                            depth += 1
                        elif token == ")":
                            depth -= 1
                            if depth == 0:
                                break
                        elif token not in ("{", "}", ","):
                            nets.append(token)
                        index += 1
                    instance.pins[pin] = nets
                index += 1
            self.instances.append(instance)

    def find(self, name):
        found = [instance for instance in self.instances if bare(instance.name) == name]
        if len(found) != 1:
            fail(f"{self.path}: {len(found)} instances named {name}")
        return found[0]

    def tie_high(self):
        return {i.pins["L_HI"][0] for i in self.instances if i.pins.get("L_HI")}

    def write(self, path):
        Path(path).write_text("\n".join(self.lines) + "\n")


def port_nets(netlist, cells, instance, direction):
    """Nets on the output or input pins of an instance, bit by bit."""
    cell = cells.get(instance.cell)
    if cell is None:
        fail(f"{netlist.path}: no model of cell {instance.cell} (instance {bare(instance.name)})")
    pins = cell.outputs if direction == "output" else cell.inputs
    nets = []
    for pin, connected in instance.pins.items():
        if pin in pins:
            nets.extend(net for net in connected if not CONSTANT.fullmatch(net))
    return nets


def count_shorts(netlist, cells):
    """Nets with more than one driver, which four-state simulation resolves to X."""
    drivers = {}
    for name, (direction, width) in netlist.ports.items():
        if direction == "input":
            for bit in range(width):
                drivers.setdefault(name if width == 1 else f"{name}[{bit}]", []).append(f"input port {name}")
    for instance in netlist.instances:
        for net in port_nets(netlist, cells, instance, "output"):
            drivers.setdefault(net, []).append(f"{instance.cell} {bare(instance.name)}")
    for target in netlist.assigns:
        drivers.setdefault(target, []).append("an assign")
    shorted = {net: who for net, who in drivers.items() if len(who) > 1}
    for net, who in list(shorted.items())[:10]:
        print(f"prepare: {netlist.path}: net {net} is driven by {' and '.join(who)}")
    return len(shorted)


def rename_clashes(netlist):
    """Rename instances that share their name with a net, which one Verilog scope does not allow."""
    nets = netlist.wires | set(netlist.ports)
    count = 0
    for instance in netlist.instances:
        if instance.name not in nets:
            continue
        line = netlist.lines[instance.first_line]
        pattern = r"^(\s*\S+\s+)" + re.escape(ref(instance.name))
        renamed = instance.name + "_cell"
        new_line = re.sub(pattern, lambda match: match.group(1) + ref(renamed), line, count=1)
        if new_line == line:
            fail(f"{netlist.path}: cannot rename instance {bare(instance.name)}")
        netlist.lines[instance.first_line] = new_line
        instance.name = renamed
        count += 1
    return count


def apply_case(top, partition, cells, case_path, instance_name):
    """Apply the edits of a bad-input case.

    "unreset PREFIX" ties inactive the reset of the one flop whose name begins with PREFIX, and "bypass INSTANCE"
    replaces a clamp gate by a buffer from its input that comes from the partition.
    """
    edits = 0
    for raw in Path(case_path).read_text().splitlines():
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()

        # Tie a flop's reset inactive
        if words[0] == "unreset" and len(words) == 2:
            found = [i for i in top.instances if bare(i.name).startswith(words[1]) and "RESET_B" in i.pins]
            if len(found) != 1:
                fail(f"case {case_path}: {len(found)} flops with a reset match {words[1]}")
            flop = found[0]
            for number in range(flop.first_line, flop.last_line + 1):
                top.lines[number] = re.sub(r"\.RESET_B\([^)]*\)", ".RESET_B(1'b1)", top.lines[number])
            print(f"prepare: case ties the reset of {bare(flop.name)} inactive")

        # Replace a clamp gate by a buffer from the partition's output
        elif words[0] == "bypass" and len(words) == 2:
            clamp = top.find(words[1])
            partition_pins = top.find(instance_name).pins
            from_partition = {net for port, nets in partition_pins.items()
                              if partition.ports.get(port, ("input", 1))[0] == "output" for net in nets}
            data = [pin for pin, nets in clamp.pins.items() if nets and nets[0] in from_partition]
            output = [pin for pin in clamp.pins if pin in cells[clamp.cell].outputs]
            if len(data) != 1 or len(output) != 1:
                fail(f"case {case_path}: {words[1]} has no single input from the partition")
            top.lines[clamp.first_line] = (f" sg13g2_buf_1 {ref(clamp.name)} (.A({ref(clamp.pins[data[0]][0])}), "
                                           f".X({ref(clamp.pins[output[0]][0])}));")
            for number in range(clamp.first_line + 1, clamp.last_line + 1):
                top.lines[number] = ""
            print(f"prepare: case replaces clamp {words[1]} by a buffer from {bare(clamp.pins[data[0]][0])}")
        else:
            fail(f"case {case_path}: cannot read '{raw}'")
        edits += 1
    if edits == 0:
        fail(f"case {case_path} holds no edit")


def partition_fanout(top, cells, instance_name):
    """Sequential cells of the top that a partition output reaches through combinational cells alone."""
    loads = {}
    for instance in top.instances:
        for net in port_nets(top, cells, instance, "input"):
            loads.setdefault(net, []).append(instance)
    partition = top.find(instance_name)
    frontier = port_nets(top, cells, partition, "output")
    seen_nets = set(frontier)
    reached = set()
    while frontier:
        net = frontier.pop()
        for instance in loads.get(net, []):
            if instance is partition:
                continue
            if cells[instance.cell].state or instance.cell.startswith("RM_IHPSG13_"):
                reached.add(instance.name)
                continue
            for output in port_nets(top, cells, instance, "output"):
                if output not in seen_nets:
                    seen_nets.add(output)
                    frontier.append(output)
    return reached


def write_state_checks(top, cells, instance_name, path):
    """Bench include: the state of every sequential cell of the top, and its name for the report."""
    sequential = [i for i in top.instances if cells.get(i.cell) and cells[i.cell].state]
    tie_high = top.tie_high()
    reached = partition_fanout(top, cells, instance_name)
    macros = [bare(i.name) for i in top.instances if i.name in reached and i.cell.startswith("RM_IHPSG13_")]
    if macros:
        fail(f"a partition output reaches macro {macros[0]} through logic alone, where the bench cannot watch it")
    lines = [f"localparam int AON_COUNT = {len(sequential)};",
             "wire [AON_COUNT-1:0] aon_state;",
             "bit [AON_COUNT-1:0] aon_has_reset;",
             "bit [AON_COUNT-1:0] aon_from_partition;",
             "string aon_name [AON_COUNT];",
             ""]
    for index, cell in enumerate(sequential):
        lines.append(f"assign aon_state[{index}] = dut.{ref(cell.name)}.{cells[cell.cell].state};")
    lines.append("")
    lines.append("initial begin")
    for index, cell in enumerate(sequential):
        output = (cell.pins.get("Q") or cell.pins.get("GCLK") or ["-"])[0]
        reset = (cell.pins.get("RESET_B") or ["1'b1"])[0]
        has_reset = not (CONSTANT.fullmatch(reset) or reset in tie_high)
        lines.append(f"  aon_name[{index}] = \"{bare(cell.name)} ({cell.cell}, {bare(output)})\";")
        lines.append(f"  aon_has_reset[{index}] = {int(has_reset)};")
        lines.append(f"  aon_from_partition[{index}] = {int(cell.name in reached)};")
    lines.append("end")

    # A change of a cell's timing-check notifier sets its state to X, as the kit's primitives define
    lines.append("")
    lines.append("// Set every state of the top unknown, as at power-up")
    lines.append("task automatic top_power_up;")
    for cell in sequential:
        notifier = f"dut.{ref(cell.name)}.notifier"
        lines.append(f"  {notifier} = !({notifier} === 1'b1);")
    lines.append("endtask")
    Path(path).write_text("\n".join(lines) + "\n")
    return len(sequential), len(reached)


def write_clamp_checks(top, cells, path):
    """Bench include: the output of every clamp gate."""
    clamps = []
    for instance in top.instances:
        outputs = [pin for pin in instance.pins if pin in cells[instance.cell].outputs]
        if bare(instance.name).startswith("u_clamp.") and len(outputs) == 1:
            clamps.append((instance, outputs[0]))
    if not clamps:
        fail(f"{top.path} holds no clamp gate under u_clamp")
    lines = [f"localparam int CLAMP_COUNT = {len(clamps)};",
             "wire [CLAMP_COUNT-1:0] clamp_output;",
             "bit [CLAMP_COUNT-1:0] clamp_is_control;",
             "string clamp_name [CLAMP_COUNT];",
             ""]
    for index, (clamp, pin) in enumerate(clamps):
        lines.append(f"assign clamp_output[{index}] = dut.{ref(clamp.name)}.{pin};")
    lines.append("")
    lines.append("initial begin")
    for index, (clamp, _) in enumerate(clamps):
        control = CONTROL_CLAMP.match(bare(clamp.name)) is not None
        lines.append(f"  clamp_name[{index}] = \"{bare(clamp.name)}\";")
        lines.append(f"  clamp_is_control[{index}] = {int(control)};")
    lines.append("end")
    Path(path).write_text("\n".join(lines) + "\n")
    return len(clamps)


def write_supply(partition, cells, instance_name, path):
    """Bench include: tasks that remove and restore the partition's supply."""
    scope = f"dut.{instance_name}"
    inputs = {name for name, (direction, _) in partition.ports.items() if direction != "output"}
    outputs = {name: width for name, (direction, width) in partition.ports.items() if direction == "output"}
    nets = sorted(partition.wires - inputs - set(outputs))
    sequential = [i for i in partition.instances if cells.get(i.cell) and cells[i.cell].state]
    macros = [i for i in partition.instances if i.cell.startswith("RM_IHPSG13_")]
    off = ["// Drive every net and state of the partition unknown",
           "task automatic partition_supply_off;"]
    on = ["// Release the nets and leave every state unknown until the partition's reset",
          "task automatic partition_supply_on;"]
    for name, width in sorted(outputs.items()):
        off.append(f"  force {scope}.{ref(name)} = {width}'bx;")
    for net in nets:
        off.append(f"  force {scope}.{ref(net)} = 1'bx;")

    for block in (off, on):
        for cell in sequential:
            notifier = f"{scope}.{ref(cell.name)}.notifier"
            block.append(f"  {notifier} = !({notifier} === 1'b1);")
        for macro in macros:
            core = f"{scope}.{ref(macro.name)}.i_SRAM_1P_behavioral_bm_bist"
            depth = int(re.match(r"RM_IHPSG13_\w+?_(\d+)x\d+", macro.cell).group(1))
            block.append(f"  for (int address = 0; address < {depth}; address++)")
            block.append(f"    {core}.memory[address] = 'x;")
            block.append(f"  {core}.dr_r = 'x;")

    for name in sorted(outputs):
        on.append(f"  release {scope}.{ref(name)};")
    for net in nets:
        on.append(f"  release {scope}.{ref(net)};")
    off.append("endtask")
    on.append("endtask")
    Path(path).write_text("\n".join(off + [""] + on) + "\n")
    return len(nets) + len(outputs), len(sequential), len(macros)


def main():
    parser = argparse.ArgumentParser(description="Prepare the netlists for four-state simulation")
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--instance", default="u_cscan")
    parser.add_argument("--library", action="append", required=True)
    parser.add_argument("--case")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    cells = read_library(arguments.library)
    print(f"prepare: {len(cells)} cell and macro models")

    # Read both levels
    top = Netlist(arguments.top)
    partition = Netlist(arguments.partition)
    print(f"prepare: {top.module} has {len(top.instances)} instances, {partition.module} {len(partition.instances)}")
    model = Cell(partition.module)
    model.outputs = {name for name, (direction, _) in partition.ports.items() if direction == "output"}
    model.inputs = {name for name, (direction, _) in partition.ports.items() if direction != "output"}
    cells[partition.module] = model
    if top.find(arguments.instance).cell != partition.module:
        fail(f"{arguments.instance} is not an instance of {partition.module}")

    # Reject a flop or latch whose model changes Q in the same time step as its clock, since it races with the clock
    # tree's zero-delay buffers
    for netlist in (top, partition):
        for instance in netlist.instances:
            cell = cells.get(instance.cell)
            if cell and cell.state and "Q" in cell.outputs and not cell.delayed:
                fail(f"{netlist.path}: the model of {instance.cell} (instance {bare(instance.name)}) has no delay on Q")

    # Reject shorted nets
    shorted = count_shorts(top, cells) + count_shorts(partition, cells)
    if shorted:
        fail(f"{shorted} nets have more than one driver")

    # Make instance names legal
    for netlist in (top, partition):
        renamed = rename_clashes(netlist)
        if renamed:
            print(f"prepare: {netlist.path}: {renamed} instances share their name with a net, "
                  f"renamed with the suffix _cell")

    if arguments.case:
        apply_case(top, partition, cells, arguments.case, arguments.instance)

    # Write the netlists and the bench includes
    top.write(out / "top.v")
    partition.write(out / "partition.v")
    sequential, reached = write_state_checks(top, cells, arguments.instance, out / "aon_state.svh")
    clamps = write_clamp_checks(top, cells, out / "clamps.svh")
    nets, states, macros = write_supply(partition, cells, arguments.instance, out / "partition_supply.svh")
    print(f"prepare: {sequential} sequential cells outside {arguments.instance}, {reached} of them reached from its "
          f"outputs through logic alone, {clamps} clamp gates")
    print(f"prepare: the supply removal forces {nets} nets and sets {states} sequential cells and {macros} macros "
          f"of {arguments.instance} unknown")


if __name__ == "__main__":
    main()
