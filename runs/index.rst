Runs
====

Every run of the flow or of the sign-off command that decided something is listed here, failed
ones too.
Timing is at the slow corner with the derates of the constraints, ideal clocks and placement
parasitics, so it is an estimate until the clock tree and routing exist.
Overflow is from a global route run on the placed database.
No run has reached detailed routing, so no DRC count exists yet.

=============== ============ ============= ================= ========= ====== ========== ========== ===== ============================
run             commit       level         stage reached     WNS (ps)  TNS    hold (ps,  overflow   DRC   area
                                                                       (ps)   ideal)
=============== ============ ============= ================= ========= ====== ========== ========== ===== ============================
slice-synth-1   before       sdmx_slice    synthesis         --        --     --         --         --    58,832 cells
                73d9dbd
slice-place-1   before       sdmx_slice    global placement  +84.1     0      -11.3      --         --    224.8 x 150.1 um, 51.5%
                73d9dbd
slice-place-2   8355f99      sdmx_slice    detailed          +58.5     0      -11.9      0          --    232.9 x 155.5 um, 48.2%,
                                           placement                                                      53,098 cells
lookup-synth-1  before       sdmx_lookup   synthesis         --        --     --         --         --    27,007 cells
                73d9dbd
lookup-place-1  before       sdmx_lookup   global placement  +104.9    0      -16.0      --         --    179.1 x 179.3 um, 48.3%
                73d9dbd
lookup-place-2  8355f99      sdmx_lookup   detailed          +72.8     0      -8.0       0          --    183.3 x 183.3 um, 48.4%,
                                           placement                                                      28,931 cells
lookup-cts-1    trial        sdmx_lookup   clock tree        no setup  --     -103       --         --    hold repair stopped
                                           (trial)           miss                        (RSZ-0060)
=============== ============ ============= ================= ========= ====== ========== ========== ===== ============================

Testbench and sign-off runs:

=================== ============ ======================================================================
run                 commit       result
=================== ============ ======================================================================
bench-1             73d9dbd      9 of 12 runs pass; credits, stalls and random cut uplink frames
bench-2             8355f99      12 of 12 pass after the crossbar and uplink transmit fix
bench-3             after        12 of 12 pass; aging minimum settled in the specification
                    8355f99
frames-12           trial        FRAMES = 12: ``test=limits`` loses 3 uplink frames (RX_OVERFLOW);
                                 FRAMES stays 16
mutants-1           8355f99      sdmx_lookup 21 of 30 (control passes), sdmx_slice 25 of 30
                                 (control passes), sdmx_top 25 of 30 (control passes); coverage
                                 at least 90% at all three levels
mutants-2           after        with a sharper bench: sdmx_lookup 27 of 30 and 19 of 20 in control,
                    9c3a7ff      sdmx_slice 26 and 16, sdmx_top 27 and 19; bench 12 runs in 10.8 s
=================== ============ ======================================================================

Records: :doc:`slice-floorplan`, :doc:`uplink-gap`, :doc:`frames`, :doc:`lookup-cts`, :doc:`mutants`.
