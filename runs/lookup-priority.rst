Lookup pipe order
=================

Each lookup pipe pops one request a cycle from four requester queues, the N2H and H2N sides of
two slices. The pops took round-robin turns, so a host lane could take as many of them as an
uplink. The host receive side has ``tready`` and no rate limit, and four host lanes sending
64-byte frames of VEPA channels with learning on as fast as ``tready`` allowed (one every 4.2
cycles) asked for 0.24 pops a cycle each. Each uplink then got one pop in four, while a
line-rate stream of unicast frames whose destinations miss needs two keys a frame (0.286 a cycle
at one frame every 7 cycles). The uplink receive side holds eight decision slots and cannot stop
its MAC, and a tagged frame that starts while all eight are busy is neither stored nor counted.

Test (uplink_priority)
----------------------

The run sets channels 40 to 43 as VEPA channels with learning, one a slice, floods each channel
to vports 0 to 31, and sends 300 uplink frames of 64 bytes 7 cycles apart on every uplink beside
500 host frames on every host lane with ``tvalid`` held at 1: first with the error bit set on
every host frame, then again after a core reset with good host frames. It checks every copy
through the model and reads ``RX_FRAMES`` and the drop counters of every slice. It runs alone as
``test=uplink_priority`` and at the end of ``test=learn``, since sign-off takes twelve runs.

On the previous pipe (a copy of the tree with the committed ``sdmx_lookup_pipe.sv``, Verilator
through ``tb/run_frames.py``, run tb33-old) both runs fail:

::

  [4576000] %Error: sdmx_slice_upl_rx.sv:644: Assertion failed in sdmx_tb.dut.u_slice2.u_upl_rx: n2h decision slots exhausted

That is traffic cycle 347. With Verilator told to go on past assertions, the bench's own check
fails too, and every slice reads 279 frames with every drop counter at 0:

::

  slice 0 counters: RX_FRAMES 279 RX_NOTAG 0 RX_UNMAPPED 0 RX_OVERFLOW 0 RX_ERRDROP 0 RX_RUNT 0 ...
  BENCH FAIL frame id 53 from source 0 never reached output 0 (84 frames missing) (cycle 13054, time 13054000)

With good host frames alone the same assertion fires at the same cycle, and one frame a slice is
lost (``RX_FRAMES`` 299), since each good host frame holds its lane for five beats.

Repair
------

A pipe now pops a waiting N2H request before any H2N request, and takes turns between its two
slices within each direction. The uplinks' keys, at most 0.595 a cycle for a pipe, are then
served whatever the host lanes offer; the host lanes wait on their requester credits and then on
``tready``. On the repaired pipe both runs pass (uplink_priority 23,334 cycles, learn 134,029
against 111,099 before), and the host lanes take a frame about every 6.4 cycles. The whole bench
passes its twelve runs in 21 s (bench33-1), at a line rate of 100%.

The learn engine already reads the table only in a pipe cycle in which no queue head holds a key,
and the slice's channel table serves its uplink and host requests in turns, so that an uplink
request waits at most one cycle there for a host request; neither was changed. The crossbar's host-lane outputs take
uplink and hairpin frames in round-robin turns, which the base revision keeps by the
specification (the first late change alters it); losses there are counted as overflow (runs/frames).

The model now gives an errored or oversize host frame its learn hint, as the RTL does, since the
host side sends its request before the frame's last beat.

Mutants and coverage of the lookup pass on the new pipe (lookup-mutants-33, six survivors, none
in the pipe).

Layout
------

The lookup was built again from synthesis with the new pipe at eight threads (lookup-build-1).
Its outline follows its synthesized area and came out 185.328 x 185.49 um (185.49 um square
before). The route had no marker left after 36 minutes, and the eco stage's swaps reached setup
+21.8 ps at SS but left hold -2.1 ps at FF on one end. Sign-off read the same end and seven slews
just over the limit (lookup-signoff-8):

::

  fail hold/func/FF: -0.002029 ns (at least 0), scan_in[0] to u_pipe_w.g_queue[0].u_queue.in_entry[4]$_DFF_P_/SI
  fail slew/func/SS: 7 pins over; worst _26772_/B1 0.323 ns (at most 0.32), _26788_/B1 0.323 ns (at most 0.32)

The eco stage read the SDC before the routed parasitics, so the port budgets counted from a
register picked on ideal wires, and its hold repair saw that end at +4.6 ps. It now reads the SDC
again on them, as the stage report does, and then reads -2.1 ps too. The seven loads hang on
net4052, a BUFx5 with 62 loads, which ``vt_repair_slew`` takes to SL. The scan input's path holds
one delay cell and has nothing left to swap, so the lookup now ends at a route ECO stage like the
slice's, whose edit puts a delay cell in front of each end under 3 ps (lookup-eco-route-2):

=============================== ================ ==================
figure                          lookup-build-1   lookup-eco-route-2
=============================== ================ ==================
setup WNS at SS (flow)          +21.8 ps         +21.0 ps
hold WNS at FF (flow)           -2.1 ps          +3.3 ps
router markers                  0                0
setup / hold in sign-off        --, -2.0 ps      +21.8 / +3.3 ps
=============================== ================ ==================

Sign-off's slack, electrical, routing, lvs and equivalence checks pass on it (lookup-signoff-9a).
The views were written again from it (abstract-7), and the top is built again on them.

The whole run with ``--record`` on that database and the bench with the new runs gave SIGNOFF
PASS with 28 checks (lookup-signoff-9): setup +21.8 ps at SS, hold +3.3 ps at FF, drop 0.465%,
gate-level simulation 24 of 24 on the synthesized and final netlists.
