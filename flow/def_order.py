# Wire order of the final DEF for OpenROAD's readers
#
# Run with openroad -python: def_order.py IN.def OUT.def LEF...
#
# OpenROAD keeps a DEF net's wire as the router wrote it, one path per
# segment or via, and joins those paths into a tree (odb's orderWires)
# before extraction and other wire tracing. On some router orders that
# joining leaves a branch as a tree of its own, so the extraction puts the
# branch's load pin on a node with no resistor to the rest of the net, on
# wires that are in fact joined (run signoff_13: one net of release 1.5,
# whose five Metal2 segments and a via meet at one point). This step reads
# the DEF as those readers do, and where a net's wire does not join into one
# tree it writes the same statements of that net in another order: first
# reversed, then in fixed shuffles. Shapes, vias and patches are unchanged;
# only the sequence of a net's ROUTED and NEW statements moves.
#
# It exits 1 when a net's wire stays split after every order, which is
# also what a truly open net gives, and names the net.

import random
import sys
import time

import odb

ORDERS = 6


def split_nets(def_path, lefs):
    """Names of signal nets whose wire, as read, joins into more than one tree."""
    db = odb.dbDatabase.create()
    for lef in lefs:
        odb.read_lef(db, lef)
    chip = odb.read_def(db.getTech(), def_path)
    if chip is None:
        raise SystemExit(f"def_order: could not read {def_path}")
    block = chip.getBlock()
    odb.orderWires(None, block)
    split = []
    routed = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        routed += 1
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        trees = 0
        while True:
            op = decoder.next()
            if op == odb.dbWireDecoder.END_DECODE:
                break
            if op == odb.dbWireDecoder.PATH:
                trees += 1
        if trees > 1:
            split.append(net.getName())
    odb.dbDatabase.destroy(db)
    return routed, split


def net_blocks(lines):
    """Line spans of the routing statements of each net in the NETS section."""
    spans = {}
    inside = False
    name = None
    statements = []
    for index, line in enumerate(lines):
        text = line.strip()
        if not inside:
            if text.startswith("NETS "):
                inside = True
            continue
        if text.startswith("END NETS"):
            break
        if text.startswith("- "):
            name = text.split()[1]
            statements = []
        elif text.startswith("+ ROUTED ") or text.startswith("NEW "):
            statements.append(index)
        elif statements and not text.startswith("+ "):
            raise SystemExit(f"def_order: line {index + 1} of net {name} is not a routing statement: {text}")
        if text.endswith(";") and name is not None:
            if statements and statements[-1] != index:
                raise SystemExit(f"def_order: net {name} ends on line {index + 1}, after its routing statements")
            spans[name] = statements
            name = None
    return spans


def reorder(lines, statements, order_index):
    """The net's statements in order number order_index (1: reversed, then shuffles)."""
    bodies = []
    for index in statements:
        line = lines[index]
        indent = line[: len(line) - len(line.lstrip())]
        text = line.strip()
        if text.endswith(";"):
            text = text[:-1].rstrip()
        if text.startswith("+ ROUTED "):
            text = text[len("+ ROUTED "):]
        elif text.startswith("NEW "):
            text = text[len("NEW "):]
        bodies.append((indent, text))
    if order_index == 1:
        bodies.reverse()
    else:
        random.Random(order_index).shuffle(bodies)
    first_indent = bodies[0][0]
    for position, index in enumerate(statements):
        indent, text = bodies[position]
        keyword = "+ ROUTED " if position == 0 else "NEW "
        end = " ;" if position == len(statements) - 1 else ""
        lines[index] = f"{first_indent if position == 0 else indent}{keyword}{text}{end}\n"


def main():
    if len(sys.argv) < 4:
        raise SystemExit("usage: def_order.py IN.def OUT.def LEF...")
    source, target, lefs = sys.argv[1], sys.argv[2], sys.argv[3:]
    start = time.time()
    routed, split = split_nets(source, lefs)
    print(f"def_order: {routed} routed signal nets read, {len(split)} split: {' '.join(split)}")
    with open(source) as handle:
        lines = handle.readlines()
    spans = net_blocks(lines)
    original = {name: [lines[i] for i in spans[name]] for name in split}
    tried = {name: 0 for name in split}
    while split:
        for name in split:
            if name not in spans or not spans[name]:
                raise SystemExit(f"def_order: net {name} has no routing statements in {source}")
            tried[name] += 1
            if tried[name] > ORDERS:
                raise SystemExit(f"def_order: nets still split after {ORDERS} orders: {' '.join(split)}")
            for index, text in zip(spans[name], original[name]):
                lines[index] = text
            reorder(lines, spans[name], tried[name])
        with open(target, "w") as handle:
            handle.writelines(lines)
        routed, split = split_nets(target, lefs)
        print(f"def_order: after reordering, {len(split)} split: {' '.join(split)}")
    if not tried:
        with open(target, "w") as handle:
            handle.writelines(lines)
    for name, count in sorted(tried.items()):
        print(f"def_order: net {name} written in order {count} (1 reversed, 2 and up shuffled)")
    print(f"def_order: wrote {target} in {time.time() - start:.0f} s")


main()
