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

The routed slice partition on the facing pin plan (run slice-drt-p8): the H2N and N2H buffer
SRAMs in facing pairs on the west side, the S-VID map in the middle column, and the logic toward
the east edge, where the lookup pins (upper part) and the crossbar pins (lower part) face the
centre column of the top.
The top's floorplan (four slices in a 2x2 array with the lookup partition in the centre column),
the placed partitions and the routed top (run top-final-2: layout, congestion and clock nets,
from ORFS's final report) are pictured in `doc/images/`.

**Status: not signed off.** RTL freeze is declared at commit 65f1a73; a later RTL change needs a
reason from a report, a review or a failing test. Both partitions are routed on the facing pin
plan of design review P8 with no router marker, and their last misses were mended by a scripted
ECO of threshold-voltage swaps that keeps every wire (runs/partition-eco, commit 9df3c56). The
lookup is signed off: SIGNOFF PASS, 28 checks (lookup-signoff-5). The slice passes 24 checks
and is open on hold (-4.2 ps at FF on seven paths from the input upl_tx_tready), one slew (0.329
ns against 0.32), the port buffer of scan_out[0] and its IR limit (1.2004% against 1.2%)
(slice-signoff-4). The top was rerun on those partitions' views from its floorplan to a routed
database and a GDS (top-final-2, flow at commit faec05e): setup -727.5 ps at SS, hold -421.3 ps
at FF, 44,968 router violations after two detailed-route iterations, static drop 1.31%. Its
sign-off run with every check but drc (top-signoff-4) was killed by the kernel at 40.5 GB after
26 checks had reported: 19 pass, 2 are not applicable, crossings failed only on its
pending row, since removed, and slack, clocks, electrical and ir are open. The rest ran apart:
routing fails 37 of 41 rule groups (top-signoff-7), lvs finds 501 shorts from the router's
(top-signoff-8, 41.5 GB for lvs alone), mutants pass and levels waits on the slice
(top-signoff-6); drc has never run on the top, and no whole top run has ended. Flat timing over
the three levels (flat-2) reads func setup -970.1 ps and hold -420.4 ps. The crossbar's logic and
the register tree sit in the east halves of the top's regions, where the routes detour
(runs/top-route). Figures come from the runs named in the table, on the commit that the
[run table](runs/index.rst) gives for each.

## Targets

Setup is at the slow corner and hold at the fast corner, with the constraints' derates.
Placement figures use ideal clocks and placement parasitics, clock-tree figures the built tree
and placement parasitics, and routed figures extracted parasitics. Figures that rest on the
SRAMs' typical-only views are estimates.

| target | specification | measured | run | state |
|---|---|---|---|---|
| core clock, setup at SS | 1.0 GHz, slack >= 0 | lookup +10.3 ps, slice +22.3 ps at sign-off after the swaps; top -727.5 ps at sign-off, -970.1 ps flat | lookup-signoff-5, slice-signoff-4, top-signoff-4, flat-2 | partitions met; top open |
| hold at FF | slack >= 0 | lookup +1.5 ps, slice -4.2 ps (seven paths from one input) at sign-off; top -421.3 ps at sign-off, -420.4 ps flat | lookup-signoff-5, slice-signoff-4, top-signoff-4, flat-2 | lookup met; slice and top open |
| routing | no DRC marker | slice 0, lookup 0 after detailed routing; top global route overflow 7,369, 44,968 violations after two detailed-route iterations | slice-drt-p8, lookup-drt-p8, top-grt-13, top-drt-4 | partitions met; top open |
| workload line rate | 100% | 100.0% (`FIGURE line_rate_pct`) | bench-4 | met on RTL |
| lookup round trip | at most 11 cycles | 8 cycles | lookup unit bench, RTL assertion | met on RTL |
| crossbar transit | at most 6 cycles | 6 cycles, near and far | top unit bench, RTL assertions | met on RTL |
| slice outline | 3:2 at 48% | 1.50 at 48.2% (232.9 x 155.5 um) at placement, 51.9% in the final database | slice-place-2, checks-final-2 | met at placement |
| lookup outline | square at 48% | 1.00 at 48.4% (183.3 x 183.3 um) at placement, 51.1% in the final database | lookup-place-2, checks-final-2 | met at placement |
| top channels | at most 10 um | 9.77 to 9.98 um in the final database | checks-final-2 | met |
| routing layers | partitions M6, top M7 | partitions routed to M6 | slice-signoff-2, lookup-signoff-2 | partitions met |
| SLVT share | at most 28% at each level | slice 6.9%, lookup 11.5%, top 7.8% in the final databases | checks-final-2 | met |
| static IR | 1.2% a partition, 0.8% top | slice 1.2004%, lookup 0.756%, top 1.3111% (VDD) and 1.3314% (VSS) | slice-signoff-4, lookup-signoff-5, top-signoff-4 | lookup met; slice and top open |
| cells, planning estimate | slice 19,000, lookup 21,000, top 13,000 | slice 60,403, lookup 34,500 (routed), top 36,090 (routed) | slice-drt-p8, lookup-drt-p8, top-final-2 | over the estimate |
| coverage | 90% of lines and branches | slice 99.5 and 98.5%, lookup 99.5 and 99.4%, top 99.6 and 98.8% | coverage-1 | met |
| mutants | 26 of 30, 14 of 20 in control | lookup 27 and 19, slice 26 and 16, top 26 and 19 | lookup-signoff-2, slice-signoff-2, mutants-4; passed again in lookup-signoff-3 and slice-signoff-3 | met |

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
| `make eco BLOCK=...` | the scripted ECO on a routed partition (its edits in `flow/<block>/eco.tcl`): threshold-voltage swaps that keep every wire (`flow/lib/vt_swap.tcl`), and new or resized cells in an incremental route, which did not finish on the previous layouts |
| `make abstract`, `make views` | the partitions' LEF and Liberty views, one corner a session, from the routed databases; `views` copies them to `views/` |
| `make top-place`, `make top` | the top's synthesis, floorplan, power grid and placement; `top` goes on through clock tree, routes, fill and GDS |
| `make signoff` | every level from synthesis to GDS, `signoff run` at every level, the project's own checks and flat timing; runs outside CI |
| `make flat-timing` | setup and hold across the hierarchy in sta, from the sign-off runs' netlists and parasitics |
| `make xcheck scan-check check-targets` | the project's own checks: four-state simulation after reset, scan shift through every chain of every level, SLVT, outline and channel targets |

A stage reruns when the content of its inputs changes; results go to `build/`.
`make ci` took 19 to 21 minutes in clean clones with an empty home folder and an empty `build/`
(commits afb3e8b, 79cd2a0 and 8a63f01, on seven cores).

## Open

Every miss of the sign-off runs stands in `signoff/pending` with its figure.

- Top, sign-off: no whole run has ended. The run on top-final-2 with every check but drc
  (top-signoff-4) was killed by the kernel after 26 minutes, when the sign-off process grew from
  21 to 40.5 GB within a minute, as three runs on the first layout were. Its 26 reported checks
  stand; routing and lvs were run apart (top-signoff-7, -8), mutants, levels, goals, faults and
  record in a run of their own (top-signoff-6, where goals has no bench figure to read and record
  none to compare). lvs alone held up to 41.5 GB, so a whole run did not fit this machine's
  47 GB; whether a layout without the shorts needs less was not tried. drc has never run on the
  top: its 490 windows took 16 minutes for 34.
- Top, timing: setup -727.5 ps at SS and hold -421.3 ps at FF at sign-off; the register tree
  spreads 563 ps once routed, against 167 ps after the tree stage. The crossbar's logic lies in
  the east halves of regions A and B and in the channel east of the lookup, the routes and the
  register trunk detour there, and 6,065 of the global route's 7,369 overflow is horizontal
  demand over the partitions on that side (runs/top-route). What pulls the logic east is not yet
  traced; spreading it over both halves and keeping the trunk out of the east channel is the next
  work. The wire estimate at the M4/M5 mean for placement repair took the global route's setup
  from -1,708.6 to -404.5 ps (top-grt-11, top-grt-13). Timing repair on the global route's
  parasitics is too slow in an incremental route and is left off.
- Top, routing: 44,968 router violations after two iterations (top-drt-4), mostly M6 shorts and
  M2 to M4 end-of-line keep-outs, in the same east area; sign-off fails 37 of 41 rule groups
  (top-signoff-7), and lvs traces 501 shorts, VDD to VSS among them (top-signoff-8).
- Top, power: 1.3111% (VDD) and 1.3314% (VSS) static drop against 0.8%, worst over slice 1, with
  the grid of runs/top-power (10.675% on the first layout).
- Top, electrical: 3,845 pins over the slew limit (worst 2.19 ns at crossbar mux inputs) and 77
  drivers over their capacitance limit, mostly output port buffers (108.6 fF against 92.16 fF).
- Flat timing (flat-2) left 4,775 drivers without parasitics; by count they match the nets that
  cross a partition pin, whose SPEF halves the session does not join (not proven), so those
  nets' wire delay is missing from its figures.
- The global router gives no capacity on the layer above a hardened block's topmost obstruction,
  so the top's global route reads the partitions as core cells (`flow/sdmx_top/route_prepare.tcl`,
  runs/top-route).
- Slice: hold -4.2 ps at FF on seven paths from the input upl_tx_tready, whose input buffer keeps
  14.5 ps of setup slack and whose two gates are R already, so no swap is left; one slew of
  0.329 ns under an SL driver; scan_out[0] without a port buffer; IR 1.2004% against 1.2%. The
  first three need a new or larger cell and an incremental detailed route, which did not finish
  on the previous layouts (runs/partition-eco).
- The partitions' utilization in their final databases is about 51% against the 48% outline
  target, which `make check-targets CHECK_STAGE=final` reports as missed; the target is met at
  placement.
- The slice holds about 60,000 cells against the plan's estimate of 19,000 (`FRAMES` stays 16,
  runs/frames).
- The two late functional changes are not started, and no spare cells are placed yet.
- Memory binds this machine: the partitions' detailed routes take 19 to 26 GB at four threads,
  the top's 24 GB at eight, and the top's sign-off process reaches 40 GB.
