# Activ and GatPoly fill in tiles, outside every cell
#
# The kit's filler fills the metals here; its own Activ and GatPoly step
# does not end on a die of this size. This script puts tiles of
# Activ:filler (1/22) and GatPoly:filler (5/22) in the design's top cell,
# wherever no cell with front-end layers lies, and no bond pad: between the
# core and the pad ring, in the SRAMs' halos and channels, and between the
# bond pads. No tile lies over a cell.
#
# Each tile is one step of a grid, 7.2 x 4.4 um, on the die's origin:
#
#   Activ:filler    3.4 x 3.4 um at (0.6, 0.5)
#   GatPoly:filler  1.4 x 3.6 um at (5.2, 0.4)
#
# which keeps 1.2 um between the Activ squares across the grid and 1.2 um
# from the GatPoly bar to Activ, against the kit's 1.0 um (AFil.b) and
# 1.1 um (GFil.d); 0.8 um between GatPoly bars (GFil.c). A tile goes in
# only where its whole step lies 1.2 um or more from every cell's outline
# (AFil.c and GFil.d, 1.1 um to Cont and GatPoly; AFil.d and GFil.e, 1.0
# and 1.1 um to NWell) and inside the seal ring's inner edge.
#
# Run: klayout -b -r flow/fill.py -rd input=IN.gds -rd output=OUT.gds
#        -rd seal=70
# seal is the width in um kept free along the die's edge for the seal ring.

import sys
import pya

ACTIV_FILL = (1, 22)
POLY_FILL = (5, 22)
FRONT_END = [(1, 0), (5, 0), (6, 0), (7, 0), (14, 0), (26, 0), (28, 0), (31, 0), (32, 0), (44, 0), (46, 21)]

STEP_X, STEP_Y = 7.2, 4.4
ACTIV_BOX = (0.6, 0.5, 4.0, 3.9)
POLY_BOX = (5.2, 0.4, 6.6, 4.0)
CLEARANCE = 1.2


def fail(message):
    print("fill: error: " + message)
    sys.exit(1)


for name in ("input", "output", "seal"):
    if name not in globals():
        fail("missing -rd %s=..." % name)

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


die = top.bbox()
seal_width = float(seal)
front_end_layers = [layout.find_layer(*spec) for spec in FRONT_END]
front_end_layers = [index for index in front_end_layers if index is not None]
if not front_end_layers:
    fail("no front-end layer in %s" % input)

# Cells with front-end shapes, and the bond pads, keep the tiles off
blocking = {}
for cell in layout.each_cell():
    has_front_end = any(not cell.bbox_per_layer(index).empty() for index in front_end_layers)
    blocking[cell.cell_index()] = has_front_end or "bondpad" in cell.name.lower()

keepout = pya.Region()
blocked_instances = 0
ring_cells = 0
for inst in top.each_inst():
    if not blocking[inst.cell_index]:
        continue
    box = inst.bbox()
    if box.width() > die.width() // 2 and box.height() > die.height() // 2:
        # The seal ring spans the die: its own shapes, not its outline
        ring_cells += 1
        ring = layout.cell(inst.cell_index)
        for index in front_end_layers:
            keepout.insert(pya.Region(ring.begin_shapes_rec(index)).transformed(inst.cplx_trans))
        continue
    keepout.insert(box)
    blocked_instances += 1
for index in front_end_layers:
    keepout.insert(pya.Region(top.shapes(index)))
keepout.merge()
keepout = keepout.sized(um(CLEARANCE))

allowed = pya.Region(die.enlarged(-um(seal_width), -um(seal_width)))
free = allowed - keepout
if free.is_empty():
    fail("no room for fill")

# Candidate steps on the die's grid, kept where the whole step is free
step_x, step_y = um(STEP_X), um(STEP_Y)
candidates = pya.Region()
# The steps abut: they are tested one by one, not merged
candidates.merged_semantics = False
x0 = die.left
y0 = die.bottom
for column in range((die.width()) // step_x):
    x = x0 + column * step_x
    for row in range((die.height()) // step_y):
        y = y0 + row * step_y
        candidates.insert(pya.Box(x, y, x + step_x, y + step_y))
steps = candidates.inside(free)

activ_layer = layout.layer(*ACTIV_FILL)
poly_layer = layout.layer(*POLY_FILL)
activ_shapes = top.shapes(activ_layer)
poly_shapes = top.shapes(poly_layer)
count = 0
for polygon in steps.each():
    box = polygon.bbox()
    ax0, ay0, ax1, ay1 = ACTIV_BOX
    px0, py0, px1, py1 = POLY_BOX
    activ_shapes.insert(pya.Box(box.left + um(ax0), box.bottom + um(ay0), box.left + um(ax1), box.bottom + um(ay1)))
    poly_shapes.insert(pya.Box(box.left + um(px0), box.bottom + um(py0), box.left + um(px1), box.bottom + um(py1)))
    count += 1
if count == 0:
    fail("no tile fits")

layout.write(output)

area = lambda box: (box[2] - box[0]) * (box[3] - box[1])
die_area = die.area() * dbu * dbu
print("fill: %d cells and %d seal ring kept free; %.3f mm2 free of %.3f mm2" %
      (blocked_instances, ring_cells, free.area() * dbu * dbu / 1e6, die_area / 1e6))
print("fill: %d tiles, Activ:filler %.0f um2 (%.2f%% of the die), GatPoly:filler %.0f um2 (%.2f%%)" %
      (count, count * area(ACTIV_BOX), 100 * count * area(ACTIV_BOX) / die_area,
       count * area(POLY_BOX), 100 * count * area(POLY_BOX) / die_area))
