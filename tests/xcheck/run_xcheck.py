#!/usr/bin/env python3
import argparse
import glob
import subprocess
import sys
from pathlib import Path

root = Path(__file__).resolve().parents[2]
parser = argparse.ArgumentParser(description="four-state reset check of sdmx_top in Icarus")
parser.add_argument("--out", default=str(root / "build/xcheck"))
parser.add_argument("--reset-ns", type=int, default=40, help="length of both resets")
parser.add_argument("--run-only", action="store_true", help="reuse the compiled bench")
args = parser.parse_args()

out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)
netlist = out / "sdmx_top_flat.v"
image = out / "xcheck.vvp"


def run(command, log):
    print("+", " ".join(command), flush=True)
    with open(log, "w") as stream:
        result = subprocess.run(command, cwd=root, stdout=stream, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print(Path(log).read_text()[-3000:])
        sys.exit(f"FAIL  {command[0]} exited with {result.returncode}, see {log}")


# elaboration
# Icarus 13 rejects a variable index into a packed two-dimensional port (the crossbar has
# several), so slang elaborates the RTL and Yosys writes it out as plain Verilog. Processes
# become mux cells, which merge an unknown select to X where the RTL would take the else branch.
if not args.run_only:
    sources = []
    for pattern in ["rtl/common/*.sv", "rtl/slice/*.sv", "rtl/lookup/*.sv", "rtl/top/*.sv",
                    "sim/fakeram*.sv"]:
        sources += sorted(glob.glob(str(root / pattern)))
    script = (f"read_slang {' '.join(sources)} --top sdmx_top; hierarchy -top sdmx_top; proc; "
              f"chformal -remove; opt_clean; write_verilog -noattr {netlist}")
    run(["yosys", "-q", "-p", script], out / "elaborate.log")

    datdir = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True).stdout.strip()
    run(["iverilog", "-g2012", "-s", "sdmx_xcheck_tb", "-o", str(image),
         str(root / "tests/xcheck/sdmx_xcheck_tb.sv"), str(netlist), f"{datdir}/simlib.v"],
        out / "compile.log")

# simulation
log = out / f"reset_{args.reset_ns}ns.log"
run(["vvp", "-n", str(image), f"+reset_ns={args.reset_ns}"], log)
text = log.read_text()
print(text)
if "\nPASS" not in text or "\nFAIL" in text:
    sys.exit(1)
