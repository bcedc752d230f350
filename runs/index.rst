Runs
====

Every run of the flow or of the sign-off command that decided something is listed here, failed
ones too.
Timing is at the slow corner with the derates of the constraints; up to placement the clocks
are ideal and the parasitics are estimated from placement, so those figures are estimates.
Overflow is from a global route run on the placed database.
The DRC column gives the detailed router's markers, after its first iteration where the route
did not finish.
From the clock tree on, hold is given at the slow (SS) and fast (FF) corners with the tree built;
routed figures use extracted parasitics.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC markers
     - area and notes
   * - slice-synth-1
     - before 73d9dbd
     - sdmx_slice
     - synthesis
     - --
     - --
     - --
     - --
     - --
     - 58,832 cells
   * - slice-place-1
     - before 73d9dbd
     - sdmx_slice
     - global placement
     - +84.1
     - 0
     - -11.3 (ideal)
     - --
     - --
     - 224.8 x 150.1 um, 51.5%
   * - slice-place-2
     - 8355f99
     - sdmx_slice
     - detailed placement
     - +58.5
     - 0
     - -11.9 (ideal)
     - 0
     - --
     - 232.9 x 155.5 um, 48.2%, 53,098 cells
   * - lookup-synth-1
     - before 73d9dbd
     - sdmx_lookup
     - synthesis
     - --
     - --
     - --
     - --
     - --
     - 27,007 cells
   * - lookup-place-1
     - before 73d9dbd
     - sdmx_lookup
     - global placement
     - +104.9
     - 0
     - -16.0 (ideal)
     - --
     - --
     - 179.1 x 179.3 um, 48.3%
   * - lookup-place-2
     - 8355f99
     - sdmx_lookup
     - detailed placement
     - +72.8
     - 0
     - -8.0 (ideal)
     - 0
     - --
     - 183.3 x 183.3 um, 48.4%, 28,931 cells
   * - lookup-cts-1
     - trial
     - sdmx_lookup
     - clock tree
     - no miss
     - --
     - -103
     - --
     - --
     - hold repair stopped (RSZ-0060)
   * - lookup-cts-2
     - 0f80bae
     - sdmx_lookup
     - clock tree
     - +2.1
     - 0
     - +26.0 SS, +9.0 FF
     - --
     - --
     - 33,609 cells
   * - lookup-grt-1
     - 0f80bae
     - sdmx_lookup
     - global route
     - +4.3
     - 0
     - +34.9 SS, +13.9 FF
     - 0
     - --
     - 34,021 cells
   * - lookup-drt-1
     - 0f80bae
     - sdmx_lookup
     - detailed route, first iteration
     - --
     - --
     - --
     - --
     - 13,699
     - stopped in its first iteration; later routes superseded it
   * - slice-cts-1
     - 0f80bae
     - sdmx_slice
     - clock tree
     - +2.0
     - 0
     - +28.7 SS, +10.4 FF
     - --
     - --
     - 59,610 cells
   * - slice-grt-1
     - 0f80bae
     - sdmx_slice
     - global route
     - +0.3
     - 0
     - +33.8 SS, +13.5 FF
     - 0
     - --
     - 60,123 cells
   * - slice-drt-1
     - 0f80bae
     - sdmx_slice
     - detailed route, first iteration
     - --
     - --
     - --
     - --
     - 25,556
     - stopped by the out-of-memory killer at 27.3 GB
   * - top-place-1
     - 18185e5
     - sdmx_top
     - legalized placement
     - -1,121
     - -108,200
     - --
     - --
     - --
     - 695.4 x 345.1 um, regions 21.2% and 14.2%
   * - top-place-2
     - f4d8d6a
     - sdmx_top
     - global placement, then wire buffering in a scratch run
     - -792.5 (global), -303.4 (buffered)
     - -292,162 (global), -25,601 (buffered)
     - --
     - --
     - --
     - crossbar paths met; the core reset fan-out and scan_in to u_slice1 fail

   * - slice-drt-2
     - 0722042
     - sdmx_slice
     - detailed route, third iteration
     - --
     - --
     - --
     - --
     - 3,135 after the second iteration
     - stopped by the out-of-memory killer at 29.0 GB beside a simulation build
   * - slice-drt-3
     - 0722042
     - sdmx_slice
     - detailed route, fill
     - -24.4
     - -24.4
     - +13.4 SS, +0.1 FF
     - --
     - 0
     - 60,123 cells, 118.8 minutes of routing with 8 threads
   * - lookup-grt-2
     - 0722042
     - sdmx_lookup
     - global route, rebuilt from the floorplan
     - +4.3
     - 0
     - +34.9 SS, +13.9 FF
     - 0
     - --
     - the same figures as lookup-grt-1
   * - lookup-drt-2
     - 0722042
     - sdmx_lookup
     - detailed route, fill
     - +1.5
     - 0
     - +35.3 SS, +6.5 FF
     - --
     - 0
     - 34,021 cells; 4 threads beside slice-drt-3
   * - top-place-3
     - 0722042
     - sdmx_top
     - detailed placement, views from the partitions' clock trees
     - -630.4
     - -133,707
     - -34.4 (ideal)
     - --
     - --
     - 27,339 cells; placement repair at M7 resistance, report at the platform's; legalized without fences
   * - top-cts-1 to top-cts-3
     - 0722042
     - sdmx_top
     - clock tree, timing repair
     - --
     - --
     - --
     - --
     - --
     - each stopped in repair on a different cause (top-cts)
   * - top-cts-4
     - 079e2f9
     - sdmx_top
     - clock tree, timing repair, views from the partitions' clock trees
     - -12.3 at repair, -357.5 at the platform's wire resistance
     - -222,711
     - -150.2 SS, -176.2 FF at the platform's wire resistance; -1.1 at repair
     - --
     - --
     - 31,126 cells; register latency 823 to 1,049 ps at SS
   * - top-cts-5
     - 079e2f9
     - sdmx_top
     - clock tree on the routed partitions' views
     - see top-cts
     - --
     - --
     - --
     - --
     - registers 674 ps against 819 ps inside the partitions after the trunk trim
   * - top-cts-6, top-grt-2
     - 21d26a9
     - sdmx_top
     - placement again at density 0.60, clock tree with the trim undone at overshoot, global route with M7 open
     - --
     - --
     - --
     - 28,800 at the 5th extra iteration
     - --
     - registers 46.7 ps ahead of the partitions; stopped in the route's extra iterations (top-route)
   * - top-place-5
     - 21d26a9
     - sdmx_top
     - detailed placement at density 0.30
     - -513.5
     - -147,478
     - -16.2 (ideal)
     - --
     - --
     - 27,415 cells; region A's row beside the lookup 49% full instead of 67%
   * - top-cts-7
     - 21d26a9
     - sdmx_top
     - clock tree, timing repair
     - +0.6 at repair, -491.0 at the platform's wire resistance
     - -322,386
     - -42.8 FF at the platform's wire resistance; +9.4 at repair
     - --
     - --
     - 31,457 cells, 61 hold buffers; registers 43.8 ps ahead of the partitions
   * - top-grt-3 to top-grt-7
     - 27a5aaf
     - sdmx_top
     - global route
     - --
     - --
     - --
     - 11,000 at the 10th extra iteration
     - --
     - stopped or failed: slow convergence, clock-rule restarts, repair time, stock stage's incremental routes (top-route)
   * - top-grt-8
     - 27a5aaf
     - sdmx_top
     - global route, 12 extra iterations
     - -1,548.1
     - -936,528
     - -214.6 FF
     - 18,313
     - --
     - register clock latency 1,052 ps mean, 357 ps spread at SS
   * - top-drt-1
     - 27a5aaf
     - sdmx_top
     - detailed route, stopped
     - --
     - --
     - --
     - --
     - 25,134 at 30% of the first iteration
     - stopped after 7 minutes at 16.6 GB
   * - top-drt-2
     - 660507f
     - sdmx_top
     - detailed route capped at three iterations, stopped
     - --
     - --
     - --
     - --
     - 30,382 at 40% of the first iteration
     - stopped after 13 minutes
   * - top-drt-3
     - 660507f
     - sdmx_top
     - detailed route capped at the router's first iterations
     - --
     - --
     - --
     - --
     - 74,367 after the first iteration, 34,541 after the second
     - 29 minutes and 22.8 GB an iteration; 1,956,850 um of wire after the first, 41% on M7
   * - top-final-1
     - 51b10c6
     - sdmx_top
     - fill, final database, GDS
     - -1,868.5
     - -1,276,380
     - -297.6 FF
     - --
     - 27,632
     - extracted parasitics; GDS merged with both partitions'
   * - lookup-eco-1 to lookup-eco-5
     - 27a5aaf
     - sdmx_lookup
     - incremental detailed route after the ECO edits
     - --
     - --
     - --
     - --
     - about 510 to 550 left after each iteration
     - none finished (partition-eco)
   * - lookup-grt-p8
     - b5f54ba
     - sdmx_lookup
     - global route on the facing pin plan
     - +3.5
     - 0
     - +29.0 SS, +3.0 FF
     - 0
     - --
     - clock tree +16.4 ps; register latency 341 ps mean at SS; 34,500 cells; detailed route stopped twice by the kernel's memory limit (top-route)
   * - slice-grt-p8
     - b5f54ba
     - sdmx_slice
     - global route on the facing pin plan
     - -1.0
     - -1.0
     - +34.1 SS, -5.8 FF
     - 0
     - --
     - clock tree -5.9 ps; 60,403 cells; 51.6% utilization
   * - lookup-drt-p8
     - bc17709
     - sdmx_lookup
     - detailed route, fill, final database and GDS on the facing pin plan
     - +2.5
     - 0
     - +13.7 SS, -3.3 FF
     - --
     - 0
     - 13,657 violations after the first iteration, 0 after the seventh; four threads, about 95 minutes and 19 GB; picture doc/images/sdmx_lookup_routed.png
   * - slice-drt-p8
     - bc17709
     - sdmx_slice
     - detailed route, fill, final database and GDS on the facing pin plan
     - -11.1
     - -24.6
     - +34.9 SS, -1.6 FF
     - --
     - 0
     - 25,578 violations after the first iteration, 0 after the eighth; four threads, 157 minutes and 25.9 GB; 60,403 cells; picture doc/images/sdmx_slice_routed.png
   * - top-grt-9
     - b5f54ba
     - sdmx_top
     - global route, probe on the partitions' clocked views
     - -1,563.2
     - -693,294
     - -210.6 FF
     - 4,158
     - --
     - facing pin plan; 3,939 of the overflow on M6, over the lookup's east edge; register latency spread 410 ps at SS (top-route)
   * - top-grt-10
     - a0a7520
     - sdmx_top
     - global route on top-grt-9's clock tree, routed by resistance, critical nets first
     - -1,058.5
     - -424,196
     - -103.3 (worst corner)
     - 4,157
     - --
     - a probe outside the make flow (its script is in the record); repair after it stopped for memory (top-route)
   * - lookup-eco-6
     - 9df3c56
     - sdmx_lookup
     - threshold-voltage swaps on the routed database, no new wire
     - +19.1
     - 0
     - +16.6 SS, +1.5 FF
     - --
     - 0 (the routed database's)
     - 76 swaps; sign-off setup +10.3 ps, hold +1.5 ps (partition-eco)
   * - slice-eco-6
     - 9df3c56
     - sdmx_slice
     - threshold-voltage swaps on the routed database, no new wire
     - +20.1
     - 0
     - +34.9 SS, -1.6 FF
     - --
     - 0 (the routed database's)
     - 87 swaps; slews over the limit 9 to 1; the input hold miss has no swap left (partition-eco)
   * - top-cts-8
     - 1aaf674
     - sdmx_top
     - floorplan to clock tree on the partitions' final views (before their swaps)
     - -476.6
     - -247,926
     - -16.1 SS, -40.3 FF
     - --
     - --
     - placement -562.2 ps at the M7 wire estimate; 14,193 buffers (top-route)
   * - top-grt-11
     - 1aaf674, with a repair step not kept
     - sdmx_top
     - global route on top-cts-8
     - -1,708.6
     - -456,775
     - -223.8 (worst corner)
     - 6,410
     - --
     - design repair on its parasitics stopped after 2,000 of 37,489 nets in 3 minutes (top-route)
   * - top-cts-9
     - faec05e
     - sdmx_top
     - floorplan to clock tree on the swapped partitions' views, signal wires estimated at the M4/M5 mean
     - -424.3
     - -99,205
     - +1.9 SS, -0.5 FF
     - --
     - --
     - placement -512.8 ps; 18,312 buffers; register latency spread 167 ps at SS; 13.9 minutes (top-route)
   * - top-grt-12
     - faec05e, with the repair on
     - sdmx_top
     - global route on top-cts-9, with timing repair in an incremental route
     - -406.4
     - -207,773
     - -307.7 FF
     - 7,369
     - --
     - repair had not ended its first move after 9 minutes; stopped (top-route)
   * - top-grt-13
     - faec05e
     - sdmx_top
     - global route on top-cts-9, no repair
     - -404.5
     - -202,402
     - -130.9 SS, -307.7 FF
     - 7,369
     - --
     - register latency spread 410.6 ps at SS; the register trunk zigzags in the channel east of the lookup; 6,065 of the overflow is horizontal over partitions, nearly all on the east side (top-route)
   * - top-drt-4
     - faec05e
     - sdmx_top
     - detailed route (two iterations) and fill on top-grt-13
     - -727.5
     - -392,243
     - -276.0 SS, -421.3 FF
     - --
     - 77,902 after the first iteration, 44,968 after the second
     - 74 minutes at eight threads, 24.3 GB; register latency spread 563 ps at SS (top-route)
   * - top-final-2
     - faec05e
     - sdmx_top
     - fill, final database, GDS
     - -727.5
     - -392,243
     - -421.3 FF
     - --
     - 30,455 in the flow's report
     - extracted parasitics; GDS merged with both partitions' after their swaps; pictures doc/images/sdmx_top_routed.png, sdmx_top_congestion.png, sdmx_top_clocks.png
   * - slice-eco-7
     - trial
     - sdmx_slice
     - threshold-voltage swaps with a recovery pass within 25 um of the channel table SRAM
     - +14.8
     - 0
     - +2.1 FF
     - --
     - 0 (the routed database's)
     - 1,539 swaps, 1,449 of them in the pass; 30 uW less power; drop 1.2003% by sign-off's scripts; not kept (partition-eco)
   * - slice-eco-8
     - trial
     - sdmx_slice
     - slice-eco-9's swaps, a BUFx5 slew driver and a scan_out[0] port buffer, incremental detailed route
     - --
     - --
     - --
     - --
     - 347 at 40% of the first iteration
     - 189 nets rerouted; stopped after 21 minutes of routing at 25 GB, beside a sign-off run (partition-eco)
   * - slice-eco-9
     - 5fd1a24
     - sdmx_slice
     - threshold-voltage swaps on the routed database, no new wire
     - +12.7
     - 0
     - +34.9 SS, +3.8 FF
     - --
     - 0 (the routed database's)
     - 90 swaps: input421 to R and two leaf buffers to SL for the input hold miss; sign-off hold +1.2 ps, setup +20.0 ps (slice-signoff-6, partition-eco)
   * - slice-eco-10
     - trial
     - sdmx_slice
     - as slice-eco-8, with the router stopped after its first iteration
     - --
     - --
     - --
     - --
     - 347 at 50% of the first iteration
     - DRT-1231 on the SE pin of u_host_tx.g_row[14].data[59] after 32 minutes of pin access and routing (partition-eco)
   * - slice-eco-11
     - 5fd1a24
     - sdmx_slice
     - slice-eco-9 again from the committed script
     - +12.7
     - 0
     - +34.9 SS, +3.8 FF
     - --
     - 0 (the routed database's)
     - the same 90 swaps and figures; the database of slice-signoff-7
   * - slice-eco-12
     - trial
     - sdmx_slice
     - as slice-eco-10, with the scan-enable net net9620 rerouted too
     - --
     - --
     - --
     - --
     - 349 at 40% of the first iteration
     - 190 nets rerouted; killed by the kernel at 25.9 GB after 15 minutes of routing, when another detailed route started (partition-eco)
   * - top-place-6
     - f633278, before the select change
     - sdmx_top
     - floorplan to detailed placement, synthesis buffers removed
     - -544.5
     - -244,061
     - --
     - --
     - --
     - repair chained 14 load-slew buffers on a source valid with about 1,300 loads (top-place)
   * - top-place-7
     - f633278, before region P
     - sdmx_top
     - floorplan to detailed placement, beat selects kept in a submodule
     - -513.7
     - -2,698
     - --
     - --
     - --
     - 48 failing ends, scan ports and the scan-enable tree (top-place)
   * - top-place-8
     - trial
     - sdmx_top
     - as top-place-7, scan pipeline in no region
     - -514.0
     - -3,028
     - --
     - --
     - --
     - the free flops were placed over the lookup and moved to its edges (top-place)
   * - top-place-9
     - f633278
     - sdmx_top
     - as top-place-7, scan pipeline in region P
     - -17.2
     - -17.2
     - -5.2 ideal
     - --
     - --
     - 1 failing end; 29,431 cells; slice views from slice-eco-9 (top-place)
   * - top-cts-10
     - f633278, before the region trees
     - sdmx_top
     - clock tree on top-place-9
     - -115.1
     - -29,326
     - +20.1 SS, -22.5 FF
     - --
     - --
     - register spread 208.5 ps SS, 200.5 ps FF; 5,596 hold buffers (top-cts)
   * - top-grt-14
     - f633278, probe in a scratch build
     - sdmx_top
     - global route on top-cts-10
     - -272.2
     - -76,879
     - -77.0 SS, -71.3 FF
     - 6,081
     - --
     - overflow on both sides of the lookup; register spread 174.0 ps at SS (top-route)
   * - top-cts-11
     - f633278
     - sdmx_top
     - clock tree on top-place-9, one tree a region
     - -65.1
     - -9,206
     - +7.5 SS, -19.6 FF
     - --
     - --
     - register spread 42.7 ps SS, 140.0 ps FF; 14,150 buffers (top-cts)
   * - top-place-10
     - 90b320e
     - sdmx_top
     - floorplan to detailed placement, chain 10 reordered
     - -32.3
     - -51.0
     - --
     - --
     - --
     - 2 failing ends: other-owner view between outputs 5 and 3, scan_out[10] (top-place)
   * - top-cts-12
     - 90b320e
     - sdmx_top
     - clock tree on top-place-10
     - -67.5
     - -9,018
     - +7.0 SS, -17.9 FF
     - --
     - --
     - register spread 41.6 ps SS, 141.6 ps FF; 14,130 buffers (top-cts)
   * - top-grt-15
     - 90b320e
     - sdmx_top
     - global route on top-cts-12
     - -219.4
     - -111,826
     - -55.1 SS, -153.7 FF
     - 5,958
     - --
     - register spread 340.3 ps at SS on the route's parasitics (top-route)
   * - top-drt-5
     - 90b320e
     - sdmx_top
     - detailed route (two iterations) and fill on top-grt-15
     - --
     - --
     - --
     - --
     - 54,856 after the first iteration, 26,639 after the second
     - 65 minutes at eight threads, 25.3 GB (top-route)
   * - top-final-3
     - 90b320e
     - sdmx_top
     - fill, final database, GDS
     - -401.6
     - -251,023
     - -175.7 SS, -288.4 FF
     - --
     - 25,095 in the flow's report
     - extracted parasitics; register spread 521.8 ps at SS; 31,855 cells; pictures doc/images/sdmx_top_routed.png, sdmx_top_congestion.png, sdmx_top_clocks.png
   * - top-grt-16
     - b7b593c with growth 1.0
     - sdmx_top
     - global route on top-cts-12, region P's chain set against the other registers' mean
     - -212.0
     - -103,212
     - -55.1 SS, -68.0 FF
     - 5,958
     - --
     - 11 buffers added; register spread 132.4 ps SS, 170.6 ps FF on the route's parasitics (top-route)
   * - top-grt-17
     - b7b593c
     - sdmx_top
     - global route on top-cts-12, region P's target the other registers' mean times 1.115
     - -212.0
     - -103,342
     - -67.0 SS, -68.0 FF
     - 5,958
     - --
     - 16 buffers added; region P 1,193.3 ps against 1,076.2 ps at SS on the route's parasitics (top-route)
   * - top-drt-6
     - b7b593c
     - sdmx_top
     - detailed route (two iterations) and fill on top-grt-17
     - -382.9
     - -227,457
     - -87.3 SS, -110.6 FF
     - --
     - 54,708 after the first iteration, 25,999 after the second
     - 64 minutes at eight threads, 25.0 GB (top-route)
   * - top-final-4
     - b7b593c
     - sdmx_top
     - fill, final database, GDS
     - -382.9
     - -227,457
     - -87.3 SS, -110.6 FF
     - --
     - 24,764 in the flow's report
     - register spread 171.6 ps SS, 229.7 ps FF; 31,871 cells; pictures in doc/images now of this run
   * - top-cts-13
     - 3d7a723 with region P on the root tree (not committed)
     - sdmx_top
     - clock tree on top-place-10, region P's flops on a root-tree buffer of their own (probe)
     - -108.8
     - -31,833
     - +20.5 SS, +12.7 FF
     - --
     - --
     - register spread 120.3 ps SS, 80.6 ps FF; root buffer at the channel junction west of the lookup (top-route)
   * - top-grt-18
     - 3d7a723 with region P on the root tree (not committed)
     - sdmx_top
     - global route on top-cts-13 (probe, not routed further)
     - -238.8
     - -81,002
     - -69.4 SS, -66.6 FF
     - 5,958
     - --
     - registers' mean 726.1 ps SS; region P 94 ps late at SS, 103 ps at FF (top-route)
   * - slice-grt-2
     - 64e5c9e
     - sdmx_slice
     - global route with spare cells, scan port buffers, a 20% slew and capacitance margin, the
       edge strips blocked and the channel table's grid
     - +0.6
     - 0
     - +31.3 SS, +13.0 FF
     - 0
     - --
     - clock tree -28.2 ps (56 input ends); 60,565 cells, 230 of them spare; 51.6% utilization;
       slew at most 289.3 ps at SS (12 pins over 256 ps); drop 1.0327% at the channel table;
       check-floorplan and the early sign-off run pass on its placed database (slice-floorplan)
   * - slice-grt-3
     - trial
     - sdmx_slice
     - as slice-grt-2, with a second repair_design at the end of the clock tree step
     - +0.6
     - 0
     - +31.1 SS, +13.4 FF
     - 0
     - --
     - one net repaired in the clock tree step; slew at most 299.6 ps at SS (8 pins over 256 ps);
       not kept (slice-floorplan)
   * - lookup-eco-7
     - 3e4d32e
     - sdmx_lookup
     - route ECO stage with a test buffer on _00148_: scratch route of the 2 changed nets, splice, fill, final database, GDS
     - +19.1
     - 0
     - +16.6 SS, +1.5 FF
     - --
     - 0
     - 35,732 other nets' wiring unchanged, a damaged copy fails; 5 min 21 s, 2.28 GB; sign-off lookup-signoff-6 (partition-eco)
   * - lookup-eco-8
     - bbcb0a3
     - sdmx_lookup
     - route ECO stage on lookup-eco-7's changed database (ECO_ROUTE_INPUT), no edit script
     - +19.1
     - 0
     - +16.6 SS, +1.5 FF
     - --
     - 0
     - DEF identical to lookup-eco-7's; 5 min 0 s, 2.29 GB (partition-eco)
   * - top-eco-1
     - trial
     - sdmx_top
     - route ECO stage with a test buffer on _00022_ on top-final-4
     - --
     - --
     - --
     - --
     - 1 short after every iteration, against the held net _01223_
     - the stage did not yet stop on markers; stopped in the final report (partition-eco)
   * - top-eco-2
     - trial
     - sdmx_top
     - as top-eco-1, with _01223_ released and routed again in the same session
     - --
     - --
     - --
     - --
     - --
     - DRT-0218 on _01223_ (partition-eco)
   * - top-eco-3
     - bebb2e9
     - sdmx_top
     - as top-eco-1, with _01223_ released in a second scratch session: splice, fill, final database, GDS
     - -382.9
     - -227,415
     - -87.3 SS, -110.6 FF
     - --
     - 0 on the 3 routed nets; the held nets keep top-final-4's
     - 37,147 other nets' wiring unchanged, a damaged copy fails; 17 min 18 s, 5.0 GB; no sign-off run (partition-eco)
   * - lookup-eco-9
     - bebb2e9
     - sdmx_lookup
     - lookup-eco-7 again with the release rounds
     - +19.1
     - 0
     - +16.6 SS, +1.5 FF
     - --
     - 0
     - one scratch session; DEF identical to lookup-eco-7's; 5 min 5 s, 2.40 GB (partition-eco)
   * - top-power-2
     - add0878
     - sdmx_top
     - grid variants on top-final-4's layout, local drop runs with sign-off's powers and sources
     - --
     - --
     - --
     - --
     - --
     - chosen g9: 0.653% VDD, 0.550% VSS (1.311 and 1.332% as built); M7 over the lookup 357 of
       2,899 tracks (top-power)
   * - top-cts-14
     - 4d21488
     - sdmx_top
     - clock tree with the root at the channel junction and region P's buffer beside it
     - -64.1
     - -8,723
     - -17.7 FF
     - --
     - --
     - registers' mean 577.5 ps at SS, spread 37.3 ps (top-route)
   * - top-grt-19
     - 4d21488
     - sdmx_top
     - global route on top-cts-14, region P measured only
     - -175.6
     - -21,576
     - -50.1 SS, -37.6 FF
     - 5,881
     - --
     - registers' mean 621.8 ps at SS; region P 61 ps early at SS, 52 ps at FF (top-route)
   * - top-grt-20
     - 4d21488
     - sdmx_top
     - as top-grt-19, region P trimmed by three delay buffers
     - -175.6
     - -21,576
     - -50.1 SS, -37.6 FF
     - 5,881
     - --
     - region P 12 ps late at SS, 7 ps early at FF; spread 89.0 ps SS, 74.1 ps FF (top-route)
   * - probe-repair-1, -2
     - trial
     - sdmx_top
     - repair on top-grt-20's global route after region P's trim
     - --
     - --
     - --
     - 5,881
     - --
     - both stopped at repair_design with EST-0104 (inconsistent parasitics state), inside and
       outside an incremental route; the repairs now run before the trim (top-route)
   * - slice-grt-4
     - fb76483
     - sdmx_slice
     - rebuild to global route: pins spread, spare cells, scan port buffers, channel table grid,
       a second design repair after the stage's timing repair
     - -3.3
     - -3.3
     - +19.6 SS, -9.0 FF
     - 0
     - --
     - 60,273 cells, 51.6% utilization; the second design repair found nothing to mend
   * - top-cts-15
     - b953320
     - sdmx_top
     - clock tree on the slice's clock-tree views (slice-grt-4's tree) and the g9 grid
     - -124.7
     - -8,953
     - -15.4 FF
     - --
     - --
     - registers' mean 780.5 ps at SS, 110.9 ps spread (the views carry the slice's unrouted
       insertion)
   * - top-grt-21
     - b953320
     - sdmx_top
     - global route on top-cts-15, then design, setup and hold repair on its parasitics
     - -124.7
     - -12,011
     - -57.8 SS
     - 306
     - --
     - overflow 5,881 -> 306 (256 at the east edges of slices 0 and 2); design repair 1,009
       buffers on 723 nets in about 50 minutes, setup -105.8 ps after it (top-route)
   * - probe-origin
     - trial
     - sdmx_top
     - global route with the grid origin at 306 nm
     - --
     - --
     - --
     - 306
     - --
     - GRT-0023 printed the origin, but gcell edges and overflow stayed the same; not kept
   * - slice-eco-tpid-1
     - c9214ce
     - sdmx_slice
     - change 2 on slice-eco-11's database: cone patch (nets taken by name), route ECO stage
     - --
     - --
     - --
     - --
     - 2 after the first session's 64 iterations, then 1 short between two new nets on M2
     - 43 cells added, 23 removed, 149 nets routed; stopped by the short after 1 h 31 min at 10.8 GB; equivalence fails on 198 registers (late-changes)
   * - slice-eco-tpid-2, -3
     - 7c94b7f, c01f3b4
     - sdmx_slice
     - change 2 with old cone gates reused in place; stopped after the edit step
     - --
     - --
     - --
     - --
     - --
     - 28 cells added, 15 reused, 8 removed; equivalence fails on the same 198 registers (late-changes)
   * - slice-eco-tpid-4
     - 1431226
     - sdmx_slice
     - change 2, no net taken by name; stopped after the edit step (legalized, changed nets unrouted)
     - --
     - --
     - --
     - --
     - --
     - 81 cells added with the TPID_ALT flop, 15 reused, 8 removed; design, equiv and rtl pass (slice-c2-signoff-1, late-changes)
   * - slice-eco-tpid-6
     - f5e2743
     - sdmx_slice
     - change 2, old gates reused within 20 um only; stopped after the edit step
     - +231.2 into cfg_rdata[0], placement estimate
     - --
     - --
     - --
     - --
     - 90 cells added with the TPID_ALT flop, 6 reused, 17 removed; design, equiv and rtl pass (slice-c2-signoff-2); -150.5 ps there on tpid-4 (late-changes)
   * - slice-eco-tpid-7
     - f5e2743
     - sdmx_slice
     - change 2 on the rebuilt slice with spare cells; stopped after the edit step
     - --
     - --
     - --
     - --
     - --
     - spare flop taken for TPID_ALT, 5 spare gates, 86 cells added; equiv fails on 200 registers of u_host_rx, u_host_tx and u_n2h_buf (slice-c2-signoff-3, late-changes)
   * - top-eco-priority-1, -2
     - 6be6aeb, 1431226
     - sdmx_top
     - change 1 on top-final-4's database: cone patch of the four host-lane arbiters
     - --
     - --
     - --
     - --
     - --
     - 140 changed pins, 962 cone gates; 297, then 634 cells added with 214 and 215 reused: over 250, stopped in the edit step (51 s, 1.3 GB) (late-changes)
   * - slice-drt-1
     - fb76483
     - sdmx_slice
     - detailed route, fill and final database of the rebuilt slice (six threads)
     - -21.2
     - -59.3
     - +24.4 SS, -4.3 FF
     - --
     - 3
     - 123 minutes, 26.4 GB; three M4 spacing markers against the edge strips' blockages; 60,273
       cells, 51.6% (slice-rebuild)
   * - slice-eco-13
     - c956031
     - sdmx_slice
     - eco stage: threshold-voltage swaps only
     - +12.3
     - 0
     - +28.5 SS, -1.9 FF
     - --
     - 3
     - 154 swaps; no swap left for the hold end from upl_tx_tready (slice-rebuild)
   * - eq-stages
     - trial
     - sdmx_slice
     - sign-off's equivalence on each stage's database of the rebuild
     - --
     - --
     - --
     - --
     - --
     - passes after floorplan, global and detailed placement, fails from the clock step on:
       wire10907 moved from port_data[47]'s output to port_data[13]'s by the step's setup
       repair (slice-rebuild)
   * - slice-eco-route-4
     - fc77ccf
     - sdmx_slice
     - as slice-eco-route-3, with net10368 routed again beside the delay cell's net
     - +12.3
     - 0
     - +28.5 SS, +10.1 FF
     - --
     - 0
     - 5 nets routed, the scratch route ended with no violation; the sign-off run's routing
       passes (slice-rebuild)
   * - slice-eco-route-1 to -3
     - 063485f
     - sdmx_slice
     - route ECO stage on slice-eco-13: hold delay cell, wire10907 reconnected, edge strip
       blockages removed (the third run carries all three)
     - +12.3
     - 0
     - +28.5 SS, +10.1 FF
     - --
     - 0
     - 4 nets routed in the third run, every other net's wiring unchanged, damaged copy fails;
       6 minutes at four threads (slice-rebuild)

Testbench and sign-off runs:

=================== ============ ======================================================================
run                 commit       result
=================== ============ ======================================================================
bench-1             73d9dbd      9 of 12 runs pass; credits, stalls and random cut uplink frames
bench-2             8355f99      12 of 12 pass after the crossbar and uplink transmit fix
bench-3             after        12 of 12 pass; aging minimum settled in the specification
                    8355f99
frames-12           trial        FRAMES = 12: ``test=limits`` loses 3 uplink frames (RX_OVERFLOW);
                                 FRAMES stays 16
frames-trace-12     19b4695      FRAMES = 12 traced: all 12 descriptors held by frames waiting for
                                 their lookup or behind a 1,000-byte hairpin frame on host lane 1
frames-alloc        trial        same-cycle reuse of a freed descriptor: limits passes at 14, loses
                                 one frame at 13; not kept
frames-13, -14      19b4695      ``test=limits`` loses 2 and 1 uplink frames
frames-sweep        19b4695      FRAMES 15 to 24: limits passes from 15 (1,000-byte hairpin frame);
                                 with 2,048 bytes it loses 8 at 16, 2 at 22, 1 at 23, none at 24
frames-synth        19b4695      slice synthesis: 50,611 cells at 12, 52,176 at 16, 55,843 at 24
frames-range-1      e9e4f6a      ``make frames-range``: FRAMES 8 fails as it must; at 12 limits loses
                                 3 (1,000 bytes) and 12 (2,048 bytes), workload 100.0; at 24 all pass
frames-bench        e9e4f6a      FRAMES 16: bench 16 of 16 and coverage pass
frames-mutants      e9e4f6a      sdmx_slice 26 of 30 and 17 of 20 in control (survivors unchanged)
mutants-1           8355f99      sdmx_lookup 21 of 30 (control passes), sdmx_slice 25 of 30
                                 (control passes), sdmx_top 25 of 30 (control passes); coverage
                                 at least 90% at all three levels
mutants-2           after        with a sharper bench: sdmx_lookup 27 of 30 and 19 of 20 in control,
                    9c3a7ff      sdmx_slice 26 and 16, sdmx_top 27 and 19; bench 12 runs in 10.8 s
mutants-3           f4d8d6a      after the crossbar register change, in CI: sdmx_lookup 27 and 19,
                                 sdmx_slice 26 and 16, sdmx_top 26 and 19; bench 12 of 12
mutants-4           f7f15b4      sdmx_top after the reset and scan pipeline changes: 26 of 30, 19 of 20
bench-4             65f1a73      12 of 12 pass with the lookup's constant request bits tied at the top
coverage-1          65f1a73      lines and branches: slice 99.5 and 98.5%, lookup 99.5 and 99.4%, top
                                 99.6 and 98.8%
slice-signoff-1     079e2f9      whole run on the routed slice: see signoff/pending; setup -24.4 ps on
                                 one path, IR 1.2003%, slew on the test-mode net, gate simulation
                                 stopped by RTL assertions before the first reset
lookup-signoff-1    079e2f9      whole run on the routed lookup: setup and hold met at every corner;
                                 slew on the test-mode net, one port register 60 ps from the mean,
                                 gate simulation as for the slice
bench-5             a3e6b2b      12 of 12 pass with the RTL's assertions off until the first core reset
slice-signoff-2     a3e6b2b      whole run, 24 checks pass; fails ir (1.2003%), slack (setup -24.4 ps on
                                 one path) and electrical (test-mode net slew); gate simulation 24 of
                                 24, mutants 26 of 30 and 16 of 20; figures recorded
lookup-signoff-2    a3e6b2b      whole run, 25 checks pass (setup +15.2 ps, hold +0.18 ps, IR 0.48%);
                                 fails clocks (one port register 60 ps from the mean) and electrical
                                 (test-mode net slew); mutants 27 of 30 and 19 of 20; figures recorded
checks-final-1      27a5aaf      the project's checks on the partitions' final databases: scan shift
                                 passes through every chain of both (and fails on a damaged chain);
                                 SLVT 7.0% and 11.1%, aspect met; utilization 51.7% and 51.0%
                                 against 48 +/- 2% (the tree and repair cells added after placement)
top-signoff-1       7456464      whole run on top-final-1, stopped by the kernel after 28 minutes with
                                 the sign-off process at 40.0 GB (while flat-1 ran beside it)
flat-1              7456464      flat timing on the netlists and parasitics of top-signoff-1,
                                 slice-signoff-2 and lookup-signoff-2: func setup -2,014.8 ps (SS),
                                 hold -327.0 ps (FF); shift setup -60.8 ps (SS), hold -327.0 ps (FF);
                                 5,395 drivers without parasitics
crossings-1         1ef0f3f      the top's crossings listed: 4 of 5 pass; the clk_reg chain ends on a
                                 synchroniser's first stage
top-signoff-2       1ef0f3f      whole run, stopped by the kernel in its DRC (34 of 490 windows after
                                 16 minutes) with the sign-off process at 43.9 GB
top-signoff-3       1ef0f3f      every check but drc; stopped by the kernel after routing and rtl with
                                 the process at 46.7 GB; 25 checks reported: 10 failed only on pending
                                 rows under which nothing fails any more (placement, macros, grid,
                                 structure, equiv, rtl, gatesim, corners, parasitics, power), 6 open
                                 (crossings, electrical, slack, clocks, ir, routing), 9 passed;
                                 lvs, levels, mutants, goals, faults and record not reached
top-lvs-1           1ef0f3f      lvs alone on top-final-1: 16.0 GB after 18 minutes, still in its routing
                                 step; stopped to leave the memory to the partitions' detailed routes
lookup-signoff-3    bc17709      whole run on the lookup routed on the facing pin plan: 24 checks pass,
                                 electrical and port skew now among them (49.0 ps against 50), IR
                                 0.756%; setup -7.4 ps at SS on 6 ends from an input, hold -3.3 ps at
                                 FF on one scan path, and record (setup below the recorded +15.2 ps)
slice-signoff-3     bc17709      whole run on the slice routed on the facing pin plan: 24 checks pass,
                                 the test-mode net among them; setup -11.1 ps (2 ends), hold -4.2 ps
                                 at FF (7 ends from upl_tx_tready), IR 1.2004%, 9 pins up to 0.403 ns
                                 of slew, scan_out[0] without a port buffer, wire length 3.1% over
                                 the recorded figure
top-power           1ef0f3f      the top grid's variants on top-signoff-3's layout with sign-off's own
                                 drop script: 10.675% down to 1.31% (top-power)
lookup-signoff-4    9df3c56      whole run after the swaps: setup +10.3 ps, hold +1.5 ps; fails only
                                 on the pending rows slack and record, under which nothing fails
lookup-signoff-5    9df3c56      whole run with those rows removed: SIGNOFF PASS, 28 checks pass
slice-signoff-4     9df3c56      whole run after the swaps: setup +22.3 ps; open: hold -4.2 ps at FF
                                 (7 ends from upl_tx_tready), one slew (0.329 ns), scan_out[0] port
                                 buffer, IR 1.2004%, record (wire length and setup changed)
slice-signoff-5     afb3e8b      the same layout with --record: its figures written to runs/signoff.csv
top-signoff-4       48ba782      every check but drc on top-final-2; killed by the kernel after 26
                                 minutes (sign-off process 40.5 GB); 26 checks reported: 19 pass,
                                 crossings passes (its pending row to be removed), open: slack
                                 (setup -727.5 ps SS, hold -421.3 ps FF), clocks (port skew
                                 312.1 ps), electrical (3,845 slew pins, 77 capacitance), ir
                                 (1.3111% VDD, 1.3314% VSS); routing, lvs, levels, mutants, goals,
                                 faults and record not reached
top-signoff-6       48ba782      mutants, levels, goals, faults and record on top-final-2: mutants
                                 pass; levels open on the slice; goals and record have no figures
                                 in a run without the bench
flat-2              48ba782      flat timing on top-signoff-4, slice-signoff-4 and lookup-signoff-4:
                                 func setup -970.1 ps (SS), hold -420.4 ps (FF); shift setup met,
                                 hold -327.0 ps (FF); 4,775 drivers without parasitics
top-signoff-7       bacaa98      routing alone on top-final-2: 37 of 41 rule groups fail (5,536 M2
                                 end-of-line keep-outs the most); 13 minutes, the sign-off process at
                                 most 4.2 GB in 30-second samples
top-signoff-8       79cd2a0      lvs alone on top-final-2: 6 of 7 items pass, 501 shorts (VDD to VSS
                                 among them) from the router's shorts; 35 minutes, the sign-off
                                 process at most 41.5 GB in 30-second samples
checks-final-2      bacaa98      the project's scan check on the final databases of all three levels:
                                 every chain shifts (twelve at the top, 202 to 7,886 flops), and the
                                 damaged copies fail; targets on the same databases: SLVT 6.9%,
                                 11.5% and 7.8%, channels 9.77 to 9.98 um, utilization 51.9% and
                                 51.1% against 48 +/- 2% (missed, as in checks-final-1)
slice-signoff-6     5fd1a24      whole run on slice-eco-9: hold +1.2 ps at FF and setup +20.0 ps at SS,
                                 25 checks pass; fails only on the pending row slack, under which
                                 nothing fails; open: electrical (one slew, scan_out[0] port buffer)
                                 and ir (1.2004%)
slice-signoff-7     cce0dfc      whole run on slice-eco-11 with the slack row removed: SIGNOFF OPEN, 26
                                 checks pass; open: electrical (slew 0.329 ns, scan_out[0] port
                                 buffer) and ir (1.2004%); no --record run, since it did not pass
top-signoff-9       90b320e      every check but drc and lvs on top-final-3: 22 pass, 3 not applicable;
                                 open: slack (setup -304.5 ps at SS, hold -179.8 ps at FF), clocks
                                 (port skew 408 ps, region P), electrical (2,512 slews), ir (1.3317%),
                                 routing (36 of 40 rule groups), levels (slice), record (no row)
flat-3              90b320e      flat timing on top-signoff-9, slice-signoff-7 and lookup-signoff-5:
                                 func setup -886.5 ps at SS, hold -246.1 ps at FF; shift setup met,
                                 hold -253.2 ps at FF; 4,742 drivers without parasitics
top-signoff-10      90b320e      lvs alone on top-final-3: 6 of 7 items pass, 254 shorts (VDD to VSS
                                 among them) from the router's shorts; 32 minutes, the sign-off
                                 process at most 36.0 GB in 30-second samples
checks-final-3      90b320e      scan shift through every chain of the three final databases (chain 10
                                 of 3,722 flops in its new order) passes, and the damaged copy fails;
                                 top targets 19 of 19 (SLVT 7.0%); partitions' utilization missed
                                 as in checks-final-2
top-signoff-11      90b320e      whole run on top-final-3, both modes, every corner: SIGNOFF OPEN, 22
                                 checks pass and 3 are not applicable; open: routing, ir, drc (21 of
                                 24 items fail on 490 of the die's 2,450 windows, 393 'M6 may not
                                 bend' and 290 V6 spacings the most), lvs (254 shorts), slack, clocks
                                 (port skew 408 ps; clock pin slew 84.8 ps against 60 at TT on 15
                                 pins), electrical, levels and record (no --record); 66 minutes, the
                                 sign-off process at most 43.4 GB in 30-second samples, with a 20 GB
                                 swap file on the machine
flat-3b             1d8b4d2      flat timing on the same inputs as flat-3, with the report's new count
                                 of drivers without parasitics: the same slacks (func setup -617.3 ps
                                 at FF too); 4,742 unannotated drivers, 0 on a net, all outputs of
                                 the tree builder's dummy loads (clkload*), and 0 partly annotated
                                 in report_parasitic_annotation; with the lookup's SPEF left out (a
                                 damaged copy of the script), 41,671 and 36,929 on a net
top-signoff-12      b7b593c      whole run on top-final-4 with --record, both modes, every corner:
                                 SIGNOFF FAIL on the record check's pending row alone, made stale by
                                 the recorded figures (row removed); 22 pass, 3 not applicable; open:
                                 slack (setup -308.4 ps at SS, hold -110.6 ps at FF), clocks (port
                                 skew 57.8 ps at SS, 132.1 at TT, 191.5 at FF), electrical (2,541
                                 slews), ir (1.3317%), routing (36 of 40), drc (21 of 24 rule items),
                                 lvs (266 shorts), levels (slice); 64 minutes
flat-4              b7b593c      flat timing on top-signoff-12, slice-signoff-7 and lookup-signoff-5:
                                 func setup -670.0 ps at SS and -392.1 ps at FF, hold -87.3 ps at SS
                                 and -40.4 ps at FF; shift setup +111.6 ps, hold -0.7 ps at SS and
                                 -33.8 ps at FF; 4,742 unannotated drivers, 0 on a net
checks-final-4      5f9f462      scan shift through every chain of the three final databases, top-final-4
                                 at the top: every chain passes and the damaged copies fail; top
                                 targets 19 of 19 (SLVT 7.0%); partitions' utilization missed as in
                                 checks-final-3
top-signoff-13      85941ad      whole run on top-final-4 with the record row removed: SIGNOFF OPEN, 23
                                 checks pass (record 17 of 17 against top-signoff-12's figures), 3 not
                                 applicable; open: slack, clocks, electrical, ir, routing, drc, lvs
                                 and levels, with the figures of top-signoff-12; 63 minutes
slice-power         1442192      the slice grid's variants on slice-signoff-7's layout with PSM and the
                                 run's instance powers: 1.2004% down to 0.6334% at the channel table;
                                 the channel table's own M5 grid at 2.7 um taken, 1.0327% VDD and
                                 1.0394% VSS (slice-power)
lookup-signoff-6    3e4d32e      routing, drc, lvs and slack on lookup-eco-7: all pass, setup +10.3 ps
                                 at SS, hold +1.5 ps at FF, 24,953 stock DRC markers as in
                                 lookup-signoff-5; 13 minutes, at most 9.6 GB
slice-c2-equiv-1    c9214ce      design and equiv of sdmx_slice.change2 on slice-eco-tpid-1's edited
                                 database: equiv fails, 198 of 15,790 registers differ; 1 min 45 s
slice-base-equiv-1  1431226      equiv of the base configuration on slice-eco-11's database: pass
slice-c2-signoff-1  1431226      design, equiv and rtl of sdmx_slice.change2 on slice-eco-tpid-4's
                                 edited database: all pass (15,858 registers to the revision's
                                 netlist, 15,952 to its RTL); 3 min 26 s, 2.5 GB (late-changes)
slice-c2-signoff-2  f5e2743      the same on slice-eco-tpid-6's edited database: all pass; 3 min 40 s,
                                 2.4 GB (late-changes)
slice-c2-signoff-3  f5e2743      design and equiv on slice-eco-tpid-7's edited database (rebuilt
                                 slice): equiv fails, 200 of 15,799 registers, 47 unpartnered
slice-signoff-8     c956031      whole run on slice-eco-13: SIGNOFF FAIL, 20 pass; slew and drop pass,
                                 hold -5.5 ps at FF (upl_tx_tready), equiv 3 registers (the clock
                                 step's repair fault), gatesim, power and drop stopped by it, rtl 163
                                 registers, 3 M4 markers against blockages (slice-rebuild)
ci-1                e603dc9      make ci in a clean clone with an empty home: passed, 1,457 s beside a
                                 detailed route
slice-signoff-9     063485f      whole run on slice-eco-route-3, stopped after 4 minutes: it had read
                                 the pending rows before the slice's rows were removed
slice-signoff-11    fc77ccf      whole run on slice-eco-route-4: SIGNOFF PASS, 29 checks; setup +25.9 ps
                                 at SS, hold +6.9 ps at FF, drop 1.0327%, gate-level simulation 24 of 24;
                                 14 minutes (slice-rebuild)
ci-2                45e905a      make ci in a clean clone with an empty home: passed, 1,254 s beside a
                                 slice sign-off run
slice-signoff-10    45e905a      whole run on slice-eco-route-3: SIGNOFF FAIL, 28 pass, routing open on
                                 one M3 corner spacing between the delay cell's net and net10368;
                                 setup +26.0 ps at SS, hold +6.8 ps at FF, equiv, rtl, gatesim 24 of
                                 24, drop, electrical, drc and lvs pass; 21 minutes (slice-rebuild)
=================== ============ ======================================================================

Records, one file each in this folder: slice-floorplan, uplink-gap, frames, lookup-cts (the
partitions' clock trees), mutants, top-place, partition-route, top-cts, top-route,
partition-eco, top-power, slice-power, slice-rebuild and late-changes.
