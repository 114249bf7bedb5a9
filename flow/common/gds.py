# GDS of a routed level, and the two forms that integration takes.
# klayout -zz -r gds.py -rd def=DEF -rd top=NAME -rd lefs="LEF ..." -rd gds="GDS ..." -rd map=MAP -rd out=GDS
# klayout -zz -r gds.py -rd form=reference -rd gds=GDS -rd top=NAME -rd blocks="NAME ..." -rd out=GDS
# klayout -zz -r gds.py -rd form=assembled -rd gds="GDS ..." -rd top=NAME -rd blocks="NAME ..." [-rd compare=GDS] -rd out=GDS

import sys

import klayout.db as db

form = globals().get("form", "routed")

# Files without time stamps, so that the same layout always gives the same bytes, which
# the sign-off of the level above compares with the block's own sign-off
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
libraries = gds.split()
blocks = globals().get("blocks", "").split()


def level_cells(layout):
    names = [top] + blocks
    cells = [layout.cell(name) for name in names]
    if None in cells:
        raise RuntimeError(f"{names[cells.index(None)]} is not in {' '.join(libraries)}")
    return cells


# Reference form
# Each hardened block stays a reference without a layout of its own, so that its
# own GDS fills it in. Cells that only the block used go with it.
if form == "reference":
    layout = db.Layout()
    layout.read(libraries[0])
    design, *held = level_cells(layout)
    for block in held:
        if block.cell_index() not in design.called_cells():
            raise RuntimeError(f"{top} does not place {block.name}")
        block.prune_subcells()
        block.clear()
        block.ghost_cell = True
    layout.write(out, save)
    print(f"{out}: {len(design.called_cells())} cells under {top}, {' '.join(blocks)} by reference")
    sys.exit(0)

# Assembled form
# The top's reference form with each block's GDS read into it. A level's cells
# must all hold a layout. The kit's SRAM layouts carry empty cells of their own
# below the macro, which are dropped, since they hold no shape.
if form == "assembled":
    layout = db.Layout()
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    for library in libraries:
        layout.read(library, merge)
    levels = level_cells(layout)
    design = levels[0]
    placed = {index for level in levels for index in level.each_child_cell()} | {level.cell_index() for level in levels}
    unused = [cell.cell_index() for cell in layout.each_cell()
              if cell.cell_index() not in design.called_cells() and cell.cell_index() != design.cell_index()]
    if unused:
        layout.delete_cells(unused)
    dropped = [cell for cell in layout.each_cell()
               if cell.is_empty() and not cell.is_ghost_cell() and cell.cell_index() not in placed]
    dropped_names = {cell.name for cell in dropped}
    if dropped:
        layout.delete_cells([cell.cell_index() for cell in dropped])
    unresolved = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() or cell.is_ghost_cell())
    if unresolved:
        raise RuntimeError(f"{len(unresolved)} cells without a layout, such as {unresolved[0]}")
    count = len(design.called_cells())
    if count + 1 != sum(1 for cell in layout.each_cell()) or len(layout.top_cells()) != 1:
        raise RuntimeError(f"{top} is not the only top cell")

    # Cell by cell against the routed GDS that sign-off read
    if "compare" in globals():
        routed = db.Layout()
        routed.read(compare)
        mismatches = []
        for cell in routed.each_cell():
            ours = layout.cell(cell.name)
            if ours is None:
                if cell.name not in dropped_names:
                    mismatches.append(f"{cell.name} missing")
                continue
            for index in routed.layer_indexes():
                info = routed.get_info(index)
                mine = layout.find_layer(info)
                count_mine = 0 if mine is None else ours.shapes(mine).size()
                if count_mine != cell.shapes(index).size():
                    mismatches.append(f"{cell.name} {info}: {count_mine} shapes, {cell.shapes(index).size()} in {compare}")
            if ours.child_instances() != cell.child_instances() - sum(
                    1 for instance in cell.each_inst() if instance.cell.name in dropped_names):
                mismatches.append(f"{cell.name}: {ours.child_instances()} instances")
        extra = [cell.name for cell in layout.each_cell() if routed.cell(cell.name) is None]
        mismatches += [f"{name} not in {compare}" for name in extra]
        if mismatches:
            raise RuntimeError(f"{len(mismatches)} differences from {compare}, such as {mismatches[0]}")
        print(f"{out}: equal to {compare} cell by cell, shapes and instances")

    layout.write(out, save)
    print(f"{out}: {count} cells under {top}, none empty; {len(dropped)} empty cells of the macros' layouts dropped")
    sys.exit(0)

# Routed form
# The level's DEF on the kit's layer map, with the cells' and macros' own layouts
# in place of their LEF views.
lefs = lefs.split()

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

layout.write(out, save)
print(f"{out}: {len(keep) - 1} cells under {top}")
