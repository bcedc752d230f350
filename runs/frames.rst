FRAMES
======

The slice parameter ``FRAMES`` (descriptors per buffer) is accepted from 12 to 24, with line
rate to be held across that range.
A trial at 12 (frames-12) failed the limits run of the testbench:

::

  FAIL  FRAMES 12 test=limits, build/frames/frames_12/test=limits.log
        BENCH FAIL frame id 124 from source 1 never reached output 1 (3 frames missing) (cycle 15449, time 15449000)
  slice 1 counters: RX_FRAMES 123 ... RX_OVERFLOW 3 ...

The failing case is the hairpin part of the run.
Host lane 1 sends a 1,000-byte frame of a VEB channel to vport 9 of its own lane and pauses for
400 cycles after beat 20, while uplink 1 sends 120 frames of 64 bytes at line rate to the same
lane.

Cause
-----

The N2H buffer of slice 1 was traced at 12 with ``$display`` lines under a define, which were
not kept (frames-trace-12).
At line rate an uplink frame holds its descriptor for about 31 cycles: 22 from its first beat to
its decision (S-VID map and channel table reads, two keys and the lookup), 5 to the grant and 4
for the copy.
Four or five descriptors are therefore held, and the buffer sent every frame on time during the
host's 400-cycle pause, since the host frame did not hold the lane while it waited to be whole.

The host frame was whole at cycle 8,385 and was granted lane 1 at 8,392 in its round-robin
turn, right after an uplink frame.
It held the lane until 8,457, for 63 beats.
At 8,392 four uplink frames were held (one decided, three waiting for their lookup), and eight
more were stored behind them while the host frame was sent:

::

  T 8444000 n2h fc=12 alloc=111111111111 ... head=000000000001 serve=000000000001 loaded=1 set=00000010 busy=0 grant=00000000 req=1
  T 8449000 n2h fc=12 ... grant=00000000 req=1 sf=0 df=1 fg=0
  T 8455000 n2h fc=12 ... grant=00000000 req=1 sf=0 df=1 fg=0
  T 8462000 n2h fc=12 ... grant=00000010 req=1 sf=0 df=1 fg=1

All twelve descriptors belonged to frames that had not yet left, the oldest stored at 8,368 and
decided at 8,390.
The first beats at 8,449 and 8,455 found no descriptor.
The lane returned to the N2H buffer at 8,458, and the descriptor of its first frame was
released at 8,462, in the cycle of the third frame's first beat, while the allocation sees a
release only from the next cycle.

No fix in the buffer holds line rate at 12.
Releasing descriptors earlier cannot help, since no frame leaves while the host frame is sent.
Letting a first beat take the descriptor released in its own cycle saves the third frame only:
with it the limits run still lost one frame at 13 and passed at 14 (frames-alloc, not kept).
The count needed follows from the lookup round trip and the longest copy that can hold a host
lane, and is derived in the plan (Levels).
``FRAMES`` stays at 16.

Results
-------

Cells are from ``make synth BLOCK=sdmx_slice`` with ``VERILOG_DEFINES=-DSDMX_FRAMES=n``
(frames-synth, 16 without the define).
Bench results at 12 and 24 are from ``make frames-range`` (frames-range-1), those at 13 and 14
from the same bench built by hand (frames-13, frames-14) and the others from
``tb/run_frames.py`` (frames-sweep), all on the RTL of 19b4695.
``make frames-range`` also showed its limits run failing at ``FRAMES`` = 8 (7 frames lost).

====== ======= ==================== ==================== ======================
FRAMES cells   limits, 1,000 bytes  limits, 2,048 bytes  workload line_rate_pct
====== ======= ==================== ==================== ======================
12     50,611  3 frames lost        12 frames lost       100.0
13     --      2 frames lost        --                   --
14     --      1 frame lost         --                   --
15     --      pass                 --                   100.0
16     52,176  pass                 8 frames lost        100.0
22     --      --                   2 frames lost        --
23     --      --                   1 frame lost         --
24     55,843  pass                 pass                 100.0
====== ======= ==================== ==================== ======================

At 16 the limits run passes with hairpin frames of 1,100 and 1,200 bytes and loses one frame
at 1,300.

At the default of 16 the full bench with coverage passes (frames-bench, 16 of 16 items) and so do
the slice's mutants (frames-mutants, 26 of 30 and 17 of 20 in control).
Not run: the bench's other ten runs and the mutants at 12 and 24, and the place and route of
the slice at either value.
``make frames-range`` fails while line rate is not held at 12.
