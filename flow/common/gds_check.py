import sys
import klayout.db as db

# The streamed GDS must hold every via cut of the DEF. The DEF is read again
# here with the LEFs named by absolute path, so that a GDS streamed with LEF
# paths that missed (vias dropped with only a warning) shows as a shortfall.
via_layers = {"V1": (21, 0), "V2": (25, 0), "V3": (35, 0), "V4": (45, 0), "V5": (55, 0)}


def via_counts(layout):
    top = layout.top_cell()
    counts = {}
    for name, (layer, datatype) in via_layers.items():
        index = layout.find_layer(layer, datatype)
        count = 0
        if index is not None:
            shapes = top.begin_shapes_rec(index)
            shapes.unselect_cells("*_ASAP7_75t_*")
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
