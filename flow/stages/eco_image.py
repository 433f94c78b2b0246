# Picture of the region that the ECO changed, from the final DEF and the list of added cells that
# flow/stages/eco_freeze.tcl writes:
#   klayout -zz -r eco_image.py -rd def_file=DEF -rd cells_file=LIST -rd png_file=PNG
# Every cell is drawn as its box, the added ones in red and the macros in orange, on the part of the L that
# holds the added cells with a margin of 10 um. A name in the list that the DEF lacks stops the script.
import glob
import os

import pya

lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef")
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef"), os.path.join(lef_dir, "fakeregfile_128x64.lef")] \
    + sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")))
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
for switch in ("routing", "special_routing", "via_geometry", "obstructions", "blockages", "labels", "lef_labels"):
    setattr(config, "produce_" + switch, False)
config.instance_property_name = 1
options.lefdef_config = config

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
with open(cells_file) as file:
    added = {line.strip() for line in file if line.strip() and not line.startswith("#")}
if not added:
    raise RuntimeError(f"eco_image: {cells_file} names no cell")

picture = pya.Layout()
picture.dbu = layout.dbu
cell = picture.create_cell(top.name)
layers = {kind: cell.shapes(picture.layer(number, 0)) for kind, number in (("cell", 101), ("macro", 100), ("added", 102))}
region = pya.Box()
found = set()
for instance in top.each_inst():
    name = instance.property(1)
    if instance.cell.name.startswith("fakeregfile"):
        layers["macro"].insert(instance.bbox())
    elif name in added:
        found.add(name)
        layers["added"].insert(instance.bbox().enlarged(150, 150))
        region += instance.bbox()
    else:
        layers["cell"].insert(instance.bbox())
if found != added:
    raise RuntimeError(f"eco_image: {len(added - found)} added cells are not in the DEF, e.g. {sorted(added - found)[:3]}")
outline = layout.find_layer(31, 0)
if outline is not None:
    cell.shapes(picture.layer(31, 0)).insert(top.shapes(outline))

view = pya.LayoutView()
view.show_layout(picture, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()
for source, fill, frame in (("101/0", 0xc8d6ee, 0x9ab8e6), ("100/0", 0xe0a040, 0x805010), ("102/0", 0xe01010, 0xa00000),
                            ("31/0", 0x000000, 0x000000)):
    node = pya.LayerPropertiesNode()
    node.source = source + "@1"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = 1 if source == "31/0" else 0
    view.insert_layer(view.end_layers(), node)
view.max_hier_levels = 1
margin = round(10 / layout.dbu)
box = region.enlarged(margin, margin) & cell.bbox()
view.zoom_box(pya.DBox(box.left * layout.dbu, box.bottom * layout.dbu, box.right * layout.dbu, box.top * layout.dbu))
width = 960
height = round(width * box.height() / box.width())
view.save_image(png_file, width, height)
print(f"eco_image: {len(found)} added cells in a region of {box.width() * layout.dbu:.0f} x {box.height() * layout.dbu:.0f} um, "
      f"{png_file} at {width} x {height} pixels")
