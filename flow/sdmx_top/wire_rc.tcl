# The top's long wires cross the partitions on M7, the only signal layer above them, so
# placement-stage repair estimates signal wires at M7's resistance rather than the platform's
# average of the lower layers.
set_wire_rc -signal -layer M7
