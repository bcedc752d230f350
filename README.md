# viscacha-sdmx

viscacha-sdmx is the S-tag demultiplexer and edge relay of a 4x100GbE converged NIC, built for
the ASAP7 kit at 1.0 GHz.
Frames from four uplinks are mapped by their outer S-tag (TPID 0x88A8) to one of 64 S-channels,
the tag is popped, the destination MAC is looked up in the channel's learned table, and the frame
is delivered to the channel's virtual ports on its host lane.
Host frames go the other way, get their channel's S-tag pushed and leave on the channel's uplink,
or are relayed back to the host in a VEB channel.
The block has four slice partitions (`sdmx_slice`), a lookup partition (`sdmx_lookup`) and a top
(`sdmx_top`) with the crossbar and the register block.

![top level after global placement](doc/images/sdmx_top_placed.png)

The top after global placement (run top-place-2): the four slices in a 2x2 array with the lookup
partition in the centre column, and regions A and B of the top's own logic below and above it.
Pictures of the placed partitions are in `doc/images/`.

**Status: not signed off.** Figures come from the runs named below, made on commits 8355f99 to
f4d8d6a (the run table gives each run's commit); the RTL and testbench figures are those of
f4d8d6a. Every level is synthesized at full size. Both
partitions are through the clock tree and global route with setup and hold met and no overflow;
detailed routing, GDS and sign-off are open. The top is placed but misses 1.0 GHz by 303 ps after
buffering (core reset fan-out and one scan input).

## Targets

Figures are from the runs named, on the commit given in the [run table](runs/index.rst).
Setup is at the slow corner and hold at the fast corner, with the constraints' derates.
Placement figures use ideal clocks and placement parasitics, global-route figures the built
tree and global-route parasitics; none is a sign-off figure, and figures that rest on the SRAMs'
typical-only views are estimates.

| target | specification | measured | run | state |
|---|---|---|---|---|
| core clock, setup at SS | 1.0 GHz, slack >= 0 | slice +0.3 ps, lookup +4.3 ps at global route; top -303 ps after buffering | slice-grt-1, lookup-grt-1, top-place-2 | open: no detailed route; top misses |
| hold at FF | slack >= 0 | slice +13.5 ps, lookup +13.9 ps at global route | slice-grt-1, lookup-grt-1 | partitions met at global route |
| workload line rate | 100% | 100.0% (`FIGURE line_rate_pct`) | bench-3 | met on RTL |
| lookup round trip | at most 11 cycles | 8 cycles | lookup unit bench, RTL assertion | met on RTL |
| crossbar transit | at most 6 cycles | 6 cycles, near and far | top unit bench, RTL assertions | met on RTL |
| slice outline | 3:2 at 48% | 1.50 at 48.2% (232.9 x 155.5 um) | slice-place-2 | met at placement |
| lookup outline | square at 48% | 1.00 at 48.4% (183.3 x 183.3 um) | lookup-place-2 | met at placement |
| top channels | at most 10 um | 9.79 to 9.98 um | top-place-1 | met at placement |
| routing layers | partitions M6, top M7 | partition pins on M5 and M6, routing limit M6; top limit M7 | check-floorplan | met at placement; routes not checked |
| SLVT share | at most 28% at each level | slice 7.3%, lookup 12.4% | slice-place-2, lookup-place-2 | met at placement |
| static IR | 1.2% a partition, 0.8% top | not measured | | open |
| cells, planning estimate | slice 19,000, lookup 21,000, top 13,000 | slice 53,098, lookup 28,931 (placed), top 19,113 (synthesized) | slice-place-2, lookup-place-2, top-place-1 | over the estimate |
| coverage | 90% of lines and branches | passes at all three levels | mutants-1 | met |
| mutants | 26 of 30, 14 of 20 in control | lookup 27 and 19, slice 26 and 16, top 26 and 19 | mutants-3 | met |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file: `common/` wrappers of SRAMs, clock gates and synchronizers, `slice/`, `lookup/`, `top/` |
| `sim/` | simulation models of the four fakeram SRAMs |
| `tb/`, `model/` | the self-checking top-level testbench and the reference model of the frame flow |
| `flow/` | constraints by level and mode (`sdc/`), the Tcl flow library (`lib/`) and each level's setup, floorplan, power grid and clock files |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `designs/` | the design descriptions that the sign-off command reads |
| `doc/` | the plan, the interface manual, the integration notes, the slice units and the design review |
| `runs/` | the run table and the records of the runs that decided something |

## Use

The tools are the machine's: `signoff` (the project's sign-off command), Yosys with its built-in
Slang front end, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator, Icarus Verilog and
KLayout.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design and testbench at the top, mutants at every level, the slice flow through detailed placement with the floorplan and scan checks, and early sign-off of every level |
| `make dplace BLOCK=sdmx_slice` | one partition through synthesis, floorplan, power grid, scan and detailed placement (`synth`, `floorplan`, `place` stop earlier) |
| `make check-floorplan BLOCK=...` | the floorplan and scan targets on the placed database, and the same check failing on a damaged copy |
| `signoff run signoff/sdmx_top.toml --only bench` | the twelve runs of the testbench |
| `make cts route droute final BLOCK=...` | the partition stages after placement: clock tree, global route, detailed route, fill and GDS |
| `make top-place` | the top's views of the partitions, synthesis, floorplan, power grid and global placement |
| `make xcheck scan-check check-targets` | the project's own checks: four-state simulation after reset, scan shift through every chain, SLVT, outline and channel targets |

A stage reruns when the content of its inputs changes; results go to `build/`.

## Open

- Detailed routing, GDS and the hand-off views of every level, and the whole `signoff run`.
  The slice's detailed route ran out of memory beside the lookup's (runs/lookup-cts).
- Top timing: the synchronous core reset leaves one flop unbuffered and `scan_in` crosses the die
  to slice 1 (runs/top-place); the top's detailed placement step crashes in `check_placement`.
- The register latency spread in the partitions (70 to 100 ps) is likely to fail the sign-off
  window for port registers.
- The slice holds about 53,000 cells against the plan's estimate of 19,000; `FRAMES` = 12 saves
  about 2,200 cells but loses uplink frames in the limits run, so it stays at 16 (runs/frames).
- RTL assertions fire before the first reset when flops start at random values; the netlist
  simulations have no assertions, but RTL runs from random starts cannot pass until they are
  qualified by reset.
- RTL freeze is not declared, and the two late functional changes are not started.
