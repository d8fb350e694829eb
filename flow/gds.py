import sys

import pya

# def, out, tech (.lyt), lefs, gds (space-separated lists) and empty (cells that
# have no layout in the kit) are set by klayout -rd.
layer_tech = pya.Technology()
layer_tech.load(tech)
options = layer_tech.load_layout_options

# The LEF paths in the technology file count from the DEF's folder, and a DEF read from
# elsewhere then loses its vias with only a warning. Give every LEF by its full path.
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

# ROUTED DESIGN
layout = pya.Layout()
layout.read(globals()["def"], options)
top = layout.top_cell()

# CELL LAYOUTS
library = pya.Layout()
for path in gds.split():
    library.read(path)

missing = []
pattern = pya.GlobPattern(empty)
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    source = library.cell(cell.name)
    if source is not None:
        cell.clear()
        cell.copy_tree(source)
    elif pattern.match(cell.name) is not None:
        # These macros are written empty, because the kit draws them in LEF only.
        cell.clear()
    elif cell.name.startswith("VIA_"):
        # Vias of the DEF, drawn by the reader
        continue
    else:
        missing.append(cell.name)

if missing:
    print("cells without layout: " + " ".join(sorted(missing)))
    sys.exit(1)

# Without time stamps, a rebuild from the same DEF writes the same bytes.
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(out, options)
print(f"wrote {out}: top {top.name}, {layout.cells()} cells")
