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

# A hardened block comes from its own GDS, with its whole hierarchy. Its abstract cell from the DEF
# steps aside first, and the library and via cells that the top already holds are kept, so that no
# shape is read twice.
block_options = pya.LoadLayoutOptions()
block_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in extra_gds.split():
    block_layout = pya.Layout()
    block_layout.read(path)
    name = block_layout.top_cell().name
    abstract = layout.cell(name)
    if abstract is None:
        print("error: no instance of %s in the DEF" % name)
        sys.exit(1)
    abstract.name = name + "_abstract"
    for cell in block_layout.each_cell():
        kept = layout.cell(cell.name)
        if kept is not None and not kept.is_empty() and kept.dbbox() != cell.dbbox():
            print("error: cell %s of %s differs from the top's own" % (cell.name, path))
            sys.exit(1)
    layout.read(path, block_options)
    block = layout.cell(name)
    for instance in list(top_cell.each_inst()):
        if instance.cell_index == abstract.cell_index():
            instance.cell_index = block.cell_index()
    layout.delete_cell(abstract.cell_index())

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
