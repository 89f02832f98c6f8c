# ----------------------------------------------------------------------------
# gds.py  Stream a routed DEF and merge the cells' GDS
# ----------------------------------------------------------------------------

import fnmatch

import pya

# Variables from klayout -rd
lefs = [path for path in lefs.split() if path]
cell_gds = [path for path in cell_gds.split() if path]
blocks = dict(item.split("=", 1) for item in blocks.split() if item)
empty_allowed = [pattern for pattern in empty_allowed.split() if pattern]

# ============================================================================
# Routed DEF
# ============================================================================

# The technology's LEF paths count from the DEF's folder, so every LEF is
# given here with its full path.
technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# ============================================================================
# Cell layouts
# ============================================================================

library_names = set()
for path in cell_gds:
    library = pya.Layout()
    library.read(path)
    library_names.update(cell.name for cell in library.each_cell())

for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and cell.name in library_names:
        cell.clear()

for path in cell_gds:
    layout.read(path)

# ============================================================================
# Hardened blocks
# ============================================================================

# A block's GDS holds its own copies of the library cells and of the vias
# that its DEF made. Cells of the same name are taken from this layout, so
# each block's vias must agree with the top's.
skip = pya.LoadLayoutOptions()
skip.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.SkipNewCell
for name, path in blocks.items():
    block = pya.Layout()
    block.read(path)
    for cell in block.each_cell():
        existing = layout.cell(cell.name)
        if existing is None or cell.name == name or cell.name in library_names:
            continue
        if not existing.bbox().to_dtype(layout.dbu) == cell.bbox().to_dtype(block.dbu):
            raise RuntimeError(f"cell {cell.name} of {path} differs from the top's")

    abstract = layout.cell(name)
    abstract.name = name + "_abstract"
    layout.read(path, skip)
    hardened = layout.cell(name)
    if hardened is None or hardened.is_empty():
        raise RuntimeError(f"{path} has no cell {name}")
    for instance in [instance for instance in top.each_inst()
                     if instance.cell_index == abstract.cell_index()]:
        instance.cell_index = hardened.cell_index()
    abstract.delete()

# ============================================================================
# Top cell alone
# ============================================================================

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top.name).copy_tree(top)

missing = []
for cell in result.each_cell():
    if cell.is_empty() and not any(fnmatch.fnmatch(cell.name, pattern) for pattern in empty_allowed):
        missing.append(cell.name)
if missing:
    raise RuntimeError("cells without a layout: " + " ".join(sorted(missing)[:20]))

result.write(out)
print(f"wrote {out}: {sum(1 for _ in result.each_cell())} cells")
