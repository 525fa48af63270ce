# ----------------------------------------------------------------------
# layout_png.py: small PNG picture of a DEF for the record
# ----------------------------------------------------------------------

# klayout -zz -r scripts/layout_png.py -rd in_def=F.def -rd out_png=F.png -rd lefs="A.lef B.lef" [-rd size=800]
# [-rd regions=1] also draws the DEF's fences, for a floorplan picture
import os
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
if globals().get("regions", "0") == "1":
    options.lefdef_config.produce_regions = True
    options.lefdef_config.region_layer = "REGIONS (255/0)"

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(in_def, options, True)
view.max_hier()
view.zoom_fit()

pixels = int(globals().get("size", "800"))
view.save_image(out_png, pixels, pixels)
if not os.path.exists(out_png):
    raise SystemExit("layout_png: no image written")
