# PNG from a shape list in microns: klayout -b -r scripts/draw_picture.py -rd shape_file=IN.txt -rd png_file=OUT.png
#
#   picture WIDTH HEIGHT X0 Y0 X1 Y1     image size in pixels and the area it shows
#   style NAME FILL FRAME DITHER WIDTH   one layer, drawn over the ones before it
#   box NAME X0 Y0 X1 Y1
#   line NAME X0 Y0 X1 Y1                drawn WIDTH pixels wide
#   dot NAME DIAMETER X Y
#   text NAME SIZE X Y WORDS             in dark grey, on a layer styled white
import klayout.db as db
import klayout.lay as lay

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {}
styles = []

with open(shape_file) as shapes:
    for line in shapes:
        fields = line.split()
        if not fields:
            continue
        kind = fields[0]
        if kind == "picture":
            width, height = int(fields[1]), int(fields[2])
            area = db.DBox(*[float(value) for value in fields[3:7]])
            continue
        name = fields[1]
        if kind == "style":
            layers[name] = layout.layer(db.LayerInfo(len(layers) + 1, 0, name))
            styles.append([layers[name]] + fields[2:6])
            continue
        numbers = fields[2:5] if kind == "text" else fields[2:]
        values = [float(value) for value in numbers]
        if kind == "box":
            top.shapes(layers[name]).insert(db.DBox(*values))
        elif kind == "line":
            x0, y0, x1, y1 = values
            top.shapes(layers[name]).insert(db.DPath([db.DPoint(x0, y0), db.DPoint(x1, y1)], 0))
        elif kind == "dot":
            diameter, x, y = values
            dot = db.DBox(x - diameter / 2, y - diameter / 2, x + diameter / 2, y + diameter / 2)
            top.shapes(layers[name]).insert(db.DPolygon.ellipse(dot, 16))
        elif kind == "text":
            size, x, y = values
            text = db.DText(" ".join(fields[5:]), db.DTrans(db.DVector(x, y)))
            text.size = size
            top.shapes(layers[name]).insert(text)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")

# Put text on a white layer, because the small mark at its origin takes the
# layer colour while the text itself takes the text colour of the view.
view.set_config("text-color", "#202020")
view.show_layout(layout, False)
view.clear_layers()
for index, fill, frame, dither, line_width in styles:
    props = lay.LayerPropertiesNode()
    props.source_layer_index = index
    props.fill_color = int(fill[1:], 16)
    props.frame_color = int(frame[1:], 16)
    props.dither_pattern = int(dither)
    props.width = int(line_width)
    view.insert_layer(view.end_layers(), props)

view.max_hier()
view.save_image_with_options(png_file, width, height, 0, 3, 0, area, False)
