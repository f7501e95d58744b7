# ==============================================================================
# layout_picture.py  PNG of a placed or routed DEF
# ==============================================================================

import os
import re
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

definition, picture, mode = sys.argv[1], sys.argv[2], sys.argv[3]
lefs = sys.argv[4:]

# Placement pictures leave out the wiring, which hides the cells.
text = open(definition).read()
if mode == "placement":
    text = re.sub(r"\nSPECIALNETS .*?END SPECIALNETS", "", text, flags=re.S)
    text = re.sub(r"\nNETS .*?END NETS", "", text, flags=re.S)
stripped = tempfile.NamedTemporaryFile("w", suffix=".def", delete=False)
stripped.write(text)
stripped.close()

options = db.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(stripped.name, options, True)
view.max_hier()

# cell outlines in grey, SRAM shapes in blue, everything else as drawn
for layer in view.each_layer():
    name = layer.source
    if mode == "placement":
        layer.visible = "OUTLINE" in name or "Metal4" in name
        if "OUTLINE" in name:
            layer.frame_color = 0x808080
            layer.fill_color = 0xd0d0d0
            layer.dither_pattern = 1
        else:
            layer.frame_color = 0x2050c0
            layer.fill_color = 0x2050c0
view.zoom_fit()
width = int(os.environ.get("PICTURE_WIDTH", "1200"))
view.save_image(picture, width, width * 2 // 3)
os.unlink(stripped.name)
print(f"{picture}: {os.path.getsize(picture)} bytes")
