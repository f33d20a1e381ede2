#!/usr/bin/env python3
# ==============================================================================
# fcf_pin_access.py
# Access to the edge pins of the turned output macros, rewritten after routing
# ==============================================================================
"""Rewrite the router's wiring at the met4 edge pins of turned macros.

A turned 2 kbyte macro has its met4 pins as horizontal stubs, 0.38 x 1.06 um,
on its west and east edges. A met3 ring bar of the macro runs 0.62 um inside
each edge, and met4 obstructions stand 0.6 um beside each stub. The router's
access points at these stubs broke its own rules at about 160 places (run
r13): upright met4 wires on the west edge line that overlap a stub by only
0.15 um ("NS Metal"), and upright met4 tails inside the east edge, or vias
next to the ring bar, within spacing of the macro's obstructions.

Each such access is rewritten here, pin by pin, with the pin centre on a met3
track (the floorplan moves the macros so):

- west, an upright met4 wire that ends on the edge line at the pin centre: a
  met4 jog from the edge to the stub's middle is added;
- west, a met4 tail inside the macro from the neighbouring track: the tail
  goes, and the outer wire turns into the stub on the pin centre line;
- east, any via3 within 5 um of the pin and up to 0.3 um outside the edge:
  the vias and the met4 near the pin go, a rotated via3 lands on the stub
  0.15 um inside the edge (its met3 0.31 um clear of the ring bar, its met4
  overlapping the stub by 0.315 um), met3 joins each old via point to it,
  and met3 fills the line to the next via so that no notch or small area is
  left;
- east, a met4 tail inside the macro whose joining wire leaves the macro:
  the tail and the join go, the outer wire drops to met3 where it turned, and
  the rotated via3 is reached as above.

Input: the routed DEF, and the edge pins as lines of "net side edge x0 y0 x1
y1" in database units. Output: a DEF of the rewritten nets' wiring only, to
be read after their old wires are destroyed, and NAME.nets with their names.
The run r13 routing with the macros moved onto the tracks went from 157 of
the router's markers at these edges to none under its checker
(drt::check_drc over 5 um either side of each edge).
"""

import argparse
import collections
import re
import sys

STATEMENT = re.compile(r'\n\s*- (\S+)(.*?);', re.S)
POINT = re.compile(r'\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)')

# Geometry in database units (1 nm)
VIA_INSIDE = 150      # rotated via3 centre inside the edge
STUB_MIDDLE = 530     # middle of a 1.06 um stub
ZONE_OUT = 300        # how far outside the edge the rewrite reaches
ZONE_IN = 1060        # stub length
ZONE_Y = 5000         # along the edge
FILL_REACH = 1200     # farthest via that a met3 fill runs to
FILL_MIN = 800        # met3 fill on the pin line for its minimum area


def read_pins(path):
    pins = collections.defaultdict(list)
    for line in open(path):
        net, side, edge, x0, y0, x1, y1 = line.split()
        pins[net].append((side, int(edge), int(x0), int(y0), int(x1), int(y1)))
    return pins


def parse_routing(body):
    """Segments of a net's ROUTED statement, with '*' coordinates expanded."""
    if '+ ROUTED' not in body:
        return None
    rest = body.split('+ ROUTED', 1)[1]
    segments = []
    for part in re.split(r'\bNEW\b', rest):
        part = part.strip()
        if not part:
            continue
        layer, remainder = part.split(None, 1)
        points = [list(p) for p in POINT.findall(remainder)]
        for i in range(1, len(points)):
            for k in (0, 1):
                if points[i][k] == '*':
                    points[i][k] = points[i - 1][k]
        points = [[int(p[0]), int(p[1]), p[2] or None] for p in points]
        rect = re.search(r'RECT\s*\(\s*([^)]*)\)', remainder)
        if rect:
            segments.append({'layer': layer, 'pts': points[:1], 'via': None, 'rect': rect.group(1).split()})
            continue
        tail = POINT.sub('', remainder).split()
        if len(points) == 1:
            segments.append({'layer': layer, 'pts': points, 'via': tail[0] if tail else None, 'rect': None})
        else:
            segments.append({'layer': layer, 'pts': points, 'via': None, 'rect': None})
    return segments


def format_segment(segment):
    points = ' '.join('( %d %d%s )' % (p[0], p[1], (' ' + p[2]) if p[2] else '') for p in segment['pts'])
    if segment['rect']:
        return '%s %s RECT ( %s )' % (segment['layer'], points, ' '.join(segment['rect']))
    if segment['via']:
        return '%s %s %s' % (segment['layer'], points, segment['via'])
    return '%s %s' % (segment['layer'], points)


def wire(layer, a, b):
    return {'layer': layer, 'pts': [[a[0], a[1], None], [b[0], b[1], None]], 'via': None, 'rect': None}


def via(layer, x, y, name):
    return {'layer': layer, 'pts': [[x, y, None]], 'via': name, 'rect': None}


def is_wire(segment, layer):
    return segment['layer'] == layer and not segment['via'] and not segment['rect'] and len(segment['pts']) == 2


def add_pin_via(segments, xq, cy, olds, inside, outward):
    """Rotated via3 onto the stub at (xq, cy), met3 from each old access
    point to it, and met3 fill up to the next via on each line."""
    segments.append(via('met3', xq, cy, 'M3M4_PR_R'))

    def fill_line(y, reach_min, beyond):
        # Landings are 0.38 um tall and wires 0.3 um: the fill to the
        # farthest via out on the line leaves no notch between them.
        xs = [s['pts'][0][0] for s in segments if s['via'] and s['layer'] in ('met2', 'met3')
              and s['pts'][0][1] == y and inside(s['pts'][0][0]) < beyond
              and abs(s['pts'][0][0] - xq) <= FILL_REACH]
        reach = max([abs(x - xq) for x in xs] + [reach_min])
        box = ('0 -190 %d 190' % reach) if outward > 0 else ('-%d -190 0 190' % reach)
        segments.append({'layer': 'met3', 'pts': [[xq, y, None]], 'via': None, 'rect': box.split()})

    for xv, t in olds:
        if inside(xv) < VIA_INSIDE:
            segments.append(wire('met3', (xv, t), (xq, t)))
        if t != cy:
            segments.append(wire('met3', (xq, t), (xq, cy)))
            if any(s['via'] and s['layer'] in ('met2', 'met3') and s['pts'][0][1] == t
                   and inside(s['pts'][0][0]) < -10 for s in segments):
                fill_line(t, 0, -10)
    fill_line(cy, FILL_MIN, -VIA_INSIDE)


def on_wire(point, segment):
    a, b = segment['pts']
    return (min(a[0], b[0]) <= point[0] <= max(a[0], b[0]) and
            min(a[1], b[1]) <= point[1] <= max(a[1], b[1]))


def prune_met4(segments, edge, y0, y1, x0, x1, cy):
    """Remove the met4 wires near the pin that hang from nothing once the
    router's via3 have gone. In runs r16 and r18 the router's met4 from the
    stub out of the edge and down to such a via stayed behind as a loose
    chain, 0.45 um out of the edge, and broke met4 spacing there. A wire end
    counts as held when it lies on another met4 wire, on a via with a met4
    landing or on the stub itself."""
    removed = 0
    while True:
        wires = [s for s in segments if is_wire(s, 'met4')]
        landings = [s['pts'][0] for s in segments if s['via'] and
                    ((s['layer'] == 'met3' and s['via'].startswith('M3M4')) or
                     (s['layer'] == 'met4' and s['via'].startswith('M4M5')))]

        def held(point, own):
            if x0 <= point[0] <= x1 and y0 <= point[1] <= y1:
                return True
            if any(p[0] == point[0] and p[1] == point[1] for p in landings):
                return True
            return any(w is not own and on_wire(point, w) for w in wires)

        loose = [w for w in wires
                 if all(abs(p[0] - edge) <= ZONE_Y and abs(p[1] - cy) <= ZONE_Y for p in w['pts'])
                 and not all(held(p, w) for p in w['pts'])]
        if not loose:
            return removed
        segments.remove(loose[0])
        removed += 1


def rewrite_pin(segments, side, edge, x0, y0, x1, y1, counts):
    cy = (y0 + y1) // 2
    direction = 1 if side == 'W' else -1          # inward along x

    def inside(x):
        return direction * (x - edge)             # > 0 inside the macro

    def in_zone(p):
        return -ZONE_OUT <= inside(p[0]) <= ZONE_IN and abs(p[1] - cy) <= ZONE_Y

    middle = edge + direction * STUB_MIDDLE
    xq = edge + direction * VIA_INSIDE

    # A pin rewritten by an earlier pass is left as it is: rewriting it again
    # cut four nets open in run r16.
    if any(s['via'] == 'M3M4_PR_R' and s['pts'][0][0] == xq and s['pts'][0][1] == cy for s in segments) or \
       any(is_wire(s, 'met4') and s['pts'][0][1] == s['pts'][1][1] == cy and middle in (s['pts'][0][0], s['pts'][1][0])
           for s in segments):
        counts['already rewritten'] += 1
        return False

    vias3 = [s for s in segments if s['via'] and s['via'].startswith('M3M4') and in_zone(s['pts'][0])]
    if side == 'E' and vias3:
        olds = [(s['pts'][0][0], s['pts'][0][1]) for s in vias3]
        segments[:] = [s for s in segments if s not in vias3]
        segments[:] = [s for s in segments if not (s['layer'] == 'met4' and not s['via']
                                                   and all(in_zone(p) for p in s['pts']))]
        segments[:] = [s for s in segments if not (s['layer'] == 'met3' and s['rect']
                                                   and in_zone(s['pts'][0]) and inside(s['pts'][0][0]) > VIA_INSIDE)]
        for s in segments:
            if is_wire(s, 'met3'):
                for p in s['pts']:
                    if in_zone(p) and inside(p[0]) > VIA_INSIDE:
                        p[0] = xq
        add_pin_via(segments, xq, cy, olds, inside, -direction)
        counts['dangling met4 removed'] += prune_met4(segments, edge, y0, y1, x0, x1, cy)
        counts['east via moved onto the stub'] += 1
        return True

    touched = False
    wires4 = [s for s in segments if is_wire(s, 'met4')]
    for w in wires4:
        a, b = w['pts']
        if a[0] != b[0]:
            continue
        ends = [p for p in (a, b) if p[1] == cy and p[2] == '0']
        if not ends:
            continue
        end = ends[0]
        other = b if end is a else a
        x = end[0]
        if inside(x) == 0:
            segments.append(wire('met4', (x, cy), (middle, cy)))
            counts['edge wire, jog into the stub'] += 1
            touched = True
        elif 0 < inside(x) <= ZONE_IN:
            t = other[1]
            joins = [h for h in wires4 if h is not w and h['pts'][0][1] == h['pts'][1][1] == t
                     and any(p[0] == x and p[1] == t for p in h['pts'])]
            if len(joins) != 1:
                counts['tail left: not one join'] += 1
                continue
            h = joins[0]
            outer = [p for p in h['pts'] if not (p[0] == x and p[1] == t)][0]
            if inside(outer[0]) >= 0:
                counts['tail left: join stays inside'] += 1
                continue
            segments.remove(w)
            segments.remove(h)
            if side == 'E':
                # Where the router came up from met3 at the outer point only
                # for the join, its via3 goes too and met3 runs on to the
                # pin. Another via3 there left two cuts on one spot and a
                # met4 landing alone (run r38, second pass: out1_p1_rdata[4]
                # at u_out_ram1's east edge, met4 minimum area and a cut
                # short in sign-off).
                point = (outer[0], t)
                met4_left = any(is_wire(s, 'met4') and on_wire(point, s) for s in segments) or \
                    any(s['via'] and s['via'].startswith('M4M5') and tuple(s['pts'][0][:2]) == point
                        for s in segments)
                below = [s for s in segments if s['via'] and s['via'].startswith('M3M4')
                         and tuple(s['pts'][0][:2]) == point]
                if below and not met4_left:
                    segments[:] = [s for s in segments if not any(s is b for b in below)]
                    counts['inner tail, via3 of the join removed'] += 1
                else:
                    segments.append(via('met3', outer[0], t, 'M3M4_PR'))
                add_pin_via(segments, xq, cy, [(outer[0], t)], inside, -direction)
            else:
                if t != cy:
                    segments.append(wire('met4', (outer[0], t), (outer[0], cy)))
                segments.append(wire('met4', (outer[0], cy), (middle, cy)))
            counts['inner tail, outer wire into the stub'] += 1
            touched = True
    return touched


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('def_file')
    parser.add_argument('pins_file')
    parser.add_argument('output')
    arguments = parser.parse_args()

    pins = read_pins(arguments.pins_file)
    text = open(arguments.def_file).read()
    start = text.index('\nNETS')
    end = text.index('END NETS')

    changed = []
    counts = collections.Counter()
    seen = 0
    for match in STATEMENT.finditer(text, start, end):
        name, body = match.group(1), match.group(2)
        if name not in pins:
            continue
        seen += 1
        segments = parse_routing(body)
        if not segments:
            counts['pin net without wiring'] += 1
            continue
        touched = False
        for side, edge, x0, y0, x1, y1 in pins[name]:
            touched |= rewrite_pin(segments, side, edge, x0, y0, x1, y1, counts)
        if touched:
            changed.append((name, segments))

    if seen != len(pins):
        sys.exit('fcf_pin_access: %d pin nets, %d found in the DEF' % (len(pins), seen))

    with open(arguments.output, 'w') as out:
        out.write('VERSION 5.8 ;\nDIVIDERCHAR "/" ;\nBUSBITCHARS "[]" ;\nDESIGN fcf ;\n'
                  'UNITS DISTANCE MICRONS 1000 ;\n')
        out.write('NETS %d ;\n' % len(changed))
        for name, segments in changed:
            out.write('- %s + ROUTED %s' % (name, format_segment(segments[0])))
            for segment in segments[1:]:
                out.write('\n  NEW %s' % format_segment(segment))
            out.write(' ;\n')
        out.write('END NETS\nEND DESIGN\n')
    with open(arguments.output + '.nets', 'w') as out:
        for name, _ in changed:
            out.write(name + '\n')
    print('fcf pin access: %d of %d edge-pin nets rewritten; %s'
          % (len(changed), len(pins), ', '.join('%s %d' % kv for kv in sorted(counts.items()))))
    return 0


if __name__ == '__main__':
    sys.exit(main())
