Partition detailed routes
=========================

Both partitions reach detailed routing from the global routes of slice-grt-1 and lookup-grt-1
(setup and hold met, no overflow).
The detailed router is the longest step of the flow and its memory sets what can run beside it.

========================= ======= ========= ============ ================================================
run                       threads peak      markers      result
========================= ======= ========= ============ ================================================
slice-drt-1               8       27.3 GB   25,556 (1)   stopped by the out-of-memory killer beside lookup-drt-1
slice-drt-2               8       29.0 GB   25,556 (1),  stopped by the out-of-memory killer in the third
                                            3,135 (2)    iteration, beside a simulation build of the top
========================= ======= ========= ============ ================================================

The markers are counted after the first and second iterations, (1) and (2).
After the first iteration most markers are on M2 (end-of-line keep-out 6,132, re-check 5,137,
shorts 2,445) and M3, at the standard cells' pin access; the second iteration removes 88% of
them.
The first iteration takes 26 minutes of 8 threads on the slice, the second about 35.

slice-drt-2 ran alone until a simulation build of the whole top started beside it and took the
last free memory.
The slice route was then started again, and from then on simulation builds are stopped whenever
less than 7 GB of memory is free.

The lookup's stages were built again from the floorplan, because the shared floorplan script had
changed since they ran; its global route came out exactly as before (setup +4.3 ps, hold +13.9
ps at the fast corner, no overflow).
Its detailed route runs beside the slice's with 4 threads (``DROUTE_THREADS=4``), and the lookup's
process is the one that the out-of-memory killer takes first.
