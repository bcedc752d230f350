viscacha-sdmx interface
=======================

This manual gives what is seen at the ports and registers of ``sdmx_top``.
All times are in cycles of ``clk_core`` unless another clock is named.
The partition ports behind these are given in the integration notes.

Clocks, resets and test
-----------------------

======================= ===== ======= ============================================================
port                    dir   width   function
======================= ===== ======= ============================================================
``clk_core``            in    1       core clock, 1.0 GHz
``clk_reg``             in    1       register clock, 200 MHz, asynchronous to ``clk_core``
``rst_core_n``          in    1       core reset, active low, asynchronous
``rst_reg_n``           in    1       register reset, active low, asynchronous
``test_mode``           in    1       1 in the ``shift`` mode; resets are held inactive
``scan_en``             in    1       scan shift enable
``scan_in``             in    12      scan chain inputs
``scan_out``            out   12      scan chain outputs
======================= ===== ======= ============================================================

Scan chains 2i and 2i+1 run through slice i, chains 8 and 9 through the lookup partition and
chains 10 and 11 through the top's own registers.
In functional mode ``scan_en`` and ``test_mode`` are 0.

Resets
~~~~~~

Both resets are synchronized inside the block, so they may be asserted and released at any time.
``rst_core_n`` must stay low for at least 40 ns, which covers 40 cycles of ``clk_core`` and
8 cycles of ``clk_reg``.
``rst_reg_n`` has the same minimum length.
Both clocks must run during a reset.

A core reset clears every register of the partitions and of the top's core-clock logic.
After it ends the slices and the lookup partition clear their tables (the initial sweep, below)
and accept no frame and no table access until the sweep ends.
It also clears both sides of the register handshake and of the notice FIFO, so that no notice
is read twice.

A register reset clears the register block, the register side of the handshake and both sides
of the notice FIFO.
Frames keep flowing and the tables keep their contents.

An access that is not acknowledged by the second rising edge of ``clk_reg`` after ``rst_core_n``
or ``rst_reg_n`` falls never completes, and the first access after the reset ends is carried
out normally.
Notices posted while the notice FIFO is held in reset are lost and not counted.

Initial sweep
~~~~~~~~~~~~~

After each core reset every slice writes zero to all words of its S-VID map, channel table and
virtual-port map, and the lookup partition writes zero to all words of both table copies.
A zero entry is invalid everywhere.
The sweep takes 256 cycles and ends at most 300 cycles after ``rst_core_n`` rises.
Until then:

- ``host<i>_rx_tready`` is 0;
- beats on ``upl<i>_rx_`` are discarded and not counted;
- ``host<i>_crd_ready`` is 0 and credits are not counted;
- register accesses to the tables wait for the sweep to end (other registers answer at once).

``STATUS.init_done`` reads 1 once every partition has ended its sweep.

Frame interfaces
----------------

All frame interfaces are AXI4-Stream, 128 bits wide, on ``clk_core``.
Byte 0 of a frame, the first byte of the destination MAC address, is ``tdata[7:0]``.
``tkeep`` is all ones on every beat but the last, and contiguous from bit 0 on the last.
Frames carry no FCS.
A beat transfers when ``tvalid`` is 1 (and ``tready`` is 1 where the interface has it).

Uplink receive, ``upl<i>_rx_`` (south edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======================== ===== ======= ====================================================
port                     dir   width   function
======================== ===== ======= ====================================================
``upl<i>_rx_tvalid``     in    1       beat valid
``upl<i>_rx_tdata``      in    128     data
``upl<i>_rx_tkeep``      in    16      byte enables
``upl<i>_rx_tlast``      in    1       last beat of a frame
``upl<i>_rx_tuser``      in    1       error, read on the last beat
======================== ===== ======= ====================================================

The receive interface has no ``tready`` and cannot be stopped.
Frames arrive at no more than 100GbE line rate.
The first beats of a frame of B bytes and of the frame after it are at least (B + 20) x 0.08
cycles apart (6.72 cycles for 64 bytes).
Bytes 12 and 13 hold the outer TPID; a frame is S-tagged when they are 0x88 and 0xA8.
Bytes 14 and 15 hold the tag control field: PCP in bits 7 to 5 of byte 14, DEI in bit 4,
and the S-VID in bits 3 to 0 of byte 14 and all of byte 15.

A frame is discarded and counted (slice counters) when it is not S-tagged, when its S-VID map
entry is invalid, when its channel is invalid, when it is shorter than 64 bytes, when it finds
no free descriptor or buffer space at its first beat, or when its error bit is set and no beat
of it has yet left the slice.
The S-tag is removed (pop) before the frame is stored.
A frame that holds more than 2,048 bytes once its tag is removed (more than 2,052 bytes as
received) is cut after 2,048 of them and marked as errored.

Uplink transmit, ``upl<i>_tx_`` (south edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======================== ===== ======= ====================================================
port                     dir   width   function
======================== ===== ======= ====================================================
``upl<i>_tx_tvalid``     out   1       beat valid
``upl<i>_tx_tready``     in    1       the MAC takes the beat
``upl<i>_tx_tdata``      out   128     data
``upl<i>_tx_tkeep``      out   16      byte enables
``upl<i>_tx_tlast``      out   1       last beat
``upl<i>_tx_tuser``      out   1       error, on the last beat
======================== ===== ======= ====================================================

Each frame gets the S-tag of its channel inserted at byte 12 (push): TPID 0x88A8 and the
channel's PCP, DEI and S-VID.
Frames start only once they are whole in the source buffer, so ``tvalid`` stays 1 from the
first to the last beat of a frame while ``tready`` is 1.
The MAC may hold ``tready`` low between frames for any time.
Within a frame it may hold ``tready`` low for at most 16 cycles in a row, with at least 16
cycles of ``tready`` high between two such stalls of one frame.

Host receive, ``host<i>_rx_`` (north edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======================== ===== ======= ====================================================
port                     dir   width   function
======================== ===== ======= ====================================================
``host<i>_rx_tvalid``    in    1       beat valid
``host<i>_rx_tready``    out   1       the slice takes the beat
``host<i>_rx_tdata``     in    128     data
``host<i>_rx_tkeep``     in    16      byte enables
``host<i>_rx_tlast``     in    1       last beat
``host<i>_rx_tuser``     in    14      bits 5:0 channel, bits 12:6 source vport,
                                       bit 13 error (last beat); channel and vport are read
                                       on the first beat
======================== ===== ======= ====================================================

A host frame must belong to a channel whose home lane is this lane; any other frame is
discarded and counted.
Frames shorter than 60 bytes are padded with zero bytes to 60.
Frames of up to 2,048 bytes are forwarded.
A longer frame is taken to its last beat, discarded, counted, and its space freed.
Every host frame is stored whole before it leaves the slice, so a frame with its error bit
set is always discarded and counted.
The lane may offer frames at any rate.
The lookup serves uplink frames ahead of host frames, so ``tready`` can stay 0 while the
uplinks keep it busy.

Host transmit, ``host<i>_tx_`` (north edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======================== ===== ======= ====================================================
port                     dir   width   function
======================== ===== ======= ====================================================
``host<i>_tx_tvalid``    out   1       beat valid
``host<i>_tx_tdata``     out   128     data
``host<i>_tx_tkeep``     out   16      byte enables
``host<i>_tx_tlast``     out   1       last beat
``host<i>_tx_tuser``     out   39      bits 5:0 channel, bit 6 error (last beat),
                                       bits 38:7 vport mask word
======================== ===== ======= ====================================================

There is no ``tready``.
On beat k of a frame (k = 0 to 3) the mask word holds the delivery bits of vports 32k to
32k+31 of the channel; it is 0 on later beats.
``tvalid`` may fall between beats of a frame.
Every delivered frame has at least four beats.
The DMA must take every beat of a frame for which it has returned a credit.

Host credits, ``host<i>_crd_`` (lanes 0 and 1 on the south edge, lanes 2 and 3 on the north edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======================== ===== ======= ====================================================
port                     dir   width   function
======================== ===== ======= ====================================================
``host<i>_crd_valid``    in    1       one credit returned in each cycle where it is 1
``host<i>_crd_ready``    out   1       1 while the lane's credit counter runs
======================== ===== ======= ====================================================

A credit stands for one free receive buffer that takes a whole frame at full rate.
The lane holds at most 64 credits; the DMA must not return more.
The counter is cleared by a core reset, and ``host<i>_crd_ready`` is 0 from the reset until the
initial sweep ends.
When ``host<i>_crd_ready`` rises the DMA must return one credit for every buffer that it then
has free, and credits returned while it is 0 are not counted.
Each frame granted to the lane takes one credit.
A frame that reaches the head of the lane's arbitration while the lane has no credit is dropped
for that lane and counted (``HOST_NOCREDIT``).

Register port, ``reg_`` (west edge, ``clk_reg``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======================== ===== ======= ====================================================
port                     dir   width   function
======================== ===== ======= ====================================================
``reg_req``              in    1       access request
``reg_we``               in    1       1 for a write
``reg_addr``             in    12      word address
``reg_wdata``            in    32      write data
``reg_ack``              out   1       one-cycle pulse: the access is done
``reg_rdata``            out   32      read data, valid while ``reg_ack`` is 1
======================== ===== ======= ====================================================

Software raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` and holds them
until the cycle in which ``reg_ack`` is 1.
It lowers ``reg_req`` in the cycle after that, or starts the next access there.
One access is in progress at a time.
An access ends within 120 cycles of ``clk_reg`` unless a reset intervenes, or the initial
sweep is running.
Addresses that no register decodes read 0 and ignore writes, and are acknowledged.

Register map
------------

Addresses are word addresses.
Counters are 32 bits, count up, wrap, and are cleared only by a core reset.

Top registers
~~~~~~~~~~~~~

============ ====================== ====== ==================================================
address      name                   access function
============ ====================== ====== ==================================================
0x000        ``ID``                 RO     0x5D4D0001
0x001        ``STATUS``             RO     bit 0 ``init_done``
0x002        ``SCRATCH``            RW     no function, cleared to 0 by a core reset only
0x010        ``NOTICE_POP``         RO     pops one notice: bit 31 valid, bits 25:24 type,
                                           bits 21:16 channel, bits 7:0 destination
0x011        ``NOTICE_MAC_HI``      RO     MAC bits 47:32 of the last popped notice
0x012        ``NOTICE_MAC_LO``      RO     MAC bits 31:0 of the last popped notice
0x013        ``NOTICE_DROPS``       RO     notices dropped because the FIFO was full
0x020+i      ``HOST_NOCREDIT[i]``   RO     frames dropped on lane i without a credit
0x024+i      ``HOST_CREDITS[i]``    RO     credits now held for lane i
============ ====================== ====== ==================================================

``NOTICE_POP`` returns valid 0 and leaves the held notice unchanged when the FIFO is empty.
Notice types are 0 learned, 1 moved, 2 aged out.
The destination is coded as in the table entry.

Slice registers, at 0x400 + 0x100 x i, and 0x800 to write all four slices
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A read at 0x800 + offset returns slice 0's register.

====== ======================= ====== ======================================================
offset name                    access function
====== ======================= ====== ======================================================
0x00   ``SLICE_ID``            RO     slice number
0x01   ``TPID_ALT``            RO     reserved, reads 0 (RW in the second revision, below)
0x02   ``SLICE_STATUS``        RO     bit 0 sweep done
0x08   ``TBL_CMD``             WO     bits 1:0 table (0 S-VID map, 1 channel table,
                                      2 virtual-port map), bit 4 write; starts the access
0x09   ``TBL_INDEX``           RW     entry index
0x0A   ``TBL_WDATA``           RW     entry to write
0x0B   ``TBL_RDATA``           RO     entry read by the last read command
0x10   ``RX_FRAMES``           RO     uplink frames that took a descriptor
0x11   ``RX_NOTAG``            RO     uplink frames without an S-tag
0x12   ``RX_UNMAPPED``         RO     uplink frames with an invalid S-VID or channel
0x13   ``RX_OVERFLOW``         RO     uplink frames dropped or cut for want of space
0x14   ``RX_ERRDROP``          RO     errored uplink frames discarded before they started
0x15   ``RX_RUNT``             RO     uplink frames under 64 bytes
0x16   ``RX_FILTERED``         RO     uplink frames with no output (destination on the uplink)
0x18   ``HRX_FRAMES``          RO     host frames of a valid channel homed on this lane,
                                      up to 2,048 bytes
0x19   ``HRX_BADCHAN``         RO     host frames for an invalid or foreign channel
0x1A   ``HRX_ERRDROP``         RO     errored host frames discarded
0x1B   ``HRX_OVERSIZE``        RO     host frames over 2,048 bytes
0x1C   ``HRX_FILTERED``        RO     host frames with no output (destination is the source)
0x20   ``UTX_FRAMES``          RO     frames sent on the uplink
0x21   ``HTX_FRAMES``          RO     frames sent on the host lane
====== ======================= ====== ======================================================

Each uplink frame is counted in exactly one of ``RX_NOTAG`` (no S-tag, or too short to hold
bytes 12 and 13), ``RX_OVERFLOW`` (no free descriptor or space at its first beat) and
``RX_FRAMES`` (it took a descriptor).
A frame counted in ``RX_FRAMES`` that is then discarded is also counted in the first of
``RX_RUNT``, ``RX_UNMAPPED``, ``RX_FILTERED`` and ``RX_ERRDROP`` that applies, and a frame cut
for want of space is also counted in ``RX_OVERFLOW``.
An errored uplink frame that its lane drops for want of a credit may be counted in
``HOST_NOCREDIT``, in ``RX_ERRDROP`` or in both.
A host frame is counted in ``HRX_BADCHAN`` and in ``HRX_OVERSIZE`` where each applies, and
otherwise in ``HRX_FRAMES``.
A frame counted in ``HRX_FRAMES`` that is discarded is also counted in ``HRX_FILTERED`` or,
failing that, in ``HRX_ERRDROP``.

A write of ``TBL_CMD`` is acknowledged only once the table access has ended.
The access waits for a cycle in which the datapath does not use the SRAM; after 16 cycles of
waiting it takes the next cycle, and the datapath stalls for that cycle.

============== ============================ ==============================================
table          index                        entry
============== ============================ ==============================================
S-VID map      S-VID, 12 bits               bit 6 valid, bits 5:0 channel
channel table  channel, 6 bits              bit 0 valid, bit 1 VEB (0 VEPA), bits 3:2 home
                                            lane, bits 5:4 transmit uplink, bits 17:6 S-VID,
                                            bits 20:18 PCP, bit 21 DEI, bit 22 learn enable
vport map      channel x 4 + word, 8 bits   member bits of vports 32 x word to 32 x word + 31
============== ============================ ==============================================

``TBL_INDEX`` holds bits 11:0, and its other bits read 0.
A table command uses as many low bits of it as its table's index has, and an entry keeps only
the bits of its format.
Table 3 names no table, so a read command with it loads 0 into ``TBL_RDATA`` and a write
command changes nothing.
A read of ``TBL_CMD`` returns 0 and starts nothing.
An S-VID map write is a read-modify-write of the 128-bit word that holds 16 entries.
Software writes the channel table of every slice alike, through 0x800.

A frame whose first beat arrives after ``reg_ack`` of a table write uses the new entry, and a
frame that has left the block before ``reg_req`` rose used the old one.
Any other frame may use either.
Each of a flood's four mask words may come from either, because the vport map is read as the
frame leaves.

Lookup registers, at 0xC00
~~~~~~~~~~~~~~~~~~~~~~~~~~

====== ======================= ====== ======================================================
offset name                    access function
====== ======================= ====== ======================================================
0x00   ``LK_ID``               RO     0x4C4B0001
0x02   ``LK_STATUS``           RO     bit 0 sweep done
0x04   ``AGE_PERIOD``          RW     cycles between aging steps, 0 stops aging (reset 0);
                                      values 1 to 7 give one visit every 7 cycles, or 8
                                      after a visit that changes an entry
0x08   ``LK_CMD``              WO     bit 0 write, bit 1 copy to read (0 W, 1 E); starts the
                                      access
0x09   ``LK_INDEX``            RW     entry: bits 10:9 way, bits 8:1 word, bit 0 half
0x0A   ``LK_WDATA0``           RW     MAC bits 31:0
0x0B   ``LK_WDATA1``           RW     bits 31:30 state, 29:24 channel, 23:16 destination,
                                      15:0 MAC bits 47:32
0x0C   ``LK_RDATA0``           RO     as ``LK_WDATA0``, from the last read
0x0D   ``LK_RDATA1``           RO     as ``LK_WDATA1``, from the last read
0x10   ``LK_LEARN_DROPS``      RO     learn requests dropped with the learn queue full
0x11   ``LK_TABLE_FULL``       RO     learns that found all eight candidates in use
0x12   ``LK_KEYS``             RO     keys resolved, both pipes
0x13   ``LK_HITS``             RO     keys that hit
0x14   ``LK_LEARNS``           RO     entries learned
0x15   ``LK_MOVES``            RO     entries moved
0x16   ``LK_AGED``             RO     entries aged out
====== ======================= ====== ======================================================

``LK_INDEX`` holds bits 10:0, and its other bits read 0.
A read of ``LK_CMD`` returns 0 and starts nothing.
A table write goes to both copies in the same cycle, through the write engine that also
applies learning and aging, so the copies never differ.
A frame whose first beat arrives after ``reg_ack`` of a table write uses the new entry, and a
frame that has left the block before ``reg_req`` rose used the old one.
Any other frame may use either.

Lookup table
~~~~~~~~~~~~

The table has 2,048 entries of 64 bits in four ways of 256 words, two entries a word.
Entry bits: 63:62 state (0 invalid, 1 dynamic, 2 dynamic and hit, 3 static), 61:56 channel,
55:48 destination, 47:0 MAC.
The destination is bit 7 uplink flag and bits 6:0 vport; with the uplink flag set the entry
points to the channel's transmit uplink.
An uplink frame learns with destination 0x80.
In a word, entry half 0 is bits 63:0 and half 1 is bits 127:64.

A key (channel, MAC) is hashed to a word:
``hash = mac[7:0] ^ mac[15:8] ^ mac[23:16] ^ mac[31:24] ^ mac[39:32] ^ mac[47:40] ^ {2'b00, channel}``,
where ``mac[47:40]`` is byte 0 of the address as it appears in a frame.
The eight candidates of a key are both halves of that word in the four ways.
A key hits when a candidate is valid and has the same channel and MAC; at most one can.

A learn (channel, MAC, destination):

- hits a static entry: nothing changes;
- hits a dynamic entry with the same destination: the state becomes dynamic and hit;
- hits a dynamic entry with another destination: the destination is replaced, the state
  becomes dynamic and hit, and a move notice is posted;
- misses: the first invalid candidate in the order way 0 half 0, way 0 half 1, way 1 half 0
  and so on is written with state dynamic and hit, and a learn notice is posted; with no
  invalid candidate it is counted in ``LK_TABLE_FULL``.

Learn requests are hints.
They wait in a queue of 8 and are applied only in pipe cycles that no key uses; one that finds
the queue full is dropped and counted.
Aging visits one word of one way each ``AGE_PERIOD`` cycles, and in each valid dynamic entry
there turns dynamic and hit into dynamic, and dynamic into invalid with an age notice.
A visit takes 7 cycles of the write engine, 8 when it writes, and waits for a pipe cycle that
no key uses.
A step that falls due while a visit is pending merges with it.
Words are visited in the order of ``LK_INDEX`` bits 10:1 (way 0 words 0 to 255, then way 1,
and so on), from way 0 word 0 after a core reset.
While ``AGE_PERIOD`` is 0 the place in that order is kept.
A notice that finds the notice FIFO full is dropped and counted in ``NOTICE_DROPS``; the write
engine never waits for the FIFO.

Frame forwarding
----------------

Network to host
~~~~~~~~~~~~~~~

A stored uplink frame of channel c is resolved with the lookup table:

=========== ====================== ===================================== =====================
mode        destination address    keys                                  delivery on c's home lane
=========== ====================== ===================================== =====================
VEB         unicast, hit vport v   (c, DA)                               vport v
VEB         unicast, hit uplink    (c, DA)                               none, counted filtered
VEB         unicast, miss          (c, DA)                               every member
VEB         group                  none                                  every member
VEPA        unicast, hit vport v   (c, DA) and (c, SA)                   vport v
VEPA        unicast, hit uplink    (c, DA) and (c, SA)                   none, counted filtered
VEPA        unicast, miss          (c, DA) and (c, SA)                   every member but the
                                                                         vport that SA hits
VEPA        group                  (c, SA)                               every member but the
                                                                         vport that SA hits
=========== ====================== ===================================== =====================

In a VEB channel with learning enabled the uplink frame also asks to learn (c, SA) against the
uplink.
A frame is delivered as soon as its keys are resolved, before its tail is stored (cut-through).
An error on the last beat of such a frame is passed on ``host<i>_tx_tuser`` bit 6.

Host to network
~~~~~~~~~~~~~~~

A stored host frame of channel c and source vport s, on its home lane h:

=========== ====================== ================== ========================================
mode        destination address    key                outputs
=========== ====================== ================== ========================================
VEPA        any                    none               c's transmit uplink
VEB         unicast, hit vport v   (c, DA)            lane h, vport v; none if v = s (filtered)
VEB         unicast, hit uplink    (c, DA)            c's transmit uplink
VEB         unicast, miss; group   (c, DA) or none    lane h, every member but s, and c's
                                                      transmit uplink
=========== ====================== ================== ========================================

With learning enabled in c every host frame asks to learn (c, SA) against vport s.
A host frame leaves the slice only once it is whole in the buffer.

Errored and oversize host frames and errored VEB uplink frames still ask to learn, while uplink
runts and host frames of a foreign or invalid channel do not.
A flood whose member set is empty, in either direction, is still sent to the home lane with all
four mask words 0, and takes a credit.

Crossbar order
~~~~~~~~~~~~~~

Each output takes whole frames from its sources in round-robin order, and the beats of one
frame are never interleaved with another's.
Frames from one source to one output keep their order.
The order between frames of different sources at one output is free.
A multicast frame is sent to the outputs that grant it together, and later to the rest.

Second revision
---------------

The second revision adds two functions to the base revision: a per-slice enable of TPID 0x9100
on the uplink receive interface, and a priority of uplink frames at a host lane that is short
of credits.
Ports, timing and every other register are as above.

TPID 0x9100 enable
~~~~~~~~~~~~~~~~~~

====== ============ ====== ===== ==================================================================
offset name         access reset function
====== ============ ====== ===== ==================================================================
0x01   ``TPID_ALT`` RW     0     bit 0 ``enable``, TPID 0x9100 marks an S-tag on this slice's
                                 uplink (bits 31:1 read 0 and ignore writes)
====== ============ ====== ===== ==================================================================

While ``enable`` is 1, an uplink frame whose bytes 12 and 13 are 0x91 and 0x00 is S-tagged and is
handled exactly as a frame with TPID 0x88A8: its S-VID is read from bytes 14 and 15, its tag is
removed, and it is counted in ``RX_FRAMES``.
TPID 0x88A8 is accepted whatever the bit.
While ``enable`` is 0, a frame with TPID 0x9100 is discarded and counted in ``RX_NOTAG``, as in
the base revision.
The tag pushed on ``upl<i>_tx_`` is always 0x88A8.

Each slice has its own bit, and a write at 0x801 sets the bit of all four slices.
The bit is read once for each frame, when the first beat is parsed.
A frame whose first beat arrives after ``reg_ack`` of the write uses the new value, and one whose
first beat arrived before ``reg_req`` rose uses the old value.
A core reset clears the bit, and a register reset leaves it unchanged.

Uplink frames first below a quarter of the credits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At the arbiter of host lane i, an uplink frame is a frame from an N2H buffer (any slice) and a
hairpin frame is a frame from the H2N buffer of slice i.
The arbiter compares the credits that it holds, as read in ``HOST_CREDITS[i]``, with 16 in each
grant decision:

============= ======================== ===================================================
credits held  frames waiting           outcome of the decision
============= ======================== ===================================================
16 to 64      any                      round-robin order, as in the base revision
1 to 15       uplink and hairpin       an uplink frame is granted, in round-robin order among
                                       the uplink frames, and the hairpin frame is dropped for
                                       lane i and counted in ``HOST_NOCREDIT[i]``
1 to 15       hairpin alone            the hairpin frame is granted
0             uplink and hairpin       an uplink frame is dropped for lane i and counted as a
                                       frame without a credit, and the hairpin frame stays at
                                       the head for the next decision
0             hairpin alone            the hairpin frame is dropped for lane i and counted,
                                       as in the base revision
============= ======================== ===================================================

At exactly 16 credits the rule is not active.
The hairpin frame is dropped rather than left waiting because, while the lane stays below 16
credits, an uplink frame could win every decision, and the host's frames to the network would
stop behind the hairpin frame at the head of its H2N buffer.
Dropping it lets the queue move.
A dropped hairpin frame still goes to its other outputs, like a frame dropped for want of a
credit, and ``HOST_NOCREDIT[i]`` counts both kinds of drop.
The DMA sees the rule only as frames that do not arrive, and returns credits as before.
