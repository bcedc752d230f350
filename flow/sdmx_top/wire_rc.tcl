# Placement and clock-stage repair estimate signal wires at the mean of M4 and M5.
# The top's long wires cross the partitions on M7, but the crossbar's select trees branch inside
# the regions, where the global router puts them on M2 to M6: with the estimate at M7's
# resistance, repair left those branches with buffers too weak for the routed wires (top-grt-9:
# a BUFx3 took 717 ps for 118 fF), and the worst setup fell from -476.6 ps after the clock tree to
# -1,708.6 ps on the global route's parasitics (top-grt-11).
set_wire_rc -signal -resistance 1.98044E-02 -capacitance 1.80514E-01
