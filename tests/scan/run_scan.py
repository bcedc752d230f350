#!/usr/bin/env python3
import argparse
import glob
import os
import subprocess
import sys
from pathlib import Path

root = Path(__file__).resolve().parents[2]
parser = argparse.ArgumentParser(description="scan shift simulation of a placed partition")
parser.add_argument("block", choices=["sdmx_slice", "sdmx_lookup"])
parser.add_argument("--database", help="default build/BLOCK/placed.odb")
parser.add_argument("--out", default=str(root / "build/scan"))
parser.add_argument("--damage", action="store_true", help="skip one flop of chain 0")
args = parser.parse_args()

database = Path(args.database or root / f"build/{args.block}/placed.odb").resolve()
out = Path(args.out) / (args.block + ("_damaged" if args.damage else ""))
out.mkdir(parents=True, exist_ok=True)


def run(command, log, env=None):
    print("+", " ".join(command), flush=True)
    with open(log, "w") as stream:
        result = subprocess.run(command, cwd=out, stdout=stream, stderr=subprocess.STDOUT,
                                env=env)
    if result.returncode != 0:
        print(Path(log).read_text()[-3000:])
        sys.exit(f"FAIL  {command[0]} exited with {result.returncode}, see {log}")


# netlist and chain lengths
env = dict(os.environ, SDMX_SCAN_DATABASE=str(database), SDMX_SCAN_OUT=str(out))
if args.damage:
    env["SDMX_SCAN_DAMAGE"] = "1"
else:
    env.pop("SDMX_SCAN_DAMAGE", None)
run(["openroad", "-exit", "-no_init", str(root / "tests/scan/write_netlist.tcl")],
    out / "netlist.log", env)
for line in (out / "netlist.log").read_text().split("\n"):
    if line.startswith(("chain ", "note ")):
        print(line)
chains = {}
for line in (out / "chains.txt").read_text().split("\n"):
    if line.strip():
        chain, length, invert = line.split()
        chains[chain] = (length, invert)

# cell models
# Yosys turns the slow-corner Liberty functions into Verilog. It leaves out the clock gate,
# whose model is in sdmx_icg.v.
cells = Path(args.out) / "cells.v"
if not cells.exists():
    libs = []
    for flavour in ["LVT", "RVT", "SLVT"]:
        for group in ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]:
            libs += glob.glob(f"{os.environ.get('FLOW_HOME', '/opt/orfs/flow')}/platforms/asap7/lib/NLDM/"
                              f"asap7sc7p5t_{group}_{flavour}_SS_nldm_*.lib*")
    script = "".join(f"read_liberty -ignore_miss_func {lib}; " for lib in sorted(libs))
    run(["yosys", "-q", "-p", script + f"write_verilog -noattr {cells}"], out / "cells.log")

# bench
run(["verilator", "--binary", "--timing", "-j", "4", "--timescale", "1ns/1ps",
     "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
     f"-DSDMX_SCAN_DUT={args.block}", "--top-module", "sdmx_scan_tb", "--Mdir", "obj",
     str(root / "tests/scan/sdmx_scan_tb.sv"), "netlist.v", str(cells),
     str(root / "tests/scan/sdmx_icg.v")] + sorted(glob.glob(str(root / "sim/fakeram*.sv"))),
    out / "build.log")

# shift
log = out / "shift.log"
run(["obj/Vsdmx_scan_tb", f"+length0={chains['0'][0]}", f"+invert0={chains['0'][1]}",
     f"+length1={chains['1'][0]}", f"+invert1={chains['1'][1]}"], log)
text = log.read_text()
print(text)
if "\nPASS" not in text or "\nFAIL" in text:
    sys.exit(1)
