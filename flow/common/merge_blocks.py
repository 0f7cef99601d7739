# ======================================================================
# merge_blocks.py
# Hardened blocks merged into a streamed top
# ======================================================================

# Run as klayout -zz -r merge_blocks.py -rd top_file=GDS -rd gds_file=GDS
# -rd blocks="GDS FILES"

import sys

import pya


def fail(message):
    print(f"merge: {message}")
    sys.exit(1)


layout = pya.Layout()
layout.read(top_file)
if len(layout.top_cells()) != 1:
    fail(f"{top_file} has {len(layout.top_cells())} top cells")
top_name = layout.top_cell().name

# ----------------------------------------------------------------------
# Blocks
# ----------------------------------------------------------------------

# A cell of the same name is overwritten, so each block's abstract takes
# the block's layout, and the kit cells that both hold stay one cell.
options = pya.LoadLayoutOptions()
options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell

for block_file in blocks.split():
    block = pya.Layout()
    block.read(block_file)
    if abs(block.dbu - layout.dbu) > 1e-9:
        fail(f"{block_file} has dbu {block.dbu}, the top {layout.dbu}")
    if len(block.top_cells()) != 1:
        fail(f"{block_file} has {len(block.top_cells())} top cells")
    name = block.top_cell().name
    target = layout.cell(name)
    if target is None:
        fail(f"the top has no cell {name}")
    cells_before = len(list(layout.each_cell()))
    layout.read(block_file, options)
    added = len(list(layout.each_cell())) - cells_before
    print(f"merge: {name} from {block_file}, {len(list(block.each_cell()))} cells, {added} of them new to the top")

if len(layout.top_cells()) != 1 or layout.top_cell().name != top_name:
    fail(f"top cells after the merge: {' '.join(cell.name for cell in layout.top_cells())}")

# ----------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------

save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(gds_file, save_options)
print(f"merge: wrote {gds_file}")
