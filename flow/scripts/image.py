import pya

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lefs.split()
lefdef.macro_resolution_mode = 1
lefdef.read_lef_with_def = False
lefdef.produce_via_geometry = False

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
hidden = set(hide.split())
iterator = view.begin_layers()
while not iterator.at_end():
    layer = iterator.current()
    if layer.source.split()[0].split(".")[0] in hidden:
        layer.visible = False
    iterator.next()
view.zoom_fit()
view.save_image(out, int(width), int(height))
