import sys
import klayout.db as db

# The streamed GDS must hold every via cut of the DEF. The DEF is read again
# here with the LEFs named by absolute path, so that a GDS streamed with LEF
# paths that missed (vias dropped with only a warning) shows as a shortfall.
# Cells named in skip_cells (hardened blocks, whose stream brings vias that the DEF
# of the parent does not hold) are left out on both sides, like the kit's cells.
via_layers = {"V1": (21, 0), "V2": (25, 0), "V3": (35, 0), "V4": (45, 0), "V5": (55, 0),
              "V6": (65, 0), "V7": (75, 0)}
skipped = ["*_ASAP7_75t_*"] + (skip_cells.split() if "skip_cells" in globals() else [])


def via_counts(layout):
    top = layout.top_cell()
    counts = {}
    for name, (layer, datatype) in via_layers.items():
        index = layout.find_layer(layer, datatype)
        count = 0
        if index is not None:
            shapes = top.begin_shapes_rec(index)
            for pattern in skipped:
                shapes.unselect_cells(pattern)
            while not shapes.at_end():
                count += 1
                shapes.next()
        counts[name] = count
    return counts


technology = db.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 1

reference = db.Layout()
reference.read(def_file, options)
streamed = db.Layout()
streamed.read(gds_file)

expected = via_counts(reference)
found = via_counts(streamed)
failed = sum(expected.values()) == 0
for name in via_layers:
    status = "ok" if found[name] == expected[name] else "MISSING"
    if found[name] != expected[name]:
        failed = True
    print(f"{name:3} DEF {expected[name]:8d} GDS {found[name]:8d} {status}")
print("GDS VIAS FAIL" if failed else "GDS VIAS PASS")
sys.exit(1 if failed else 0)
