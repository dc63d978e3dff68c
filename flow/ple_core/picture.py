import pya

# LAYOUT FROM DEF
# The DEF is read with the kit's LEF views, cells as boxes, and drawn about a
# thousand pixels across.
# Run as: klayout -zz -r picture.py -rd definition=DEF -rd picture=PNG -rd lefs="LEF ..."
lefs = lefs.split()
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
config.produce_cell_outlines = True
view = pya.LayoutView()
view.load_layout(definition, options, True)
view.max_hier()
view.zoom_fit()
view.save_image(picture, 1000, 1000)
