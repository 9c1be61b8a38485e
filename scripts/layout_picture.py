# Placed or routed kerala_tnr, clock distribution in red: klayout -b -r scripts/layout_picture.py -rd def_file=IN.def -rd png_file=OUT.png
import os
import re
import klayout.db as db
import klayout.lay as lay

platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2"
srams = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref/sg13g2_sram/lef"

# Routing as drawn, with the net name on every shape
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [platform + "/lef/" + name for name in
                    ("sg13g2_tech.lef", "sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef")]
lefdef.lef_files += [srams + "/RM_IHPSG13_1P_512x%d_c2_bm_bist.lef" % width for width in (64, 32, 16)]
lefdef.macro_resolution_mode = 1
lefdef.produce_cell_outlines = True
lefdef.produce_lef_pins = False
lefdef.produce_obstructions = False
lefdef.produce_via_geometry = False
lefdef.produce_pins = False
lefdef.produce_labels = False
lefdef.produce_blockages = False
lefdef.produce_placement_blockages = False
lefdef.routing_suffix = ".NET"
lefdef.special_routing_suffix = ".SPNET"
lefdef.routing_datatype = 0
lefdef.special_routing_datatype = 1
lefdef.net_property_name = 1
lefdef.instance_property_name = 1
options.lefdef_config = lefdef

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Clock distribution nets
# Every net on a pin of a spine, root, trunk, band, rib, tap or mux root
# buffer, taken from the connection lists in the DEF, because the reader keeps
# only the net names.
buffer = re.compile(r"clk_(spine|group_root|trunk|band|rib|tap|gate_tap|mux_root)")
connection = re.compile(r"\( clk_(spine|group_root|trunk|band|rib|tap|gate_tap|mux_root)")
clock_nets = set()
with open(def_file) as text:
    for line in text:
        if line.startswith("NETS"):
            break
    for line in text:
        fields = line.split()
        if fields[:2] == ["END", "NETS"]:
            break
        if fields[:1] == ["-"]:
            net = fields[1]
        if connection.search(line):
            clock_nets.add(net)
clock_ids = {layout.properties_id([[1, net]]) for net in clock_nets}

clock = layout.layer(db.LayerInfo(200, 0, "CLOCK"))
routing = ["Metal%d" % index for index in range(1, 6)] + ["TopMetal1", "TopMetal2"]
for name in routing:
    index = layout.find_layer(db.LayerInfo(name + ".NET"))
    if index is None:
        continue
    for shape in top.shapes(index).each():
        if shape.prop_id in clock_ids:
            top.shapes(clock).insert(shape)

# Instances as boxes by kind
kinds = ["CELL", "SRAM", "BOND", "PAD", "PAD_FILL", "CLOCK_CELL"]
layers = {kind: layout.layer(db.LayerInfo(100 + i, 0, kind)) for i, kind in enumerate(kinds)}
for inst in top.each_inst():
    name = inst.cell.name
    if name.startswith("RM_IHPSG13"):
        kind = "SRAM"
    elif name.startswith("bondpad"):
        kind = "BOND"
    elif name.startswith("sg13g2_IOPad"):
        kind = "PAD"
    elif name.startswith(("sg13g2_Corner", "sg13g2_Filler")):
        kind = "PAD_FILL"
    elif name.startswith(("sg13g2_fill", "sg13g2_decap")):
        continue
    elif buffer.match(inst.property(1) or ""):
        kind = "CLOCK_CELL"
    elif name.startswith("sg13g2_"):
        kind = "CELL"
    else:
        continue
    top.shapes(layers[kind]).insert(inst.bbox())
top.clear_insts()

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()


def show(index, color, dither=0, width=1, frame=None):
    if index is None:
        return
    props = lay.LayerPropertiesNode()
    props.source_layer_index = index
    props.fill_color = int(color[1:], 16)
    props.frame_color = int((frame or color)[1:], 16)
    props.dither_pattern = dither
    props.width = width
    view.insert_layer(view.end_layers(), props)


def find(name):
    return layout.find_layer(db.LayerInfo(name))


# Later layers are drawn over earlier ones. The supply straps are drawn as
# outlines, because filled they would cover most of the core.
show(find("OUTLINE"), "#808080", 1)
show(layers["PAD_FILL"], "#c5cfe0")
show(layers["PAD"], "#9fb0cf")
show(layers["BOND"], "#5d7299")
show(layers["CELL"], "#d0d0d0")
show(find("Metal2.NET"), "#7fa7dc", 1)
show(find("Metal3.NET"), "#7cc08f", 1)
show(find("Metal4.NET"), "#6f95d0", 1)
show(find("Metal5.NET"), "#6db585", 1)
show(layers["SRAM"], "#eab363", 0, 1, "#a8741e")
show(find("Metal5.SPNET"), "#9a6a22", 1)
show(find("TopMetal1.SPNET"), "#a0a0a0", 1)
show(find("TopMetal2.SPNET"), "#808080", 1)
show(clock, "#e00000", 0, 3)
show(layers["CLOCK_CELL"], "#e00000", 0, 3)

view.max_hier()
view.zoom_fit()
view.save_image_with_options(png_file, 1000, 1000, 0, 3, 0, db.DBox(), False)
