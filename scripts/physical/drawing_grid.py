# Drawing grid of a level's GDS

import os
import re
import sys

import pya


# Stop with a failed verdict
def fail(message):
    print(f"DRAWING GRID FAIL: {message}")
    sys.exit(1)


# Manufacturing grid from the kit's technology LEF
tech_lef = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef")
if not os.path.exists(tech_lef):
    fail(f"{tech_lef} is missing")
with open(tech_lef) as file:
    found = re.search(r"^\s*MANUFACTURINGGRID\s+([\d.]+)\s*;", file.read(), re.M)
if not found:
    fail(f"{tech_lef} gives no MANUFACTURINGGRID")
grid_um = float(found[1])

# Read the layout
if "gds" not in globals():
    fail("no layout given (-rd gds=FILE)")
if not os.path.exists(gds):
    fail(f"{gds} is missing")
layout = pya.Layout()
layout.read(gds)
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{gds} has {len(tops)} top cells, not one")
top = tops[0]
grid = round(grid_um / layout.dbu)
if grid < 1:
    fail(f"the grid of {grid_um} um is finer than the database unit of {layout.dbu} um")
print(f"drawing grid: {gds}, top cell {top.name}, grid {grid_um} um")

# Take the kit's SRAM macros as black boxes
# Their placement is checked, not their contents: the kit's own bit-line driver draws Metal1 pins 1 nm off the grid.
kit_macro = re.compile(os.environ.get("KIT_MACROS", r"RM_IHPSG13_\w+"))


# Cells below the top cell, down to and including the kit's macros
def cells_to_check():
    found = {}
    queue = [top.cell_index()]
    while queue:
        index = queue.pop()
        if index in found:
            continue
        cell = layout.cell(index)
        boxed = bool(kit_macro.fullmatch(cell.name))
        found[index] = boxed
        if not boxed:
            queue.extend(cell.each_child_cell())
    return found


def on_grid(value):
    return value % grid == 0


# Check shapes and placements
cells = cells_to_check()
boxed_names = sorted(layout.cell(index).name for index, boxed in cells.items() if boxed)
print(f"drawing grid: {len(cells) - len(boxed_names)} cells checked, {len(boxed_names)} kit macros placed as black boxes")
misses = []
shape_count = 0
for index, boxed in sorted(cells.items()):
    if boxed:
        continue
    cell = layout.cell(index)

    # Check every point of every drawn shape in the cell's own coordinates, leaving out text labels
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        for shape in cell.shapes(layer).each():
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                points = list(shape.polygon.each_point_hull())
                for hole in range(shape.polygon.holes()):
                    points.extend(shape.polygon.each_point_hole(hole))
            else:
                continue
            shape_count += 1
            for point in points:
                if not (on_grid(point.x) and on_grid(point.y)):
                    misses.append(f"{cell.name}: {info.layer}/{info.datatype} point ({point.x * layout.dbu:.4f}, "
                                  f"{point.y * layout.dbu:.4f})")
                    break

    # Check that every placement keeps the grid: an offset on it, a right-angle turn, no scaling
    for instance in cell.each_inst():
        trans = instance.cplx_trans
        child = layout.cell(instance.cell_index).name
        displacement = instance.trans.disp
        steps = [instance.a, instance.b] if instance.is_regular_array() else []
        if abs(trans.mag - 1.0) > 1e-9 or not trans.is_ortho() \
                or not all(on_grid(vector.x) and on_grid(vector.y) for vector in [displacement] + steps):
            misses.append(f"{cell.name}: {child} placed at ({displacement.x * layout.dbu:.4f}, "
                          f"{displacement.y * layout.dbu:.4f}) {trans}")
print(f"drawing grid: {shape_count} drawn shapes read")

# Verdict
for miss in misses[:20]:
    print(f"  off the grid: {miss}")
if misses:
    fail(f"{len(misses)} shapes or placements off the {grid_um} um grid outside the kit's macros")
print(f"DRAWING GRID PASS: every shape and placement outside the kit's macros lies on the {grid_um} um grid "
      f"({', '.join(boxed_names) if boxed_names else 'no kit macro'} placed on it)")
