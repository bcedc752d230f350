Slice units
===========

The slice is split into units with their own files under ``rtl/slice``.
Signals between units are named from the unit that drives them.
All units share ``clk``, the registered reset ``rst_n`` and ``test_mode``.

=========================== ===============================================================
unit                        function
=========================== ===============================================================
``sdmx_slice``              instances and wiring, reset input flop
``sdmx_slice_upl_rx``       uplink receive port, runt and length checks, TPID compare,
                            pop, S-VID and channel reads, N2H keys and learns, N2H decision
``sdmx_slice_upl_tx``       uplink destination FIFO, push, uplink transmit port
``sdmx_slice_host_rx``      host receive port, channel check, padding, length check,
                            H2N keys and learns, H2N decision
``sdmx_slice_host_tx``      host destination FIFO, vport mask, host transmit port
``sdmx_slice_tables``       S-VID map, channel table and vport map SRAMs, initial sweep,
                            read ports, table commands from the configuration target
``sdmx_slice_cfg``          configuration target, register decode, counters
``sdmx_buf``                frame buffer with its descriptors and crossbar source port,
                            twice: ``u_n2h_buf`` (cut-through) and ``u_h2n_buf`` (whole
                            frames)
=========================== ===============================================================

Buffer write side
-----------------

=================== ===== ===== ==============================================================
signal              dir   width function
=================== ===== ===== ==============================================================
``wr_valid``        in    1     a beat is offered
``wr_ready``        out   1     the beat is taken (always 1 out of reset in the N2H buffer)
``wr_data``         in    128   beat
``wr_first``        in    1     first beat of a frame
``wr_last``         in    1     last beat of a frame
``wr_bytes``        in    4     bytes in the last beat, 0 for 16
``wr_err``          in    1     error, on the last beat
``wr_tag_valid``    out   1     one cycle after a first beat is taken
``wr_tag``          out   5     descriptor of that frame
``wr_tag_drop``     out   1     with ``wr_tag_valid``: the frame is not stored
=================== ===== ===== ==============================================================

Frames start on a 256-bit word boundary.
Each buffer has ``FRAMES`` descriptors, one for each stored frame, taken in order at its first
beat.
A frame keeps its descriptor until its last copy has sent its last beat, and a new frame can
take it from the cycle after that beat leaves (``tlast``).
The N2H buffer drops a frame at its first beat when no descriptor is free or no space is
left.
If space runs out in the middle of a frame it stores no further beat of it and marks it
errored, ending it there.
The H2N buffer takes no first beat until a descriptor is free, and no beat until it has space,
so it never drops.

Decision
--------

=================== ===== ===== ==============================================================
signal              dir   width function
=================== ===== ===== ==============================================================
``dec_valid``       in    1     the decision of one frame
``dec_tag``         in    5     its descriptor
``dec_dest``        in    8     its output set; 0 discards the frame
``dec_meta``        in    31    its ``tmeta``
=================== ===== ===== ==============================================================

Each stored frame gets exactly one decision, after its ``wr_tag_valid``, possibly before its
last beat is written.
The buffer sends frames in the order they were stored.
The head frame may start once it has a decision with outputs, and in the H2N buffer once it
is also whole.
A head frame that is whole, has its error bit set and has not started any copy is discarded.

=================== ===== ===== ==============================================================
event (pulse)       dir   width function
=================== ===== ===== ==============================================================
``ev_overflow``     out   1     a frame dropped or cut for want of space
``ev_errdrop``      out   1     an errored frame discarded before it started
=================== ===== ===== ==============================================================

Table read ports
----------------

``sdmx_slice_tables`` has four read ports: ``svid`` (S-VID map, for the uplink receive unit),
``chn_a`` (channel table, uplink receive), ``chn_b`` (channel table, host receive) and ``vpm``
(vport map, host transmit).

=================== ===== ===== ==============================================================
signal              dir   width function
=================== ===== ===== ==============================================================
``<p>_req``         in    1     a read is wanted this cycle
``<p>_idx``         in    n     entry index: 12 bits for svid, 6 for chn, 8 for vpm
``<p>_gnt``         out   1     the read is taken this cycle (from ``<p>_req`` and state)
``<p>_rvalid``      out   1     3 cycles after the cycle of ``<p>_gnt``
``<p>_rdata``       out   n     the entry: 7 bits for svid (valid, channel), 28 for chn,
                                32 for vpm, from a flop
=================== ===== ===== ==============================================================

A client holds ``req`` and ``idx`` until ``gnt``.
``gnt`` is 0 during the initial sweep and in a cycle taken by a table command.
``chn_a`` and ``chn_b`` share the channel table and are served alternately when both ask.

Table commands from the configuration target: ``tbl_req`` (pulse), ``tbl_sel[1:0]``,
``tbl_we``, ``tbl_index[11:0]``, ``tbl_wdata[31:0]``; answered by ``tbl_done`` (pulse) and
``tbl_rdata[31:0]``.
A command waits for a cycle in which no client uses that SRAM; after 16 cycles of waiting
it takes the next cycle.
An S-VID map write reads the word, changes one entry and writes it back in the next free
cycle, with no datapath read of that word in between.

Counter events
--------------

Each unit gives one-cycle pulses to ``sdmx_slice_cfg``, named ``ev_`` and the counter
(``ev_rx_frames``, ``ev_rx_notag`` and so on, as in the register map).
