# Picture of an ECO: die, macros and standard cells of the final DEF, with the cells that the
# ECO added marked in red. Run by the layout viewer in batch mode, with def_file, lef_files,
# patterns (names of the added cells, * as wildcard), png and pixels (its width) given by -rd.
import fnmatch
import os
import re
import tempfile

import pya

# LEF SIZES
sizes = {}
for path in lef_files.split():
    macro = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro and len(words) >= 4 and words[0] == "SIZE":
            sizes[macro] = (float(words[1]), float(words[3]))

# DEF PLACEMENT
text = open(def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
placed = []
for match in re.finditer(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", components):
    name, master, x, y, orient = match.groups()
    if master not in sizes:
        raise SystemExit(f"no LEF size for {master}")
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    placed.append((name.replace("\\", ""), master, float(x) / units, float(y) / units, width, height))

wanted = patterns.split()
added = [cell for cell in placed if any(fnmatch.fnmatchcase(cell[0], pattern) for pattern in wanted)]
if not added:
    raise SystemExit("no cell of the DEF matches the patterns")

# DRAWING
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("eco")
layers = {name: layout.layer(number, 0) for number, name in enumerate(["die", "macro", "cell", "added"], 1)}


def box(layer, x0, y0, x1, y1):
    top.shapes(layers[layer]).insert(pya.DBox(x0, y0, x1, y1))


box("die", *die)
for name, master, x, y, width, height in placed:
    if master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
        continue
    box("macro" if master.startswith("RM_") else "cell", x, y, x + width, y + height)
# Each added cell gets a mark of 12 um, so that it shows at the picture's scale.
for name, master, x, y, width, height in added:
    centre_x = x + width / 2
    centre_y = y + height / 2
    box("added", centre_x - 6, centre_y - 6, centre_x + 6, centre_y + 6)

scratch = os.path.join(tempfile.mkdtemp(), "eco.gds")
layout.write(scratch)
view = pya.LayoutView()
view.load_layout(scratch, True)
view.clear_layers()
colours = {"die": (0x404040, 0x000000, 1), "macro": (0x8080a0, 0x606080, 0), "cell": (0x70a070, 0x4a7a4a, 0), "added": (0xff2020, 0xff0000, 0)}
for number, name in enumerate(["die", "macro", "cell", "added"], 1):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    frame, fill, hollow = colours[name]
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = 1 if hollow else 0
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_box(pya.DBox(die[0] - 10, die[1] - 10, die[2] + 10, die[3] + 10))
view.save_image(png, int(pixels), int(int(pixels) * (die[3] - die[1] + 20) / (die[2] - die[0] + 20)))
print(f"{png}: {len(added)} added cells of {len(placed)} placed")
