Design review
=============

The plan was reviewed against the requirements by working concrete cases through it.
Each row gives the failing case, its severity, the change made and the test or run that covers
it.
Runs named ``test=...`` are runs of the top-level testbench; a row whose run does not pass yet is
listed in the project's open items.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Uplink 0 sends 64-byte frames to lane 0. An output that grants one frame at a time idles
       about five cycles between frames, so a 4-beat frame costs about 8 cycles against the
       6.72 it has, and the N2H buffer overflows.
     - serious
     - Pipelined arbitration: the source announces its last beat 3 cycles ahead and the output
       grants the next frame to follow with no idle cycle; a source may request its next copy
       from that cycle on.
     - ``test=workload`` (``line_rate_pct`` 100), ``test=sweep``
   * - R2
     - Slice 0 to lane 2 in region B took 9 to 10 cycles with request, grant and data registers
       counted, against a bound of 6.
     - serious
     - The 6 cycles count request, grant and data together; no register between a slice port
       and the region logic; the source keeps its next frame's first beats in its port stage.
     - crossbar assertions in the RTL (accept and first beat in the same output cycle), lookup
       latency assertion, placed timing of the crossing paths
   * - R3
     - Host unicast to a router on the network in a VEB channel never found the router's MAC,
       so every such frame also flooded the 127 other vports.
     - serious
     - Uplink frames in VEB channels learn their source MAC against the uplink; the entry's
       destination has an uplink flag.
     - ``test=learn``
   * - R4
     - A broadcast from vport 5 of a VEPA channel, reflected by the adjacent bridge, returned to
       vport 5, because VEPA host frames never learned.
     - serious
     - A VEPA host frame uses its key slot to learn its source MAC; the reflected group frame is
       keyed on its source MAC and that vport is removed.
     - ``test=learn``
   * - R5
     - A 42-byte hairpin flood had no beat to carry the mask of vports 96 to 127; an errored
       uplink frame in cut-through went out unmarked.
     - serious
     - Frames are padded to 60 bytes in the buffer; an error on the last beat is passed on the
       host's ``tuser`` for a frame that has started, and a frame not started is dropped and
       counted.
     - ``test=flood``
   * - R6
     - With a host ``tready``, about 13 beats were already on their way when it fell.
     - serious
     - The host transmit interface has no ``tready``; a credit is a whole receive buffer; the
       arbiter grants only with a credit in hand.
     - ``test=credits``
   * - R7
     - A MAC stalling mid-frame held a lockstep multicast, which held its lane and then every
       N2H queue behind it.
     - serious
     - Pause acts only between frames; a mid-frame stall is bounded (16 cycles, 16 between
       two stalls of one frame); the uplink FIFO is counted beat by beat; H2N frames start only when whole.
     - ``test=stall``
   * - R8
     - A reset of one clock domain alone replayed notices, or made the reader see 29 entries in
       a 16-entry FIFO, or completed an old register access.
     - serious
     - Either reset clears both sides of both crossings; each reset's minimum length (40 ns)
       covers the other domain's synchronizer. An access not acknowledged by the second rising
       edge of ``clk_reg`` after the reset falls never completes.
     - ``test=reset_core``, ``test=reset_reg``, ``test=reset_both``
   * - R9
     - With the first late change, a hairpin frame at the head of host 0's queue never won
       while credits stayed below a quarter, and host 0's uplink traffic stopped.
     - serious
     - A hairpin frame that loses to an uplink frame under the change is dropped and counted.
     - ``test=credits,uplink_first`` on the change's RTL (``make rev-bench``; F10)
   * - R10
     - The slice SRAMs did not fit the west half of the slice, leaving under 1 um for three pin
       channels.
     - serious
     - Each buffer's two banks face each other across their logic; the other three SRAMs stand
       in a column; the SRAMs take about 125 um of the width.
     - slice floorplan and global route
   * - R11
     - During a broadcast storm the vport map was read every cycle and a register write never
       got a cycle; a learn and a register write to one word could be applied in different
       orders to the two copies.
     - moderate
     - A register access takes a datapath cycle after 16 cycles of waiting; one write engine
       writes both copies in the same cycle and order.
     - ``test=tables``
   * - R12
     - 64-byte host frames grow to 68 bytes after the push, so the uplink could carry only 95.5%
       of them.
     - moderate
     - The workload offers 60-byte host frames (64 after the push) and 64-byte uplink frames.
     - ``test=workload``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Vport 5 of VEPA channel 3 sends unicast to an unknown MAC; the frame is reflected by the
       adjacent bridge, misses in the table and floods back to vport 5, because only group
       frames were keyed on their source MAC.
     - serious
     - A VEPA uplink unicast frame is resolved with two keys, its destination and its source
       MAC; on a destination miss the source's vport is removed from the flood. Worst pipe load
       0.893 keys a cycle.
     - ``test=learn``
   * - S2
     - Hundreds of learns at start-up fill the notice FIFO; a write engine that waits for space
       blocks a register write behind a learn, and the register port hangs.
     - serious
     - A notice that finds the FIFO full is dropped and counted in ``NOTICE_DROPS``; the write
       engine never waits for the FIFO; software rereads the table after an overflow.
     - ``test=tables``
   * - S3
     - A host pausing 1 us in the middle of a hairpin frame held its lane, and about 130 uplink
       frames for that lane were lost.
     - serious
     - Every H2N frame, hairpin frames included, starts only once it is whole.
     - ``test=errors``
   * - S4
     - A core reset alone cleared the lane's credit count while the DMA kept its buffers, so the
       lane dropped every frame from then on.
     - serious
     - ``host<i>_crd_ready`` is 0 from the reset until the sweep ends; when it rises the DMA
       returns a credit for every free buffer.
     - ``test=credits``
   * - S5
     - A 9,000-byte host frame filled the 4 KB buffer before its tail, never became whole, and
       stopped the lane until reset.
     - serious
     - Frames over 2,048 bytes are taken to their last beat, discarded and counted, and their
       space is freed.
     - ``test=errors``
   * - S6
     - Nothing cleared the SRAM tables after power-up, so unmapped S-VIDs reached random
       channels, a quarter of the lookup entries read as static, and the two copies differed.
     - serious
     - After each core reset every table is swept to zero; no frame or table access is taken
       until the sweep ends (at most 300 cycles).
     - ``test=errors``, ``test=reset_core``

Specification work
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - During a flood storm a register access takes a vport map cycle, but the host lane has no
       ``tready`` and the crossbar kept delivering beats, so the beat of that cycle had nowhere
       to wait.
     - serious
     - Every destination has a 16-beat FIFO counted beat by beat by its output, as the uplink
       destination has, so a stolen cycle delays the lane by one beat.
     - ``test=tables``
   * - P2
     - The uplink slice needed a channel table read to push each frame's tag, a third reader
       of the single-ported channel table.
     - moderate
     - The tag control field travels with the frame from its source slice.
     - ``test=workload``
   * - P3
     - A single source streaming to one output could not be granted its next frame in time,
       because it raised its request only after its copy had ended.
     - serious
     - A source may request its next copy from the cycle of ``last_soon``.
     - ``test=workload``
   * - P4
     - At ``AGE_PERIOD`` 1 the testbench found an entry still present after two passes of 1,024
       cycles; each aging visit is a read-modify-write through the write engine and takes up to
       8 cycles, and the interface manual gave no minimum.
     - minor
     - The rate is stated. Values 1 to 7 give one visit every 7 cycles, or 8 after a visit
       that changes an entry, and a step that falls due while a visit is pending merges with
       it. The check runs at ``AGE_PERIOD`` 1 against that rate.
     - ``test=learn``
   * - P5
     - The core reset left the top through one flop in region A and reached region B, the far
       slices and about 950 top flops in the same cycle; after placement repair the path from
       that flop to region B's arbiters took 1,234 ps.
     - serious
     - The last reset flop is copied for each region and each partition, and each copy is
       placed beside its loads.
     - top placement and clock tree runs
   * - P6
     - The scan ports sit on the west edge, so a partition chain's first and last flops were
       up to 450 um from their port, beyond one 1.0 GHz cycle with the ports' budget.
     - moderate
     - A plain pipeline flop in the top at each end of every partition chain, placed in the
       region next to the partition.
     - top placement runs; scan shift simulation
   * - P7
     - The slices drive some lookup request bits as constants (the N2H destination and the upper
       tag bits). A partition output with no clock arc left 56 lookup pins without a timing check
       at the top.
     - minor
     - The top ties those lookup pins to the same constants.
     - testbench (all runs), top early sign-off
   * - P8
     - The slices' 272 lookup request and response pins span 38 um of their east edge, while the
       lookup's matching pins span 91 um of its west or east edge, and the slices' pins more than
       about 70 um from their south edge (the H2N source, configuration and scan pins) face the
       lookup rather than a region.
       Those wires run along the 10 um channels beside the lookup, and the top's global route
       left 18,313 overflow there.
     - serious
     - One pin plan for the facing edges. Both partitions place the lookup pins by their
       distance from the middle channel, spread over 1 to 84 um from it, so that each slice
       pin meets its lookup pin at the same height (0.144 um apart at most at the top, under
       three tracks). The slices' crossbar, configuration and test pins take the part of the
       east edge below that, which faces a region. The pins are on M4: a mirrored slice can
       bring the pins of only one horizontal layer onto the top's tracks (M4 and M6 have no
       common offset under MX), and the top's M6 straps cross the channels. The top's
       floorplan stops (FLW 923) when a lookup pin is more than 0.2 um from its partner or a
       slice pin of another kind faces the lookup.
     - top floorplan (check in flow/sdmx_top/floorplan.tcl); top global route with the
       partitions' clocked views (top-grt-9)
   * - P9
     - The top's placement and clock-stage repair estimated signal wires at M7's resistance,
       while the router puts the crossbar's select-tree branches inside the regions on M2 to
       M6. The buffers sized for M7 were too weak for the routed wires, and setup fell from
       -476.6 ps after the tree to -1,708.6 ps on the global route's parasitics.
     - serious
     - The top's wire estimate for repair is the mean of M4 and M5
       (``flow/sdmx_top/wire_rc.tcl``); the global route then read -404.5 ps.
     - top-grt-11 and top-grt-13 (runs/top-route)
   * - P10
     - The top's crossbar logic and its register tree's trunks sit in the east halves of
       regions A and B and in the channel east of the lookup; the routes and the clock nets
       detour there, the register tree spreads 563 ps once routed (167 ps after the tree), and
       6,065 of the global route's 7,369 overflow is horizontal demand over the partitions on
       that side.
     - serious
     - Traced to the crossbar's select trees (P11) and to one register tree over both regions.
       With the selects kept and the synthesis buffers removed, the regions' cells spread evenly
       over x (2,100 to 2,900 a 20 um column). Each region's registers now hang on a buffer at the
       region's west end and get a tree of their own (``flow/sdmx_top/clock_prepare.tcl``): the
       spread after the tree fell from 208 to 42 ps at SS. The global route still overflows by
       5,958 on both sides of the lookup, and the register spread grows to 340 ps on its
       parasitics, where the clock root net crosses the middle channel; open in the pending
       list (top slack, clocks, routing).
     - top-place-9, top-cts-11, top-grt-15 (runs/top-place, runs/top-cts, runs/top-route)
   * - P11
     - Synthesis folds each crossbar output's select (source valid AND destination bit) into the
       AND-OR gate of every data bit, so one source valid fans out to 400 to 1,340 gates in both
       regions, and its buffer tree, built by synthesis before placement, had levels in
       alternate regions. The worst placed path crossed the lookup four times (-512.8 ps).
     - serious
     - The selects of each output are kept in a submodule through synthesis
       (``flow/sdmx_top/canonicalize.tcl``), so a valid drives one gate an output, and the
       synthesis buffers are removed before the floorplan's region votes
       (``TOP_REMOVE_ABC_BUFFERS``). The netlist's function is unchanged. Placed setup went to
       -17.2 ps with region P for the scan pipeline (P12).
     - top-place-6 to top-place-10 (runs/top-place); the rtl, equiv and gatesim checks of
       top-signoff-9
   * - P12
     - The scan pipeline's flops for chains 8 and 9 sat in region A, their port buffers in
       region B and their ports on the west edge, 816 ps against a budget of 470 ps.
     - minor
     - The scan pipeline's flops and the gates that touch only them form region P at the west
       end of the middle channel, beside the scan ports, and chain 10 starts and ends at the
       regions' west ends (``flow/sdmx_top/floorplan.tcl``, ``stitch.tcl``).
     - top-place-9, top-place-10 (runs/top-place)
   * - P13
     - With one tree a region, region P's scan pipeline flops hang on a trunk of their own from
       the clock port, whose delay chain the tree builder set on the placement estimate. The
       route made the root wire and the region branches later (the root runs about 1 mm round
       the lookup) and left region P's chain as it was, so its flops see the clock 408 ps
       before the regions' registers at SS, which fails the port register skew of the clocks
       check and leads the scan pipeline's hold misses.
     - serious
     - Region P's chain is set after the global route, on its parasitics, against the other
       registers' mean times the growth that the detailed route gave them on the same tree
       (``flow/sdmx_top/region_p.tcl``, ``TOP_CLOCK_ROUTE_GROWTH``): 16 buffers added in
       top-grt-17. At SS region P's flops now read 1,164 ps against 1,208 and 1,154 ps in
       regions A and B, but at FF 713 ps against 907 and 902 ps: a chain of buffers shrinks
       with the corner more than the regions' wire does. Partly fixed. A probe with region P's
       flops on a buffer of their own on the root tree (top-grt-18) put them 94 ps late at SS
       and 103 ps at FF, an offset of wire that a shorter branch can take out, and moved the
       root buffer to the channel junction west of the lookup; that structure is the next run.
     - top-signoff-9, top-grt-16, top-grt-17, top-final-4 with top-signoff-12's parasitics,
       top-grt-18 (runs/top-route)

After RTL freeze
----------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - The clock root ran from the west edge round the lookup to a first buffer on its east
       side, so every register saw about 1,075 ps of insertion at SS on the global route, and
       region P's chain of delay buffers, set to balance SS, left its flops 191 ps early at FF.
     - serious
     - The root tree's first buffer stands at the junction of the middle channel and the
       channel west of the lookup. Region P hangs on a buffer of its own next to it, so its
       branch is wire like the regions' branches, and three delay buffers in front of it are
       set on the global route. Registers' mean 622 ps at SS; region P within 12 ps of the
       others at SS and 7 ps at FF on the global route's parasitics.
     - top-cts-14, top-grt-19, top-grt-20 (runs/top-route); the routed result is still to come
   * - F2
     - Nearly all of top-grt-17's overflow (5,898 of 5,958) was horizontal demand over the
       partitions. A north slice was crossed on M7 by three bundles (its own host and uplink
       wires and the south slice's host wires, 987 wires), all in front of its datapath, 92 um:
       10.7 wires a micron against 15.6 tracks before the power straps. Where a column filled,
       the router stepped wires sideways over the slice, one gcell at a time, where there is
       no horizontal track.
     - serious
     - The slice spreads its north and south pins over the whole edge (4.2 wires a micron), and
       the top's grid gives back M7 over the lookup (F7). The top's ports stay at the x of the
       slice pins they serve.
     - the congestion report and the router's M7 use of top-grt-17 (runs/top-route); on the
       rebuilt slice's views and with 24 extra router iterations the overflow is 3 gcells
       (top-grt-22 to top-grt-25), each a jog of a broadcast net over a partition beside the
       channel west of the lookup
   * - F3
     - The regions were said to be at 79.5% with 14,146 buffers. The stage reports give 79.5% as
       the core's utilization with the partitions counted; the regions stand at 21.2% (A) and
       14.2% (B) of their rows after legalization (top-final-4), and the channels beside the
       lookup hold 206 cells, all of them repeaters and clock buffers. Of the buffers, 9,169 come
       from placement repair, on a wire model at the mean of M4 and M5 for every net, where the
       wires that cross a partition run on M7 at about 60% of that resistance.
     - moderate
     - None to the regions' size. Repair on the global route's parasitics (F5) is the step that
       can see which of the placement's buffers the routed wire needs.
     - top-final-4's stage reports (legalized.regions), top-grt-20's database
   * - F4
     - Line rate is not held at ``FRAMES`` = 12. Uplink 1 sends 64-byte frames at line rate to
       host lane 1 while the lane sends a 1,000-byte hairpin frame, and the N2H buffer drops 3
       uplink frames for want of a descriptor. Every held descriptor belongs to a frame waiting
       for its lookup or behind the hairpin frame, so no earlier release or allocation in the
       buffer can remove the loss. A 2,048-byte hairpin frame loses 8 uplink frames at 16.
     - serious
     - None in the RTL. ``FRAMES`` stays 16, the descriptors needed are derived in the plan
       (Levels), and only 24 holds line rate against the longest host frame. Open.
     - ``make frames-range`` (frames-range-1 in the FRAMES run record), ``test=limits`` at 12
       and 24, also with ``+hairpin_bytes=2048``
   * - F5
     - The top's global route stage ran no repair, so nets that the placement's wire model
       underestimated reached the detailed route unsized: a configuration address bit from
       ``u_core_regs`` to three slices reads 1.9 ns of slew at ``u_slice3/cfg_addr[6]`` on the
       global route's parasitics (top-grt-20), and 2,541 slews and 25 capacitance misses were
       left at sign-off (top-signoff-13).
     - serious
     - Design repair with 20% margins, then setup repair and hold repair with both corners
       loaded, on the global route's parasitics, each followed by legalization and an
       incremental route of the changed nets (``flow/sdmx_top/global_route.tcl``). On top-grt-21
       they took the worst setup from -124.7 to -90.5 ps and hold from -57.8 to -33.6 ps, but
       design repair took about 50 minutes and the stage stopped with EST-0104 after writing
       its database. On the rebuilt slice's views (top-grt-24) the stage ended cleanly in 89
       minutes: design repair took 71 for 1,008 buffers, because the resizer runs the global
       router once for each repeater it adds, and hold repair 12 for 606. Hold went from -72.7
       to +9.5 ps with no failing end, and 61 slews were left. The worst setup stayed at about
       -194 ps: the worst paths are port wires that the global router put on M3 in the gcell
       column beside a slice instead of M7 over it, which no repair moves. Open for setup.
     - top-grt-21, top-grt-24 (runs/top-route)
   * - F6
     - The top's detailed route stopped after two iterations (25,999 violations in top-drt-6),
       so drc and lvs were judged on an unfinished route.
     - serious
     - The iteration cap is gone; the detailed route is to start only on a global route
       without overflow (3 gcells were left, top-grt-24).
     - top-drt-8, uncapped: 304 markers after 19 iterations, mostly shorts at the partitions'
       pins, and unfinished (runs/top-route); drc and lvs not yet judged on a finished route
   * - F7
     - M8 and M9 carry only power yet stood at 10.8 and 21.6 um, while M7, the only layer that
       crosses a partition, gave 26.7% of its tracks over the lookup to straps at 5.4 um. The
       drop read at a partition depended on where its centre fell between two M7 straps (1.311%
       on VDD and 1.332% on VSS at slice 1 on top-final-4), and a grid changed later would alter
       M7's capacity under every route, repair and detailed route made before it.
     - serious
     - The grid is chosen first, on top-final-4 with sign-off's drop settings, and then kept.
       M8 and M9 pairs stand at 5.4 um. The M7 straps over each partition belong to its own grid
       and are placed by pitch from its centre line, 5.4 um over the slices and 10.8 um over the
       lookup, and 10.8 um elsewhere. The drop is 0.653% on VDD and 0.550% on VSS, and the lookup
       gives 357 of its 2,899 M7 tracks.
     - top-power-2 (runs/top-power), local drop runs ahead of the next top sign-off run
   * - F8
     - Flat timing (flat-4) reads 360 ps more setup loss and 70 ps less hold loss than the top's
       own sign-off on the partitions' views, and the two cannot both be right.
     - moderate
     - Traced on the worst path: flat-4's worst setup end (-670.0 ps) is
       ``u_slice3/u_cfg.access_wdata[29]``, reached from ``u_core_regs`` through a top buffer
       (max_cap3548, BUFx16f) whose routed net brings far more than the 0.32 ns slew limit to the
       slice's pin, where the slice's first cell, a hold delay cell, then takes 1,221.5 ps. The
       partitions' Liberty views give each input pin a scalar setup and hold value
       (write_timing_model), so the top's sign-off sees no slew at a partition pin. Flat timing
       is right on such paths; design repair on the global route (F5) removes their cause. The
       other ends were not traced.
     - flat-4, top-signoff-13, views/sdmx_slice_slow.lib
   * - F9
     - No incremental route. Every route ECO gave the detailed router the whole routed database,
       which worked over the whole die in every iteration and took wires and pin access from
       untouched nets. None of eight runs on the partitions finished (15 to 26 GB), so the top's
       hold ECO and the two functional ECOs had no way to a routed database.
     - serious
     - ``make eco-route`` (``make top-eco-route`` at the top) routes only the nets whose pins
       changed, in a scratch session from DEF with every other net held as fixed special wiring,
       splices their wires into the changed design, and checks every other net's wiring against
       the final database's. Held nets that the router's markers name are routed in a fresh
       session.
     - lookup-eco-7, lookup-signoff-6 and top-eco-3 (Partition ECO, Incremental detailed route)
   * - F10
     - The first late change applies "below a quarter" of a lane's 64 credits. A lane that
       settles at exactly 16 credits could be read either way, and a hairpin frame that loses
       at 15 credits had no stated fate: left waiting it starves host 0's queue (R9), and
       dropped silently the DMA cannot tell it from a lost frame.
     - moderate
     - The rule is active while the arbiter holds 1 to 15 credits and not at 16. A hairpin
       frame that loses to a granted uplink frame is dropped for that lane and counted in
       ``HOST_NOCREDIT``. With no credit the uplink frame is dropped instead and the hairpin
       frame stays at the head for the next decision. Both are stated in the interface manual's
       section on the second revision.
     - ``test=credits,uplink_first`` on the change's RTL: one uplink and one hairpin frame
       meet at 16 credits (both delivered) and at 15 (hairpin dropped and counted), then the
       overload of R9 with the DMA's model keeping 10 to 12 credits posted to lane 0, where
       host 0's frames to the network must all leave before the overload ends (59 of 60
       hairpin frames dropped)
   * - F11
     - The second late change adds a compare of 0x9100, gated by the ``TPID_ALT`` bit, to the
       TPID compare, whose registered result (``tpid_hit``) selects the realignment of every
       uplink beat and enables its 128-bit registers. New gates placed by the ECO in that cone,
       or a resized driver of its fan-out, can cost setup at the slow corner on a database that
       was closed without them.
     - moderate
     - The compare stays in front of ``tpid_hit``, so the fan-out is still driven by the same
       flop and only the logic in front of that flop grows. The enable is a flop
       of its own in the configuration unit, on an existing clock leaf.
     - ``test=limits,tpid_alt`` on the change's RTL; setup +28.0 ps at SS on the routed change-2
       slice database, with slack passing at every corner (slice-c2-signoff-4), and +25.7 ps on
       its second route (slice-c2-signoff-6, late changes)
   * - F12
     - The hand-off SDC depended on the sign-off command's installation: each mode's SDC sources
       its clock helper to count the port budgets from the mean register clock arrival, so it
       cannot be read where that command is not installed. Written out as plain values, the
       budgets are right at one corner only. The top's mean arrival was 1,191.5 ps at SS and
       904.7 ps at FF in handoff-1, an unrecorded run on earlier databases, so a minimum input
       delay taken at SS would be 287 ps late at FF and hide input hold misses from the chip's
       owner.
     - serious
     - ``make handoff`` writes each mode's SDC with ``write_sdc`` in a session with all three
       corners loaded. Every budget carries ``-reference_pin`` on the clock pin of the register
       nearest the mean arrival at every corner, so one SDC a mode serves every corner. The
       written SDC must source nothing, and is read back in ``sta`` with the netlist, Liberty
       and SPEF at every corner against the flow's SDC on the database.
     - handoff-1 (integration notes, Port budgets and Hand-off views), an unrecorded run on
       earlier databases that has not been reproduced, with both checks failing on a bad input
   * - F13
     - Four host lanes sent 64-byte frames of VEPA channels with learning on as fast as
       ``tready`` allowed, one every 4.2 cycles, beside line-rate uplinks. The pipes took
       round-robin turns among their four requesters, so each uplink got one pop in four, less
       than the two keys a frame that a unicast miss needs. The uplink receive side ran out of
       its eight decision slots and lost 21 of 300 frames on every uplink, counted nowhere.
     - serious
     - A pipe pops a waiting N2H request before any H2N request and takes turns between its two
       slices within each direction, so that the host lanes wait on their credits and then on
       ``tready`` (plan, Key and learn budget).
     - ``test=learn`` (uplink_priority: errored and then good host frames beside 300 uplink
       frames a lane, every uplink frame delivered and ``RX_FRAMES`` 300), ``test=sweep`` (two
       host lanes of a pipe offering keys beside line-rate uplinks progress in turns)
