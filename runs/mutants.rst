Mutants
=======

The first mutant runs (mutants-1) missed the bar of 26 caught of 30 at the lookup (21) and at the
top and the slice (25 each); the control bars passed.
The survivors showed checks that the testbench did not make: the counters after known traffic,
learns served through pipe E, the static and refresh rules of a learn, aging of entries in
every way, and padding beats meeting the next frame's first beat.
The testbench now makes those checks, each from the interface manual (mutants-2).

=============== ================ ================ ================ ================
level           all, before      all, after       control, before  control, after
=============== ================ ================ ================ ================
sdmx_lookup     21 of 30         27 of 30         15 of 20         19 of 20
sdmx_slice      25 of 30         26 of 30         16 of 20         16 of 20
sdmx_top        25 of 30         27 of 30         18 of 20         19 of 20
=============== ================ ================ ================ ================

Survivors that remain, with the reason each survives:

- lookup 2, 17, 24: the change cannot reach a port (an operation code rewritten on every exit
  from idle, a read of copy E in place of copy W, which holds the same data, and a write flag
  reloaded from data that the top holds steady); not proved equivalent by the tool.
- lookup 93, slice 4 and 108, top 6: high bits of 32-bit counters, which no short run reaches.
- slice 29: the forced table access after 8 rather than 16 cycles of waiting only moves a
  one-cycle stall and the acknowledge time.
- slice 105: extra lookup requests with neither key nor learn only cost pipe cycles.
- slice 16, 19, 98, 109 and top 19, 94: reachable behaviour that the runs do not reach (a
  prefetch corner, a frame slot start check, source removal in a narrow window, the error of a
  cut frame, a host request queue overrun, a frame behind a cut frame with the buffer full).
  These are weaknesses of the testbench.
- top 8: round-robin order at one output, which no run measures.

After the crossbar was made register to register (mutants-3, f4d8d6a) the top caught 26 of 30.
A new survivor, top 11, drops the hold of one output toward source 2: no run fills a
destination FIFO while that source streams to it, so the lost hold is never seen; this is a
weakness of the testbench.

The top's mutant 0 (an inverted test enable on one clock gate) is caught only through the
simulator's random start values, so that catch may come and go as the bench changes.
The slice meets its bar with no margin.
