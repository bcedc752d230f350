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

![routed slice partition](doc/images/sdmx_slice_routed.png)

The routed slice partition (run slice-drt-3): the H2N and N2H buffer SRAMs in facing pairs on the
west side, the S-VID map in the middle column, and the logic toward the east edge, where the
crossbar and lookup pins face the centre column of the top.
The top's floorplan (four slices in a 2x2 array with the lookup partition in the centre column)
and the placed partitions are pictured in `doc/images/`.

**Status: not signed off.** RTL freeze is declared at commit 65f1a73; a later RTL change needs a
reason from a report, a review or a failing test. Both partitions are routed with no router
markers and have a GDS and a whole `signoff run` in both modes (runs slice-signoff-2 and
lookup-signoff-2, commit a3e6b2b): 24 and 25 checks pass. The lookup meets setup and hold at
every corner; the slice misses setup by 24.4 ps on one path and its IR limit by 0.0003 points,
and both fail the slew limit on the test-mode net; the scripted ECO for these did not finish its
incremental route (runs/partition-eco). The top is placed, clocked and globally routed on the
routed partitions' views, with 18,313 overflow left in the channels beside the lookup
(top-grt-8, commit 27a5aaf, runs/top-route), and its detailed route, capped at two
iterations, ends with 34,541 violations (top-drt-3, commit 660507f). Its final database and GDS,
merged with the partitions' GDS, exist (top-final-1, commit 51b10c6): setup -1,868.5 ps at SS
and hold -297.6 ps at FF on extracted parasitics. Its sign-off run and flat timing are open. Figures come from the runs named in the table, on the commit that the
[run table](runs/index.rst) gives for each.

## Targets

Setup is at the slow corner and hold at the fast corner, with the constraints' derates.
Placement figures use ideal clocks and placement parasitics, clock-tree figures the built tree
and placement parasitics, and routed figures extracted parasitics. Figures that rest on the
SRAMs' typical-only views are estimates.

| target | specification | measured | run | state |
|---|---|---|---|---|
| core clock, setup at SS | 1.0 GHz, slack >= 0 | lookup +15.2 ps, slice -24.4 ps (one path) at sign-off; top +0.6 ps at its clock-tree repair (M7 wire estimate), -1,548 ps on its global route's parasitics | lookup-signoff-2, slice-signoff-2, top-cts-7, top-grt-8 | lookup met; slice and top open |
| hold at FF | slack >= 0 | lookup +0.18 ps, slice +0.06 ps at sign-off; top +9.4 ps at its clock-tree repair, -214.6 ps on its global route's parasitics | lookup-signoff-2, slice-signoff-2, top-cts-7, top-grt-8 | partitions met; top open |
| routing | no DRC marker | slice 0, lookup 0 after detailed routing; top global route overflow 18,313, 34,541 violations after two detailed-route iterations | slice-drt-3, lookup-drt-2, top-grt-8, top-drt-3 | partitions met; top open |
| workload line rate | 100% | 100.0% (`FIGURE line_rate_pct`) | bench-4 | met on RTL |
| lookup round trip | at most 11 cycles | 8 cycles | lookup unit bench, RTL assertion | met on RTL |
| crossbar transit | at most 6 cycles | 6 cycles, near and far | top unit bench, RTL assertions | met on RTL |
| slice outline | 3:2 at 48% | 1.50 at 48.2% (232.9 x 155.5 um) at placement, 51.7% in the final database | slice-place-2, checks-final-1 | met at placement |
| lookup outline | square at 48% | 1.00 at 48.4% (183.3 x 183.3 um) at placement, 51.0% in the final database | lookup-place-2, checks-final-1 | met at placement |
| top channels | at most 10 um | 9.79 to 9.98 um | top-place-1 | met at placement |
| routing layers | partitions M6, top M7 | partitions routed to M6 | slice-signoff-2, lookup-signoff-2 | partitions met |
| SLVT share | at most 28% at each level | slice 7.3%, lookup 12.4%, top 9.4% | slice-place-2, lookup-place-2, top-place-3 | met at placement |
| static IR | 1.2% a partition, 0.8% top | slice 1.2003%, lookup 0.48% | slice-signoff-2, lookup-signoff-2 | slice misses; top open |
| cells, planning estimate | slice 19,000, lookup 21,000, top 13,000 | slice 60,123, lookup 34,021 (routed), top 27,339 (placed) | slice-drt-3, lookup-drt-2, top-place-3 | over the estimate |
| coverage | 90% of lines and branches | slice 99.5 and 98.5%, lookup 99.5 and 99.4%, top 99.6 and 98.8% | coverage-1 | met |
| mutants | 26 of 30, 14 of 20 in control | lookup 27 and 19, slice 26 and 16, top 26 and 19 | lookup-signoff-2, slice-signoff-2, mutants-4 | met |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file: `common/` wrappers of SRAMs, clock gates and synchronizers, `slice/`, `lookup/`, `top/` |
| `sim/` | simulation models of the four fakeram SRAMs |
| `tb/`, `model/` | the self-checking top-level testbench and the reference model of the frame flow |
| `flow/` | constraints by level and mode (`sdc/`), the Tcl flow library (`lib/`) and each level's setup, floorplan, power grid and clock files |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `views/` | the partitions' LEF and Liberty views, generated by `make abstract views` from the routed partitions |
| `designs/` | the design descriptions that the sign-off command reads |
| `doc/` | the plan, the interface manual, the integration notes, the slice units and the design review |
| `runs/` | the run table and the records of the runs that decided something |

## Use

The tools are the machine's: `signoff` (the project's sign-off command), Yosys with its built-in
Slang front end, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator, Icarus Verilog and
KLayout.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, testbench and coverage at the top, coverage and mutants at every level, the slice flow through detailed placement with the floorplan and scan checks, and early sign-off of every level |
| `make dplace BLOCK=sdmx_slice` | one partition through synthesis, floorplan, power grid, scan and detailed placement (`synth`, `floorplan`, `place` stop earlier) |
| `make check-floorplan BLOCK=...` | the floorplan and scan targets on the placed database, and the same check failing on a damaged copy |
| `signoff run signoff/sdmx_top.toml --only bench` | the twelve runs of the testbench |
| `make cts route droute final BLOCK=...` | the partition stages after placement: clock tree, global route, detailed route, fill and GDS |
| `make eco BLOCK=...` | the scripted ECO on a routed partition (its edits in `flow/<block>/eco.tcl`); its incremental route does not finish yet |
| `make abstract`, `make views` | the partitions' LEF and Liberty views, one corner a session, from the routed databases; `views` copies them to `views/` |
| `make top-place`, `make top` | the top's synthesis, floorplan, power grid and placement; `top` goes on through clock tree, routes, fill and GDS |
| `make signoff` | every level from synthesis to GDS, `signoff run` at every level, the project's own checks and flat timing; runs outside CI |
| `make flat-timing` | setup and hold across the hierarchy in sta, from the sign-off runs' netlists and parasitics |
| `make xcheck scan-check check-targets` | the project's own checks: four-state simulation after reset, scan shift through every chain of every level, SLVT, outline and channel targets |

A stage reruns when the content of its inputs changes; results go to `build/`.
`make ci` took 22 minutes in a clean clone with an empty home folder and an empty `build/`
(commit b63b082).

## Open

Every miss of the sign-off runs stands in `signoff/pending` with its figure.

- Top: the global route leaves 18,313 overflow, nearly all in the 10 um channels beside the
  lookup. Each slice's 272 lookup request and response pins span 38 um of its edge against the
  lookup's 91 um, and the slices' crossbar pins beside the lookup (rather than a region) run
  along the same channels, so the pin plan of the partitions' facing edges must change (a
  partition rerun). On the global route's parasitics the top misses setup by 1,548 ps and hold
  by 214.6 ps, and its register tree spreads 357 ps (top-grt-8). No `signoff run` and no flat
  timing at the top yet.
- The global router gives no capacity on the layer above a hardened block's topmost obstruction,
  so the top's global route reads the partitions as core cells (`flow/sdmx_top/route_prepare.tcl`,
  runs/top-route).
- Slice: setup misses by 24.4 ps on one path and the static IR drop is 1.2003% against 1.2%.
- Both partitions: the test-mode net to the clock gates' test enables has slews up to 1.1 ns,
  because the flow holds it by case analysis and never buffered it; in the slice 40 more pins
  (hold buffers and long-wire drivers) are over the limit. Lookup: one port register is clocked
  60 ps from the mean arrival, against 50 ps. The `eco` stage with the edits for all three
  exists, but its incremental detailed route did not finish in five runs on the lookup and was
  not run on the slice (runs/partition-eco); `make signoff` does not call it.
- The partitions' utilization in their final databases is 51.7% and 51.0% against the 48%
  outline target, which `make check-targets CHECK_STAGE=final` reports as missed; the target is
  met at placement.
- The slice holds about 60,000 cells against the plan's estimate of 19,000 (`FRAMES` stays 16,
  runs/frames).
- The two late functional changes are not started, and no spare cells are placed yet.
- The slice's detailed route takes 29 GB and two hours on 8 threads; it ran out of memory twice
  beside other jobs (runs/partition-route).
