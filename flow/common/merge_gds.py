# ---------------------------------------------------------------------------
# merge_gds.py : routed DEF and cell layouts into one GDS
# ---------------------------------------------------------------------------

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
lefdef = options.lefdef_config

# The technology's own LEF paths count from the DEF's folder, so the views
# are named in full here.
lefdef.lef_files = lef.split()
lefdef.map_file = mapping
lefdef.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Cell layouts replace the abstracts that the DEF reader made from the LEF
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for name in gds.split():
    layout.read(name, merge)

# Every cell that the design places must have come with a layout
missing = [layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).bbox().empty()]
if missing:
    print("cells without layout: " + " ".join(sorted(missing)))
    raise SystemExit(1)

save = pya.SaveLayoutOptions()
save.add_cell(top.cell_index())
layout.write(output, save)
