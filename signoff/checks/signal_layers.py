"""Signal routing on Metal1 to Metal5, with ports above it only on bond pads."""

import os
import re
import sys

SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
ABOVE = {"Metal6", "TopMetal1", "TopMetal2"}


def fail_setup(message):
    print(f"check cannot run: {message}")
    sys.exit(1)


def sections(path):
    """Yield (section, statement) for the statements of a DEF file."""
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None and words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                section = words[0]
                continue
            if section is not None and words[:2] == ["END", section]:
                section = None
                continue
            if section is None:
                continue
            statement.extend(words)
            if words[-1] == ";":
                yield section, statement
                statement = []


def main():
    if len(sys.argv) != 3:
        fail_setup("usage: signal_layers.py DEF OUTPUT_DIR")
    def_path, out_dir = sys.argv[1:]
    if not os.path.isfile(def_path):
        fail_setup(f"no layout at {def_path}")

    # Bond pads and ports
    bond_pads = {}
    ports = {}
    nets = 0
    routed = 0
    high_nets = []
    for section, words in sections(def_path):
        if section == "COMPONENTS" and words[0] == "-" and words[2].startswith("bondpad"):
            match = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", " ".join(words))
            if match:
                bond_pads[words[1]] = (int(match.group(1)), int(match.group(2)))
        elif section == "PINS" and words[0] == "-":
            layers = [words[index + 1] for index, word in enumerate(words) if word == "LAYER"]
            placed = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", " ".join(words))
            ports[words[1]] = (layers, placed.groups() if placed else None)
        elif section == "NETS" and words[0] == "-":
            nets += 1
            used = {word for word in words if word in SIGNAL_LAYERS or word in ABOVE}
            if used:
                routed += 1
            if used & ABOVE:
                high_nets.append(words[1])

    if nets == 0 or routed == 0:
        fail_setup("the layout has no routed signal nets")
    if not bond_pads:
        fail_setup("the layout has no bond pads")

    # A port above Metal5 must sit on a bond pad (70 um square, origin at its
    # lower left); the pad's own port is its bond pad.
    size = 70000
    high_ports = 0
    loose_ports = []
    for name, (layers, placed) in ports.items():
        if not set(layers) & ABOVE:
            continue
        high_ports += 1
        if placed is None:
            loose_ports.append(name)
            continue
        x, y = (int(value) for value in placed)
        if not any(bx - size <= x <= bx + 2 * size and by - size <= y <= by + 2 * size for bx, by in bond_pads.values()):
            loose_ports.append(name)

    passed = not high_nets and not loose_ports
    header = ["routed nets", "nets above Metal5", "ports", "ports above Metal5", "off a bond pad", "result"]
    row = [str(routed), str(len(high_nets)), str(len(ports)), str(high_ports), str(len(loose_ports)),
           "pass" if passed else "FAIL"]
    widths = [max(len(a), len(b)) for a, b in zip(header, row)]
    rule = "  ".join("=" * width for width in widths)
    lines = ["Signal and clock wires above Metal5, and ports above Metal5 away from a bond pad.", "",
             rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)), rule,
             "  ".join(cell.ljust(width) for cell, width in zip(row, widths)), rule]
    lines += [f"wire above Metal5: {name}" for name in high_nets[:10]]
    lines += [f"port above Metal5 off a bond pad: {name}" for name in loose_ports[:10]]
    lines += ["", f"result: {'pass' if passed else 'fail'}"]
    text = "\n".join(lines)
    with open(os.path.join(out_dir, "signal_layers.rst"), "w") as handle:
        handle.write(text + "\n")
    print(text)
    sys.exit(0 if passed else 1)


main()
