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

![routed top](doc/images/sdmx_top_routed.png)

The routed top of run top-final-5: four slices in a 2x2 array, the lookup partition in the centre
column, and the crossbar's regions A and B below and above it. The routed slice (run slice-drt-1)
and the top's congestion and clock nets are pictured in `doc/images/`, with the global router's
congestion map of an earlier build in `sdmx_top_congestion_global_route.png` (drawn by `make
top-congestion-picture` from top-grt-28's repaired database; the partitions read as full).

**Status: not signed off** (the slice's layout at 72cf0cd to 00d2596, signed off at f000e2e; the
lookup's at cb74ea4, signed off there; the top's routed figures at 913603a on earlier views, and the top's global route
on the current views at 482ff74; the [run table](runs/index.rst) gives each run's commit). RTL freeze stands at
65f1a73.
Since then `FRAMES` takes its default from a define, the uplink receive side keeps frames of
up to 2,048 bytes once their tag is removed (more than 2,052 bytes as received are cut), so that
a VEPA channel's longest host frames come back whole from the adjacent bridge, and each lookup
pipe pops N2H requests ahead of H2N requests, so that host lanes sending faster than line rate
wait on `tready` instead of taking the lookups that line-rate uplink frames need. `test=limits`
and `test=learn` (its `uplink_priority` part) check these and failed on the previous RTL
(runs/slice-rebuild, runs/lookup-priority).

- Lookup: built again from synthesis on the new pipe (lookup-build-1), with an outline of
  185.328 x 185.49 um from its synthesis, and closed by its eco stage and a route ECO with two
  delay cells (lookup-eco-route-2 at cb74ea4). **SIGNOFF PASS**, 28 checks, with its figures
  recorded (lookup-signoff-9): setup +21.8 ps at SS, hold +3.3 ps at FF, drop 0.465%, gate-level
  simulation 24 of 24 on the synthesized and final netlists with the new bench runs, drc, lvs and
  mutants among them. The views were written again from it (abstract-7) and are committed under
  `views/`.
- Slice: built again at 72cf0cd with the new uplink limit and the scan restitch's walk stopped
  at a net with other sinks (slice-grt-5, slice-drt-4, slice-eco-14), in a 235.0 x 157.4 um
  outline (36,993 um2) derived from its new synthesis, with route ECO edits new for this layout
  (slice-eco-route-11 at 00d2596). **SIGNOFF PASS**, 28 checks, with its figures recorded
  (slice-signoff-16): setup +2.5 ps at SS, hold +10.0 ps at FF, gate-level simulation 24 of 24
  on the synthesized and final netlists, drc, lvs, routing and drop among them. Its views were
  written again from that database, one corner a session (abstract-6), and are committed under
  `views/`. The scan shift, four-state and connectivity checks pass on it (checks-final-5).
- Top: on the rebuilt slice's views its global route stage reached setup -73.9 ps at SS on 87
  ends and hold -8.5 ps at FF on 6 ends, overflow 35 (top-grt-31 at d298fbc, with hold repair
  that keeps setup). Its detailed route came down to 36 markers after 42 iterations and was
  ended by a session's stop with no database written (top-drt-15). The top was built again
  from its floorplan on the rebuilt lookup's views through its global route stage (top-build-1
  at 482ff74): setup -67.4 ps at SS on 126 ends, hold +13.4 ps at FF, overflow 30. It is not
  routed further and not signed off on any current views. The last routed top, top-final-5, was
  built on older views: setup -144.7 ps and hold -51.0 ps at SS in sign-off's slack check
  (top-signoff-14, slack and routing only); its last whole sign-off is top-signoff-13 on
  top-final-4.
- The route ECO that the late changes need is a make stage (`make eco-route`): only the changed
  nets are routed, with every other net held (lookup-eco-7: 2 nets in 10 s; top-eco-3: 17 min).
- Late changes: both are patches in `eco/` that pass their testbench runs on the changed RTL
  (`make rev-bench`). Change 2 is routed on the rebuilt slice by the route ECO stage, which now
  keeps a track free beside held clock wiring (rev-eco-change2-7). Its configuration's sign-off
  (slice-c2-signoff-10) passes 26 checks, gate-level simulation 24 of 24 on the change's
  netlists, equivalence, frozen, lvs and mutants among them. It is open on 78 corner spacings
  against held wires, which the scratch router does not check (22 in the deck). Its setup at
  `cfg_addr[2]` (-5.4 ps there, from 1.6 fF that the patch's wires add to a delay cell's net,
  probe-c2-1) is mended by a threshold-voltage swap in the patch's edit: +0.8 ps at SS in
  sign-off's slack check on the route again (slice-c2-signoff-11, whose other checks had not
  ended at this commit). rev2's slice takes the same patch with the same figures. Change 1 is a 93-cell patch at the arbiters that masks the
  round-robin pointer's hairpin bits, proved equivalent on top-final-4's database
  (top-eco-priority-11); it is not routed, since no top is routed on the current views
  (runs/late-changes).
- Hand-off views: `make handoff` writes each level's GDS, LEF, netlist, Liberty and SPEF at every
  corner and a standalone SDC a mode. The hand-off figures come from handoff-1, a run with no
  run record on earlier databases, and have not been reproduced since.
- `FRAMES` stays 16: line rate is not held at 12, and only 24 holds it behind the longest
  hairpin frame (runs/frames).

## Targets

Setup is at the slow corner and hold at the fast corner, with the constraints' derates.
Placement figures use ideal clocks and placement parasitics, clock-tree figures the built tree
and placement parasitics, and routed figures extracted parasitics. Figures that rest on the
SRAMs' typical-only views are estimates.

| target | specification | measured | run | state |
|---|---|---|---|---|
| core clock, setup at SS | 1.0 GHz, slack >= 0 | lookup +21.8 ps (lookup-signoff-9); slice +2.5 ps (slice-signoff-16); top -73.9 ps at global route with repair on the previous lookup's views (top-grt-31), -295.8 ps in an older routed database's final report (top-final-5), -308.4 ps at sign-off (top-final-4), -670.0 ps flat | lookup-signoff-9, slice-signoff-16, top-grt-31, top-final-5, top-signoff-12, flat-4 | partitions met; top open |
| hold at FF | slack >= 0 | lookup +3.3 ps (lookup-signoff-9); slice +10.0 ps (slice-signoff-16); top -8.5 ps at FF at global route with repair on the previous lookup's views (top-grt-31), -43.9 ps at FF and -74.3 ps at SS in an older routed database's final report (top-final-5), -110.6 ps at sign-off (top-final-4), -40.4 ps flat | lookup-signoff-9, slice-signoff-16, top-grt-31, top-final-5, top-signoff-12, flat-4 | partitions met; top open |
| routing | no DRC marker | lookup and slice clean at sign-off; change-2 slice 78 corner spacings; top global route overflow 35 (top-grt-31), its detailed route at 36 markers after 42 iterations when a stop ended it (top-drt-15); on older views the detailed route ran to its end with 17 markers (top-drt-13) | lookup-signoff-9, slice-signoff-16, slice-c2-signoff-10, top-grt-31, top-drt-15, top-drt-13 | partitions met; top and change 2 open |
| workload line rate | 100% | 100.0% (`FIGURE line_rate_pct`) | bench-4 | met on RTL |
| line rate across `FRAMES` 12 to 24 | no frame lost in `test=limits` | 3 uplink frames lost at 12 (12 behind a 2,048-byte hairpin frame), none at 24; 16 holds hairpin frames up to 1,200 bytes | frames-range-1, frames-sweep | open at 12 |
| die area | slice 37,070, lookup 34,410, top 240,000 um2 | slice 36,993 um2 (slice-signoff-16), lookup 34,376 um2 at sign-off (lookup-signoff-9); top 239,545 um2 on the new views (top-place-11); top outline unchanged (239,959 um2), not run since the goals came | slice-signoff-16, lookup-signoff-9, top-place-11 | slice and lookup met; top not run |
| lookup round trip | at most 11 cycles | 8 cycles | lookup unit bench, RTL assertion | met on RTL |
| crossbar transit | at most 6 cycles | 6 cycles, near and far | top unit bench, RTL assertions | met on RTL |
| slice outline | 3:2 at 48% | 1.50 at 48.2% (232.9 x 155.5 um) at placement, 51.9% in the final database | slice-place-2, checks-final-2 | met at placement |
| lookup outline | square at 48% | 1.00 at 48.2% (183.2 x 183.3 um core) at placement, 50.9% in the final database | lookup-build-1, lookup-signoff-9 | met at placement |
| top channels | at most 10 um | 9.77 to 9.98 um in the final database | checks-final-4 | met |
| routing layers | partitions M6, top M7 | partitions routed to M6 | slice-signoff-2, lookup-signoff-2 | partitions met |
| SLVT share | at most 28% at each level | slice 7.9%, lookup 11.5% in the final databases (checks-final-5); top 7.0% in top-final-4's | checks-final-5, checks-final-4 | met |
| static IR | 1.2% a partition, 0.8% top | slice 1.023%, lookup 0.465% at sign-off; top 1.3114% (VDD) and 1.3317% (VSS) at sign-off, 0.653% and 0.550% with the new grid on the same layout in a local run | slice-signoff-16, lookup-signoff-9, top-signoff-12, top-power-2 | partitions met; top open |
| cells, planning estimate | slice 19,000, lookup 21,000, top 13,000 | slice 60,409, lookup 33,178 (routed), top 34,044 (routed) | slice-eco-route-11, lookup-eco-route-2, top-final-5 | over the estimate |
| coverage | 90% of lines and branches | slice 99.5 and 98.5%, lookup 99.5 and 99.4%, top 99.6 and 98.8% | coverage-1 | met |
| mutants | 26 of 30, 14 of 20 in control | lookup pass on the new pipe (six survivors), slice 26 and 16, top 28 and 18 on the new pipe and bench | lookup-mutants-33, slice-signoff-2, mut33-top | met |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file: `common/` wrappers of SRAMs, clock gates and synchronizers, `slice/`, `lookup/`, `top/` |
| `sim/` | simulation models of the four fakeram SRAMs |
| `tb/`, `model/` | the self-checking top-level testbench and the reference model of the frame flow |
| `flow/` | constraints by level and mode (`sdc/`), the Tcl flow library (`lib/`) and each level's setup, floorplan, power grid and clock files |
| `signoff/` | sign-off configurations (one per level and revision), the locked limits and the pending list |
| `eco/` | the late changes as patches of the RTL, testbench and model, the make rules that apply them to copies, and the scripts that patch the routed databases |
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
| `make eco BLOCK=...` | the scripted threshold-voltage swaps on a routed partition (`flow/<block>/eco.tcl`, `flow/lib/vt_swap.tcl`), which keep every wire |
| `make eco-route BLOCK=...`, `make top-eco-route` | the route ECO stage: the edits of `flow/<block>/eco_route.tcl` (or `ECO_ROUTE_EDITS`), only the changed nets routed with every other net held, and a check that every other net's wiring is unchanged |
| `make rev-bench`, `make rev-eco-change1 rev-eco-change2 rev-eco-rev2` | the late changes: each revision's RTL copy with its patches from `eco/` and its testbench runs; the patches of the routed databases |
| `make frames-range` | testbench runs at `FRAMES` 8 (must fail), 12 and 24 |
| `make abstract`, `make views` | the partitions' LEF and Liberty views, one corner a session, from the routed databases, written again only when an input's content changed (a digest beside them in `build/abstract`); `views` copies them to `views/` |
| `make top-place`, `make top` | the top's synthesis, floorplan, power grid and placement; `top` goes on through clock tree, routes, fill and GDS |
| `make signoff` | every level from synthesis to GDS with the partitions' ECO stages, `signoff run` at every level, the project's own checks, flat timing and the `FRAMES` range runs; runs outside CI |
| `make top-budget-probe` | a trial: the top's global route on its clock-tree database without repair, timed with the SDC as read at load or, with `PROBE_REREAD=1`, read again on the route's parasitics |
| `make top-congestion-picture` | the global router's congestion map of the top's global route stage, drawn again into `doc/images/` |
| `make flat-timing` | setup and hold across the hierarchy in sta, from the sign-off runs' netlists and parasitics |
| `make handoff HANDOFF_REVISION=base` | a revision's views of every level for the chip's owner in `build/handoff/<revision>/`: GDS, LEF, netlist, Liberty and SPEF at every corner, one standalone SDC a mode, each SDC read back in sta, and a manifest of what they were written from |
| `make xcheck scan-check check-targets` | the project's own checks: four-state simulation after reset, scan shift through every chain of every level, SLVT, outline and channel targets |
| `make check-connectivity` | the logic of each level's clock tree and last database against its placed database, through buffers, delay cells and inverters, and the same check failing on a damaged copy |

A stage reruns when the content of its inputs changes; results go to `build/`.
`make ci` took 17 to 24 minutes on seven or more cores in clean clones with an empty home folder and an empty `build/`
(commits afb3e8b, 79cd2a0 and 8a63f01 on seven cores, 90b320e on seven cores beside a detailed
route, bcad2c1 in 19 minutes on fourteen cores, 5f9f462 in 20 minutes on fourteen cores
beside the top's scan check and a clock-tree stage, e603dc9 in 24 minutes beside a detailed
route, 45e905a in 21 minutes beside a slice sign-off run, 78d7cb4 in 23 minutes beside the top's
detailed route and a route ECO, 16da8eb in 20 minutes beside the same detailed route, and
f0c8eee in 24 minutes beside the top's placement and a slice sign-off run, 0c14074 in 19
minutes and 584f948 in 17 minutes, both on seven cores beside the top's detailed route). On
three cores beside the top's detailed route it took 37 minutes at 4ae5902, 42 at 6fb7371 and
31 at 4ffd1c7. At 72cf0cd it took 34 minutes on three cores beside two detailed routes, at 0604652 41 minutes on
three cores, at ee768a3 26 minutes on eight and at c662e1e 39 minutes on three.

## Open

Every miss of the sign-off runs stands in `signoff/pending` with its figure.

- Top: no top is routed on the current partitions' views. The lookup's rebuild changed its
  views, so the top is built again from its floorplan (top-build-1), and its detailed route,
  route ECO and whole sign-off follow. On the previous lookup's views its global route stage read
  setup -73.9 ps at SS on 87 ends (top-grt-31), where long port wires into slices, routed on M3
  in the channels rather than on M7 over the slices, set the worst ends (`upl3_tx_tready` to
  slice 3) and the notice FIFO's flops saw 247 ps of clock skew between them at SS; its detailed
  route reached 36 markers after 42 iterations (top-drt-15). The top's pending rows still give
  the figures of older layouts (top-final-4 in sign-off, top-final-5 in the flow), and its route
  ECO edits (setup repair on the routed parasitics, hold repair that keeps setup) have not run on
  a routed top.
- Flat timing (flat-4) parts from the top's own sign-off where a routed net brings a slew far
  over the limit to a partition pin, since the partitions' views give scalar setup and hold
  values (design review F8); the other ends were not traced.
- Flat timing now fails on negative slack and on drivers without parasitics, but it was not run
  (it needs whole sign-off runs of all three levels); the `flat_timing` row stands.
- The top's crossing waiver now names `xs_n2h_tmeta` bits 15 to 30 only; the crossings check
  reads the top's final netlist, so it has not judged the narrower waiver yet.
- Late changes: change 2 is open on its slice (78 corners against held wires, 22 corner spacings
  in the deck, the `sdmx_slice.change2` rows), and then needs a
  whole run with `--record`. The patch's edit now takes that path's last delay cell to its L
  flavour (rev-eco-change2-9 at c662e1e), and sign-off's slack check passes: setup +0.8 ps at SS
  and hold +9.5 ps at FF (slice-c2-signoff-11, and the same check in slice-rev2-signoff-2 on
  rev2's slice); neither run had ended at this commit, so their other checks are unread. rev2's
  slice takes the same patch and reads the same misses. Change 1 is proved at the edit step on
  top-final-4 only. Neither change is on a routed top yet, and no revision's hand-off views were
  written. `make signoff` also builds the revisions, their slice views and change 2's top
  (`make rev-signoff`), but no clean-clone run of it was made, so release 1.0 is not declared.
- Re-applying a revision's patches (`make rev-change2`) empties the revision's folder, its routed
  databases included, so the routed revisions are built again after any change to the RTL, bench
  or model.
- The crossbar's host-lane outputs take uplink and hairpin frames in round-robin turns, as the
  base revision specifies, so a long hairpin frame can still cost uplink frames behind it; they
  are counted as overflow (the `frames_range` row). A tagged uplink frame that finds all eight
  decision slots busy is still counted nowhere; with the new pipe order no run reaches that case.
- The partitions' route ECO edit sessions (the slice's and the rev patches') still read the SDC
  before the parasitics; the lookup's edit and every eco stage now read it again on them.
- The stage report now reads the SDC again on its parasitics and reads run times with 08 and 09
  seconds. The script is one of the clock step's inputs, so the partitions' stage keys changed
  with it (0604652) although their databases do not depend on it: `make eco-route` and `make
  eco` build them again from their clock trees.
- `FRAMES`: line rate is not held at 12 (the `frames_range` row), and at 16 a 2,048-byte hairpin
  frame costs 8 uplink frames behind it.
- The partitions' utilization in their final databases is about 51% against the 48% outline
  target (`make check-targets CHECK_STAGE=final`); it is met at placement.
- The slice holds about 60,000 cells against the plan's estimate of 19,000.
- Memory binds this machine: the partitions' detailed routes take 19 to 26 GB, the top's 26 GB
  at eight threads, and a whole top sign-off run 43.4 GB in one process, which needed a 20 GB
  swap file beside it (not part of the repository).
