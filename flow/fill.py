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
# The kit's metal filler keeps 1.5 um (Metal2) and 2 um (Metal3 to Metal5)
# from every wire, so inside the routed core it finds little room, and
# windows of 800 um there stayed at 17 to 24% of Metal2 to Metal5 against
# the 25% of M2Fil.h to M5Fil.h (run signoff_03). Over the core, outside
# the SRAMs, this script then adds bars of Metal(n):filler (n/22) along
# each layer's routing direction, 0.4 x 2.0 um, 0.5 um apart and 0.45 um
# from any other shape of the layer (MFil.c: 0.42 um), on the 5 nm grid.
# With bars of 3.0 um, 0.6 um apart and 0.5 um from the wires, one window
# of Metal2 still read 23.8% (a run of the kit's density rules).
#
# Those 0.4 um bars are narrower than the kit's 1.0 um minimum width of
# metal fill (M2Fil.a1 to M5Fil.a1, among the rules that sign-off leaves
# out above 10,000 cells; run drc_extra_01 counted one marker per bar).
# By default (-rd bars=wide) the script puts bars of 1.0 um across the
# routing direction instead, 0.45 um from each other and from any other
# shape of the layer (MFil.b and MFil.c: 0.42 um): first 1.0 x 4.0 um, then
# 1.0 x 1.0 um squares in what is left, each size on grids shifted by a
# third of a step across and by half a step along the bars. -rd bars=narrow
# gives release 1.2's narrow bars, so that its GDS builds as it was signed.
# In the wide mode the script also prints each metal's coverage in the
# windows of M2Fil.h to M5Fil.h (800 um, stepped by 400 um from the die's
# lower left corner, and the rows and columns that end at its upper and
# right edges); the figures are the fill's own estimate, the kit's density
# rules are what judges them.
#
# Run: klayout -b -r flow/fill.py -rd input=IN.gds -rd output=OUT.gds
#        -rd seal=70 -rd core="X0 Y0 X1 Y1" [-rd bars=narrow] [-rd threads=N]
# seal is the width in um kept free along the die's edge for the seal ring,
# core the core's box in um, threads the threads of the coverage estimate.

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


for name in ("input", "output", "seal", "core"):
    if name not in globals():
        fail("missing -rd %s=..." % name)
bar_mode = globals().get("bars", "wide")
if bar_mode not in ("narrow", "wide"):
    fail("bars must be narrow or wide, not %s" % bar_mode)
thread_count = int(globals().get("threads", "4"))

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

# Metal fill over the core
METALS = [("Metal2", 10, "vertical"), ("Metal3", 30, "horizontal"),
          ("Metal4", 50, "vertical"), ("Metal5", 67, "horizontal")]
BAR_WIDTH, BAR_LENGTH = 0.4, 2.0
BAR_SPACE = 0.5
METAL_CLEARANCE = 0.45
NO_METAL_FILL = (160, 0)

core_um = [float(value) for value in core.split()]
if len(core_um) != 4:
    fail("core needs four numbers")
core_box = pya.Box(um(core_um[0]), um(core_um[1]), um(core_um[2]), um(core_um[3]))

# The SRAMs and every other block inside the core are left as they are
blocks = pya.Region()
block_names = set()
for inst in top.each_inst():
    box = inst.bbox()
    if blocking[inst.cell_index] and box.inside(core_box) and box.area() > um(50.0) * um(50.0):
        blocks.insert(box.enlarged(um(2.0), um(2.0)))
        block_names.add(layout.cell(inst.cell_index).name)
metal_area = pya.Region(core_box) - blocks


WIDE_WIDTH, WIDE_SPACE = 1.0, 0.45
WIDE_LENGTHS = (4.0, 1.0)


def wide_bars(name, number, direction, area, shapes):
    """Bars of 1.0 um across the routing direction, on shifted grids"""
    # Each shape of the layer is grown by the clearance, one by one and
    # never merged, and a bar goes where it overlaps none of them and no
    # bar placed before, grown by the spacing. The test runs in tiles on a
    # scratch layout, whose tiles follow each grid, so that every bar lies
    # in one tile.
    scratch = pya.Layout()
    scratch.dbu = dbu
    scratch_cell = scratch.create_cell("scratch")
    blocked_layer = scratch.layer(1, 0)
    bar_layer = scratch.layer(2, 0)
    blocked = scratch_cell.shapes(blocked_layer)
    shapes.merged_semantics = False
    blocked.insert(shapes.sized(um(WIDE_SPACE)))
    outside = pya.Region(core_box.enlarged(um(10.0), um(10.0))) - area
    blocked.insert(outside.sized(um(WIDE_SPACE)))
    cell = layout.create_cell("cutworm_%s_fill" % name.lower())
    fill_shapes = cell.shapes(layout.layer(number, 22))
    top.insert(pya.CellInstArray(cell.cell_index(), pya.Trans()))
    count = 0
    bar_area = 0.0
    space, width = um(WIDE_SPACE), um(WIDE_WIDTH)
    for length in WIDE_LENGTHS:
        across, along = width + space, um(length) + space
        for shift_across in range(3):
            for shift_along in range(2):
                offset_across = shift_across * across // 3 // 5 * 5
                offset_along = shift_along * along // 2 // 5 * 5
                if direction == "vertical":
                    x_step, y_step = across, along
                    x_start, y_start = core_box.left + offset_across, core_box.bottom + offset_along
                    bar = (width, um(length))
                else:
                    x_step, y_step = along, across
                    x_start, y_start = core_box.left + offset_along, core_box.bottom + offset_across
                    bar = (um(length), width)
                candidates = scratch_cell.shapes(bar_layer)
                candidates.clear()
                half = space // 2
                for x in range(x_start, core_box.right - x_step + 1, x_step):
                    for y in range(y_start, core_box.top - y_step + 1, y_step):
                        candidates.insert(pya.Box(x + half, y + half, x + half + bar[0], y + half + bar[1]))
                processor = pya.TilingProcessor()
                processor.dbu = dbu
                processor.threads = thread_count
                processor.tile_size(40 * x_step * dbu, 40 * y_step * dbu)
                processor.tile_origin(x_start * dbu, y_start * dbu)
                processor.frame = core_box.to_dtype(dbu)
                processor.input("blocked", scratch, scratch_cell.cell_index(), blocked_layer)
                processor.input("candidates", scratch, scratch_cell.cell_index(), bar_layer)
                placed = pya.Region()
                processor.output("placed", placed)
                processor.queue("_output(placed, candidates.inside(_tile).not_overlapping(blocked), false)")
                processor.execute("%s fill" % name)
                placed.merged_semantics = False
                fill_shapes.insert(placed)
                blocked.insert(placed.sized(space))
                count += placed.count()
                bar_area += placed.count() * WIDE_WIDTH * length
        print("fill: %s, bars of %.1f um placed: %d" % (name, length, count), flush=True)
    if count == 0:
        fail("no %s fill bar fits" % name)
    return count, bar_area


class WindowAreas(pya.TileOutputReceiver):
    """Metal area of each tile, by the tile's lower left corner"""

    def __init__(self, areas):
        self.areas = areas

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.areas[(tile.left, tile.bottom)] = obj * dbu * dbu


def window_coverage(metals):
    """Coverage of each metal in the 800 um windows of the density rules"""
    size, step = 800.0, 400.0
    width, height = die.width() * dbu, die.height() * dbu
    xs = [index * step for index in range(int((width - size) // step) + 1)]
    ys = [index * step for index in range(int((height - size) // step) + 1)]
    if xs[-1] + size < width:
        xs.append(width - size)
    if ys[-1] + size < height:
        ys.append(height - size)
    origins = {(x % step, y % step) for x in xs for y in ys}
    areas = {name: {} for name, _ in metals}
    for origin in sorted(origins):
        processor = pya.TilingProcessor()
        processor.dbu = dbu
        processor.threads = thread_count
        processor.tile_size(step, step)
        processor.tile_origin(origin[0] + die.left * dbu, origin[1] + die.bottom * dbu)
        processor.frame = die.to_dtype(dbu)
        for name, number in metals:
            inputs = []
            for datatype in (0, 22):
                index = layout.find_layer(number, datatype)
                if index is not None:
                    processor.input("%s_%d" % (name, datatype), layout, top.cell_index(), index)
                    inputs.append("%s_%d" % (name, datatype))
            receiver = WindowAreas(areas[name])
            processor.output(name + "_area", receiver)
            expression = " + ".join(inputs) if len(inputs) == 1 else "(" + " + ".join(inputs) + ")"
            processor.queue("_output(%s_area, %s.area(_tile.bbox))" % (name, expression))
        processor.execute("metal coverage")
    report = []
    for name, _ in metals:
        tiles = areas[name]
        windows = []
        for x in xs:
            for y in ys:
                total = 0.0
                for dx in (0.0, step):
                    for dy in (0.0, step):
                        key = (um(x + dx) + die.left, um(y + dy) + die.bottom)
                        if key not in tiles:
                            fail("no coverage for the %s tile at (%.0f, %.0f)" % (name, x + dx, y + dy))
                        total += tiles[key]
                windows.append((total / (size * size), x, y))
        low, high = min(windows), max(windows)
        report.append("%s %.1f%% at (%.0f, %.0f) to %.1f%% at (%.0f, %.0f) in %d windows" %
                      (name, 100 * low[0], low[1], low[2], 100 * high[0], high[1], high[2], len(windows)))
    return report


metal_report = []
for name, number, direction in METALS:
    shapes = pya.Region()
    for datatype in (0, 2, 22, 23, 24):
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        walker = top.begin_shapes_rec_overlapping(index, core_box)
        for block_name in block_names:
            walker.unselect_cells(block_name)
        shapes.insert(pya.Region(walker))
    index = layout.find_layer(*NO_METAL_FILL)
    if index is not None:
        shapes.insert(pya.Region(top.begin_shapes_rec_overlapping(index, core_box)))
    if shapes.is_empty():
        fail("no %s shapes over the core" % name)
    if bar_mode == "wide":
        bars, bar_area = wide_bars(name, number, direction, metal_area, shapes)
        metal_report.append("%s %d bars, %.0f um2" % (name, bars, bar_area))
        continue
    # A step is the bar with half the bar spacing round it, so that the
    # region is the metal grown by the clearance less that half
    half = BAR_SPACE / 2
    free_metal = metal_area - shapes.sized(um(METAL_CLEARANCE - half), um(METAL_CLEARANCE - half), 4)
    if direction == "vertical":
        bar = (BAR_WIDTH, BAR_LENGTH)
    else:
        bar = (BAR_LENGTH, BAR_WIDTH)
    step = pya.Box(0, 0, um(bar[0] + BAR_SPACE), um(bar[1] + BAR_SPACE))
    cell = layout.create_cell("cutworm_%s_fill" % name.lower())
    cell.shapes(layout.layer(number, 22)).insert(
        pya.Box(um(half), um(half), um(half + bar[0]), um(half + bar[1])))
    row = pya.Vector(step.width(), 0)
    column = pya.Vector(0, step.height())
    def placed():
        return sum(inst.size() for inst in top.each_inst() if inst.cell_index == cell.cell_index())
    # Three passes on grids shifted by a third of a step across the bars
    remaining = free_metal
    for shift in range(3):
        if direction == "vertical":
            origin = pya.Point(core_box.left + shift * (step.width() // 3) // 5 * 5, core_box.bottom)
        else:
            origin = pya.Point(core_box.left, core_box.bottom + shift * (step.height() // 3) // 5 * 5)
        left = pya.Region()
        top.fill_region(remaining, cell.cell_index(), step, row, column, origin, left, pya.Vector(), None, pya.Box())
        remaining = left
    bars = placed()
    if bars == 0:
        fail("no %s fill bar fits" % name)
    metal_report.append("%s %d bars, %.0f um2" % (name, bars, bars * bar[0] * bar[1]))

coverage_report = []
if bar_mode == "wide":
    coverage_report = window_coverage([(name, number) for name, number, _ in METALS])

layout.write(output)

area = lambda box: (box[2] - box[0]) * (box[3] - box[1])
die_area = die.area() * dbu * dbu
print("fill: %d cells and %d seal ring kept free; %.3f mm2 free of %.3f mm2" %
      (blocked_instances, ring_cells, free.area() * dbu * dbu / 1e6, die_area / 1e6))
print("fill: %d tiles, Activ:filler %.0f um2 (%.2f%% of the die), GatPoly:filler %.0f um2 (%.2f%%)" %
      (count, count * area(ACTIV_BOX), 100 * count * area(ACTIV_BOX) / die_area,
       count * area(POLY_BOX), 100 * count * area(POLY_BOX) / die_area))
print("fill: over the core, %d blocks left out; %s" % (len(block_names), "; ".join(metal_report)))
for line in coverage_report:
    print("fill: coverage of " + line)
