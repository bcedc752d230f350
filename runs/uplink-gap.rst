Uplink transmit gaps
====================

Three runs of the testbench (bench-1) failed with the same observation:

::

  +test=credits   BENCH FAIL uplink 2 frame cut: tvalid fell after beat 13 of frame id 216, tready 1 (cycle 6447)
  +test=stalls    BENCH FAIL uplink 0 frame cut: tvalid fell after beat 1 of frame id -1, tready 1 (cycle 6748)
  +test=random +seed=7   BENCH FAIL uplink 1 frame cut: tvalid fell after beat 13 of frame id 284, tready 1 (cycle 13136)

All three were VEB host floods, which go to the home host lane and to the uplink as one stream.
The host destination waits 8 to 10 cycles for its vport map words before its first beat leaves,
so its 16-beat FIFO fell below the hold threshold at beat 9 to 13, and the hold from the host
lane's output stopped the shared stream for the whole 5-cycle loop.
The uplink copy then ran dry, although its MAC was ready.
A second hazard showed in the stalls run: an output held a source that it had granted but that
had not yet accepted, and so stalled that source's copy to another output.

Fix:

- an output no longer grants a source that another output has granted and not yet released;
- a hold sent 3 or 4 cycles earlier counts as a free FIFO entry, except near the owner's
  ``last_soon``, so holds cut 1 to 3 beats instead of 5 (the FIFO still never overflows);
- the uplink destination starts a frame on ``upl_tx`` only when its last beat or at least 5 of
  its beats are in the FIFO.

===================================== ========== ==========
runs                                  before     after
===================================== ========== ==========
12 runs, assertions on                9 pass     12 pass
12 runs x 3 Verilator random seeds    --         36 pass
``test=random`` with bench seeds 1-24 gaps       24 pass
===================================== ========== ==========

The grant skip adds an OR of the eight outputs' owners, far region included, ahead of each
round-robin pick; its timing is judged at the top's placement.
A 4-cycle gap, when a table command takes a vport map read during a flood, is derived and not
seen in a run.
