viscacha-sdmx integration notes
===============================

The block has three levels: ``sdmx_slice`` (instances ``u_slice0`` to ``u_slice3``),
``sdmx_lookup`` (``u_lookup``) and ``sdmx_top``.
Partitions run on one clock, ``clk``, which the top drives from ``clk_core``.
Every partition port is registered on both sides of the boundary: a partition output comes
straight from a flip-flop, and a partition input goes straight into one.
The top may add repeaters on these wires but no register, so a signal leaving a partition
flop in cycle n is in the receiving flop in cycle n+1.

Numbering
---------

Crossbar sources s: 0 to 3 are the N2H buffers of slices 0 to 3, 4 to 7 the H2N buffers of
slices 0 to 3.
Crossbar outputs k: 0 to 3 are host lanes 0 to 3 (the ``xd_host_`` port of slice k), 4 to 7
are uplinks 0 to 3 (the ``xd_upl_`` port of slice k-4).
An output set is an 8-bit mask with bit k for output k.

Ports common to both partitions
-------------------------------

=================== ===== ===== ==========================================================
port                dir   width function
=================== ===== ===== ==========================================================
``clk``             in    1     core clock
``rst_n``           in    1     synchronous reset, active low, already synchronized
``test_mode``       in    1     held at 1 in shift mode; clock gates are forced open
``scan_en``         in    1     scan shift enable
``scan_in``         in    2     scan chain inputs
``scan_out``        out   2     scan chain outputs (0 in RTL; chains are stitched later)
``cfg_req``         in    1     one-cycle pulse: a configuration access
``cfg_we``          in    1     1 for a write, with ``cfg_req``
``cfg_addr``        in    8     register offset, with ``cfg_req``
``cfg_wdata``       in    32    write data, with ``cfg_req``
``cfg_ack``         out   1     one-cycle pulse, exactly once for every ``cfg_req``
``cfg_rdata``       out   32    read data, with ``cfg_ack``
=================== ===== ===== ==========================================================

``rst_n`` comes from a register in the top and is registered again at the partition's input;
the partition's own logic uses that registered copy as a synchronous reset.
The top issues a new ``cfg_req`` to a partition only after the ``cfg_ack`` of the previous one.
``cfg_ack`` comes at most 40 cycles after ``cfg_req``, or once the initial sweep has ended.

Slice ports
-----------

``sdmx_slice`` has one parameter, ``FRAMES`` (frames tracked per buffer, 16, accepted 12 to 24),
which the top does not override.

=========================== ===== ===== ====================================================
port                        dir   width function
=========================== ===== ===== ====================================================
``slice_id``                in    2     slice number, tied in the top
``upl_rx_*``                            as ``upl<i>_rx_*`` of the top
``upl_tx_*``                            as ``upl<i>_tx_*``
``host_rx_*``                           as ``host<i>_rx_*``
``host_tx_*``                           as ``host<i>_tx_*``
``lk_n2h_*``, ``lk_h2n_*``              lookup requesters, below
``xs_n2h_*``, ``xs_h2n_*``              crossbar sources, below
``xd_host_*``, ``xd_upl_*``             crossbar destinations, below
``init_done``               out   1     the slice's sweep has ended
=========================== ===== ===== ====================================================

Lookup ports
------------

``sdmx_lookup`` has the common ports, ``init_done``, a notice output and eight requesters
``lk<s>_n2h_*`` and ``lk<s>_h2n_*`` for slices s = 0 to 3.
Pipe W serves slices 0 and 2, pipe E slices 1 and 3.

=========================== ===== ===== ====================================================
port                        dir   width function
=========================== ===== ===== ====================================================
``ntc_valid``               out   1     one notice this cycle
``ntc_data``                out   64    bits 63:62 type (0 learned, 1 moved, 2 aged out),
                                        61:56 channel, 55:48 destination, 47:0 MAC
``init_done``               out   1     both copies are swept
=========================== ===== ===== ====================================================

Lookup requester
----------------

Each slice has two requesters, ``lk_n2h_`` and ``lk_h2n_``; the lookup partition has the
matching ports ``lk<s>_n2h_`` and ``lk<s>_h2n_``.

=========================== ===== ===== ====================================================
port (slice side)           dir   width function
=========================== ===== ===== ====================================================
``lk_<d>_req_valid``        out   1     one request this cycle
``lk_<d>_req_tag``          out   6     returned with the response
``lk_<d>_req_chan``         out   6     channel of the key and of the learn
``lk_<d>_req_key``          out   1     the request carries a key
``lk_<d>_req_mac``          out   48    MAC of the key
``lk_<d>_req_learn``        out   1     the request carries a learn hint
``lk_<d>_req_smac``         out   48    MAC to learn
``lk_<d>_req_dest``         out   8     destination to learn
``lk_<d>_credit``           in    1     one request slot freed
``lk_<d>_rsp_valid``        in    1     one response this cycle
``lk_<d>_rsp_tag``          in    6     tag of the request
``lk_<d>_rsp_hit``          in    1     the key hit
``lk_<d>_rsp_dest``         in    8     destination of the entry that hit
=========================== ===== ===== ====================================================

Flow control is by credit.
Each requester has a queue of 4 requests in the lookup partition, and the slice holds 4 credits
after reset.
A request takes a credit; ``lk_<d>_credit`` returns it when the request leaves the queue.
A request with ``req_key`` gets exactly one response; one without it (a learn alone) gets none.
Responses of one requester come in request order.
A pipe pops a waiting N2H request before any H2N request, and takes turns between its two
slices within each direction.
Without contention the response is in the slice's response flops at most 11 cycles after the
request left the slice's request flops.

The learn part of a request is copied into the learn queue when the request leaves the
requester queue; when the learn queue is full it is dropped and counted.

Crossbar source
---------------

Each slice has two sources, ``xs_n2h_`` and ``xs_h2n_``.
In the tables below "out" is from the slice.

=========================== ===== ===== ====================================================
port                        dir   width function
=========================== ===== ===== ====================================================
``xs_<d>_req``              out   1     the head frame has outputs left to serve
``xs_<d>_req_dest``         out   8     output set still to serve
``xs_<d>_last_soon``        out   1     the last beat of the current copy leaves the slice
                                        exactly 3 cycles later
``xs_<d>_accept``           out   8     outputs that the copy starting now was accepted for
``xs_<d>_tvalid``           out   1     beat valid
``xs_<d>_tdata``            out   128   data
``xs_<d>_tfirst``           out   1     first beat of a copy
``xs_<d>_tlast``            out   1     last beat of a copy
``xs_<d>_tbytes``           out   4     bytes in the last beat, 0 for 16
``xs_<d>_terr``             out   1     error, on the last beat
``xs_<d>_tdest``            out   8     output set of the copy, on every beat
``xs_<d>_tmeta``            out   31    frame information, on the first beat
``xs_<d>_grant``            in    8     outputs that grant the source this cycle
``xs_<d>_drop``             in    8     outputs that drop the head frame this cycle
``xs_<d>_hold``             in    1     send no beat in the next cycle
=========================== ===== ===== ====================================================

``tmeta`` bits: 5:0 channel, 6 flood, 13:7 vport, 14 clear, 30:15 the tag control field for the
push (PCP in 15:13 of the field, DEI in 12, S-VID in 11:0).
With flood 0 the frame goes to vport ``vport`` alone.
With flood 1 it goes to every member of the channel, less ``vport`` when ``clear`` is 1.

Cycle by cycle, with cycle 0 the cycle in which ``req`` leaves the source's flop:

====== =====================================================================================
cycle  event
====== =====================================================================================
1      ``req`` and ``req_dest`` are in the arbiter's input flops in the top
2      the arbiter's grant flop holds the grant
3      the grant is in the source's input flop (``grant``)
4      the source's output flops hold ``accept`` and, unless held, the first beat
5      the top's output register of that output holds the first beat
6      the destination slice's input flop holds the first beat
====== =====================================================================================

Source rules:

- ``req`` is 1 while the next copy (the rest of the head frame, or the frame after it) has
  outputs left and may start, and no copy is being sent, or the copy being sent has passed its
  ``last_soon``. ``req_dest`` is the set still to serve.
- A source that has ``req`` at 1 keeps the first beats of the head frame ready in its port
  stage, so that it can send the first beat in the cycle after a grant arrives.
- In the cycle after grants arrive the source accepts every granted output that is in
  ``req_dest``, if no copy will be in flight after the arrival cycle (its output flops hold no
  beat of a copy, or hold the current copy's ``tlast``), and signals the set on ``accept``.
  It then sends the copy at one beat a cycle, with ``tdest`` equal to that set on every beat.
  A grant that arrives while a copy is being sent, or for an output not in ``req_dest``, is
  refused: its bit is 0 in ``accept``.
- ``accept`` is a one-cycle pulse, given whether or not the first beat is held.
- ``drop`` removes its outputs from ``req_dest`` at once; the frame counts as sent to them.
- A frame leaves the buffer when ``req_dest`` is empty and no copy is being sent.
- ``hold`` stops the next beat of the current copy. It is ignored from the cycle in which
  ``last_soon`` is 1 to the end of the copy.
- ``last_soon`` is 1 in exactly one cycle of each copy, 3 cycles before ``tlast`` leaves the
  slice, and only when every remaining beat of the copy is in the buffer, so that no bubble
  follows it. Every copy has at least 4 beats.
- Between ``tfirst`` and ``last_soon`` a cut-through copy may leave ``tvalid`` at 0 while it
  waits for its data.

Output rules, in the top:

- An output grants one source at a time in round-robin order, among sources whose registered
  ``req`` is 1 with bit k in ``req_dest``.
  It skips a source that another output has granted and not yet freed or released, because the
  source would refuse the grant and the hold sent with it would stop the source's other copy.
  Outputs that release a source in the same cycle may grant it together again in that cycle.
- Outputs 0, 1, 4 and 5 are placed below the lookup partition and outputs 2, 3, 6 and 7 above
  it, so every output takes the other outputs' owners from a register of its own.
  It sees a new grant one cycle late, a release by ``last_soon`` in its own cycle, and any other
  release two cycles late.
- An output may therefore grant or drop a source that another output granted in the cycle
  before. The grant or drop is then withdrawn at the grant flop and never reaches the source.
  The hold decided with it is not sent, a host lane takes its frame credit back, and the output
  may grant again in the same cycle, which can cost it one idle cycle.
- After a grant the output waits for the source's ``accept``, which is in its input flop three
  cycles after the grant flop. Bit k at 0 there frees the output; bit k at 1 makes the source the
  owner.
- The output's grant flop may hold the next grant in the cycle after the one in which the
  owner's ``last_soon`` is in its input flop, so that the next first beat follows the owner's
  last beat with no idle cycle.
- The output register of output k takes the beat of the source whose ``tvalid`` and
  ``tdest`` bit k are 1; the rules above leave at most one.
- A host-lane output grants only while it holds a frame credit, and takes one at the grant.
  A refused grant gives the credit back.
  When the source that round-robin picks has no credit to take, the output sends it ``drop``
  instead of a grant and counts the frame.
- Every output counts the free entries of the destination's FIFO, less one for each beat
  that it passes and plus one for each ``credit`` from the destination, and raises ``hold`` to
  its owner (or the source it has just granted) while fewer than 8 remain.
  Up to 7 beats are not yet counted when a hold is decided: the one in the output register,
  the 3 leaving the source and the 3 tail beats after ``last_soon``, which ignore hold.
  A hold sent 3 or 4 cycles earlier has already kept one of these beats away, so each such hold
  counts as a free entry, except within 4 cycles after the owner's ``last_soon`` is in the
  input flop.
  Each output registers its own hold, and the OR of the eight outputs' holds goes to the
  source's ``hold`` input with no further register.
  The destination FIFO never overflows.

Crossbar destination
--------------------

Each slice has two destinations, ``xd_host_`` (host lane) and ``xd_upl_`` (uplink).
"in" is into the slice.

=========================== ===== ===== ====================================================
port                        dir   width function
=========================== ===== ===== ====================================================
``xd_<o>_tvalid``           in    1     beat valid
``xd_<o>_tdata``            in    128   data
``xd_<o>_tfirst``           in    1     first beat
``xd_<o>_tlast``            in    1     last beat
``xd_<o>_tbytes``           in    4     bytes in the last beat, 0 for 16
``xd_<o>_terr``             in    1     error, on the last beat
``xd_<o>_tmeta``            in    31    as ``xs_<d>_tmeta``, on the first beat
``xd_<o>_credit``           out   1     one FIFO entry freed
=========================== ===== ===== ====================================================

Each destination has a FIFO of 16 beats between its input flops and its output logic.
The host destination reads the virtual-port map for the mask words and sends the frame on
``host_tx_``; the uplink destination pushes the S-tag from ``tmeta`` and sends the frame on
``upl_tx_``.

The uplink destination starts a frame on ``upl_tx_`` only once the frame's last beat, or at
least 5 of its beats, are in the FIFO.
A copy to an uplink can miss beats only through holds.
The longest such gap is 3 cycles, when the copy also goes to a host lane whose FIFO fills while
the vport map words of the frame are read, and 4 cycles if a table command takes one of those
reads.
The 5 stored beats cover that gap, so ``tvalid`` does not fall within a frame while ``tready``
is 1.
The number is also kept low because, at one beat a cycle, 7 or more stored beats would make the
uplink output hold its own copy.

Configuration and notices in the top
------------------------------------

The register block in the top runs on ``clk_reg``.
Each access crosses into ``clk_core`` by a request toggle through a two-flop synchronizer and
returns by an acknowledge toggle through another; address, data and read data are held stable
while their toggle crosses.
In ``clk_core`` the top decodes the address and either answers from its own registers or
issues ``cfg_req`` to one partition (all four slices for a broadcast write, whose access ends
when all four have answered).

Notices from ``ntc_valid`` enter a 16-entry FIFO with Gray-coded pointers, written on
``clk_core`` and read on ``clk_reg``.
A notice that finds the FIFO full is dropped and counted.

Each reset is synchronized into both clocks.
The handshake's and the FIFO's core side are cleared by the core reset or by the register reset
synchronized into ``clk_core``; their register side by the register reset or by the core reset
synchronized into ``clk_reg``.

Top ports and pin edges
-----------------------

``sdmx_top`` is 695.412 um wide and 345.06 um high.
Every signal pin lies on the die edge, the frame and credit pins on M5 and the others on M6.
Each uplink's and each host lane's pins stand at the x of the slice pins that they serve, so
that their wires cross the slices straight on M7.
The interface manual gives the function of every port.

==================================== ====== ===== ==================================================
ports                                layer  edge  place
==================================== ====== ===== ==================================================
``upl<i>_rx_*``, ``upl<i>_tx_*``     M5     south below the slices, uplinks 0 and 1 facing slices 0 and 1, uplinks
                                                  2 and 3 facing slices 2 and 3 across the south slices
``host<i>_rx_*``, ``host<i>_tx_*``   M5     north above the slices, lanes 2 and 3 facing slices 2 and 3, lanes 0 and
                                                  1 facing slices 0 and 1 across the north slices
``host0_crd_*``, ``host1_crd_*``     M5     south below the lookup partition, next to region A
``host2_crd_*``, ``host3_crd_*``     M5     north above the lookup partition, next to region B
``reg_*``                            M6     west  below slice 0, toward region A along the south strip
``clk_core``, ``clk_reg``            M6     west  the middle channel, where the clock trunk starts
``rst_core_n``, ``rst_reg_n``        M6     west  the middle channel
``test_mode``, ``scan_*``            M6     west  the middle channel
``VDD``, ``VSS``                     M9     all   straps over the whole die
==================================== ====== ===== ==================================================

Clocks and resets
-----------------

=============== ========== ============ ============= ==========================
clock           port       func period  shift period  uncertainty, setup / hold
=============== ========== ============ ============= ==========================
``clk_core``    clk_core   1,000 ps     10,000 ps     30 ps / 8 ps
``clk_reg``     clk_reg    5,000 ps     10,000 ps     30 ps / 8 ps
=============== ========== ============ ============= ==========================

The two clocks have no fixed phase, and their only crossings are the register handshake and the
notice FIFO above.
``rst_core_n`` and ``rst_reg_n`` are asynchronous and active low.
Each must stay low for at least 40 ns with both clocks running, which covers 40 cycles of
``clk_core`` and 8 of ``clk_reg`` (interface manual, Resets).
Each reset goes to a synchronizer in both clocks, and its wire from the port to the first stage
is bounded to 500 ps counted from the clock's source, with no hold check.
In shift mode ``test_mode`` holds both resets inactive.

Port budgets
------------

A budget is the time that the chip outside the block takes of a port's cycle: the delay from the
clock edge at the launching register to the input port, or from the output port to the capturing
register's setup time.

=============================================== ========== ========= =========
ports                                           clock      maximum   minimum
=============================================== ========== ========= =========
``upl*``                                        clk_core   400 ps    0 ps
``host*``                                       clk_core   500 ps    0 ps
``reg_*``                                       clk_reg    2,250 ps  0 ps
``test_mode``, ``scan_en``, ``scan_in[10:0]``    clk_core   500 ps    0 ps
``scan_out[10:0]``                              clk_core   500 ps    0 ps
``scan_in[11]``, ``scan_out[11]``               clk_reg    500 ps    0 ps
=============================================== ========== ========= =========

Shift mode keeps the functional budgets at its 10 ns clocks.
Every input is driven by a ``BUFx4_ASAP7_75t_L`` and every output drives 4 fF.
Cell and net delays are derated by 5% (early 0.95, late 1.05), and the SRAMs' cells by 10%.

The budgets count from the clock arrival at the block's own registers, not from the clock port.
The chip's register at the other end of a port is therefore assumed to see its clock edge when
the block's registers see theirs, and the chip must balance its clock to the block's insertion
delay.
That delay shrinks with the corner.
In handoff-1, a run without a run record on databases that have since been replaced, the mean
arrival of the top's ``clk_core`` registers was 1,191.5 ps at SS, 1,007.4 ps at TT and
904.7 ps at FF in functional mode.
These figures have not been reproduced on the current databases.
With such a spread, a minimum input delay written as a plain number at SS would be 287 ps late
at FF and hide the block's input hold misses there.

The hand-off SDC therefore gives every budget with ``-reference_pin`` on the clock pin of one
named register, the one nearest the mean arrival of the block's registers at all three corners.
The SDC names that register in its first lines with its arrival and the mean at each corner.
The budgets then follow the clock of whatever corner is timed, and one SDC serves each mode at
every corner.
In handoff-1 (unrecorded, earlier databases) the reference register was off the mean by at
most 5.2 ps at any corner, level and mode, the top's ``clk_core`` register at FF, and by at
most 0.5 ps in the partitions.
Sign-off, which loads one corner a session, picks the register nearest that corner's mean, so
its slack at a port can differ from the hand-off SDC's by that offset.
Because the reference pin lies inside the block, the SDC serves timing with the block's netlist
and SPEF.
At the chip, the Liberty view carries the block's side of every port path instead.

Power
-----

``VDD`` and ``VSS`` are vertical M9 straps, 1.6 um wide, over the whole height of the die, 32
for ``VDD`` and 33 for ``VSS`` at a pitch of 21.6 um each, and every strap is a pin shape in the
LEF.
The nominal supply is 0.7 V.
The top's grid joins them down to the partitions' M6 pins.
The specification's static drop limit of 2% a rail is spent inside the block, 1.2% in a
partition and 0.8% at the top, both computed with every M9 pin shape as an ideal source.
No part of it is left to the chip, so the drop from the chip's supply to these pins, the M9
length between the chip's bumps included, must be held within the chip's own budget on top of
the block's 2%.
The top read 1.3114% on VDD and 1.3317% on VSS (top-signoff-12), and the slice 1.2004%
(slice-signoff-7), so both levels are still over their shares.

Hand-off views
--------------

``make handoff`` writes a revision's views for every level into
``build/handoff/<revision>/<level>/`` and builds no database on the way.
The base revision reads each level's final database and GDS.
The second revision reads its ECO stages' outputs, which are given as
``HANDOFF_DATABASE_<level>`` and ``HANDOFF_LAYOUT_<level>`` until their names are fixed.
A revision reads the base revision's database for a level that it does not change (the lookup
partition, for both late changes).
The top's timing views are written with the partitions' Liberty of the same revision.

========================== ==========================================================================
file                       written from
========================== ==========================================================================
``<level>.gds``            the final stage's GDS, copied (the top's holds the partitions' layouts)
``<level>.lef``            the final database, by ``write_abstract_lef -bloat_occupied_layers``
``<level>_<corner>.lib``   the final database and its extraction, by ``write_timing_model`` in a
                           session with that corner alone loaded, for slow, typical and fast
``<level>.v``              the final database, by ``write_verilog`` without physical-only cells
``<level>_<corner>.spef``  the final database, by ``extract_parasitics`` with the platform's rules
``<level>_<mode>.sdc``     the mode's SDC on the final database and the SPEF, by ``write_sdc``, for
                           func and shift
``MANIFEST``               make, which names the revision, the run, each database's run, the commit
                           that wrote the views, the tools, and the checksum of every file
========================== ==========================================================================

The Liberty is written from the functional SDC without ``set_driving_cell``, since
``write_timing_model`` would add the driving cell's delay to every arc, and with ``scan_en`` and
``test_mode`` free, so one view serves both modes.
With several corners loaded, the fast view would get the slow clock-to-output.
The platform's extraction rules hold one process corner, so the three SPEF files of a level
carry the same resistances and capacitances, and the technology LEF gives the vias no
resistance.
Sign-off's extraction adds a resistance to every via, so its SPEF differs from the hand-off's.

Each written SDC stands alone and sources no file.
``make handoff`` fails when one contains a ``source`` command, a path under ``/opt/`` or one of
the sign-off command's clock helpers.
Each SDC is also read back in ``sta`` with the level's netlist, Liberty and SPEF at every corner,
and must name only objects that exist, leave no port or endpoint unconstrained that the flow's
SDC constrains on the database, and give the same worst setup and hold slack within 0.5 ps.
Both checks are run once on a bad input, the flow's own SDC and a hand-off SDC without one
port's constraints, and must fail there.

The SRAMs' views are typical only, and the flow derates their cells by 10%.
In handoff-1 (unrecorded, earlier databases) no timing path from a port reached an SRAM pin
in either partition, so the Liberty arcs at the partitions' and the top's ports did not rest on
the SRAM views.
The partitions' internal slack, flat timing through the SRAMs and the SRAMs' pin capacitance at
the slow and fast corners do, and are estimates.
The drop figures count the SRAMs' power as the specification states it (4 mW for a 256x128 or
64x256, 1 mW for the smaller ones).

handoff-1 has no run record and was made on databases that have since been replaced, and its
figures in this section and in Port budgets have not been reproduced.
It wrote the base revision's views from the databases of slice-eco-11, lookup-eco-6 and
top-final-4 at commit f7ae485.
Its lookup netlist was the same, byte for byte, as the one that sign-off exported in
lookup-signoff-5.
Every read-back check passed, and the worst slacks with its views and SDC were these:

============== ============ ========== ============ ============ ==========================
level          func setup,  func hold, shift hold,  shift hold,  sign-off, setup SS and
               SS           FF         SS           FF           hold FF
============== ============ ========== ============ ============ ==========================
sdmx_slice     +22.3 ps     +1.1 ps    +34.9 ps     +6.1 ps      +20.0 and +1.2 ps
                                                                 (slice-signoff-7)
sdmx_lookup    +10.7 ps     +1.5 ps    +37.1 ps     +10.7 ps     +10.3 and +1.5 ps
                                                                 (lookup-signoff-5)
sdmx_top       -301.4 ps    -110.6 ps  -47.5 ps     -110.6 ps    -308.4 and -110.6 ps
                                                                 (top-signoff-12)
============== ============ ========== ============ ============ ==========================

Setup at SS differed from sign-off's by up to 7 ps.
Sign-off's extraction adds the via resistance, and sign-off picks the reference register for its
one corner; which of the two gives the difference was not traced.

Revisions
---------

The block is delivered in two revisions.
The base revision is the design as frozen at netlist freeze.
The second revision adds the TPID 0x9100 enable in the slice and the priority of uplink frames
at a host lane below 16 credits in the top, as the interface manual gives them.
Neither change alters a partition port, a clock or a reset, so both revisions integrate alike.

The uplink priority awaits the DMA team's approval.
With it, a DMA that keeps fewer than 16 buffers free for a lane loses hairpin frames that the
base revision would deliver, and ``HOST_NOCREDIT`` counts them.
The base revision does not depend on either change and ships to first samples without them.

Each revision is handed off on its own:

::

  make handoff HANDOFF_REVISION=base
  make handoff HANDOFF_REVISION=rev2 HANDOFF_DATABASE_sdmx_slice=... HANDOFF_LAYOUT_sdmx_slice=... \
    HANDOFF_DATABASE_sdmx_top=... HANDOFF_LAYOUT_sdmx_top=...
