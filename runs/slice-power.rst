Slice power grid
================

Sign-off's drop analysis of the slice (slice-signoff-7, on the database of slice-eco-11) read
just over the slice's share of the drop budget on VDD:

::

  fail drop/VDD: 1.2004 % (at most 1.2), 8.4 mV at u_tables.u_chan_table.u_mem (130.262, 99.984)
  pass drop/VSS: 1.1616 % (at most 1.2), 8.13 mV at u_tables.u_chan_table.u_mem (130.262, 99.6)

The worst node lies on an M4 supply bar of the channel table SRAM.
Every other SRAM stays under 0.32% and the standard cells under 0.42% on VDD.
The channel table is the smallest SRAM (14.63 x 6.00 um) but draws as much as the others: 2.82 mW
of internal power and leakage from its view plus the 1 mW allowance of the specification, 3.8 mW on
88 um2.
Only one VDD pin strap on M6 (y = 99.03 um) and three VDD straps on M5 cross it, so its whole
current passes a few V5 and V4 via arrays.

Each variant below rebuilt the grid on that layout (``pdngen -ripup``, then the variant's grid) and
ran PSM's static analysis with the sign-off run's instance powers (its power table, with the SRAM
allowance added), the kit's per-square and per-cut resistances as sign-off takes them, and 0.7 V,
with the net fed over its own M6 pins as sign-off feeds a partition.
These are local runs, not sign-off runs.
On the unchanged grid they give sign-off's figures to the last digit (1.2004% VDD and 1.1616% VSS
at the same node), both with the grid as built and with the grid torn up and rebuilt.
They differ from sign-off in two points that do not change the drop: no current file is written,
and the pins feed the solver as pins, where sign-off turns them into wires under one source pin
with the same shapes.

A track counts as taken where a minimum-width wire on it would come within 0.072 um of a supply
strap.
Track cost is given as the share of the M5 or M6 track length so taken, over the core, over the
seven SRAMs and over the channel table alone.

======= ==================================== ======= ====== ====== ==== ===== ======= ====
variant grid over the SRAMs                  drop,   drop,  drop,  M5,  M5,   M5,     M6,
        (straps in place of the core's)      channel other  cells  core SRAMs channel core
                                             table   SRAMs                    table
======= ==================================== ======= ====== ====== ==== ===== ======= ====
v0      as built: core M5 0.12 um at 5.4 um  1.2004  0.3187 0.4139 9.5  9.8   10.5    15.8
v1      every SRAM: M5 0.12 um at 2.7 um     1.0327  0.1764 0.4196 11.3 18.8  18.3    15.8
v2      every SRAM: M5 0.12 um at 1.35 um    0.6334  0.1303 0.4196 15.1 35.9  33.5    15.8
v3      every SRAM: M5 0.312 um at 5.4 um    0.9887  0.1453 0.4196 11.2 18.1  16.3    15.8
v4      every SRAM: M5 0.312 um at 2.7 um    0.6851  0.1169 0.4196 14.5 33.3  32.7    15.8
v5      channel table: M5 0.12 um at 2.7 um  1.0327  0.3187 0.4139 9.5  9.9   18.3    15.8
v6      channel table: M5 0.12 um at 1.35 um 0.6334  0.3187 0.4139 9.5  10.0  33.5    15.8
v7      table column: M5 0.12 um at 2.7 um   1.0327  0.3187 0.4139 9.9  11.9  18.3    15.8
v8      as built, with core M6 at 2.7 um     0.9156  0.2520 0.4031 9.5  9.8   10.5    31.6
======= ==================================== ======= ====== ====== ==== ===== ======= ====

Drops are on VDD in percent of 0.7 V, track costs in percent.

The drop at the channel table is its own: v5, v1 and v7 give it the same 1.0327% whether the
other SRAMs get the denser straps or not.
Halving the core's M6 pitch (v8) doubles the M6 cost, the layer that every wire across the SRAM
columns uses, and gains less than v5.

The slice takes v5 (``flow/sdmx_slice/pdn.tcl``): the channel table has a macro grid of its own
with M5 straps at 2.7 um, joined to its M4 bars and to the M6 straps.
M6 is unchanged, so the pins that the top's M7 straps land on stay where they were, and the extra
M5 lies only over the channel table.
The committed script, run the same way, gives v5's figures.

========================================== ========== ============
figure                                     v0         v5 (flow)
========================================== ========== ============
VDD drop, worst                            1.2004%    1.0327%
VSS drop, worst                            1.1616%    1.0394%
VSS drop at the channel table              1.1616%    1.0279%
M5 tracks taken over the core              9.5%       9.5%
========================================== ========== ============

The worst VSS node is now at the clock root buffers (``delaybuf_9_clk_core`` and
``clkbuf_regs_0_clk_core``, at 142.9, 78.8 um) beside the S-VID map's halo, at 1.0394% in every
variant, since no variant changes the core grid there.
v6 is the next step if the rebuilt slice reads more than about 1.1% at the channel table.

Not run: sign-off's ir check on a routed slice with this grid, and the variants' VSS drop other
than v0 and v5.
