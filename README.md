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
the placed partitions and the routed top (run top-final-4: layout, congestion and clock nets,
from ORFS's final report) are pictured in `doc/images/`.

**Status: not signed off.** RTL freeze is declared at commit 65f1a73; a later RTL change needs a
reason from a report, a review or a failing test. Both partitions are routed on the facing pin
plan of design review P8 with no router marker, and their last misses were mended by scripted
ECOs of threshold-voltage swaps that keep every wire (runs/partition-eco). The lookup is signed
off: SIGNOFF PASS, 28 checks (lookup-signoff-5). The slice passes 26 checks, hold included
since its second swap ECO (slice-eco-9), and is open on one slew (0.329 ns against 0.32), the
port buffer of scan_out[0] and its IR limit (1.2004% against 1.2%) (slice-signoff-7); the first
two need a new cell and an incremental detailed route, which did not finish in three tries, and
the third a denser grid over the channel table SRAM. The top's crossbar selects are now kept in
a submodule through synthesis, its synthesis buffers are removed before the region votes, the
scan pipeline sits beside its ports and each region has its own clock tree (design review P10
to P12): placed setup went from -512.8 to -32.3 ps (top-place-10). Region P's clock delay chain
is now set on the global route (design review P13), and the routed top (top-final-4, flow at
commit b7b593c) reads setup -382.9 ps at SS and hold -110.6 ps at FF in the flow, with 25,999
router violations after two iterations. Its whole sign-off run, both modes at every corner, with
--record (top-signoff-12), ended SIGNOFF FAIL on one item: the record check's pending row,
which the recorded figures made stale and which is now removed; 22 checks pass and 3 are not
applicable, and slack (setup -308.4 ps at SS, hold -110.6 ps at FF), clocks (port skew 57.8 ps
at SS, 191.5 ps at FF), electrical, ir, routing, drc (21 of 24 rule items), lvs (266 shorts from
the router's) and levels are open. Run again without the row (top-signoff-13), it ended SIGNOFF
OPEN with 23 checks passing, record among them; the whole run on top-final-3 (top-signoff-11)
had ended SIGNOFF OPEN too. Every level thus has a GDS and a whole sign-off run in both modes. Flat timing over
the three levels (flat-4) reads func setup -670.0 ps at SS and hold -40.4 ps at FF. Figures come
from the runs named in the table, on the commit that the [run table](runs/index.rst) gives for
each.

## Targets

Setup is at the slow corner and hold at the fast corner, with the constraints' derates.
Placement figures use ideal clocks and placement parasitics, clock-tree figures the built tree
and placement parasitics, and routed figures extracted parasitics. Figures that rest on the
SRAMs' typical-only views are estimates.

| target | specification | measured | run | state |
|---|---|---|---|---|
| core clock, setup at SS | 1.0 GHz, slack >= 0 | lookup +10.3 ps, slice +20.0 ps at sign-off after the swaps; top -32.3 ps placed, -308.4 ps at sign-off, -670.0 ps flat | lookup-signoff-5, slice-signoff-7, top-place-10, top-signoff-12, flat-4 | partitions met; top open |
| hold at FF | slack >= 0 | lookup +1.5 ps, slice +1.2 ps at sign-off; top -110.6 ps at sign-off, -40.4 ps flat | lookup-signoff-5, slice-signoff-7, top-signoff-12, flat-4 | partitions met; top open |
| routing | no DRC marker | slice 0, lookup 0 after detailed routing; top global route overflow 5,958, 25,999 violations after two detailed-route iterations | slice-drt-p8, lookup-drt-p8, top-grt-17, top-drt-6 | partitions met; top open |
| workload line rate | 100% | 100.0% (`FIGURE line_rate_pct`) | bench-4 | met on RTL |
| lookup round trip | at most 11 cycles | 8 cycles | lookup unit bench, RTL assertion | met on RTL |
| crossbar transit | at most 6 cycles | 6 cycles, near and far | top unit bench, RTL assertions | met on RTL |
| slice outline | 3:2 at 48% | 1.50 at 48.2% (232.9 x 155.5 um) at placement, 51.9% in the final database | slice-place-2, checks-final-2 | met at placement |
| lookup outline | square at 48% | 1.00 at 48.4% (183.3 x 183.3 um) at placement, 51.1% in the final database | lookup-place-2, checks-final-2 | met at placement |
| top channels | at most 10 um | 9.77 to 9.98 um in the final database | checks-final-4 | met |
| routing layers | partitions M6, top M7 | partitions routed to M6 | slice-signoff-2, lookup-signoff-2 | partitions met |
| SLVT share | at most 28% at each level | slice 6.9%, lookup 11.5%, top 7.0% in the final databases | checks-final-4 | met |
| static IR | 1.2% a partition, 0.8% top | slice 1.2004%, lookup 0.756%, top 1.3114% (VDD) and 1.3317% (VSS) | slice-signoff-7, lookup-signoff-5, top-signoff-12 | lookup met; slice and top open |
| cells, planning estimate | slice 19,000, lookup 21,000, top 13,000 | slice 60,403, lookup 34,500 (routed), top 31,871 (routed) | slice-drt-p8, lookup-drt-p8, top-final-4 | over the estimate |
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
| `make handoff HANDOFF_REVISION=base` | a revision's views of every level for the chip's owner in `build/handoff/<revision>/`: GDS, LEF, netlist, Liberty and SPEF at every corner, one standalone SDC a mode, each SDC read back in sta, and a manifest of what they were written from |
| `make xcheck scan-check check-targets` | the project's own checks: four-state simulation after reset, scan shift through every chain of every level, SLVT, outline and channel targets |

A stage reruns when the content of its inputs changes; results go to `build/`.
`make ci` took 19 to 24 minutes in clean clones with an empty home folder and an empty `build/`
(commits afb3e8b, 79cd2a0 and 8a63f01 on seven cores, 90b320e on seven cores beside a detailed
route, bcad2c1 in 19 minutes on fourteen cores, and 5f9f462 in 20 minutes on fourteen cores
beside the top's scan check and a clock-tree stage).

## Open

Every miss of the sign-off runs stands in `signoff/pending` with its figure.

- Top, sign-off: the whole runs on top-final-3 and top-final-4 (top-signoff-11 and -12) took 64
  to 66 minutes, and their sign-off process held up to 43.4 GB in 30-second samples, so a run
  needs the machine nearly to itself. They finished with a 20 GB swap file added to the machine
  (not part of the repository); a global route and two timing probes beside the first brought
  free memory to zero for a while. drc fails 21 of 24 rule items on the 490 of 2,450 windows
  that it checks, where the router left its shorts and end-of-line markers; lvs traces 266
  shorts from the router's.
- Top, timing: setup -308.4 ps at SS and hold -110.6 ps at FF at sign-off (top-signoff-12). The
  worst setup ends are top inputs wired straight to a slice across another slice (the uplink
  ports of slices 2 and 3 sit on the south edge and the host ports of slices 0 and 1 on the north
  edge; host1_rx_tuser[10]'s BUFx2 port buffer drives 78.7 fF of routed wire, 0.69 ns of slew at
  the slice's pin, with no repair after the route), and the worst hold ends go
  from a partition's output to a top register, whose clock the route made about 80 ps later
  than the partitions' internal registers at FF. Region P's delay chain now balances the slow
  corner, but at FF its flops see the clock 191 ps early (port skew, the clocks check), since a
  chain of buffers shrinks with the corner more than the regions' routed wire does. A probe with
  region P on the root tree (top-grt-18, not routed further) left it 94 ps late at SS and 103 ps
  at FF, an offset of wire, moved the root buffer to the channel junction west of the lookup and
  took about 350 ps of insertion delay out of every register; that structure is the next run
  (design review P13, runs/top-route). Timing repair on the routed or globally routed
  parasitics is not run (too slow in an incremental route).
- Top, routing: 25,999 router violations after two iterations (top-drt-6), M6 shorts the largest
  group, in the channels beside the lookup and along its north and south edges; sign-off fails 36
  of 40 rule groups (top-signoff-12). The global route leaves 5,958 overflow, nearly all
  horizontal demand in gcells over the partitions' edges at their pins (top-grt-15 to -17).
- Top, power: 1.3114% (VDD) and 1.3317% (VSS) static drop against 0.8%, worst over slice 1, with
  the grid of runs/top-power.
- Top, electrical: 2,541 pins over the slew limit (worst 1.69 ns on routed nets that reach gates
  in both regions, with no repair after the route) and 25 drivers over their capacitance limit,
  mostly output port buffers (119.7 fF against 92.16 fF).
- Flat timing (flat-4): func setup -670.0 ps at SS, hold -40.4 ps at FF; shift hold -0.7 ps at
  SS and -33.8 ps at FF. The flat hold at FF is 70 ps better than the top's sign-off with the
  partitions' views (-110.6 ps); the difference was not traced. Its 4,742 drivers without
  parasitics are all outputs of the tree builder's dummy load cells, which drive no net; the
  report now counts those on a net (none here, 36,929 with the lookup's SPEF left out, flat-3b).
- The global router gives no capacity on the layer above a hardened block's topmost obstruction,
  so the top's global route reads the partitions as core cells (`flow/sdmx_top/route_prepare.tcl`,
  runs/top-route).
- Slice: one slew of 0.329 ns under an SL driver, scan_out[0] without a port buffer, and IR
  1.2004% against 1.2% (slice-signoff-7). The first two need a new or larger cell and an
  incremental detailed route, which stopped in all three tries (at 25 GB, or on a pin without
  access); the SRAMs alone give 8.383 of the 8.403 mV, so the third needs a denser grid over the
  channel table SRAM (runs/partition-eco).
- The partitions' utilization in their final databases is about 51% against the 48% outline
  target, which `make check-targets CHECK_STAGE=final` reports as missed; the target is met at
  placement.
- The slice holds about 60,000 cells against the plan's estimate of 19,000 (`FRAMES` stays 16,
  runs/frames).
- The two late functional changes are not started, and no spare cells are placed yet.
- Memory binds this machine: the partitions' detailed routes take 19 to 26 GB at four threads,
  the top's 25 GB at eight, the top's lvs 36 to 41.5 GB alone, and a whole top run 43.4 GB.
