import sys

import pya

# Variables from the command line (-rd): gds, width, height (um, from the LEF)
expected_instances = {"sbc_tile": 16, "fakeram7_64x256": 5, "fakeregfile_128x64": 5}

try:
    layout = pya.Layout()
    layout.read(gds)
except Exception as error:
    print(f"GDS read failed: {error}")
    sys.exit(1)

failures = []
tops = [cell.name for cell in layout.top_cells()]
if tops != ["falcon_sbc"]:
    failures.append(f"top cells {tops}, expected falcon_sbc alone")
else:
    top = layout.top_cell()
    box = top.dbbox()
    print(f"falcon_sbc: {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um, "
          f"{layout.layers()} layers, {layout.cells()} cells")
    outline = pya.DBox(0, 0, float(width), float(height)).enlarged(0.001)
    if not (outline.contains(box.p1) and outline.contains(box.p2)):
        failures.append(f"layout {box} outside the LEF outline {width} x {height} um")
    counts = {}
    for instance in top.each_inst():
        name = instance.cell.name
        counts[name] = counts.get(name, 0) + instance.size()
    for name, expected in expected_instances.items():
        print(f"{name}: {counts.get(name, 0)} instances")
        if counts.get(name, 0) != expected:
            failures.append(f"{counts.get(name, 0)} instances of {name}, expected {expected}")
    tile = layout.cell("sbc_tile")
    if tile is not None and tile.bbox().empty():
        failures.append("sbc_tile has no layout")

for failure in failures:
    print(f"GDS: {failure}")
sys.exit(1 if failures else 0)
