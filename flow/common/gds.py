# GDS of a level from its final DEF, streamed with the platform's layer map, standard cells kept as
# instances of the kit's layouts. Hardened blocks come in through extra_lefs and extra_gds.
import os
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
flavors = ["L", "R", "SL"]
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(platform, "lef", "asap7sc7p5t_28_%s_1x_220121a.lef" % tag) for tag in flavors]
lefs += [os.path.join(platform, "lef", name + ".lef") for name in macros.split()]
lefs += [os.path.abspath(path) for path in extra_lefs.split()]
cell_gds = [os.path.join(platform, "gds", "asap7sc7p5t_28_%s_220121a.gds" % tag) for tag in flavors]
cell_gds += extra_gds.split()

# The platform's technology gives the layer map. Its LEF paths count from the DEF's folder, and a DEF
# read from elsewhere loses its vias with only a warning, so the LEFs are named here in full.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)

# Cells read from the DEF hold only their LEF shapes. They are emptied and filled from the kit's GDS,
# apart from the vias that the DEF reader made.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_gds:
    layout.read(path)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(top_cell)

# Only the SRAMs may stay empty: they have no layout and are black boxes.
errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not cell.name.startswith("fake"):
        print("error: cell %s has no layout" % cell.name)
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print("error: orphan cell %s" % cell.name)
        errors += 1

result.write(gds_file)
print("gds: %d cells, %d errors, %s" % (result.cells(), errors, gds_file))
sys.exit(1 if errors else 0)
