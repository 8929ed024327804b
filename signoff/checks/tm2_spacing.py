"""Spacing of wide TopMetal2 lines that run side by side (the kit's TM2.bR)."""

import os
import sys

import klayout.db as kdb

SPACING_UM = 5.0
WIDE_UM = 5.0
RUN_UM = 50.0
TOP_METAL2 = (134, 0)


def fail_setup(message):
    print(f"check cannot run: {message}")
    sys.exit(1)


def read_layout(path):
    if not os.path.isfile(path):
        fail_setup(f"no layout at {path}")
    layout = kdb.Layout()
    options = kdb.LoadLayoutOptions()

    # A DEF is read with the kit's LEF views and the platform's layer map, so
    # wires, special wires, pins and fill all land on the GDS layer. Cells
    # bring only their LEF pins; obstructions are left out, because they are
    # outlines and not metal.
    if path.endswith(".def"):
        platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
        sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
        lefs = [os.path.join(platform, "lef", name) for name in
                ("sg13g2_tech.lef", "sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef")]
        lefs += [os.path.join(sram, f"{macro}.lef") for macro in os.environ["CHECK_MACROS"].split()]
        config = options.lefdef_config
        config.read_lef_with_def = False
        config.lef_files = lefs
        config.map_file = os.path.join(platform, "sg13g2.map")
        config.macro_resolution_mode = 1
        options.lefdef_config = config
    layout.read(path, options)
    if layout.top_cell() is None:
        fail_setup(f"{path} holds no cell")
    return layout


def main():
    path, report_dir = sys.argv[1], sys.argv[2]
    layout = read_layout(path)
    layer = layout.find_layer(*TOP_METAL2)
    if layer is None:
        fail_setup(f"{path} has no TopMetal2 shapes")
    dbu = layout.dbu
    top_metal2 = kdb.Region(layout.top_cell().begin_shapes_rec(layer))
    top_metal2.merge()

    # Wide parts
    # Shrinking by half the width and growing back keeps only the parts of
    # each shape that are wider than 5 um.
    half = round(WIDE_UM / 2 / dbu)
    wide = top_metal2.sized(-half).sized(half)

    # Pairs closer than 5 um over a parallel run of more than 50 um, between a
    # wide part and any TopMetal2, its own shape's other parts included.
    # Shielding stays off: the wide parts' edges lie on the same shapes' own
    # edges, which would otherwise hide every pair. With TopMetal2's 2 um
    # width and spacing, no line can stand between two lines that are closer
    # than 5 um, so nothing is measured through another line.
    run = round(RUN_UM / dbu) + 1
    pairs = wide.separation_check(top_metal2, round(SPACING_UM / dbu), False, kdb.Metrics.Projection,
                                  None, run, None, False)

    # Each pair of wide lines is found from both sides
    found = {}
    for pair in pairs.each():
        box = pair.bbox()
        found[(box.left, box.bottom, box.right, box.top)] = pair.distance()
    rows = sorted((distance * dbu, left * dbu, bottom * dbu, right * dbu, top * dbu)
                  for (left, bottom, right, top), distance in found.items())

    passed = len(rows) == 0 and top_metal2.count() > 0
    lines = [
        f"TopMetal2 of {os.path.basename(path)}: {top_metal2.count()} merged shapes, "
        f"{wide.count()} of them with parts wider than {WIDE_UM:g} um.",
        f"Limit: {SPACING_UM:g} um between lines where one is wider than {WIDE_UM:g} um "
        f"and they run side by side for more than {RUN_UM:g} um.",
        "",
        "==========  ==========  ======",
        "too close   least (um)  result",
        "==========  ==========  ======",
        f"{len(rows):<10}  {(f'{rows[0][0]:.3f}' if rows else '-'):<10}  {'pass' if passed else 'FAIL'}",
        "==========  ==========  ======",
        "",
    ]
    if top_metal2.count() == 0:
        lines += ["* the layout has no TopMetal2", ""]
    for distance, left, bottom, right, top in rows[:20]:
        lines.append(f"* {distance:.3f} um apart in ({left:.2f}, {bottom:.2f}) to ({right:.2f}, {top:.2f})")
    if len(rows) > 20:
        lines.append(f"* and {len(rows) - 20} more")
    lines += ["", f"result: {'pass' if passed else 'fail'}"]

    text = "\n".join(lines)
    with open(os.path.join(report_dir, "tm2_spacing.rst"), "w") as report:
        report.write(text + "\n")
    print(text)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
