"""Writes the M9 feed points under the top-level bumps as [power] sources for signoff.

Run inside OpenROAD: openroad -python -no_init scripts/bump_sources.py DATABASE OUTPUT
"""

import sys

import odb

BUMP_PITCH = 50.0
FIRST_BUMP = 25.0
PAD = 16.0
POINTS_ALONG = (-6.4, -3.2, 0.0, 3.2, 6.4)


def straps(block, net_name):
    """M9 wires of a net as (x_min, y_min, x_max, y_max) in um."""
    micron = block.getDbUnitsPerMicron()
    net = block.findNet(net_name)
    if net is None:
        sys.exit(f"the database has no net {net_name}; build the grid first")
    found = []
    for wire in net.getSWires():
        for box in wire.getWires():
            if box.isVia() or box.getTechLayer().getName() != "M9":
                continue
            found.append(tuple(value / micron for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    return found


def main():
    arguments = [word for word in sys.argv[1:] if word != "--"]
    if len(arguments) != 2:
        sys.exit(__doc__.strip())
    database, output = arguments

    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    micron = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width = (die.xMax() - die.xMin()) / micron
    height = (die.yMax() - die.yMin()) / micron
    origin_x = die.xMin() / micron
    origin_y = die.yMin() / micron

    wires = {net: straps(block, net) for net in ("VDD", "VSS")}
    points = {"VDD": [], "VSS": []}
    bumps = {"VDD": 0, "VSS": 0}

    # Only pads that lie wholly over the block feed it.
    columns = int((width - FIRST_BUMP - PAD / 2) // BUMP_PITCH) + 1
    rows = int((height - FIRST_BUMP - PAD / 2) // BUMP_PITCH) + 1
    for column in range(columns):
        for row in range(rows):
            net = "VDD" if (column + row) % 2 == 0 else "VSS"
            x = origin_x + FIRST_BUMP + column * BUMP_PITCH
            y = origin_y + FIRST_BUMP + row * BUMP_PITCH
            under = sorted(wire for wire in wires[net]
                           if wire[0] >= x - PAD / 2 and wire[2] <= x + PAD / 2
                           and wire[1] <= y - PAD / 2 and wire[3] >= y + PAD / 2)
            if not under:
                sys.exit(f"no {net} strap on M9 lies wholly under the pad at ({x:g}, {y:g})")
            bumps[net] += 1
            for wire in under:
                centre = round((wire[0] + wire[2]) / 2, 4)
                points[net] += [[centre, round(y + along, 4)] for along in POINTS_ALONG]

    lines = [
        "# Feed points under the top-level bumps, written by scripts/bump_sources.py.",
        f"# Die {width:g} x {height:g} um, {bumps['VDD']} VDD and {bumps['VSS']} VSS bumps at {BUMP_PITCH:g} um,",
        f"# points {POINTS_ALONG[1] - POINTS_ALONG[0]:g} um apart on every own-net M9 strap under each {PAD:g} um pad.",
        "[power]",
    ]
    for net, found in points.items():
        lines.append(f"sources.{net} = [")
        lines += [f'  ["M9", {x:g}, {y:g}],' for x, y in found]
        lines.append("]")
    with open(output, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"{output}: {bumps['VDD']} VDD bumps with {len(points['VDD'])} points, "
          f"{bumps['VSS']} VSS bumps with {len(points['VSS'])} points")


main()
