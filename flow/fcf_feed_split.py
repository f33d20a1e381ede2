"""Finds the point halfway along the routed wire of long clock feeds.

A clock feed here is a net named clk_feed_N, pclk_feed_N or
eco_clock_feed_net_N whose driver has one load besides antenna diodes (a
feed repeater of an earlier ECO pass, or one clock gate). For each such net
whose wire from the driver's pin to the load's pin is longer than MIN_UM,
the script walks that wire and writes the point halfway along it. fcf_eco.tcl
runs this in a session of its own (OpenROAD's Python) and puts a repeater
there.

    openroad -python -exit fcf_feed_split.py DB OUT MIN_UM

OUT gets one line per net: name, x and y of the halfway point in database
units, and the length from driver to load in um. The script stops with an
error when a net that it would judge has no wire, or when its wire does not
join the driver's pin to the load's pin.
"""

import heapq
import re
import sys

import odb

FEED = re.compile(r"^(clk_feed_\d+|pclk_feed_\d+|eco_clock_feed_net_\d+)$")


def wire_segments(wire):
    """Centre-line segments ((x0, y0), (x1, y1)) of a wire, vias left out."""
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    segments = []
    last = None
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION,
                  odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            last = None
        elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()
            point = (point[0], point[1])
            if last is not None and point != last:
                segments.append((last, point))
            last = point
    return segments


def on_segment(point, segment):
    (x0, y0), (x1, y1) = segment
    x, y = point
    if x0 == x1 == x:
        return min(y0, y1) < y < max(y0, y1)
    if y0 == y1 == y:
        return min(x0, x1) < x < max(x0, x1)
    return False


def graph(segments):
    """Adjacency of the wire's points, with segments split where another
    segment starts or ends on them (T-junctions)."""
    points = {p for segment in segments for p in segment}
    adjacency = {}
    for segment in segments:
        inner = sorted((p for p in points if on_segment(p, segment)),
                       key=lambda p: abs(p[0] - segment[0][0]) + abs(p[1] - segment[0][1]))
        chain = [segment[0]] + inner + [segment[1]]
        for a, b in zip(chain, chain[1:]):
            length = abs(a[0] - b[0]) + abs(a[1] - b[1])
            adjacency.setdefault(a, []).append((b, length))
            adjacency.setdefault(b, []).append((a, length))
    return adjacency


def nearest(adjacency, x, y):
    return min(adjacency, key=lambda p: abs(p[0] - x) + abs(p[1] - y))


def shortest_path(adjacency, start, end):
    distance = {start: 0}
    previous = {}
    queue = [(0, start)]
    while queue:
        d, point = heapq.heappop(queue)
        if point == end:
            break
        if d > distance[point]:
            continue
        for other, length in adjacency[point]:
            if d + length < distance.get(other, float("inf")):
                distance[other] = d + length
                previous[other] = point
                heapq.heappush(queue, (d + length, other))
    if end not in distance:
        return None, None
    path = [end]
    while path[-1] != start:
        path.append(previous[path[-1]])
    return list(reversed(path)), distance[end]


def halfway(path, total):
    half = total / 2.0
    walked = 0
    for a, b in zip(path, path[1:]):
        length = abs(a[0] - b[0]) + abs(a[1] - b[1])
        if walked + length >= half:
            t = (half - walked) / length if length else 0.0
            return (round(a[0] + (b[0] - a[0]) * t), round(a[1] + (b[1] - a[1]) * t))
        walked += length
    return path[-1]


def main(argv):
    if len(argv) != 4:
        sys.exit("usage: fcf_feed_split.py DB OUT MIN_UM")
    db_file, out_file, min_um = argv[1], argv[2], float(argv[3])
    db = odb.dbDatabase.create()
    odb.read_db(db, db_file)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    lines = []
    for net in block.getNets():
        if not FEED.match(net.getName()):
            continue
        driver = None
        loads = []
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                driver = iterm
            elif "diode" not in iterm.getInst().getMaster().getName():
                loads.append(iterm)
        if driver is None or len(loads) != 1:
            continue
        wire = net.getWire()
        if wire is None:
            sys.exit("fcf_feed_split: %s has no wire" % net.getName())
        adjacency = graph(wire_segments(wire))
        if not adjacency:
            sys.exit("fcf_feed_split: %s has a wire without segments" % net.getName())
        ok, dx, dy = driver.getAvgXY()
        ok2, lx, ly = loads[0].getAvgXY()
        start = nearest(adjacency, dx, dy)
        end = nearest(adjacency, lx, ly)
        path, total = shortest_path(adjacency, start, end)
        if path is None:
            sys.exit("fcf_feed_split: the wire of %s does not join %s to %s"
                     % (net.getName(), driver.getName(), loads[0].getName()))
        length_um = total / dbu
        print("fcf feed split: %s %.1f um of wire from %s to %s"
              % (net.getName(), length_um, driver.getInst().getName(), loads[0].getInst().getName()))
        if length_um <= min_um:
            continue
        x, y = halfway(path, total)
        lines.append("%s %d %d %.1f" % (net.getName(), x, y, length_um))
    with open(out_file, "w") as out:
        for line in lines:
            out.write(line + "\n")
    print("fcf feed split: %d clock feeds longer than %.0f um" % (len(lines), min_um))


if __name__ == "__main__":
    main(sys.argv)
