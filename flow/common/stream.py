# ======================================================================
# stream.py
# GDS of a routed level, kit cells merged
# ======================================================================

# Run as klayout -zz -r stream.py -rd def_file=DEF -rd gds_file=GDS
# -rd tech=LYT -rd lefs="LEF FILES" -rd cells="GDS FILES"
# -rd allow_empty=REGEX

import re
import sys

import pya


def fail(message):
    print(f"stream: {message}")
    sys.exit(1)


def macro_names(lef_file):
    names = []
    with open(lef_file) as handle:
        for line in handle:
            found = re.match(r"\s*MACRO\s+(\S+)", line)
            if found:
                names.append(found.group(1))
    return names


lef_files = lefs.split()
cell_files = cells.split()
empty_allowed = re.compile(allow_empty)

# ----------------------------------------------------------------------
# DEF with the LEF views
# ----------------------------------------------------------------------

# The LEF files are given by absolute path, because the technology file
# names its own relative to the DEF's folder, and a DEF streamed from
# elsewhere would lose its vias with only a warning.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"stream: read {top.name}, {layout.cells()} cells, dbu {layout.dbu}")

# ----------------------------------------------------------------------
# Kit cells
# ----------------------------------------------------------------------

masters = set()
for lef_file in lef_files:
    masters.update(macro_names(lef_file))

drawn = {}
for cell_file in cell_files:
    library = pya.Layout()
    library.read(cell_file)
    if abs(library.dbu - layout.dbu) > 1e-9:
        fail(f"{cell_file} has dbu {library.dbu}, the DEF {layout.dbu}")
    for cell in library.each_cell():
        drawn.setdefault(cell.name, (library, cell.cell_index()))

replaced = 0
abstracts = []
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index() or cell.name not in masters:
        continue
    if cell.name in drawn:
        library, index = drawn[cell.name]
        cell.clear()
        cell.copy_tree(library.cell(index))
        replaced += 1
    elif empty_allowed.fullmatch(cell.name):
        abstracts.append(cell.name)
    else:
        fail(f"no layout for {cell.name}")

# ----------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------

# No time stamps, so that the same layout gives the same file
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(gds_file, save_options)
print(f"stream: {replaced} cells from the kit, {len(abstracts)} kept as LEF abstracts ({' '.join(sorted(abstracts))})")
print(f"stream: wrote {gds_file}")
