#!/usr/bin/env python3
import argparse
import glob
import os
import shutil
import subprocess
import sys
from pathlib import Path

root = Path(__file__).resolve().parents[2]
parser = argparse.ArgumentParser(description="scan shift simulation of a placed partition or top")
parser.add_argument("block", choices=["sdmx_slice", "sdmx_lookup", "sdmx_top"])
parser.add_argument("--database", help="default build/BLOCK/placed.odb")
parser.add_argument("--slice-database", help="top only, default build/sdmx_slice/placed.odb")
parser.add_argument("--lookup-database", help="top only, default build/sdmx_lookup/placed.odb")
parser.add_argument("--out", default=str(root / "build/scan"))
parser.add_argument("--damage", action="store_true",
                    help="skip one flop of chain 0 (chain 10 of the top)")
args = parser.parse_args()

top = args.block == "sdmx_top"
if not top and (args.slice_database or args.lookup_database):
    parser.error("--slice-database and --lookup-database go with sdmx_top")
base = Path(args.out).absolute()
out = base / (args.block + ("_damaged" if args.damage else ""))
out.mkdir(parents=True, exist_ok=True)


def run(command, log, env=None, cwd=out):
    print("+", " ".join(command), flush=True)
    with open(log, "w") as stream:
        result = subprocess.run(command, cwd=cwd, stdout=stream, stderr=subprocess.STDOUT,
                                env=env)
    if result.returncode != 0:
        print(Path(log).read_text()[-3000:])
        sys.exit(f"FAIL  {command[0]} exited with {result.returncode}, see {log}")


def write_netlist(database, folder, damage=None, partitions=None):
    folder.mkdir(parents=True, exist_ok=True)
    env = dict(os.environ, SDMX_SCAN_DATABASE=str(Path(database).resolve()),
               SDMX_SCAN_OUT=str(folder))
    env.pop("SDMX_SCAN_DAMAGE", None)
    env.pop("SDMX_SCAN_PARTITIONS", None)
    if damage is not None:
        env["SDMX_SCAN_DAMAGE"] = str(damage)
    if partitions:
        env["SDMX_SCAN_PARTITIONS"] = " ".join(f"{block} {file}" for block, file in partitions.items())
    run(["openroad", "-exit", "-no_init", str(root / "tests/scan/write_netlist.tcl")],
        folder / "netlist.log", env, folder)
    for line in (folder / "netlist.log").read_text().split("\n"):
        if line.startswith(("chain ", "note ")):
            print(line)
    chains = {}
    for line in (folder / "chains.txt").read_text().split("\n"):
        if line.strip():
            chain, length, invert = line.split()
            chains[int(chain)] = (length, invert)
    return chains


# netlists and chain lengths
# The top's chains run through the partition macros, so each partition is traced first from its
# own database, and the top's trace adds the partition chains where it meets their scan pins.
damage = (10 if top else 0) if args.damage else None
netlists = []
partitions = {}
if top:
    for block, database in [("sdmx_slice", args.slice_database), ("sdmx_lookup", args.lookup_database)]:
        print(f"{block}:")
        write_netlist(database or root / f"build/{block}/placed.odb", out / block)
        partitions[block] = out / block / "chains.txt"
        netlists.append(f"{block}/netlist.v")
    print("sdmx_top:")
chains = write_netlist(args.database or root / f"build/{args.block}/placed.odb", out, damage,
                       partitions)
netlists.insert(0, "netlist.v")

# cell models
# Yosys turns the slow-corner Liberty functions into Verilog. It leaves out the clock gate,
# whose model is in sdmx_icg.v.
cells = base / "cells.v"
if not cells.exists():
    libs = []
    for flavour in ["LVT", "RVT", "SLVT"]:
        for group in ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]:
            libs += glob.glob(f"{os.environ.get('FLOW_HOME', '/opt/orfs/flow')}/platforms/asap7/lib/NLDM/"
                              f"asap7sc7p5t_{group}_{flavour}_SS_nldm_*.lib*")
    script = "".join(f"read_liberty -ignore_miss_func {lib}; " for lib in sorted(libs))
    run(["yosys", "-q", "-p", script + f"write_verilog -noattr {cells}"], out / "cells.log")

# bench
# A flat model of the top was still verilating after 20 minutes, so each partition is
# verilated once as a hierarchical block. Verilator verilates and make compiles, because
# Verilator's own build runs a block's verilation twice at once into the same folder. The
# build starts from an empty folder, since an old one can send the generated makefiles into
# endless recursion.
sources = [str(root / "tests/scan/sdmx_scan_tb.sv"), *netlists, str(cells),
           str(root / "tests/scan/sdmx_icg.v")] + sorted(glob.glob(str(root / "sim/fakeram*.sv")))
verilator = ["verilator", "--timing", "-j", "4", "--timescale", "1ns/1ps",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
             f"-GCHAINS={len(chains)}", "--top-module", "sdmx_scan_tb", "--Mdir", "obj"]
if top:
    shutil.rmtree(out / "obj", ignore_errors=True)
    run(verilator + ["--cc", "--exe", "--main", "--hierarchical", "-DSDMX_SCAN_TOP",
                     str(root / "tests/scan/sdmx_scan_top.vlt")] + sources, out / "build.log")
    run(["make", "-C", "obj", "-f", "Vsdmx_scan_tb_hier.mk", "-j", "4", "hier_build"],
        out / "compile.log")
else:
    run(verilator + ["--binary", f"-DSDMX_SCAN_DUT={args.block}"] + sources, out / "build.log")

# shift
log = out / "shift.log"
plusargs = []
for chain, (length, invert) in sorted(chains.items()):
    plusargs += [f"+length{chain}={length}", f"+invert{chain}={invert}"]
run(["obj/Vsdmx_scan_tb", *plusargs], log)
text = log.read_text()
print(text)
if "\nPASS" not in text or "\nFAIL" in text:
    sys.exit(1)
