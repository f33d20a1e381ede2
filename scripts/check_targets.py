#!/usr/bin/env python3
# ==============================================================================
# check_targets.py
# Outline, pin and utilization targets of the layout
# ==============================================================================

# Run as: openroad -python -exit scripts/check_targets.py [--final FILE] [--placed FILE]
#         [--config FILE]... [--utilization LOW HIGH]

import argparse
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import Report, check_utilization, read_config, side_of  # noqa: E402

# Utilization target in percent. The outline set at RTL freeze puts the
# band-power revision at 46% and the base at about 43%.
BASE_UTILIZATION = (41.0, 46.0)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RESULTS = os.path.join(ROOT, "build/flow/results/sky130hd/fcf/base")

# An outline of about 1.3:1, wider than tall, is taken as within 5% of it.
ASPECT_LOW = 1.235
ASPECT_HIGH = 1.365

# clk must stand within this distance of the middle of the south edge, which
# the clock tree budget assumes.
CLK_OFFSET_UM = 25.0

# Pins of each side in order, west and east from south to north, south from
# west to east. Buses are written as NAME[FIRST:LAST].
PIN_ORDER = {
    "west": ["s_axis_tdata[0:31]", "s_axis_tvalid", "s_axis_tready"],
    "east": ["m_axis_tdata[0:31]", "m_axis_tdest[0:1]", "m_axis_tvalid", "m_axis_tready"],
    "south": ["apb_psel", "apb_penable", "apb_pwrite", "apb_paddr[0:11]", "apb_pwdata[0:31]",
              "apb_prdata[0:31]", "apb_pready", "apb_pslverr", "irq", "presetn", "pclk", "clk",
              "rst_n", "scan_en", "test_mode", "scan_in[0:7]", "scan_out[0:7]"],
    "north": [],
}
PIN_COUNTS = {"west": 34, "east": 36, "south": 104, "north": 0}

# Supply straps by layer and direction.
GRID_STRAPS = {"met4": "vertical", "met5": "horizontal"}


def expand(groups):
    names = []
    for group in groups:
        match = re.match(r"(\w+)\[(\d+):(\d+)\]$", group)
        if match:
            names += ["%s[%d]" % (match.group(1), bit) for bit in range(int(match.group(2)), int(match.group(3)) + 1)]
        else:
            names.append(group)
    return names


def read_block(path):
    if not os.path.exists(path):
        return None
    database = odb.dbDatabase.create()
    database = odb.read_db(database, path)
    return database.getChip().getBlock()


def microns(value, dbu):
    return value / float(dbu)


def parse_box(text):
    values = [float(value) for value in text.split()]
    return values if len(values) == 4 else None


# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

def check_outline(block, report, settings):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()
    die_box = [microns(value, dbu) for value in (die.xMin(), die.yMin(), die.xMax(), die.yMax())]
    core_box = [microns(value, dbu) for value in (core.xMin(), core.yMin(), core.xMax(), core.yMax())]

    for name, actual in (("DIE_AREA", die_box), ("CORE_AREA", core_box)):
        wanted = parse_box(settings.get(name, ""))
        same = wanted is not None and all(abs(a - b) < 0.005 for a, b in zip(actual, wanted))
        report.item(name.lower().replace("_area", " size"), same,
                    "%.2f x %.2f um at (%.2f, %.2f), setting %s" % (
                        actual[2] - actual[0], actual[3] - actual[1], actual[0], actual[1],
                        settings.get(name, "missing")))

    inside = core.xMin() >= die.xMin() and core.yMin() >= die.yMin() and \
        core.xMax() <= die.xMax() and core.yMax() <= die.yMax()
    width = die.dx() / float(dbu)
    height = die.dy() / float(dbu)
    aspect = width / height
    report.item("aspect", inside and ASPECT_LOW <= aspect <= ASPECT_HIGH,
                "die %.3f:1 (width to height), limits %.3f to %.3f%s" % (
                    aspect, ASPECT_LOW, ASPECT_HIGH, "" if inside else ", core outside the die"))


# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

def check_pins(block, report):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    sides = {side: [] for side in PIN_ORDER}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        box = bterm.getBBox()
        side = side_of(box, die)
        position = (box.yMin() + box.yMax()) / 2 if side in ("west", "east") else (box.xMin() + box.xMax()) / 2
        sides[side].append((position, bterm.getName()))

    counts = {side: len(pins) for side, pins in sides.items()}
    report.item("pin count by side", counts == PIN_COUNTS,
                ", ".join("%s %d" % (side, counts[side]) for side in ("west", "east", "south", "north")) +
                ("" if counts == PIN_COUNTS else " against %s" % ", ".join(
                    "%s %d" % (side, PIN_COUNTS[side]) for side in ("west", "east", "south", "north"))))

    errors = []
    for side, groups in PIN_ORDER.items():
        actual = [name for _, name in sorted(sides[side])]
        wanted = expand(groups)
        if actual != wanted:
            first = next((index for index, (a, b) in enumerate(zip(actual, wanted)) if a != b),
                         min(len(actual), len(wanted)))
            errors.append("%s at place %d: %s where %s belongs" % (
                side, first, actual[first] if first < len(actual) else "nothing",
                wanted[first] if first < len(wanted) else "nothing"))
    report.item("pin order by side", not errors,
                "west and east south to north, south west to east, as planned" if not errors else "; ".join(errors))

    clk = block.findBTerm("clk")
    if clk is None:
        report.item("clk position", False, "no clk pin")
        return
    box = clk.getBBox()
    offset = microns((box.xMin() + box.xMax()) / 2 - (die.xMin() + die.xMax()) / 2, dbu)
    report.item("clk position", side_of(box, die) == "south" and abs(offset) <= CLK_OFFSET_UM,
                "%+.1f um from the middle of the %s edge, limit %.0f um" % (offset, side_of(box, die), CLK_OFFSET_UM))


# ------------------------------------------------------------------------------
# Grid
# ------------------------------------------------------------------------------

def check_grid(block, report):
    found = {layer: 0 for layer in GRID_STRAPS}
    wrong = {layer: 0 for layer in GRID_STRAPS}
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    continue
                layer = box.getTechLayer().getName()
                if layer not in GRID_STRAPS:
                    continue
                # Short pieces (macro ring joins, pin shapes) are not straps.
                long_side = max(box.getDX(), box.getDY())
                if long_side < 50 * block.getDbUnitsPerMicron():
                    continue
                direction = "vertical" if box.getDY() > box.getDX() else "horizontal"
                if direction == GRID_STRAPS[layer]:
                    found[layer] += 1
                else:
                    wrong[layer] += 1
    passed = all(found.values())
    report.item("grid straps", passed,
                ", ".join("%s %d %s" % (layer, found[layer], GRID_STRAPS[layer]) for layer in GRID_STRAPS) +
                "".join(", %s %d across" % (layer, count) for layer, count in wrong.items() if count))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--final", default=os.path.join(RESULTS, "6_final.odb"))
    parser.add_argument("--placed", default=os.path.join(RESULTS, "3_place.odb"))
    parser.add_argument("--config", action="append",
                        help="flow settings, repeated for a revision's own file (default flow/config.mk)")
    parser.add_argument("--utilization", nargs=2, type=float, metavar=("LOW", "HIGH"),
                        default=BASE_UTILIZATION, help="utilization target in percent (default 41 46)")
    arguments = parser.parse_args()
    configs = arguments.config or [os.path.join(ROOT, "flow/config.mk")]
    missing = [path for path in configs if not os.path.exists(path)]
    if missing:
        parser.error("settings file %s is missing" % missing[0])
    low, high = arguments.utilization
    if not 0 < low <= high <= 100:
        parser.error("--utilization needs 0 < LOW <= HIGH <= 100, got %g %g" % (low, high))

    print("fcf targets of %s (utilization from %s)" % (arguments.final, arguments.placed))
    report = Report()
    settings = read_config(configs)

    final = read_block(arguments.final)
    if final is None:
        report.item("final database", False, "%s is missing" % arguments.final)
    else:
        check_outline(final, report, settings)
        check_pins(final, report)
        check_grid(final, report)

    # Cell area before the tree, so the placed database is read here.
    placed = read_block(arguments.placed)
    if placed is None:
        report.item("placed database", False, "%s is missing" % arguments.placed)
    else:
        utilization = 100 * check_utilization(placed, report, placed.getDbUnitsPerMicron())
        report.item("utilization target", low <= utilization <= high,
                    "%.1f%%, target %g%% to %g%%" % (utilization, low, high))

    if report.failures:
        print("TARGETS FAIL: %d target(s) missed" % report.failures)
        return 1
    print("TARGETS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
