import klayout.db as db
import klayout.lay as lay

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 1

view = lay.LayoutView()
view.load_layout(layout, options, True)
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(image, 1200, 1200)
