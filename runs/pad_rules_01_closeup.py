# Close-up of one VDD pad of a final GDS on TopMetal1 (blue), TopVia2 (red)
# and TopMetal2 (green), for run pad_rules_01:
#   klayout -zz -r runs/pad_rules_01_closeup.py -rd gds=GDS -rd out=PNG -rd box="1588 3548 1612 3572"
# The two pictures were put side by side with ImageMagick (convert +append).
import pya

# inputs: gds, out, box "x0 y0 x1 y1"
view = pya.LayoutView()
view.load_layout(gds, False)
view.max_hier()
colors = {(126, 0): 0x4080ff, (133, 0): 0xff2020, (134, 0): 0x20c040}
lay = view.active_cellview().layout()
it = view.begin_layers()
while not it.at_end():
    lp = it.current()
    key = (lp.source_layer, lp.source_datatype)
    lp.visible = key in colors
    if key in colors:
        lp.fill_color = colors[key]; lp.frame_color = colors[key]
        lp.dither_pattern = 5 if key == (126, 0) else (0 if key == (133, 0) else 3)
    view.set_layer_properties(it, lp)
    it.next()
x0, y0, x1, y1 = [float(v) for v in box.split()]
view.zoom_box(pya.DBox(x0, y0, x1, y1))
view.set_config("background-color", "#ffffff")
view.save_image(out, 500, 300)
