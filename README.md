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

![placed slice partition](doc/images/sdmx_slice_placed.png)

The slice partition after detailed placement (run slice-place-2): its seven SRAMs stand on the
west side, each buffer's two banks facing each other across the buffer's logic.

**Status: not signed off.** Every level is synthesized at full size; both partitions are placed
at 1.0 GHz with positive slack. Clock trees, routing, the top's placement and sign-off are open.

## Targets

Figures are from the runs named, on the commit given in [runs](runs/index.rst); timing is at the
slow corner from placement parasitics with ideal clocks, so it is an estimate, and figures that
rest on the SRAMs' typical-only views are estimates too.

| target | specification | measured | run | state |
|---|---|---|---|---|
| core clock, setup at SS | 1.0 GHz, slack >= 0 | slice +58.5 ps, lookup +72.8 ps (placed) | slice-place-2, lookup-place-2 | open: no clock tree or routing |
| hold at FF | slack >= 0 | not measured | | open |
| workload line rate | 100% | 100.0% (`FIGURE line_rate_pct`) | bench-3 | met on RTL |
| lookup round trip | at most 11 cycles | 8 cycles | lookup unit bench, RTL assertion | met on RTL |
| crossbar transit | at most 6 cycles | 6 cycles, near and far | top unit bench, RTL assertions | met on RTL |
| slice outline | 3:2 at 48% | 1.50 at 48.2% (232.9 x 155.5 um) | slice-place-2 | met at placement |
| lookup outline | square at 48% | 1.00 at 48.4% (183.3 x 183.3 um) | lookup-place-2 | met at placement |
| top channels | at most 10 um | not placed yet | | open |
| routing layers | partitions M6, top M7 | partition pins on M5 and M6, routing limit M6 | check-floorplan | partitions met at placement |
| SLVT share | at most 28% at each level | slice 7.3%, lookup 12.4% | slice-place-2, lookup-place-2 | met at placement |
| static IR | 1.2% a partition, 0.8% top | not measured | | open |
| cells, planning estimate | slice 19,000, lookup 21,000, top 13,000 | slice 53,098, lookup 28,931 (placed) | slice-place-2, lookup-place-2 | over the estimate |
| coverage | 90% of lines and branches | passes at all three levels | mutants-1 | met |
| mutants | 26 of 30, 14 of 20 in control | lookup 27 and 19, slice 26 and 16, top 27 and 19 | mutants-2 | met |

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

A stage reruns when the content of its inputs changes; results go to `build/`.

## Open

- Clock trees, routing, GDS and the hand-off views of every level; the top is not placed yet.
- The slice holds about 53,000 cells against the plan's estimate of 19,000; `FRAMES` = 12 saves
  about 2,200 cells but loses uplink frames in the limits run, so it stays at 16 (runs/frames).
- A trial clock tree on the lookup stopped in hold repair (runs/lookup-cts).
- The two late functional changes are not started.
