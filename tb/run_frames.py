#!/usr/bin/env python3
import argparse
import glob
import subprocess
import sys
from pathlib import Path

root = Path(__file__).resolve().parents[1]
parser = argparse.ArgumentParser(description="testbench runs of sdmx_top with the slice's FRAMES set, Verilator")
parser.add_argument("frames", type=int)
parser.add_argument("runs", nargs="+", help="the plusargs of one run, e.g. '+test=limits +hairpin_bytes=2048'")
parser.add_argument("--out", default=str(root / "build/frames"))
parser.add_argument("--seconds", type=int, default=300, help="time-out of each run")
args = parser.parse_args()

out = Path(args.out) / f"frames_{args.frames}"
out.mkdir(parents=True, exist_ok=True)

# build
sources = []
for pattern in ["sim/fakeram*.sv", "rtl/common/*.sv", "rtl/top/*.sv", "rtl/slice/*.sv", "rtl/lookup/*.sv"]:
    sources += sorted(glob.glob(str(root / pattern)))
sources += [str(root / name) for name in ["model/sdmx_model_pkg.sv", "tb/sdmx_tb_pkg.sv", "tb/sdmx_tb.sv"]]
command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
           "-j", "4", f"-DSDMX_FRAMES={args.frames}", f"-I{root / 'tb'}", f"-I{root / 'model'}",
           "--top-module", "sdmx_tb", "--Mdir", str(out / "obj"), "-o", "bench"] + sources
with open(out / "build.log", "w") as stream:
    if subprocess.run(command, cwd=root, stdout=stream, stderr=subprocess.STDOUT).returncode != 0:
        sys.exit(f"FAIL  FRAMES {args.frames}: the Verilator build failed, see {out / 'build.log'}")

# runs
# A run passes when it exits with 0, its last line is BENCH PASS and no line reports BENCH FAIL
# or an error. Verilator's own lines, which start with "- ", are left out.
failed = False
for plusargs in args.runs:
    name = plusargs.replace("+", "").replace(" ", ",")
    log = out / f"{name}.log"
    try:
        result = subprocess.run([str(out / "obj/bench")] + plusargs.split() + ["+period_ns=1"], cwd=root,
                                capture_output=True, text=True, timeout=args.seconds)
        text, code = result.stdout + result.stderr, result.returncode
    except subprocess.TimeoutExpired:
        text, code = f"time-out after {args.seconds} s\n", None
    log.write_text(text)

    lines = [line for line in text.splitlines() if not line.startswith("- ")]
    errors = [line for line in lines if line.startswith("BENCH FAIL") or "%Error" in line]
    passed = code == 0 and lines and lines[-1] == "BENCH PASS" and not errors
    figures = [line.split()[-1] for line in lines if line.startswith("FIGURE line_rate_pct")]
    note = f", line_rate_pct {figures[0]}" if figures else ""
    print(f"{'PASS' if passed else 'FAIL'}  FRAMES {args.frames} {name}{note}, {log}")
    if not passed:
        for line in (errors or lines[-1:])[:3]:
            print(f"      {line}")
    failed |= not passed

sys.exit(1 if failed else 0)
