FRAMES
======

The slice parameter ``FRAMES`` was to be set within 12 to 24 to come nearest 19,000 cells a slice.
The smallest value, 12, saves about 1,100 cells in each buffer, but no value comes near
19,000: the slice holds about 53,000 cells at 16.

A trial with ``FRAMES`` = 12 (frames-12) failed the limits run of the testbench:

::

  fail run/test=limits: BENCH FAIL frame id 124 from source 1 never reached output 1 (3 frames missing)
  ... RX_OVERFLOW 3

Twelve descriptors do not cover the uplink frames that queue behind a host frame that waits to
be whole, so three uplink frames were dropped for want of a descriptor.
Line rate is therefore not held at 12, and ``FRAMES`` stays at the plan's 16, where every run
passes.
The cause at 12 was not traced further.
