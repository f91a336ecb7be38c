import re
import sys

import pya

layout = pya.Layout()
layout.read(gds)
failures = []

# top cell and outline against the abstract
tops = [cell.name for cell in layout.top_cells()]
if tops != [top]:
    failures.append(f"top cells {tops}, expected {top} alone")
size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", open(lef).read())
if not size:
    failures.append(f"{lef} has no SIZE")
elif layout.cell(top) is not None:
    box = layout.cell(top).dbbox()
    width, height = float(size.group(1)), float(size.group(2))
    print(f"views-check: GDS {top} spans {box.left} {box.bottom} {box.right} {box.top} um, abstract {width} by {height} um")
    if abs(box.left) > 1e-3 or abs(box.bottom) > 1e-3 or abs(box.right - width) > 1e-3 or abs(box.top - height) > 1e-3:
        failures.append("GDS extent differs from the abstract's outline")

# the SRAM layout merged in, not an empty reference
macro = layout.cell(sram)
if macro is None:
    failures.append(f"no cell {sram}")
else:
    shapes = sum(1 for layer in layout.layer_indexes() for _ in macro.begin_shapes_rec(layer))
    instances = sum(1 for instance in layout.cell(top).each_inst() if instance.cell_index == macro.cell_index())
    print(f"views-check: GDS {sram} has {shapes} shapes and {instances} instances in {top}")
    if shapes == 0:
        failures.append(f"{sram} is empty, its layout was not merged")
    if instances != int(srams):
        failures.append(f"{instances} instances of {sram}, expected {srams}")

for failure in failures:
    print(f"views-check: FAIL {failure}")
if failures:
    sys.exit(1)
print("views-check: GDS PASS")
