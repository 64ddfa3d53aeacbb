# Abstract against layout

import os
import re
import sys

import pya

deck = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")
layers_def = os.path.join(deck, "layers_def.drc")
failures = []


# Stop with a failed verdict when an input can't be read
def stop(message):
    print(f"VIEWS GEOMETRY FAIL: {message}")
    sys.exit(1)


# Record the outcome of one item
def judge(item, ok, message):
    print(f"{'pass' if ok else 'FAIL'} {item}: {message}")
    if not ok:
        failures.append(item)


# GDS layer and datatype of a kit layer's purpose, from the kit's deck
def kit_layer(name, purpose):
    kind = "labels" if purpose == "text" else "get_polygons"
    found = re.search(rf"^{name.lower()}_{purpose} = {kind}\((\d+), (\d+)\)", kit_layers, re.M)
    if not found:
        stop(f"the kit's layers_def.drc does not define {name.lower()}_{purpose}")
    return int(found[1]), int(found[2])


# Read a LEF macro: size, pins with their use and shapes, and obstructions
def read_lef(path):
    macro = {"name": None, "size": None, "pins": {}, "obstructions": {}}
    with open(path) as file:
        tokens = re.findall(r";|[^\s;]+", re.sub(r"#[^\n]*", "", file.read()))
    pin = None
    layer = None
    in_obstruction = False
    index = 0
    while index < len(tokens):
        token = tokens[index]
        following = tokens[index + 1] if index + 1 < len(tokens) else ""
        statement = []
        end = index
        if token in ("SIZE", "USE", "DIRECTION", "LAYER", "RECT", "POLYGON") or token.startswith("ANTENNA"):
            end = tokens.index(";", index)
            statement = tokens[index + 1:end]
        if token == "MACRO" and macro["name"] is None:
            macro["name"] = following
        elif token == "SIZE":
            macro["size"] = (float(statement[0]), float(statement[2]))
        elif token == "PIN":
            pin = following
            macro["pins"][pin] = {"use": "SIGNAL", "direction": "INPUT", "shapes": []}
        elif token == "OBS":
            in_obstruction = True
        elif token == "END" and pin is not None and following == pin:
            pin = None
            layer = None
        elif token == "END" and in_obstruction:
            in_obstruction = False
            layer = None
        elif token in ("USE", "DIRECTION") and pin is not None:
            macro["pins"][pin][token.lower()] = statement[0]
        elif token == "LAYER":
            layer = statement[0]
        elif token == "RECT":
            if statement[0] == "MASK":
                statement = statement[2:]
            x1, y1, x2, y2 = [float(value) for value in statement]
            box = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
            if in_obstruction:
                macro["obstructions"].setdefault(layer, []).append(box)
            elif pin is not None:
                macro["pins"][pin]["shapes"].append((layer, box))
        elif token == "POLYGON":
            if not in_obstruction:
                stop(f"{path}: pin {pin} has a polygon, and pin polygons are not compared")
            if statement[0] == "MASK":
                statement = statement[2:]
            values = [float(value) for value in statement]
            macro["obstructions"].setdefault(layer, []).append(list(zip(values[0::2], values[1::2])))
        index = end + 1
    if macro["name"] is None or macro["size"] is None:
        stop(f"{path} holds no macro with a size")
    return macro


# Apply a test case: pins moved and obstructions dropped
def apply_case(macro, path):
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "move_pin":
            name, dx, dy = words[1], float(words[2]), float(words[3])
            shapes = macro["pins"][name]["shapes"]
            macro["pins"][name]["shapes"] = [(layer, (x1 + dx, y1 + dy, x2 + dx, y2 + dy))
                                             for layer, (x1, y1, x2, y2) in shapes]
            print(f"views geometry case: {name} moved by ({dx}, {dy}) um in the abstract")
        elif words[0] == "drop_obs":
            macro["obstructions"].pop(words[1], None)
            print(f"views geometry case: obstructions on {words[1]} dropped from the abstract")


# Region of boxes and polygons in um
def region_of(shapes, dbu):
    region = pya.Region()
    for shape in shapes:
        if isinstance(shape, list):
            region.insert(pya.Polygon([pya.Point(round(x / dbu), round(y / dbu)) for x, y in shape]))
        else:
            x1, y1, x2, y2 = shape
            region.insert(pya.Box(round(x1 / dbu), round(y1 / dbu), round(x2 / dbu), round(y2 / dbu)))
    return region


# Read the inputs
for name in ("lef", "gds"):
    if name not in globals() or not os.path.exists(globals()[name]):
        stop(f"no readable {name} given (-rd {name}=FILE)")
with open(layers_def) as file:
    kit_layers = file.read()
macro = read_lef(lef)
if "case" in globals() and case != "none":
    apply_case(macro, case)
layout = pya.Layout()
layout.read(gds)
top = layout.cell(macro["name"])
if top is None:
    stop(f"{gds} has no cell {macro['name']}")
dbu = layout.dbu
print(f"views geometry: {lef} ({macro['name']}, {len(macro['pins'])} pins) against {gds}")

# Compare the abstract's size with the layout's extent
bbox = top.dbbox()
width, height = macro["size"]
judge("outline", bbox.left >= -dbu and bbox.bottom >= -dbu and bbox.right <= width + dbu and bbox.top <= height + dbu,
      f"abstract {width} x {height} um, layout from ({bbox.left:.3f}, {bbox.bottom:.3f}) to "
      f"({bbox.right:.3f}, {bbox.top:.3f})")

# Read the layout's die area from the layer that the kit's map gives DIEAREA
with open(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map")) as file:
    found = re.search(r"^DIEAREA\s+ALL\s+(\d+)\s+(\d+)", file.read(), re.M)
if not found:
    stop("the kit's sg13g2.map gives no DIEAREA layer")
die = pya.Region(top.shapes(layout.layer(int(found[1]), int(found[2]))))
if die.is_empty():
    stop(f"{gds} has no die area shape on {found[1]}/{found[2]}")
die.merge()

# Match every abstract pin shape to a pin shape of the layout's top cell, and every label to its pin
# Only the kit's metals are compared, so obstructions on other layers are listed and left out.
layers = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
pin_layers = {layer for pin in macro["pins"].values() for layer, box in pin["shapes"]}
judge("layers", pin_layers <= set(layers), f"pins on {sorted(pin_layers)}, all of them metals")
others = sorted(set(macro["obstructions"]) - set(layers))
if others:
    print(f"  note: obstructions on {', '.join(others)} are not compared, since they are no metal")
unmatched = []
unlabelled = []
misplaced_labels = []
stray_labels = []
layout_pins = {}
labels = {}
for layer in layers:
    pin_shapes = set()
    for shape in top.shapes(layout.layer(*kit_layer(layer, "pin"))).each():
        if not shape.is_text():
            pin_shapes.add(shape.bbox().to_s())
    layout_pins[layer] = pin_shapes
    for shape in top.shapes(layout.layer(*kit_layer(layer, "text"))).each():
        if shape.is_text():
            labels.setdefault(shape.text.string, []).append((layer, shape.text.x * dbu, shape.text.y * dbu))
abstract_shapes = {layer: set() for layer in layers}
for name, pin in sorted(macro["pins"].items()):
    for layer, box in pin["shapes"]:
        key = pya.Box(*[round(value / dbu) for value in box]).to_s()
        abstract_shapes[layer].add(key)
        if key not in layout_pins.get(layer, set()):
            unmatched.append(f"{name} {layer} {box}")
    placed = labels.get(name, [])
    if not placed:
        unlabelled.append(name)
    for layer, x, y in placed:
        if not any(shape_layer == layer and x1 <= x <= x2 and y1 <= y <= y2
                   for shape_layer, (x1, y1, x2, y2) in pin["shapes"]):
            misplaced_labels.append(f"{name} at ({x:.3f}, {y:.3f}) on {layer}")
for name in labels:
    if name not in macro["pins"]:
        stray_labels.append(name)
extra_shapes = [f"{layer} {key}" for layer in layers for key in sorted(layout_pins[layer] - abstract_shapes[layer])]
shape_count = sum(len(pin["shapes"]) for pin in macro["pins"].values())
judge("pins", not unmatched and not extra_shapes,
      f"{shape_count} abstract pin shapes, {len(unmatched)} without the same pin shape in the layout"
      + (f" {unmatched[:4]}" if unmatched else "")
      + f", {len(extra_shapes)} layout pin shapes missing from the abstract" + (f" {extra_shapes[:4]}" if extra_shapes else ""))
judge("labels", not unlabelled and not misplaced_labels and not stray_labels,
      f"{len(labels)} labelled names, pins without a label {unlabelled[:6]}, labels off their pin "
      f"{misplaced_labels[:4]}, labels of no pin {stray_labels[:6]}")

# Cover every drawn shape of a metal with the layer's obstructions or pins
for layer in layers:
    drawn = pya.Region(top.begin_shapes_rec(layout.layer(*kit_layer(layer, "drw"))))
    drawn.merge()
    cover = region_of(macro["obstructions"].get(layer, []), dbu)
    cover += region_of([box for pin in macro["pins"].values() for shape_layer, box in pin["shapes"]
                        if shape_layer == layer], dbu)
    left = drawn - cover
    left.merge()
    area = left.area() * dbu * dbu
    places = [f"({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) to ({box.right * dbu:.3f}, {box.top * dbu:.3f})"
              for box in [polygon.bbox() for polygon in left.each()][:3]]
    judge("obstructions", left.is_empty(),
          f"{layer}: {drawn.count()} drawn polygons, {left.count()} parts ({area:.3f} um2) outside the "
          f"obstructions and pins" + (f", such as {', '.join(places)}" if places else ""))

    # Keep the obstructions inside the die, since another block may use the rest of the bounding box
    beyond = region_of(macro["obstructions"].get(layer, []), dbu) - die
    beyond.merge()
    spots = [f"({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) to ({box.right * dbu:.3f}, {box.top * dbu:.3f})"
             for box in [polygon.bbox() for polygon in beyond.each()][:2]]
    judge("outline", beyond.is_empty(), f"{layer}: obstructions over {beyond.area() * dbu * dbu:.3f} um2 outside the "
          f"die area" + (f", such as {', '.join(spots)}" if spots else ""))
    if drawn.is_empty() and layer in macro["obstructions"]:
        print(f"  note: {layer} is obstructed in the abstract but carries no drawn metal")

# Verdict
if failures:
    print(f"VIEWS GEOMETRY FAIL: {' '.join(sorted(set(failures)))}")
    sys.exit(1)
print(f"VIEWS GEOMETRY PASS: {len(macro['pins'])} pins and the obstructions of {len(layers)} layers match the layout")
