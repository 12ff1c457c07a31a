# Layout picture of a placed or routed level
#
# Run as: klayout -zz -r scripts/layout_picture.py -rd def_file=FILE
#         -rd lefs=A.lef,B.lef -rd out=FILE.png -rd width=1200 -rd height=400
# and, for a close view, -rd center_on=INSTANCE -rd span=UM: a square of
# that side around the instance's placed origin in the DEF, or in the DEF
# named by -rd center_def (to draw another database at the same place)

import re
import sys

import klayout.db as db
import klayout.lay as lay

# Read the DEF with its LEFs
options = db.LoadLayoutOptions()
config = db.LEFDEFReaderConfiguration()
config.lef_files = lefs.split(",")
config.produce_cell_outlines = True

# Leave out the supply grid, which hides the cells
config.produce_special_routing = False
options.lefdef_config = config
print(f"reading {def_file}")

# Draw every layer and save the picture
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(def_file, options, True)
view.max_hier()
center = globals().get("center_on")
if center:
    # The DEF's units and the instance's placed origin
    center_file = globals().get("center_def") or def_file
    text = open(center_file).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    placed = re.search(r"^\s*- " + re.escape(center) + r" \S+ \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not placed:
        print(f"FAIL no placed instance {center} in {center_file}")
        sys.exit(1)
    x = int(placed.group(1)) / int(units.group(1))
    y = int(placed.group(2)) / int(units.group(1))
    half = float(span) / 2
    target = db.DBox(x - half, y - half, x + half, y + half)
    print(f"close view of {span} um around {center} at ({x:.3f}, {y:.3f}) um")
    view.save_image_with_options(out, int(width), int(height), 0, 0, 0, target, False)
else:
    view.zoom_fit()
    view.save_image(out, int(width), int(height))
print(f"wrote {out}")
