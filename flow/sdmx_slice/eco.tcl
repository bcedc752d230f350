# Edits of the scripted ECO on the routed partition, sourced by flow/lib/eco.tcl.
# The edits of the first routed layout named its instances (hold buffers, long-wire drivers, a
# port register's leaf buffer; runs/partition-eco), and those names went with the placement on
# the facing pin plan (design review P8). The test-mode tree is built by the flow's clock stage
# now. The edits for the new layout follow from its sign-off run; until then there are none.
