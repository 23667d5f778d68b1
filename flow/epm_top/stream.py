import os
import sys
import pya

platform = os.environ["FLOW_HOME"] + "/platforms/asap7/"
stage = "build/epm_top/9_final"
design = "epm_top"

# The platform's technology gives the layer map. Its LEF paths are relative, so the LEFs
# are named here in full; otherwise the DEF's vias are lost with only a warning.
technology = pya.Technology()
technology.load(platform + "KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.read_lef_with_def = False
# Joined paths lose a short end segment where the router left a patch, so every wire segment
# is written as a path of its own.
options.lefdef_config.joined_paths = False
options.lefdef_config.lef_files = [
    platform + "lef/asap7_tech_1x_201209.lef",
    platform + "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    platform + "lef/asap7sc7p5t_28_R_1x_220121a.lef",
    platform + "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    platform + "lef/fakeram_256x128.lef",
    platform + "lef/fakeregfile_64x64.lef",
    # A relative LEF path counts from the DEF's folder, so the slice's abstract is named in full too.
    os.path.abspath("build/epm_slice_views/epm_slice.lef"),
]

layout = pya.Layout()
layout.read(stage + ".def", options)
top = layout.cell(design)

# cells from the kit's GDS in place of their LEF views; DEF vias stay
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for flavour in ("L", "R", "SL"):
    layout.read(platform + "gds/asap7sc7p5t_28_" + flavour + "_220121a.gds")

# the routed slice's own layout in place of its abstract
# Its via cells are renamed, since the top's DEF makes vias of the same names and other sizes,
# and its kit cells are emptied, since the kit's GDS has filled them here already.
slice_layout = pya.Layout()
slice_layout.read("build/epm_slice/9_final.gds")
for cell in slice_layout.each_cell():
    if "_ASAP7_75t_" in cell.name or cell.name.startswith("fake"):
        cell.clear()
    elif cell.name != "epm_slice":
        cell.name = "epm_slice_" + cell.name
slice_layout.write("build/epm_top/9_slice_merge.gds")
layout.read("build/epm_top/9_slice_merge.gds")

# The fakeram and fakeregfile macros have no layout, so they stay empty.
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)
empty = [cell.name for cell in result.each_cell() if cell.is_empty() and not cell.name.startswith("fake")]
for name in empty:
    print("no layout for " + name)
orphans = [cell.name for cell in result.each_cell() if cell.name != design and cell.parent_cells() == 0]
for name in orphans:
    print("orphan cell " + name)

result.write(stage + ".gds")
print("cells %d, written %s.gds" % (result.cells(), stage))
sys.exit(1 if empty or orphans else 0)
