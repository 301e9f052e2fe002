# Layout picture of a DEF with its LEFs, for klayout -zz -r
import pya

lefs = lefs_list.split()
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.save_image(image_file, int(width), int(height))
