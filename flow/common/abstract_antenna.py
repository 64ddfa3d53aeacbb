# Antenna values of a level's abstract
import argparse
import os
import sys

# Run under "openroad -python", since getGateArea and getDiffArea return their values to Python but not to Tcl
import odb


def fail(message):
    print(f"ABSTRACT ANTENNA FAIL: {message}")
    sys.exit(1)


def value_at_or_below(entries, layer):
    # Pick the entry of the nearest layer at or below, as OpenROAD's antenna checker reads them; no layer means all
    best_value = 0.0
    best_number = None
    for value, entry_layer in entries:
        number = entry_layer.getNumber() if entry_layer else -1
        if number <= layer.getNumber() and (best_number is None or number >= best_number):
            best_value = value
            best_number = number
    return best_value


def gate_entries(mterm):
    if mterm.getIoType() != "INPUT" or not mterm.hasDefaultAntennaModel():
        return []
    return mterm.getDefaultAntennaModel().getGateArea()


# Side of the squares that sort shapes before the touch test, in database units
bucket_size = 10000


def touches(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def corners(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def wire_shapes(net):
    # Collect the routed shapes, each via as one shape on its bottom and top layers
    shapes = []
    wire = net.getWire()
    if wire is None:
        return shapes
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        path_shape = odb.dbWirePathShape()
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                origin_x, origin_y = shape.getViaXY()
                rects = {}
                for box in via.getBoxes():
                    layer = box.getTechLayer()
                    if layer is None or layer.getRoutingLevel() == 0:
                        continue
                    rects.setdefault(layer.getNumber(), []).append(
                        (box.xMin() + origin_x, box.yMin() + origin_y, box.xMax() + origin_x, box.yMax() + origin_y))
                top = max(via.getBottomLayer().getNumber(), via.getTopLayer().getNumber())
                shapes.append((top, rects))
            else:
                layer = shape.getTechLayer()
                shapes.append((layer.getNumber(), {layer.getNumber(): [corners(shape)]}))
    return shapes


def reached_pins(items, stage):
    # Join the shapes that touch on a layer up to the stage, then list the cell pins that share a group with the port
    # Cell pins conduct too, since the router may join two wires through a pin's own Metal1.
    parent = list(range(len(items)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    buckets = {}
    for index, (iterm, rects, top) in enumerate(items):
        if top > stage.getNumber():
            continue
        for number, layer_rects in rects.items():
            if number > stage.getNumber():
                continue
            for rect in layer_rects:
                for column in range(rect[0] // bucket_size, rect[2] // bucket_size + 1):
                    for row in range(rect[1] // bucket_size, rect[3] // bucket_size + 1):
                        buckets.setdefault((number, column, row), []).append((index, rect))
    for entries in buckets.values():
        for position, (first, first_rect) in enumerate(entries):
            for second, second_rect in entries[position + 1:]:
                if root(first) != root(second) and touches(first_rect, second_rect):
                    parent[root(first)] = root(second)
    port_groups = {root(index) for index, (iterm, rects, top) in enumerate(items) if iterm == "port"}
    return [iterm for index, (iterm, rects, top) in enumerate(items)
            if iterm not in (None, "port") and root(index) in port_groups]


def pin_geometries(net):
    result = []
    for iterm in net.getITerms():
        geometries = []
        for layer, rect in iterm.getGeometries():
            if layer is not None and layer.getRoutingLevel() > 0:
                geometries.append((layer.getNumber(), corners(rect)))
        result.append((iterm, geometries))
    return result


def antenna_table(bterm, routing_layers):
    # Sum the gate and diffusion areas that join the port at each routing layer
    # A gate or driver that the level's wires join only on a higher metal sees no charge from, and protects nothing
    # on, the layers below, so each value starts at the layer where the wires join it.
    level = bterm.getBlock().getName()
    net = bterm.getNet()
    if net is None:
        fail(f"pin {bterm.getName()} has no net inside {level}")
    iterms = list(net.getITerms())
    if not iterms:
        fail(f"pin {bterm.getName()} reaches no cell pin inside {level}")
    port_boxes = [(box.getTechLayer().getNumber(), corners(box)) for bpin in bterm.getBPins()
                  for box in bpin.getBoxes() if box.getTechLayer() is not None]
    if not port_boxes:
        fail(f"pin {bterm.getName()} has no shape in the database")
    port_level = min(number for number, rect in port_boxes)
    items = [("port", {number: [rect]}, number) for number, rect in port_boxes]
    items.extend((None, rects, top) for top, rects in wire_shapes(net))
    for iterm, geometries in pin_geometries(net):
        rects = {}
        for number, rect in geometries:
            rects.setdefault(number, []).append(rect)
        items.append((iterm, rects, 0))
    table = []
    reached = []
    for layer in routing_layers:
        if layer.getNumber() < port_level:
            continue
        reached = reached_pins(items, layer)
        gate = sum(value_at_or_below(gate_entries(iterm.getMTerm()), layer) for iterm in reached)
        diff = sum(value_at_or_below(iterm.getMTerm().getDiffArea(), layer) for iterm in reached)
        table.append((layer.getName(), gate, diff))

    # Require the trace to reach every cell pin on the net by the top layer
    reached_ids = {iterm.getId() for iterm in reached}
    if len(reached_ids) != len(iterms):
        missing = sorted(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"
                         for iterm in iterms if iterm.getId() not in reached_ids)
        fail(f"pin {bterm.getName()}: the routed wires reach {len(reached_ids)} of {len(iterms)} cell pins "
             f"(not {', '.join(missing[:4])})")
    return table


def number(value):
    return f"{value:.6g}"


def antenna_lines(table):
    # Write an entry at the first layer with a value and wherever it changes above
    diff_lines = []
    gate_lines = []
    last_gate = 0.0
    last_diff = 0.0
    for layer, gate, diff in table:
        if abs(diff - last_diff) > 1e-9:
            diff_lines.append(f"    ANTENNADIFFAREA {number(diff)} LAYER {layer} ;\n")
            last_diff = diff
        if abs(gate - last_gate) > 1e-9:
            gate_lines.append(f"      ANTENNAGATEAREA {number(gate)} LAYER {layer} ;\n")
            last_gate = gate
    if gate_lines:
        gate_lines.insert(0, "    ANTENNAMODEL OXIDE1 ;\n")
    return diff_lines + gate_lines


def pin_blocks(lines, macro):
    # Find each pin's name, the line after its header lines and whether it already has antenna values
    blocks = []
    inside = False
    name = None
    for index, line in enumerate(lines):
        words = line.split()
        if words[:2] == ["MACRO", macro]:
            inside = True
        elif words[:2] == ["END", macro]:
            inside = False
        elif inside and words[:1] == ["PIN"] and len(words) == 2:
            name = words[1]
            insert = index + 1
            has_antenna = False
        elif inside and name is not None:
            if words[:1] in (["DIRECTION"], ["USE"]):
                insert = index + 1
            elif words and words[0].startswith("ANTENNA"):
                has_antenna = True
            elif words[:2] == ["END", name]:
                blocks.append((name, insert, has_antenna))
                name = None
    return blocks


parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--lef", required=True)
arguments = parser.parse_args()

# Read the level's routed database
database = odb.dbDatabase.create()
odb.read_db(database, arguments.odb)
block = database.getChip().getBlock()
routing_layers = sorted((layer for layer in database.getTech().getLayers() if layer.getRoutingLevel() > 0),
                        key=lambda layer: layer.getNumber())
print(f"abstract antenna: read {block.getName()} from {arguments.odb}, {len(block.getBTerms())} ports")

# Read the abstract's pins
with open(arguments.lef) as lef_file:
    lines = lef_file.readlines()
blocks = pin_blocks(lines, block.getName())
if not blocks:
    fail(f"{arguments.lef} has no pin in MACRO {block.getName()}")
print(f"abstract antenna: read {len(blocks)} pins from {arguments.lef}")

# Match the pins to the ports both ways
signal_ports = {bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")}
lef_names = {name for name, insert, has_antenna in blocks}
if signal_ports - lef_names:
    fail(f"the abstract lacks {len(signal_ports - lef_names)} ports, such as {sorted(signal_ports - lef_names)[0]}")

# Work out each signal pin's values
insertions = {}
counts = {"INPUT": 0, "OUTPUT": 0, "INOUT": 0}
gates = []
diodes = 0
raised = 0
for name, insert, has_antenna in blocks:
    bterm = block.findBTerm(name)
    if bterm is None:
        fail(f"pin {name} of the abstract is not a port of {block.getName()}")
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    if has_antenna:
        fail(f"pin {name} already has antenna values")
    table = antenna_table(bterm, routing_layers)
    layer, gate, diff = table[-1]
    direction = bterm.getIoType()
    if direction in ("INPUT", "INOUT") and gate <= 0:
        fail(f"input {name} reaches no gate with an antenna area inside {block.getName()}")
    if direction in ("OUTPUT", "INOUT") and diff <= 0:
        fail(f"output {name} reaches no driver with a diffusion area inside {block.getName()}")
    counts[direction] += 1
    if direction == "INPUT":
        gates.append(gate)
        diodes += diff > 0
        raised += table[0][1] < gate
    insertions[insert] = antenna_lines(table)

# Write the abstract again with the values
# The file is replaced only once every pin has its values, so that a failed run leaves no half-written abstract.
output = []
for index, line in enumerate(lines):
    output.extend(insertions.get(index, []))
    output.append(line)
temporary = arguments.lef + ".antenna"
with open(temporary, "w") as lef_file:
    lef_file.writelines(output)
os.replace(temporary, arguments.lef)

# Report the values
if gates:
    print(f"abstract antenna: {counts['INPUT']} inputs, gate area {min(gates):.4f} to {max(gates):.4f} um2, "
          f"{raised} reach more gate above their pin's layer, {diodes} reach a diffusion")
print(f"abstract antenna: {counts['OUTPUT']} outputs and {counts['INOUT']} bidirectional pins with a driver's diffusion")
print(f"abstract antenna: wrote values on {len(insertions)} pins of {arguments.lef}")
