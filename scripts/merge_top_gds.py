import os
import re
import sys

import klayout.db as db

definition, output = sys.argv[1], sys.argv[2]
block_views = sys.argv[3:]
kit = os.environ["KIT_DIR"]
vt_tags = [vt.replace("VT", "") for vt in os.environ["VT_LIST"].split()]
technology_file = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/KLayout/asap7.lyt")

# LAYOUT FROM THE DEF
# Each hardened block comes as a pair LEF=GDS on the command line. Its LEF
# places it, and its GDS then replaces the abstract.
blocks = [view.split("=", 1) for view in block_views]
technology = db.Technology()
technology.load(technology_file)
options = technology.load_layout_options
lef_files = [os.path.join(kit, "lef/asap7_tech_1x_201209.lef")]
lef_files += [os.path.join(kit, f"lef/asap7sc7p5t_28_{tag}_1x_220121a.lef") for tag in vt_tags]
lef_files += [lef for lef, gds in blocks]
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(definition, options)
top = layout.top_cell()

# PIN METAL
# The DEF reader puts the block's pins on the pin purpose only. A pin that
# no wire reaches, such as an AHB input that the block ignores, would then
# have no metal under it, so each pin shape is drawn on its metal too.
pin_layers = [(index, layout.get_info(index)) for index in layout.layer_indexes()
              if layout.get_info(index).datatype == 251]
for index, info in pin_layers:
    metal = layout.layer(info.layer, 0)
    top.shapes(metal).insert(top.shapes(index))
print("pin shapes drawn on metal:", sum(top.shapes(index).size() for index, info in pin_layers))

# CELL AND BLOCK LAYOUTS
macros = set()
for path in lef_files:
    with open(path) as lef:
        macros.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.M))
for cell in layout.each_cell():
    if cell.name in macros:
        cell.clear()
for tag in vt_tags:
    layout.read(os.path.join(kit, f"gds/asap7sc7p5t_28_{tag}_220121a.gds"))
for lef, gds in blocks:
    if not os.path.exists(gds):
        sys.exit(f"no layout of the block: {gds}")
    layout.read(gds)

for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# The kit ships no layout of the SRAM, which stays an empty cell of its
# name inside each block. Every other cell must have one.
missing = sorted({layout.cell(index).name for index in top.called_cells()
                  if layout.cell(index).name in macros | {"fakeram_256x64"} and layout.cell(index).is_empty()})
print("cells without a layout:", ", ".join(missing) or "none")
if set(missing) - {"fakeram_256x64"}:
    sys.exit("cells without a layout: " + ", ".join(sorted(set(missing) - {"fakeram_256x64"})))

layout.write(output)
print(f"wrote {output}: {len(list(top.called_cells()))} cells")
