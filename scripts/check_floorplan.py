#!/usr/bin/env python3
# ==============================================================================
# check_floorplan.py
# Floorplan and scan targets of the placed block
# ==============================================================================

# Run as: openroad -python -exit scripts/check_floorplan.py [--db FILE] [--config FILE]...

import argparse
import os
import re
import sys

import odb

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DEFAULT_DB = os.path.join(ROOT, "build/flow/results/sky130hd/fcf/base/3_place.odb")

MAX_UTILIZATION = 0.46
MAX_DATAPATH_DENSITY = 0.60
SIGNAL_LAYERS = ["met1", "met2", "met3", "met4"]
SUPPLY_LAYER = "met5"
CLK_CHAINS = range(0, 7)
PCLK_CHAINS = [7]

# Port sides from the interface document, section 2.
PORT_SIDES = [
    (r"^s_axis_", "west"),
    (r"^m_axis_", "east"),
    (r".*", "south"),
]

# Macro pins that must face a given side, by instance role.
MACRO_PIN_SIDES = {
    "u_in_ram0": {"din0": "south", "dout0": "south"},
    "u_in_ram1": {"din0": "north", "dout0": "north"},
    "u_bank0": {"dout1": "south"},
    "u_bank1": {"dout1": "south"},
    "u_bank2": {"dout1": "north"},
    "u_bank3": {"dout1": "north"},
    "u_coef_ram0": {"dout0": "south"},
    "u_coef_ram1": {"dout0": "south"},
    "u_out_ram0": {"din0": "west", "dout0": "west", "dout1": "east"},
    "u_out_ram1": {"din0": "west", "dout0": "west", "dout1": "east"},
}


# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

# A later file overrides an earlier one, as a revision's settings override
# the base's.
def read_config(paths):
    settings = {}
    for path in paths:
        for line in open(path):
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_geometry(path):
    text = open(path).read()
    halo = float(re.search(r"set ::macro_halo\s+([\d.]+)", text).group(1))
    slots = {}
    block = re.search(r"set ::macro_slots \{(.*?)\}", text, re.S).group(1)
    for line in block.strip().splitlines():
        role, master, column, row, orient = line.split()
        slots[role] = (master, column, row, orient)
    return halo, slots


# ------------------------------------------------------------------------------
# Geometry helpers
# ------------------------------------------------------------------------------

def side_of(box, outline):
    distance = {
        "south": box.yMin() - outline.yMin(),
        "north": outline.yMax() - box.yMax(),
        "west": box.xMin() - outline.xMin(),
        "east": outline.xMax() - box.xMax(),
    }
    return min(distance, key=distance.get)


def overlap_area(box, x0, y0, x1, y1):
    width = min(box.xMax(), x1) - max(box.xMin(), x0)
    height = min(box.yMax(), y1) - max(box.yMin(), y0)
    return max(width, 0) * max(height, 0)


class Report:
    def __init__(self):
        self.failures = 0

    def item(self, name, passed, figure):
        self.failures += 0 if passed else 1
        print("%-22s %-4s  %s" % (name, "pass" if passed else "FAIL", figure))


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

def check_utilization(block, report, dbu):
    core = block.getCoreArea()
    core_area = core.dx() * core.dy()
    macro_area = 0
    cell_area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight()
        if master.isBlock():
            macro_area += area
        else:
            cell_area += area
    utilization = cell_area / (core_area - macro_area)
    report.item("utilization", utilization <= MAX_UTILIZATION,
                "%.1f%% of %.3f mm2 free core (%.3f mm2 of cells, limit %.0f%%)" % (
                    100 * utilization, (core_area - macro_area) / dbu ** 2 / 1e6,
                    cell_area / dbu ** 2 / 1e6, 100 * MAX_UTILIZATION))
    return utilization


def check_macros(block, report, slots, halo, dbu):
    macros = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            for role in slots:
                if re.search(r"(^|/)%s(/|$)" % role, inst.getName()):
                    macros[role] = inst
    missing = sorted(set(slots) - set(macros))
    report.item("macro roles", not missing and len(macros) == 10,
                "%d of %d found%s" % (len(macros), len(slots), ", missing " + " ".join(missing) if missing else ""))

    wrong = ["%s %s" % (role, inst.getOrient()) for role, inst in sorted(macros.items())
             if inst.getOrient() != slots[role][3]]
    report.item("macro orientation", not wrong, "all as planned" if not wrong else "; ".join(wrong))

    wrong = []
    for role, inst in sorted(macros.items()):
        outline = inst.getBBox()
        for iterm in inst.getITerms():
            bus = re.sub(r"\[\d+\]$", "", iterm.getMTerm().getName())
            expected = MACRO_PIN_SIDES.get(role, {}).get(bus)
            if expected and side_of(iterm.getBBox(), outline) != expected:
                wrong.append("%s/%s" % (role, iterm.getMTerm().getName()))
    report.item("macro pin sides", not wrong,
                "din0, dout0 and dout1 face their channels" if not wrong else
                "%d pins wrong, first %s" % (len(wrong), " ".join(wrong[:4])))

    margin = int(round(halo * dbu))
    core = block.getCoreArea()
    intruders = []
    outside = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            if box.xMin() < core.xMin() or box.yMin() < core.yMin() or \
                    box.xMax() > core.xMax() or box.yMax() > core.yMax():
                outside.append(inst.getName())
            continue
        if not inst.isPlaced():
            continue
        cell = inst.getBBox()
        for macro in macros.values():
            box = macro.getBBox()
            if cell.xMax() > box.xMin() - margin and cell.xMin() < box.xMax() + margin and \
                    cell.yMax() > box.yMin() - margin and cell.yMin() < box.yMax() + margin:
                intruders.append(inst.getName())
                break
    report.item("halos", not intruders and not outside,
                "no cell within %.1f um of a macro, macros inside the core" % halo if not intruders and not outside else
                "%d cells in halos (%s), %d macros outside the core" % (
                    len(intruders), " ".join(intruders[:3]), len(outside)))

    # Macro legality: placed, fixed, on the manufacturing grid, no overlap
    grid = int(round(0.005 * dbu))
    illegal = []
    boxes = sorted((inst.getName(), inst.getBBox()) for inst in macros.values())
    for name, box in boxes:
        if not macros_placed(block, name) or box.xMin() % grid or box.yMin() % grid:
            illegal.append(name)
    for first in range(len(boxes)):
        for second in range(first + 1, len(boxes)):
            one, two = boxes[first][1], boxes[second][1]
            if one.xMin() < two.xMax() and two.xMin() < one.xMax() and \
                    one.yMin() < two.yMax() and two.yMin() < one.yMax():
                illegal.append("%s overlaps %s" % (boxes[first][0], boxes[second][0]))
    report.item("macro legality", not illegal,
                "placed, fixed, on the 5 nm grid, no overlap" if not illegal else "; ".join(illegal[:4]))
    return macros


def macros_placed(block, name):
    return block.findInst(name).getPlacementStatus() in ("FIRM", "LOCKED", "COVER")


def check_datapath(block, report, macros, dbu):
    x0 = macros["u_in_ram1"].getBBox().xMax()
    x1 = macros["u_out_ram0"].getBBox().xMin()
    y0 = macros["u_bank2"].getBBox().yMax()
    y1 = macros["u_bank0"].getBBox().yMin()
    region = (x1 - x0) * (y1 - y0)
    blocked = 0
    cells = 0
    for inst in block.getInsts():
        box = inst.getBBox()
        if inst.getMaster().isBlock():
            blocked += overlap_area(box, x0, y0, x1, y1)
        elif inst.isPlaced():
            cells += overlap_area(box, x0, y0, x1, y1)
    density = cells / (region - blocked)
    report.item("datapath density", density <= MAX_DATAPATH_DENSITY,
                "%.1f%% over (%.0f, %.0f) to (%.0f, %.0f) um less macros, limit %.0f%%" % (
                    100 * density, x0 / dbu, y0 / dbu, x1 / dbu, y1 / dbu, 100 * MAX_DATAPATH_DENSITY))


def check_pins(block, report):
    die = block.getDieArea()
    wrong = []
    unplaced = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        box = bterm.getBBox()
        if bterm.getFirstPinPlacementStatus() in ("NONE", "UNPLACED"):
            unplaced.append(bterm.getName())
            continue
        expected = next(side for pattern, side in PORT_SIDES if re.match(pattern, bterm.getName()))
        if side_of(box, die) != expected:
            wrong.append("%s on %s" % (bterm.getName(), side_of(box, die)))
    report.item("pin sides", not wrong and not unplaced,
                "west s_axis, east m_axis, south the rest, north none" if not wrong and not unplaced else
                "%d wrong (%s), %d unplaced" % (len(wrong), ", ".join(wrong[:3]), len(unplaced)))

    order_errors = []
    for bus, axis in (("s_axis_tdata", "y"), ("m_axis_tdata", "y"), ("apb_pwdata", "x"),
                      ("apb_prdata", "x"), ("apb_paddr", "x"), ("scan_in", "x"), ("scan_out", "x")):
        positions = []
        for bterm in block.getBTerms():
            match = re.match(r"%s\[(\d+)\]$" % bus, bterm.getName())
            if match:
                box = bterm.getBBox()
                positions.append((int(match.group(1)), box.yMin() if axis == "y" else box.xMin()))
        ordered = [position for _, position in sorted(positions)]
        if ordered != sorted(ordered):
            order_errors.append(bus)
    report.item("pin order", not order_errors,
                "buses ascend by bit" if not order_errors else "out of order: " + " ".join(order_errors))


def check_layers(block, report, settings):
    errors = []
    if settings.get("MIN_ROUTING_LAYER") != SIGNAL_LAYERS[0]:
        errors.append("MIN_ROUTING_LAYER %s" % settings.get("MIN_ROUTING_LAYER"))
    if settings.get("MAX_ROUTING_LAYER") != SIGNAL_LAYERS[-1]:
        errors.append("MAX_ROUTING_LAYER %s" % settings.get("MAX_ROUTING_LAYER"))

    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                layer = box.getTechLayer().getName()
                supply = bterm.getSigType() in ("POWER", "GROUND")
                if supply and layer != SUPPLY_LAYER:
                    errors.append("%s pin on %s" % (bterm.getName(), layer))
                if not supply and layer not in SIGNAL_LAYERS:
                    errors.append("%s pin on %s" % (bterm.getName(), layer))

    # Signal layers are held by the flow settings above, since nothing is
    # routed before the tree. The grid must reach met5.
    supply_layers = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            for swire in net.getSWires():
                for box in swire.getWires():
                    if not box.isVia():
                        supply_layers.add(box.getTechLayer().getName())
    if SUPPLY_LAYER not in supply_layers:
        errors.append("no supply straps on %s" % SUPPLY_LAYER)
    report.item("routing layers", not errors,
                "signals %s to %s, supply pins and straps on %s (grid on %s)" % (
                    SIGNAL_LAYERS[0], SIGNAL_LAYERS[-1], SUPPLY_LAYER, " ".join(sorted(supply_layers)))
                if not errors else "; ".join(errors[:4]))


def clock_source(iterm):
    net = iterm.getNet()
    while net is not None:
        for bterm in net.getBTerms():
            return bterm.getName()
        driver = next((candidate for candidate in net.getITerms() if candidate.isOutputSignal()), None)
        if driver is None:
            return ""
        inst = driver.getInst()
        master = inst.getMaster().getName()
        if re.search(r"__(sd|d)?lclkp", master):
            net = inst.findITerm("CLK").getNet()
        elif re.search(r"__(clk)?(buf|inv)|__dlygate|__dlymetal", master):
            net = inst.findITerm("A").getNet()
        else:
            return ""
    return ""


def find_scan_follower(net):
    """The flop whose SCD the net reaches, directly or through buffers that
    repair added. Every buffer among the loads is searched, because a chain
    net can also feed functional logic through buffers of its own."""
    pending = [net]
    visited = set()
    while pending:
        current = pending.pop(0)
        if current is None or current.getName() in visited:
            continue
        visited.add(current.getName())
        for iterm in current.getITerms():
            if iterm.getMTerm().getName() == "SCD":
                return iterm.getInst()
        for iterm in current.getITerms():
            if not iterm.isOutputSignal() and \
                    re.search(r"__(buf|clkbuf|dlygate|dlymetal)", iterm.getInst().getMaster().getName()):
                pending.append(iterm.getInst().findITerm("X").getNet())
    return None


def check_chains(block, report):
    scan_flops = {inst.getName(): inst for inst in block.getInsts()
                  if inst.findITerm("SCD") is not None and inst.findITerm("SCE") is not None}
    plain_flops = [inst.getName() for inst in block.getInsts()
                   if re.search(r"__(df|edf)", inst.getMaster().getName())]
    seen = set()
    errors = []
    lengths = []
    for chain in list(CLK_CHAINS) + PCLK_CHAINS:
        expected_clock = "pclk" if chain in PCLK_CHAINS else "clk"
        scan_in = block.findBTerm("scan_in[%d]" % chain)
        scan_out = block.findBTerm("scan_out[%d]" % chain)
        net = scan_in.getNet() if scan_in else None
        length = 0
        last = None
        while net is not None:
            follower = find_scan_follower(net)
            if follower is None:
                break
            if follower.getName() in seen:
                errors.append("chain %d loops at %s" % (chain, follower.getName()))
                break
            seen.add(follower.getName())
            length += 1
            last = follower
            if clock_source(follower.findITerm("CLK")) != expected_clock:
                errors.append("chain %d has %s off %s" % (chain, follower.getName(), expected_clock))
            output = follower.findITerm("Q") or follower.findITerm("Q_N")
            net = output.getNet()
            if scan_out is not None and net is not None and scan_out.getNet() is not None and \
                    net.getName() == scan_out.getNet().getName():
                break
        reached = scan_out is not None and net is not None and scan_out.getNet() is not None and \
            net.getName() == scan_out.getNet().getName()
        if not reached:
            # The last flop may drive scan_out through a port buffer.
            driver = None
            if scan_out is not None and scan_out.getNet() is not None:
                driver = next((iterm for iterm in scan_out.getNet().getITerms() if iterm.isOutputSignal()), None)
            while driver is not None and last is not None and driver.getInst().getName() != last.getName():
                source = driver.getInst().findITerm("A")
                source_net = source.getNet() if source else None
                driver = next((iterm for iterm in source_net.getITerms() if iterm.isOutputSignal()), None) \
                    if source_net else None
            reached = driver is not None and length > 0
        if not reached:
            errors.append("chain %d does not reach scan_out[%d]" % (chain, chain))
        if last is not None and "stage1" in last.getName():
            errors.append("chain %d ends on synchronizer stage %s" % (chain, last.getName()))
        lengths.append(length)
    unchained = len(set(scan_flops) - seen)
    if unchained:
        errors.append("%d scan flops in no chain" % unchained)
    if plain_flops:
        errors.append("%d flops without scan" % len(plain_flops))
    report.item("scan chains", not errors,
                "lengths %s, %d flops" % (" ".join(str(length) for length in lengths), len(seen)) if not errors
                else "; ".join(errors[:4]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", default=DEFAULT_DB)
    parser.add_argument("--config", action="append",
                        help="flow settings, repeated for a revision's own file (default flow/config.mk)")
    parser.add_argument("--geometry", default=os.path.join(ROOT, "flow/fcf_geometry.tcl"))
    arguments = parser.parse_args()
    configs = arguments.config or [os.path.join(ROOT, "flow/config.mk")]
    missing = [path for path in configs if not os.path.exists(path)]
    if missing:
        parser.error("settings file %s is missing" % missing[0])

    settings = read_config(configs)
    halo, slots = read_geometry(arguments.geometry)
    database = odb.dbDatabase.create()
    database = odb.read_db(database, arguments.db)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    print("fcf floorplan check of %s" % arguments.db)
    report = Report()
    check_utilization(block, report, dbu)
    macros = check_macros(block, report, slots, halo, dbu)
    if all(role in macros for role in ("u_in_ram1", "u_out_ram0", "u_bank0", "u_bank2")):
        check_datapath(block, report, macros, dbu)
    check_pins(block, report)
    check_layers(block, report, settings)
    check_chains(block, report)

    if report.failures:
        print("FLOORPLAN CHECK FAIL: %d target(s) missed" % report.failures)
        return 1
    print("FLOORPLAN CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
