"""The kit's DRC decks on the pad ring, where sign-off reads the kit's pad cells as black boxes."""

import collections
import glob
import os
import re
import subprocess
import sys

import klayout.db as kdb
import klayout.rdb as krdb

KIT_CELLS = re.compile(r"^(sg13g2_IOPad\w+|sg13g2_Filler\d+|sg13g2_Corner|bondpad_70x70)$")
MARGIN_UM = 10.0
DECK_DIR = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc")


def fail_setup(message):
    print(f"check cannot run: {message}")
    sys.exit(1)


# A DEF, such as the placed design's, is read with the LEF views, and the
# pad and bond pad cells take their layouts from the platform's GDS, so
# that the pads' own shapes meet the supply feeds' vias as in the final GDS
def read_layout(path):
    layout = kdb.Layout()
    options = kdb.LoadLayoutOptions()
    if path.endswith(".def"):
        platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
        sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
        lefs = [os.path.join(platform, "lef", name) for name in
                ("sg13g2_tech.lef", "sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef")]
        lefs += [os.path.join(sram, f"{macro}.lef") for macro in os.environ["CHECK_MACROS"].split()]
        cells = []
        for name in ("sg13g2_io.gds", "bondpad_70x70.gds"):
            cell_layout = kdb.Layout()
            cell_layout.read(os.path.join(platform, "gds", name))
            cells.append(cell_layout)
        config = options.lefdef_config
        config.read_lef_with_def = False
        config.lef_files = lefs
        config.map_file = os.path.join(platform, "sg13g2.map")
        config.macro_layouts = cells
        config.macro_resolution_mode = 0
        options.lefdef_config = config
    layout.read(path, options)
    return layout


# Two copies of the pad ring: the kit's cells as placed, and the same with
# every other shape that comes within the margin. Shapes are taken whole, so
# that no cut edge makes a marker of its own.
def cut(path, out_dir):
    if not os.path.isfile(path):
        fail_setup(f"no layout at {path}")
    layout = read_layout(path)
    top = layout.top_cell()
    if top is None:
        fail_setup(f"{path} holds no cell")

    kit_instances = [inst for inst in top.each_inst() if KIT_CELLS.match(inst.cell.name)]
    if not kit_instances:
        fail_setup(f"{path} has no pad cells")
    ring = kdb.Region([inst.bbox() for inst in kit_instances])
    ring.merge()
    reach = ring.sized(round(MARGIN_UM / layout.dbu))

    kit_top = layout.create_cell("pad_ring_kit")
    own_top = layout.create_cell("pad_ring")
    for inst in kit_instances:
        kit_top.insert(inst.cell_inst)
        own_top.insert(inst.cell_inst)
    kit_indexes = list({inst.cell_index for inst in kit_instances})
    own_shapes = 0
    for layer in layout.layer_indexes():
        shapes = kdb.RecursiveShapeIterator(layout, top, layer, reach, False)
        shapes.unselect_cells(kit_indexes)
        while not shapes.at_end():
            own_top.shapes(layer).insert(shapes.shape(), shapes.trans())
            own_shapes += 1
            shapes.next()

    files = {}
    for cell in (own_top, kit_top):
        options = kdb.SaveLayoutOptions()
        options.select_cell(cell.cell_index())
        files[cell.name] = os.path.join(out_dir, f"{cell.name}.gds")
        layout.write(files[cell.name], options)
    area = ring.area() * layout.dbu * layout.dbu / 1e6
    return files, len(kit_instances), area, own_shapes


# Both copies at once, each on its share of the threads: the runner splits
# the deck into that many parts, each a KLayout run on one thread. Left to
# itself each part takes a thread for every core, and KLayout 0.30.8 then
# once stopped on signal 11 in its deep mode on this pad ring. The density
# rules are left out: their windows mean nothing on a cut, and sign-off
# checks density on the whole die.
def run_decks(files, out_dir, threads):
    runner = os.path.join(DECK_DIR, "run_drc.py")
    if not os.path.isfile(runner):
        fail_setup(f"no kit DRC runner at {runner}")
    parts = max(1, threads // 2)
    jobs = {}
    for name, path in files.items():
        run_dir = os.path.join(out_dir, name)
        log = open(os.path.join(out_dir, f"{name}.log"), "w")
        command = [sys.executable, runner, f"--path={path}", f"--topcell={name}", f"--run_dir={run_dir}",
                   "--no_density", f"--mp={parts}", "--density_thr=1"]
        jobs[name] = (subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT), log, run_dir)
    run_dirs = {}
    for name, (process, log, run_dir) in jobs.items():
        process.wait()
        log.close()
        with open(log.name) as text:
            if "Total DRC Run time" not in text.read():
                fail_setup(f"the kit's decks did not finish on {name}, log in {log.name}")
        extra = glob.glob(os.path.join(run_dir, "*_sg13g2_maximal.log"))
        if not extra or "completed in" not in open(extra[0]).read():
            fail_setup(f"the kit's extra rules did not finish on {name}")
        run_dirs[name] = run_dir
    return run_dirs


def markers(run_dir):
    files = sorted(glob.glob(os.path.join(run_dir, "*_full.lyrdb")))
    if len(files) != 1:
        fail_setup(f"{len(files)} merged marker databases in {run_dir}, not 1")
    found = collections.defaultdict(set)
    database = krdb.ReportDatabase("")
    database.load(files[0])
    for item in database.each_item():
        rule = database.category_by_id(item.category_id()).name()
        for value in item.each_value():
            found[rule].add(value.to_s())
    return found


def main():
    path, out_dir = sys.argv[1], sys.argv[2]
    threads = int(sys.argv[3]) if len(sys.argv) > 3 else 4
    files, cells, area, own_shapes = cut(path, out_dir)
    run_dirs = run_decks(files, out_dir, threads)
    own = markers(run_dirs["pad_ring"])
    kit = markers(run_dirs["pad_ring_kit"])

    # A marker counts as the kit's own where the kit's cells alone give the
    # same marker in the same place
    rows = []
    new_markers = []
    for rule in sorted(set(own) | set(kit)):
        new = sorted(own.get(rule, set()) - kit.get(rule, set()))
        rows.append((rule, len(own.get(rule, ())), len(kit.get(rule, ())), len(new)))
        new_markers += [(rule, marker) for marker in new]

    passed = not new_markers
    lines = [
        f"The kit's main and extra rules, without density, on the pad ring of {os.path.basename(path)}: "
        f"{cells} pad, filler, corner and bond pad cells over {area:.3f} mm2, and {own_shapes} other shapes "
        f"within {MARGIN_UM:g} um of them. A marker that the kit's cells give alone, in the same place, "
        "is the kit's own.",
        "",
        "==========================  =======  =========  ===",
        "rule                        markers  kit alone  new",
        "==========================  =======  =========  ===",
    ]
    for rule, total, alone, new in rows:
        lines.append(f"{rule:<26}  {total:<7}  {alone:<9}  {new}")
    if not rows:
        lines.append(f"{'(none)':<26}  {0:<7}  {0:<9}  0")
    lines += ["==========================  =======  =========  ===", ""]
    for rule, marker in new_markers[:20]:
        lines.append(f"* {rule}: {marker}")
    if len(new_markers) > 20:
        lines.append(f"* and {len(new_markers) - 20} more")
    lines += ["", f"result: {'pass' if passed else 'fail'}"]

    text = "\n".join(lines)
    with open(os.path.join(out_dir, "pad_rules.rst"), "w") as report:
        report.write(text + "\n")
    print(text)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
