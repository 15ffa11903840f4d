#!/usr/bin/env python3
"""Draw an ECO's new cells over its final layout: macros, the other cells in grey, new cells as
red markers, and the start cells that the ECO removed as blue ones. For a metal-only ECO, the
spares that it used are the red markers and the spares left are green. Without a start, the
cells whose names match --highlight are the red markers."""

import argparse
import re

import klayout.db as db
import klayout.lay as lay

COMPONENT = re.compile(r"^\s+- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)")


def components(path):
    found = {}
    units = 1000
    die = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers
            match = COMPONENT.match(line)
            if match and not match.group(2).startswith("FILLER"):
                found[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))
    return found, units, die


def spares_used(path):
    """Cell names of a spare list, a Tcl list of cell and function pairs."""
    with open(path) as stream:
        body = re.search(r"set spares_used \{(.*?)\}", stream.read(), re.S)
    if body is None:
        raise SystemExit(f"eco image: no spare list in {path}")
    words = body.group(1).split()
    return set(words[0::2])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", help="DEF before the ECO")
    parser.add_argument("--highlight", help="regular expression of the cell names to mark, without a start")
    parser.add_argument("--final", required=True, help="DEF after the ECO")
    parser.add_argument("--output", required=True)
    parser.add_argument("--spares", help="list of the spares used, for a metal-only ECO")
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--macro-size", nargs=2, type=float, default=[8.36, 28.0],
                        help="width and height of the register file macro, in um, from its LEF")
    args = parser.parse_args()

    final, units, die = components(args.final)
    if args.start:
        start, _, _ = components(args.start)
        added = [name for name in final if name not in start]
    elif args.highlight:
        start = {}
        added = [name for name in final if re.search(args.highlight, name)]
        if not added:
            raise SystemExit(f"eco image: no cell matches {args.highlight}")
    else:
        raise SystemExit("eco image: give --start or --highlight")
    removed = [name for name in start if name not in final]
    spare_marks = []
    if args.spares:
        used = spares_used(args.spares)
        missing = used - set(final)
        if missing:
            raise SystemExit(f"eco image: listed spares not in the layout: {' '.join(sorted(missing))}")
        added = sorted(used)
        spare_marks = [name for name in final if name.startswith("spare_") and name not in used]

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("eco")
    layers = {name: layout.layer(index, 0) for index, name in enumerate(["die", "macro", "cell", "spare", "added", "removed"])}
    top.shapes(layers["die"]).insert(db.Box(die[0], die[1], die[2], die[3]))
    marker = 2 * units
    for name, (master, x, y) in final.items():
        if master.startswith("fakeregfile"):
            width, height = (int(size * units) for size in args.macro_size)
            top.shapes(layers["macro"]).insert(db.Box(x, y, x + width, y + height))
        elif name in added:
            top.shapes(layers["added"]).insert(db.Box(x - marker, y - marker, x + marker, y + marker))
        elif name in spare_marks:
            top.shapes(layers["spare"]).insert(db.Box(x, y, x + units // 2, y + units // 2))
        else:
            top.shapes(layers["cell"]).insert(db.Box(x, y, x + units // 4, y + units // 4))
    for name in removed:
        master, x, y = start[name]
        top.shapes(layers["removed"]).insert(db.Box(x - marker, y - marker, x + marker, y + marker))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.select_cell(view.cellview(index).layout().cell("eco").cell_index(), index)
    styles = {"die": ("#000000", 1), "macro": ("#8080c0", 0), "cell": ("#c8c8c8", 0), "spare": ("#00a000", 0),
              "added": ("#e00000", 0), "removed": ("#0040ff", 0)}
    for name, (colour, outline_only) in styles.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{list(layers).index(name)}/0@{index + 1}"
        properties.fill_color = int(colour[1:], 16)
        properties.frame_color = int(colour[1:], 16)
        properties.dither_pattern = 1 if outline_only else 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    height = int(args.width * (die[3] - die[1]) / (die[2] - die[0])) + 20
    view.save_image(args.output, args.width, height)
    if args.spares:
        print(f"eco image: {len(added)} spares used, {len(spare_marks)} left, written to {args.output}")
    elif args.highlight:
        print(f"eco image: {len(added)} cells marked, written to {args.output}")
    else:
        print(f"eco image: {len(added)} new cells, {len(removed)} removed, written to {args.output}")


if __name__ == "__main__":
    main()
