import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.macro_resolution_mode = 1
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_placement_blockages = True
config.placement_blockage_layer = "PLACEMENT_BLK"
config.produce_regions = True
config.region_layer = "REGIONS"
config.produce_labels = False
config.produce_lef_labels = False
config.produce_pins = False
config.produce_lef_pins = False
config.produce_obstructions = False
config.produce_via_geometry = False

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.set_config("text-visible", "false")
view.set_config("background-color", "#ffffff")
view.max_hier()

# Cell outlines, keep-outs and regions only
shown = {"OUTLINE": 0x404040, "PLACEMENT_BLK": 0xff8000, "REGIONS": 0x00a000}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = properties.source_name or properties.name or ""
    base = name.split(".")[0].split(" ")[0]
    properties.visible = base in shown
    if properties.visible:
        properties.fill_color = shown[base]
        properties.frame_color = shown[base]
        properties.dither_pattern = 1 if base == "OUTLINE" else 3
    layer.next()
view.zoom_fit()

# The die is 1.5 to 1, so an 800 px wide picture is about 540 px high
box = view.active_cellview().cell.bbox()
height = int(round(800 * box.height() / box.width()))
view.save_image(png, 800, height)
