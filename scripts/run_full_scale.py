#!/usr/bin/env python3
# ==============================================================================
# run_full_scale.py
# Revision bench with the band-power tap forced to full scale
# ==============================================================================

import argparse
import glob
import os
import subprocess
import sys
from pathlib import Path

from sram_models import write_sram_models

root = Path(__file__).resolve().parent.parent
parser = argparse.ArgumentParser()
parser.add_argument("--src", default="build/bandpower/src", help="patched copy with rtl/ and tb/")
parser.add_argument("--out", default="build/full_scale")
parser.add_argument("--jobs", type=int, default=2)
args = parser.parse_args()

source = root / args.src
out = root / args.out
out.mkdir(parents=True, exist_ok=True)
pdk = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A" / "libs.ref"

# Clock gate cell, as its Liberty function: a latch open while CLK is low
gate_model = out / "sky130_fd_sc_hd__sdlclkp_4.v"
gate_model.write_text("""`timescale 1ns/1ps
module sky130_fd_sc_hd__sdlclkp_4 (input wire CLK, input wire GATE, input wire SCE, output wire GCLK);
    logic enable;
    always_latch if (!CLK) enable = GATE | SCE;
    assign GCLK = CLK & enable;
endmodule
""")

models = [*write_sram_models(pdk, out), str(gate_model)]
rtl = sorted(glob.glob(str(source / "rtl" / "*.sv")), key=lambda path: (not path.endswith("_pkg.sv"), path))
bench = str(source / "tb" / "fcf_tb.sv")

# Build
build_command = ["verilator", "--binary", "--timing", "-j", str(args.jobs), "--timescale", "1ns/1ps",
                 "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
                 "--x-initial", "unique", "--x-assign", "unique", "-DFUNCTIONAL", "-DUNIT_DELAY=", "-DFORCE_TAP",
                 "--top-module", "fcf_tb", "--Mdir", str(out / "obj"), "-o", "fcf_tb",
                 f"-I{source / 'tb'}", f"-I{source / 'rtl'}", *models, *rtl, bench]
result = subprocess.run(build_command, capture_output=True, text=True, cwd=root)
(out / "build.log").write_text(result.stdout + result.stderr)
if result.returncode != 0:
    print(result.stdout[-4000:] + result.stderr[-4000:])
    print(f"FULL SCALE FAIL the bench did not build; see {out / 'build.log'}")
    sys.exit(1)

# Run
run_command = [str(out / "obj" / "fcf_tb"), "+verilator+seed+1", "+test=registers", "+then=bp_full_scale",
               "+period_ns=11.764"]
result = subprocess.run(run_command, capture_output=True, text=True, cwd=root, timeout=900)
(out / "run.log").write_text(result.stdout + result.stderr)
lines = result.stdout.splitlines()
print("\n".join(line for line in lines if "full-scale" in line or "BENCH" in line))
passed = result.returncode == 0 and "BENCH PASS" in lines and not any("BENCH FAIL" in line for line in lines)
print(f"FULL SCALE {'PASS' if passed else 'FAIL'}; see {out / 'run.log'}")
sys.exit(0 if passed else 1)
