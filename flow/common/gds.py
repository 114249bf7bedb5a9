# GDS of a routed level: its DEF on the kit's layer map, with the cells' and
# macros' own layouts in place of their LEF views.
# klayout -zz -r gds.py -rd def=DEF -rd top=NAME -rd lefs="LEF ..." -rd gds="GDS ..." -rd map=MAP -rd out=GDS

import klayout.db as db

lefs = lefs.split()
libraries = gds.split()

# Design from the DEF
# LEF paths are given whole, so the vias and cell views do not depend on the
# folder that the DEF is read from.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = map
config.lef_files = lefs
config.read_lef_with_def = False
config.dbu = 0.001
config.produce_net_names = True
config.produce_inst_names = True
config.produce_pin_names = False
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_blockages = False
config.produce_obstructions = False
config.produce_lef_pins = False
config.produce_via_geometry = True
config.produce_pins = True
config.produce_labels = True
config.produce_lef_labels = False
config.produce_routing = True
config.produce_special_routing = True
config.produce_fills = True

layout = db.Layout()
layout.read(globals()["def"], options)
design = layout.cell(top)
if design is None:
    raise RuntimeError(f"{top} is not in the DEF")

# Cell and macro layouts
# Each library cell that the design places replaces the empty view that the DEF
# reader made for it.
placed = {layout.cell(index).name for index in design.called_cells()}
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for library in libraries:
    layout.read(library, merge)

missing = [name for name in placed if layout.cell(name).is_empty() and not layout.cell(name).is_proxy()]
if missing:
    raise RuntimeError(f"no layout for {len(missing)} cells, such as {sorted(missing)[0]}")

# Only the design and what it places
keep = set(design.called_cells()) | {design.cell_index()}
layout.delete_cells([cell.cell_index() for cell in layout.each_cell() if cell.cell_index() not in keep])

layout.write(out)
print(f"{out}: {len(keep) - 1} cells under {top}")
