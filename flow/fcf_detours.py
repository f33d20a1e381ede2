"""Lists the detoured signal nets of a routed database.

A net counts as detoured when its routed wire is longer than FACTOR times the
half perimeter of its pins plus ADD micrometres. Nets with more than
MAX_PINS pins and special, clock and power nets are left out. fcf_eco.tcl
runs this in a session of its own (OpenROAD's Python), since its Tcl
interface gives a wire's length only as a pointer.

    openroad -python -exit fcf_detours.py DB OUT FACTOR [ADD] [MAX_PINS]

OUT gets one line per net: name, wire length and half perimeter in um.
The script stops with an error when the database holds no routed signal net.
"""

import sys

import odb


def pin_points(net):
    points = []
    for iterm in net.getITerms():
        ok, x, y = iterm.getAvgXY()
        if ok:
            points.append((x, y))
    for bterm in net.getBTerms():
        box = bterm.getBBox()
        points.append((box.xCenter(), box.yCenter()))
    return points


def main(argv):
    if len(argv) < 4:
        sys.exit("usage: fcf_detours.py DB OUT FACTOR [ADD] [MAX_PINS]")
    db_file, out_file = argv[1], argv[2]
    factor = float(argv[3])
    add_um = float(argv[4]) if len(argv) > 4 else 300.0
    max_pins = int(argv[5]) if len(argv) > 5 else 40

    db = odb.dbDatabase.create()
    odb.read_db(db, db_file)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    routed = 0
    rows = []
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() != "SIGNAL":
            continue
        wire = net.getWire()
        if wire is None:
            continue
        routed += 1
        points = pin_points(net)
        if len(points) < 2 or len(points) > max_pins:
            continue
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        half_perimeter = (max(xs) - min(xs) + max(ys) - min(ys)) / dbu
        length = wire.getLength() / dbu
        if length > factor * half_perimeter + add_um:
            rows.append((net.getName(), length, half_perimeter))
    if routed == 0:
        sys.exit(f"fcf_detours.py: no routed signal net in {db_file}")

    with open(out_file, "w") as out:
        for name, length, half_perimeter in rows:
            out.write(f"{name} {length:.1f} {half_perimeter:.1f}\n")
    print(f"fcf detours: {len(rows)} of {routed} routed signal nets longer than "
          f"{factor} times their pins' half perimeter plus {add_um:g} um")


if __name__ == "__main__":
    main(sys.argv)
