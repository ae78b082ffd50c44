# Top-level layout picture
import klayout.db as db
import klayout.lay as lay

# Read the placed DEF with the kit's and the node's LEF
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 1

# Draw the whole die, a little over two pixels a micron
view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.zoom_fit()
view.save_image(png, 1000, 365)
print(f"picture: wrote {png}")
