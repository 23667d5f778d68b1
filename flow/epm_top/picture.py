import os
import pya

platform = os.environ["FLOW_HOME"] + "/platforms/asap7/lef/"
stage = "build/epm_top/" + stage_name

options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = [
    platform + "asap7_tech_1x_201209.lef",
    platform + "asap7sc7p5t_28_L_1x_220121a.lef",
    platform + "asap7sc7p5t_28_R_1x_220121a.lef",
    platform + "asap7sc7p5t_28_SL_1x_220121a.lef",
    os.getcwd() + "/build/epm_slice_views/epm_slice.lef",
]

view = pya.LayoutView()
view.load_layout(stage + ".def", options, True)
view.max_hier()

# outline, cells, slices and pins; the straps above would cover everything
shown = {"OUTLINE", "M1", "M5.OBS", "M4.PIN", "M5.PIN"}
if stage_name == "9_final":
    # Once filled, M1 covers the rows: the routed top shows M2 in the strip and gaps and the
    # hops on M6 over the slices.
    shown = {"OUTLINE", "M2", "M6"}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = properties.source.split(" ")[0] in shown
    view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
view.save_image(stage + ".png", 2000, 480)
