import os
import re

import pya

build = os.environ.get("BANK_BUILD", "build/bank")
platform = os.environ.get("PLATFORM_DIR", "build/platform/asap7")
stage = os.environ.get("IMAGE_STAGE", "5_place")
# The top's picture takes the same script with its own DEF, the bank's LEF, the banks as
# macros, its marker report and a wider image.
def_file = os.environ.get("IMAGE_DEF", f"{build}/{stage}.def")
extra_lefs = os.environ.get("IMAGE_LEFS", "").split()
macro_prefixes = tuple(os.environ.get("IMAGE_MACROS", "fakeregfile").split())
output = os.environ.get("IMAGE_OUT", f"{build}/{stage}.png")
width, height = (int(value) for value in os.environ.get("IMAGE_SIZE", "620x600").split("x"))

# LEF AND DEF
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [
    f"{platform}/lef/asap7_tech_1x_201209.lef",
    *(f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")),
    f"{platform}/lef/fakeregfile_128x64.lef",
    f"{platform}/lef/fakeregfile_32x46.lef",
    *extra_lefs,
]
lefdef.read_lef_with_def = False
lefdef.produce_special_routing = False
lefdef.produce_routing = False
lefdef.produce_pins = True

view = pya.LayoutView()
view.load_layout(def_file, options, True)
layout = view.active_cellview().layout()
top = layout.top_cell()

# A cell read from LEF may come with no shapes that give it an extent (the top's DEF gave
# the hardened bank and the standard cells empty boxes), so its box is then taken from the
# SIZE of its LEF macro.
sizes = {}
for lef in lefdef.lef_files:
    with open(lef) as lines:
        text = lines.read()
    for name, w, h in re.findall(r"MACRO\s+(\S+)\s.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
        sizes[name] = (float(w), float(h))

# One box for each placed instance, on layers of its own, in place of the instance
cells = layout.layer(pya.LayerInfo(200, 0, "CELLS"))
macros = layout.layer(pya.LayerInfo(201, 0, "MACROS"))
taps = layout.layer(pya.LayerInfo(202, 0, "TAPS"))
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith(("FILLER", "DECAP", "VIA")):
        continue
    layer = macros if name.startswith(macro_prefixes) else taps if name.startswith("TAPCELL") else cells
    if instance.bbox().empty() and name in sizes:
        # With no extent the reader puts the cell's origin at the DEF location, which is the
        # lower left corner of the placed box in every orientation.
        width_um, height_um = sizes[name]
        if instance.dcplx_trans.angle % 180 != 0:
            width_um, height_um = height_um, width_um
        corner = instance.dcplx_trans.disp
        top.shapes(layer).insert(pya.DBox(corner.x, corner.y, corner.x + width_um, corner.y + height_um))
    else:
        top.shapes(layer).insert(instance.bbox())
top.clear_insts()

# The router's markers of a routed stage, drawn 1 um wide at least so that they show
markers = layout.layer(pya.LayerInfo(203, 0, "MARKERS"))
marker_count = 0
if stage != "5_place":
    report = os.environ.get("IMAGE_MARKERS", f"{build}/8_route.drc.rpt")
    pattern = re.compile(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)")
    with open(report) as lines:
        for line in lines:
            if "bbox" not in line:
                continue
            match = pattern.search(line)
            if match is None:
                raise RuntimeError(f"image: unparsed marker line in {report}: {line.strip()}")
            x1, y1, x2, y2 = (float(value) for value in match.groups())
            box = pya.DBox(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
            box = box.enlarged(max(0, (1 - box.width()) / 2), max(0, (1 - box.height()) / 2))
            top.shapes(markers).insert(box)
            marker_count += 1
    print(f"image: {marker_count} markers from {report}")

# VIEW
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.clear_layers()
for name, colour in (("CELLS", 0x3060c0), ("TAPS", 0x30a030), ("MACROS", 0x808080),
                     ("M5.PIN", 0xc03030), ("M3.PIN", 0xc08030), ("MARKERS", 0xff0000)):
    index = layout.find_layer(pya.LayerInfo(name))
    if index is None and name.endswith(".PIN"):
        print(f"image: no pins on {name[:-4]}")
        continue
    if index is None:
        raise RuntimeError(f"image: no layer {name}")
    info = layout.get_info(index)
    properties = pya.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier_levels = 1
view.zoom_fit()
view.save_image(output, width, height)
print(f"image: {output}")
