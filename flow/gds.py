# GDS of the routed block: the DEF's wires over the cells' own layouts
# Run by KLayout: klayout -zz -r flow/gds.py -rd def_file=DEF -rd gds_file=GDS
import os
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lef = os.path.join(platform, "lef")
gds = os.path.join(platform, "gds")

# Layer map and LEF/DEF settings of the platform, with absolute paths
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(lef, name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x64.lef",
    "fakeram7_128x64.lef",
)]

# The cells' GDS replaces their LEF views. The kit ships no layout for the SRAMs, so
# they keep the pins of their LEF.
cell_layouts = [os.path.join(gds, "asap7sc7p5t_28_%s_220121a.gds" % vt) for vt in ("L", "R", "SL")]
lefdef.macro_layout_files = cell_layouts
lefdef.macro_resolution_mode = 0

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Every standard cell must have come from the kit's GDS.
from_gds = set()
for path in cell_layouts:
    library = pya.Layout()
    library.read(path)
    from_gds.update(cell.name for cell in library.each_cell())
used = {layout.cell(index).name for index in top.each_child_cell()}
missing = sorted(name for name in used if "_ASAP7_75t_" in name and name not in from_gds)
if missing:
    sys.exit("gds: no layout for %s" % ", ".join(missing[:10]))
sram_views = sorted(name for name in used if name.startswith("fakeram"))

# Block pins are written on the pin datatype (251) alone. They are copied to the drawing
# datatype too, so a wire at the next level that ends on a pin meets metal.
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 251:
        continue
    drawing = layout.layer(info.layer, 0)
    for shape in top.shapes(index).each():
        top.shapes(drawing).insert(shape)
        copied += 1

layout.write(gds_file)
print("gds: %s, %d cell masters, SRAMs from LEF: %s, %d pin shapes copied to drawing"
      % (gds_file, len(used), " ".join(sram_views), copied))
