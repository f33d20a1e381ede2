#!/usr/bin/env python3
# ==============================================================================
# run_clock_insertion.py
# Clock insertion delay at every corner
# ==============================================================================

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

root = Path(__file__).resolve().parent.parent
corners = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]

parser = argparse.ArgumentParser()
parser.add_argument("--db", default=str(root / "build/flow/results/sky130hd/fcf/base/6_final.odb"))
parser.add_argument("--spef-dir",
                    help="folder holding fcf_CORNER.spef, which must exist when named (default build/views); "
                         "corners without one use estimated wires")
parser.add_argument("--sram-views", default=str(root / "build/flow/views"),
                    help="folder holding the two SRAM Liberty views of the flow")
parser.add_argument("--limit", help="insertion limit of clk at ss in ns, in place of 3.5")
parser.add_argument("--corners", nargs="+", default=corners, choices=corners)
parser.add_argument("--out", default=str(root / "build/clock_insertion"))
parser.add_argument("--threads", type=int, default=4, help="openroad threads of each corner's session")
args = parser.parse_args()

# A folder that is named but missing would turn every corner into estimated
# wires, so it stops the run.
if args.spef_dir and not Path(args.spef_dir).is_dir():
    parser.error(f"SPEF folder {args.spef_dir} is missing")
spef_dir = Path(args.spef_dir or root / "build/views")
if args.threads < 1:
    parser.error("--threads needs at least 1")

out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)

# ------------------------------------------------------------------------------
# One session a corner
# ------------------------------------------------------------------------------

failed = []
rows = []
for corner in args.corners:
    environment = dict(os.environ, FCF_CORNER=corner, FCF_DB=str(Path(args.db).resolve()),
                       FCF_VIEWS=str(Path(args.sram_views).resolve()))
    spef = spef_dir / f"fcf_{corner}.spef"
    environment["FCF_SPEF"] = str(spef) if spef.exists() else ""
    if args.limit:
        environment["FCF_LIMIT_NS"] = args.limit

    log = out / f"{corner}.log"
    command = ["openroad", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit",
               str(root / "scripts/clock_insertion.tcl")]
    with open(log, "w") as handle:
        result = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT, cwd=root)

    text = log.read_text()
    for line in text.splitlines():
        match = re.match(r"\s+(clk|pclk)\s+(\d+)\s+(\d+)\s+(\S+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s", line)
        if match:
            rows.append((corner, *match.groups()))
    passed = result.returncode == 0 and f"CLOCK INSERTION PASS at {corner}" in text
    if not passed:
        failed.append(corner)
        reasons = [line.strip() for line in text.splitlines() if "FAIL" in line or line.startswith("Error")]
        for reason in reasons or ["no verdict"]:
            print(f"{corner}: {reason}")
        print(f"{corner}: log in {log}")

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

print("%-14s %-5s %6s %7s %7s %8s %8s %8s" % ("corner", "clock", "sinks", "macros", "levels", "min ns", "mean ns", "max ns"))
for row in rows:
    print("%-14s %-5s %6s %7s %7s %8s %8s %8s" % row)

if failed:
    print("CLOCK INSERTION FAIL at " + " ".join(failed))
    sys.exit(1)
print("CLOCK INSERTION PASS at " + " ".join(args.corners))
