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
The top's floorplan (four slices in a 2x2 array with the lookup partition in the centre column)
and the placed partitions are pictured in `doc/images/`.

**Status: not signed off.** RTL freeze is declared at commit 65f1a73; a later RTL change needs a
reason from a report, a review or a failing test. Both partitions are routed on the facing pin
plan of design review P8 (commit b5f54ba, flow at bc17709) with no router marker, and each has a
GDS and a whole `signoff run` in both modes (runs slice-signoff-3 and lookup-signoff-3): 24
checks pass at each. The test-mode slews and the lookup's port register skew of the previous
layouts are gone; the slice misses setup by 11.1 ps on two paths, hold by 4.2 ps on seven input
paths and its IR limit by 0.0004 points, the lookup setup by 7.4 ps and hold by 3.3 ps; their
views in `views/` come from these layouts. The top has a routed database and a GDS merged with
the previous partitions' (top-final-1, commit 51b10c6), still dirty: 34,541 router violations
after two detailed-route iterations on a global route with 18,313 overflow. Its sign-off runs
(top-signoff-1 to -3, commit 1ef0f3f) were each stopped by the kernel when the sign-off process
reached 40 to 47 GB of the machine's 47 GB, so no whole run of the top has ended; the last one
reported 25 checks (setup -1,868.5 ps at SS, hold -297.6 ps at FF, static drop 10.675%), and
drc, lvs and levels were not reached. Flat timing over the three levels ran (flat-1, on the
previous layouts): setup -2,014.8 ps, hold -327.0 ps. On the new partitions' clocked views the
top's global route overflow fell from 18,313 to 4,158 (top-grt-9, a probe), and routing by
resistance took its setup from -1,563 to -1,058 ps (top-grt-10); the crossbar's select trees,
buffered at placement for M7 wires, set it (runs/top-route). The top is not yet rerun on the new
partitions' final views. Figures come from the runs named in the table, on the commit that the
[run table](runs/index.rst) gives for each.

## Targets

Setup is at the slow corner and hold at the fast corner, with the constraints' derates.
Placement figures use ideal clocks and placement parasitics, clock-tree figures the built tree
and placement parasitics, and routed figures extracted parasitics. Figures that rest on the
SRAMs' typical-only views are estimates.

| target | specification | measured | run | state |
|---|---|---|---|---|
| core clock, setup at SS | 1.0 GHz, slack >= 0 | lookup -7.4 ps (six paths), slice -11.1 ps (two paths) at sign-off; top -1,868.5 ps at sign-off, -2,014.8 ps flat, -1,563.2 ps on the facing pin plan's global route | lookup-signoff-3, slice-signoff-3, top-signoff-3, flat-1, top-grt-9, top-grt-10 | open at every level |
| hold at FF | slack >= 0 | lookup -3.3 ps (one scan path), slice -4.2 ps (seven input paths) at sign-off; top -297.6 ps at sign-off, -327.0 ps flat | lookup-signoff-3, slice-signoff-3, top-signoff-3, flat-1 | open at every level |
| routing | no DRC marker | slice 0, lookup 0 (both layouts) after detailed routing; top global route overflow 18,313, 34,541 violations after two detailed-route iterations; overflow 4,158 on the facing pin plan | slice-drt-3, slice-drt-p8, lookup-drt-p8, top-grt-8, top-drt-3, top-grt-9 | partitions met; top open |
| workload line rate | 100% | 100.0% (`FIGURE line_rate_pct`) | bench-4 | met on RTL |
| lookup round trip | at most 11 cycles | 8 cycles | lookup unit bench, RTL assertion | met on RTL |
| crossbar transit | at most 6 cycles | 6 cycles, near and far | top unit bench, RTL assertions | met on RTL |
| slice outline | 3:2 at 48% | 1.50 at 48.2% (232.9 x 155.5 um) at placement, 51.7% in the final database | slice-place-2, checks-final-1 | met at placement |
| lookup outline | square at 48% | 1.00 at 48.4% (183.3 x 183.3 um) at placement, 51.0% in the final database | lookup-place-2, checks-final-1 | met at placement |
| top channels | at most 10 um | 9.79 to 9.98 um | top-place-1 | met at placement |
| routing layers | partitions M6, top M7 | partitions routed to M6 | slice-signoff-2, lookup-signoff-2 | partitions met |
| SLVT share | at most 28% at each level | slice 7.3%, lookup 12.4%, top 9.4% | slice-place-2, lookup-place-2, top-place-3 | met at placement |
| static IR | 1.2% a partition, 0.8% top | slice 1.2004%, lookup 0.756%, top 10.675% (1.31% with the new top grid on the same layout, not a sign-off run) | slice-signoff-3, lookup-signoff-3, top-signoff-3, top-power | lookup met; slice and top open |
| cells, planning estimate | slice 19,000, lookup 21,000, top 13,000 | slice 60,403, lookup 34,500 (routed), top 27,339 (placed) | slice-drt-p8, lookup-drt-p8, top-place-3 | over the estimate |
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
| `make eco BLOCK=...` | the scripted ECO on a routed partition (its edits in `flow/<block>/eco.tcl`, none for the current layouts); its incremental route did not finish on the previous layouts |
| `make abstract`, `make views` | the partitions' LEF and Liberty views, one corner a session, from the routed databases; `views` copies them to `views/` |
| `make top-place`, `make top` | the top's synthesis, floorplan, power grid and placement; `top` goes on through clock tree, routes, fill and GDS |
| `make signoff` | every level from synthesis to GDS, `signoff run` at every level, the project's own checks and flat timing; runs outside CI |
| `make flat-timing` | setup and hold across the hierarchy in sta, from the sign-off runs' netlists and parasitics |
| `make xcheck scan-check check-targets` | the project's own checks: four-state simulation after reset, scan shift through every chain of every level, SLVT, outline and channel targets |

A stage reruns when the content of its inputs changes; results go to `build/`.
`make ci` took 20 minutes in a clean clone with an empty home folder and an empty `build/`
(commit bc17709, on seven cores beside two detailed routes).

## Open

Every miss of the sign-off runs stands in `signoff/pending` with its figure.

- Top, sign-off: no whole run has ended. Three runs on top-final-1 were stopped by the kernel
  when the sign-off process reached 40.0, 43.9 and 46.7 GB (with other jobs beside it in the
  first two); its DRC splits the top into 490 windows (34 ended in 16 minutes), and drc, lvs and
  levels were never reached. The next run needs the machine to itself, and drc left out until
  the rest passes.
- Top, timing: setup -1,868.5 ps and hold -297.6 ps at sign-off. The worst paths run from a
  slice's source valid through the crossbar's select trees, which placement repair buffered for
  M7 wires and the router put on M2 to M6; these need repair on the global route's parasitics
  (runs/top-route). The register tree spreads 410 to 456 ps once routed.
- Top, routing: the facing pin plan (design review P8) took the global route's overflow from
  18,313 to 4,158 in a probe on clocked partition views (top-grt-9); the rest lies over the
  lookup's east edge. Both partitions are now routed on that plan; the top reruns from its
  floorplan on their final views (not yet run).
- Top, power: 10.675% static drop against 0.8%. The partitions' macro grid kept the rows' halo
  free of straps, which cut the middle channel's outer rows off, and the M7 straps over the
  partitions were sparse. The grid now has no halo there and M7 at 5.4 um: 1.31% on the same
  layout (runs/top-power), still over 0.8%.
- Top, electrical and scan: the test-mode net had slews up to 4.85 ns and the clk_reg chain
  ended on a synchroniser's first stage; the flow now buffers the test-mode net at every level
  and the stitch moves such a flop off the chain's end, neither yet in a top layout.
- Flat timing (flat-1) left 5,395 drivers without parasitics; by count they match the nets that
  cross a partition pin, whose SPEF halves the session does not join (not proven), so those
  nets' wire delay is missing from its figures.
- The global router gives no capacity on the layer above a hardened block's topmost obstruction,
  so the top's global route reads the partitions as core cells (`flow/sdmx_top/route_prepare.tcl`,
  runs/top-route).
- Slice on the facing pin plan: setup -11.1 ps on two paths from the N2H select flop, hold -4.2 ps
  on seven paths from the input upl_tx_tready, IR 1.2004% against 1.2%, nine pins up to 0.403 ns
  of slew, scan_out[0] without a port buffer, and its wire length 3.1% over the recorded figure
  (slice-signoff-3).
- Lookup on the facing pin plan: setup -7.4 ps on six paths from the input lk3_n2h_req_tag[0]
  and hold -3.3 ps on one scan path (lookup-signoff-3).
- These are for a scripted ECO on the routed partitions. The ECO of the previous layouts never
  routed (runs/partition-eco); its edits named instances of those layouts and were retired.
- The partitions' utilization in their final databases was 51.7% and 51.0% on the previous
  layouts (51.6% and 50.7% in the flow's reports of the new ones) against the 48% outline target,
  which `make check-targets CHECK_STAGE=final` reports as missed; the target is met at placement.
- The slice holds about 60,000 cells against the plan's estimate of 19,000 (`FRAMES` stays 16,
  runs/frames).
- The two late functional changes are not started, and no spare cells are placed yet.
- The partitions' detailed routes take 19 to 26 GB at four threads, 93 and 157 minutes; beside
  the top's sign-off runs they were stopped by the kernel (runs/partition-route, runs/top-route).
