# ------------------------------------------------------------------------------
# gds.py  GDS of the routed block with the cell layouts
# ------------------------------------------------------------------------------

import os
import re
import sys

import klayout.db as db

environment = os.environ
platform = environment["PLATFORM_DIR"]
def_file, gds_file = sys.argv[1:3]

# ==============================================================================
# DEF with the platform's layer map
# ==============================================================================
# The LEF paths in the technology file count from the DEF's folder, so they
# are replaced by absolute ones. A DEF read without them loses its vias.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + [
    os.path.join(platform, "lef", f"asap7sc7p5t_28_{tag}_1x_220121a.lef")
    for tag in ("L", "R", "SL")
] + environment["ADDITIONAL_LEFS"].split()
lefdef = options.lefdef_config
lefdef.lef_files = lef_files
options.lefdef_config = lefdef

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cells()[0]
print(f"{top.name}: {layout.cells()} cells from the DEF")

# ==============================================================================
# Cell layouts
# ==============================================================================
# The DEF reader draws each cell from its LEF. Those drawings are cleared and
# the kit's layouts take their place, so every cell stays an instance.
cell_files = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{tag}_220121a.gds")
              for tag in ("L", "R", "SL")]
library = db.Layout()
for cell_file in cell_files:
    library.read(cell_file)

# Only the LEF macros are replaced. The vias that the DEF reader made stay.
macros = set()
for lef_file in lef_files:
    with open(lef_file) as lef:
        macros.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.MULTILINE))

allow_empty = re.compile(environment["GDS_ALLOW_EMPTY"])
empty = []
for cell in list(layout.each_cell()):
    if cell.name not in macros:
        continue
    cell.clear()
    source = library.cell(cell.name)
    if source is None:
        if not allow_empty.fullmatch(cell.name):
            sys.exit(f"{cell.name} has no layout and is not allowed to be empty")
        empty.append(cell.name)
        continue
    cell.copy_tree(source)

layout.cleanup()
for name in sorted(set(empty)):
    print(f"{name}: no layout, left as an empty cell")

layout.write(gds_file)
print(f"wrote {gds_file}: {layout.cells()} cells")
