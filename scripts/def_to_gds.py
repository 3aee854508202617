import os
import re
import sys

import klayout.db as db

definition, output = sys.argv[1], sys.argv[2]
kit = os.environ["KIT_DIR"]
vt_tags = [vt.replace("VT", "") for vt in os.environ["VT_LIST"].split()]
technology_file = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/KLayout/asap7.lyt")

# LAYOUT FROM THE DEF
technology = db.Technology()
technology.load(technology_file)
options = technology.load_layout_options
lef_files = [os.path.join(kit, "lef/asap7_tech_1x_201209.lef")]
lef_files += [os.path.join(kit, f"lef/asap7sc7p5t_28_{tag}_1x_220121a.lef") for tag in vt_tags]
lef_files.append(os.path.join(kit, "lef/fakeram_256x64.lef"))
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(definition, options)
top = layout.top_cell()

# CELL LAYOUTS
# Every LEF macro is emptied and then filled from the kit's GDS. The SRAM has
# no layout in the kit and stays an empty cell of its name.
macros = set()
for path in lef_files:
    with open(path) as lef:
        macros.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.M))
used = [cell for cell in layout.each_cell() if cell.name in macros]
for cell in used:
    cell.clear()
for tag in vt_tags:
    layout.read(os.path.join(kit, f"gds/asap7sc7p5t_28_{tag}_220121a.gds"))

for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.name in macros and cell.is_empty():
        missing.append(cell.name)
print("cells without a layout:", ", ".join(sorted(missing)) or "none")
if set(missing) - {"fakeram_256x64"}:
    sys.exit("standard cells without a layout: " + ", ".join(sorted(set(missing) - {"fakeram_256x64"})))

layout.write(output)
print(f"wrote {output}: {len(list(top.called_cells()))} cells")
