viscacha-sdmx plan
==================

viscacha-sdmx is the S-tag demultiplexer and edge relay of a 4x100GbE converged NIC.
Each of four uplinks carries frames tagged with an outer S-tag (TPID 0x88A8), whose S-VID
selects one of 64 S-channels.
Each channel is an edge relay in VEB or VEPA mode with its own learned MAC table, and serves
128 host virtual ports (vports) on one host lane.
The block pops the S-tag on receive, looks the destination up in the channel's table and
delivers the frame to the vports of the channel.
In the other direction it pushes the channel's S-tag and sends the frame to the channel's
uplink, or relays it back to the host (hairpin) in a VEB channel.
It is built for ASAP7 at 1.0 GHz.
What is seen at the ports and registers is specified in the interface manual, and the
partition ports and protocols in the integration notes.

Levels
------

=============== ================================ ==================================================
level           instances                        contents
=============== ================================ ==================================================
``sdmx_slice``  ``u_slice0`` to ``u_slice3``     one uplink and one host lane: TPID parse, pop and
                                                 push, S-VID map, channel table, vport map, N2H
                                                 and H2N buffers, crossbar source and destination
                                                 ports, configuration target
``sdmx_lookup`` ``u_lookup``                     hash, two pipes over two copies of the learned
                                                 table, learn queue, write engine, aging, notices
``sdmx_top``    top                              crossbar arbiters and output registers, register
                                                 block on ``clk_reg``, notice FIFO, resets
=============== ================================ ==================================================

The slice has one parameter, ``FRAMES``, the number of frames tracked per buffer.
It is 16, and 12 to 24 are accepted.
A frame holds its descriptor from its first beat until its last copy has left.
At line rate an uplink frame holds it for about 31 cycles (22 to its decision, most of them the
lookup round trip, 5 to the grant and 4 for the copy), so four or five are held.
A hairpin frame of B bytes holds its host lane for about B/16 cycles, and every 6.72 cycles
another 64-byte uplink frame for that lane is stored behind it.
The N2H buffer therefore needs about 5 + B/107 descriptors to hold line rate, 15 for a
1,000-byte hairpin frame and 24 for one of 2,048 bytes.
Only 24 holds line rate against the longest host frame, and 16 holds it up to about 1,200
bytes.

Clocks and modes
----------------

================ =========== ==============================================================
clock            period      use
================ =========== ==============================================================
``clk_core``     1.0 ns      every partition and the top's crossbar and decode logic
``clk_reg``      5.0 ns      the register port and the register side of the two crossings
================ =========== ==============================================================

The two clocks are asynchronous.
Only two paths cross them: the register handshake (a request toggle and an acknowledge
toggle, each through a two-flop synchronizer, with held data) and the notice FIFO (Gray-coded
pointers through two-flop synchronizers).
The modes are ``func`` and ``shift``; in ``shift`` every clock runs at 100 MHz, ``scan_en`` and
``test_mode`` are 1, the clock gates are forced open and the resets are held inactive.

Timing is signed off at SS, 0.63 V, 100 C for setup and at FF for hold, with 5% on-chip
variation on cells and nets and 10% on the SRAMs, whose views are typical-only.
Uncertainty is 30 ps for setup and 8 ps for hold.
Figures that rest on the SRAM views are estimates.

Resets
~~~~~~

``rst_core_n`` and ``rst_reg_n`` are asynchronous, active low, and are synchronized into
each clock by two-flop synchronizers in the top.
Inside each clock domain the synchronized reset is used synchronously, because the kit's scan
flip-flops have no asynchronous reset.
The core reset reaches the partitions through one top register and the partition's input
register, so the whole core is in reset 4 cycles after ``rst_core_n`` falls.
That last top register is copied for each partition and for each of the top's two logic
regions, and each copy is placed beside its loads, so that no reset wire crosses the die in one
cycle.

The minimum length of either reset is 40 ns: 2 cycles of ``clk_reg`` for its synchronizer,
2 more for the toggle synchronizers of the crossings to be cleared from the other side, and
the rest as margin (8 cycles of ``clk_reg`` in all, and 40 cycles of ``clk_core``).
What a reset of one domain alone does is given in the interface manual (Resets).
Either reset clears both sides of both crossings, so a reset alone can neither replay nor skip
a notice.
An access that is not acknowledged by the second rising edge of ``clk_reg`` after the reset
falls never completes, because the reset reaches the register side through a two-flop
synchronizer.

After a core reset every slice and the lookup partition write zero to every word of their
tables (256 cycles).
SRAMs power up with random contents and keep them through a reset, so without the sweep
about half of the S-VID map and a quarter of the lookup entries would read as valid, and
the two lookup copies would differ.

Frame flow
----------

Network to host, in the slice of the receiving uplink: the first beat holds the whole outer
tag (bytes 12 to 15), so the parser compares the TPID in the first cycle and registers the
result before it steers the 4-byte realignment of every following beat (pop).
The S-VID map gives the channel, the channel table its mode and home lane, and the frame is
written to the N2H buffer while its keys go to the lookup partition.
Once the keys are resolved the frame requests the crossbar output of its channel's home lane,
at most one lookup round trip after its first beat, and usually before its tail is stored.

Host to network, in the slice of the sending host lane: ``host<i>_rx_tuser`` gives the channel
and source vport.
The frame is padded to 60 bytes and written to the H2N buffer, and leaves only once it is
whole, so that a host that pauses mid-frame can hold neither an uplink nor its own lane.
A VEPA frame goes to the channel's uplink; a VEB frame is resolved with one key.
The uplink's slice pushes the S-tag from the frame information that travels with the frame,
so the push needs no table read.

The forwarding tables, the learning rules and the crossbar order are in the interface manual
(Frame forwarding, Lookup table).

Key and learn budget
~~~~~~~~~~~~~~~~~~~~

At 100GbE line rate with 64-byte frames a requester offers 148.8 million frames a second,
0.149 a cycle.
A pipe serves four requesters.
A VEPA uplink unicast frame needs two keys (destination, and source for its removal when the
destination misses), so the worst pipe load is
2 slices x (2 x 0.149 + 0.149) = 0.893 keys a cycle.
The rate of host requests has no such bound, since a host lane may offer frames as fast as
``tready`` takes them.
A pipe therefore pops a waiting N2H request before any H2N request and takes turns between its
two slices within each direction.
The uplinks' keys, at most 2 x 0.298 = 0.595 a cycle, are then served whatever the host lanes
offer, and a host lane that asks for more than the rest waits on its requester credits and then
on ``tready``.
Learns run only in pipe cycles that no key uses, and each write takes one cycle of both pipes,
so under full 64-byte load learning is sampled; dropped learn hints are counted.

Buffers and crossbar
--------------------

Each slice buffer is 4 KB in two 64x256 SRAMs.
Pairs of beats form 256-bit words and the banks alternate by word, so that one bank is written
while the other is read and each side moves 128 bits a cycle.
A frame occupies whole words from a word boundary.

The crossbar has eight sources (four N2H and four H2N buffers) and eight outputs (four host
lanes and four uplinks).
Each output has a round-robin arbiter that grants one frame in one cycle.
A source announces the end of its copy 3 cycles ahead (``last_soon``), and the output grants
the next frame so that it follows with no idle cycle.
A multicast frame goes to the outputs granted together and later to the rest; it leaves the
buffer when every copy has gone.

Every destination has a 16-beat FIFO, whose free entries the output counts beat by beat.
The output holds its source while few entries remain.
The uplink FIFO covers the credit loop plus the longest mid-frame ``tready`` stall that the
interface allows (16 cycles); the host FIFO absorbs the cycles that a register access takes
from the vport map.

Latency budgets
~~~~~~~~~~~~~~~

========================================== ======== ======================================================
path                                       bound    plan
========================================== ======== ======================================================
lookup, slice request flop to slice        11       wire (1), queue and arbitration with hash, address
response flop                                       flop, SRAM read, data flop, compare, select, output
                                                    flop, wire (1); fixed-latency pipe
crossbar, request flop to first beat in    6        request to arbiter (1), grant flop (2), grant at the
the destination's input flop                        source (3), first beat leaves (4), output register
                                                    (5), destination (6)
arbiter, request to grant                  1        grant registered in the cycle after the request is
                                                    in the arbiter's input flop
========================================== ======== ======================================================

The crossbar bound holds for near and far outputs because no register stands between a slice
port and the region logic: a far region is reached in one cycle over about 200 um of repeated
M7.

Memories
--------

=================== ================== ===== ====================== ========================================
unit                SRAM               count size (um)              contents
=================== ================== ===== ====================== ========================================
slice buffers       fakeram7_64x256    4     33.25 x 46.80          frame data, two banks per buffer
S-VID map           fakeram_256x128    1     16.72 x 84.00          4,096 entries of valid and channel
vport map           fakeram7_256x32    1     8.36 x 42.00           member masks, (channel, word)
channel table       fakeram7_64x28     1     14.63 x 6.00           mode, home lane, uplink, tag fields
lookup table        fakeram_256x128    8     16.72 x 84.00          two copies of four ways
=================== ================== ===== ====================== ========================================

Every SRAM stands behind a wrapper (``sdmx_sram_<depth>x<width>``).
The SRAMs have no write mask, so a one-entry update is a read-modify-write of its word.
A register access to a table waits for a free SRAM cycle and after 16 cycles takes the next
cycle from the datapath, which stalls for that cycle, so a register access always ends.

Floorplan
---------

Sizes are derived from 48% utilization and the planning figure of 0.15 um2 a cell; they are
re-derived from trial synthesis before the outline is frozen.

================ ======== =============== ============== ====================================
level            cells    SRAM area (um2) outline area   outline
================ ======== =============== ============== ====================================
``sdmx_slice``   19,000   8,068           22,700         3:2, about 185 x 123 um
``sdmx_lookup``  21,000   11,236          30,000         square, about 173 um
``sdmx_top``     13,000   none            155,000        about 563 x 276 um
================ ======== =============== ============== ====================================

Trial synthesis gave far more cells than the planning figures, mostly flops of the frame
buffers, the destination FIFOs and the lookup's request queues, so the outlines were re-derived
at the same utilization, each flop counted at the size of its scan flop:

=============== ============================ ===================== =========================
level           cells, placed or synthesized outline (um)          utilization
=============== ============================ ===================== =========================
``sdmx_slice``  53,098                       232.9 x 155.5 (1.50)  48.2% after placement
``sdmx_lookup`` 28,931                       183.3 x 183.3         48.4% after placement
``sdmx_top``    19,113 (synthesized)         695.4 x 345.1 die     regions A and B only
=============== ============================ ===================== =========================

The slices stand in a 2x2 array with the lookup partition in a centre column: slice 0 south-west
(R0), slice 1 south-east (MY), slice 2 north-west (MX), slice 3 north-east (R180).
The lookup partition is centred vertically, which leaves region A below it and region B above
it in the centre column.
Gaps between partitions, and between a partition and the die edge, are at most 10 um.
Region A holds the output logic of lanes and uplinks 0 and 1, the register block and the notice
FIFO; region B that of lanes and uplinks 2 and 3.

Slice pins: uplink on the south edge of the master, host lane on the north edge, each spread
over the whole edge, lookup pins on the upper part of the east edge, from 1 to 84 um below the north edge, and crossbar,
configuration, clock and test pins below them, up to 89 um below the north edge.
With the mirrored placements every slice's crossbar pins face region A or B and its lookup pins
face the lookup partition, each at the height of its lookup pin (design review P8).
The east edge pins are on M4: under MX the tracks of M4 and M6 cannot both match the top's, and
the top's M6 straps cross the channels.
Inside the slice the uplink logic lies along the south edge and the host logic along the north
edge.
The fakeram pins all sit on one vertical edge on M4, and the SRAMs block M1 to M4, so the SRAMs
stand in columns on the west side: each buffer's two banks face each other across a channel
that holds that buffer's logic (N2H pair to the south, H2N pair to the north), and the S-VID
map, vport map and channel table stand in a column facing the datapath.
The SRAM area takes 141 um of the slice's 233 um width, because each buffer channel is sized
for its buffer's logic, and each SRAM input has room for about five hold buffers.

Lookup pins face the slices: requesters of slices 0 and 2 on the west edge, of slices 1 and 3
on the east edge, each pin as far from the lookup's middle as its slice pin is from the middle
channel, and configuration and notices on the south edge toward region A.
Copy W and pipe W take the west half, copy E and pipe E the east half, each copy's four SRAMs
as two stacked pairs with pins toward its compare logic, and learning, aging and registers in
the middle.

Layers: partitions route to M6, the top to M7, and M8 and M9 carry power.
The top crosses a partition only north-south on M7, so all east-west top wiring stays in
regions A and B and in the channels.
Sources reach the far region over the lookup partition on M7, about 1,400 wires against about
2,500 tracks left by the power straps.
A north slice is crossed on M7 by three bundles (its own host and uplink wires and the south
slice's host wires, 987 wires) and a south slice by one, which is why the slice spreads its
north and south pins over the whole edge: about 4.2 wires a micron against 15.6 tracks.

Power
-----

Partitions: M1 and M2 rails, M5 and M6 straps, supply pins on M6, SRAM grids joined on M4 and
M5.
Top: M8 and M9 straps in pairs at a 5.4 um pitch over the whole die, joined down to the
partitions' M6 pins through M7 straps that belong to each partition's own grid and are placed
by pitch from its centre line (5.4 um over the slices, 10.8 um over the lookup, which leaves 357
of its 2,899 M7 tracks to power), M7 at 10.8 um elsewhere, and a local grid in regions A and B.
The static IR limit of 2% a rail is shared: 1.2% inside a partition and 0.8% at the top,
counting 4 mW for each 256x128 or 64x256 SRAM and 1 mW for each smaller one.

Clock tree
----------

Each partition builds its own ``clk`` tree from its clock pin, with the SRAM clock pins hung on
the register tree.
The top's ``clk_core`` tree runs a trunk from the west edge along the middle channel to a first
buffer at the channel junction west of the lookup partition, and from there to the partitions'
clock pins and to one buffer for each register region (A below the lookup, B above it, and P,
the scan pipeline at the west end of the middle channel), balanced to the partitions' insertion
delays from their timing views.
Region P's branch is trimmed on the global route by delay buffers in front of its buffer.
The top's registers are clocked about 40 ps ahead of the partitions' internal registers at the
slow corner, because the paths from a partition register to a top register are the shortest
across a boundary and need the hold margin, while the other direction has the larger budget.
Chain 10 holds the top's ``clk_core`` flops and chain 11 its ``clk_reg`` flops, so that no chain
shifts between the two trees.
Paths between levels go register to register, with a register on both sides of every
partition boundary.

Test
----

Every level has scan chains stitched by location (two per partition, two for the top's own
registers, twelve at the top ports), clock gates with a test enable, and resets held inactive
in ``test_mode``.
Each partition chain passes a plain pipeline flop in the top at either end, placed in the
region next to the partition, because the scan ports sit on the die edge far from most
partition pins.
The chains are checked by a shift simulation through every chain.

Late changes
------------

Two functional changes follow netlist freeze, each as a script on the routed databases:

- the host-lane arbiter prefers uplink frames while the lane's credits are below a quarter
  (16 of 64); a hairpin frame that loses to an uplink frame is then dropped and counted like a
  frame without a credit, so that a host's queue keeps moving behind it;
- a per-slice enable lets the parser accept TPID 0x9100 as an S-tag; it is applied to the slice
  master.

The slice keeps a reserved register (``TPID_ALT``) for the enable, the TPID compare is registered
before its fan-out to the realignment, the arbiter's priority select sits in one place, and
every level carries spare cells, so each change stays within 250 cells and keeps pins, SRAMs
and clock trees.

Verification
------------

The top-level testbench is written from the interface manual and checks every delivered frame
and counter against a reference model of the frame flow.
Its runs and the review finding that each covers are listed in the design review table.
