# The netlist reader takes no parameter on a black box, and the slice views hold for the
# default FRAMES.
setparam -unset FRAMES t:sdmx_slice

# Each region of the top and each partition takes the reset from its own flop, and each host
# lane takes its credit-ready flag from its own, all placed beside their loads. Synthesis merges
# equal registers, so these are split into single bits and kept.
yosys proc
yosys simplemap {*sdmx_reset*/t:$dff} {*sdmx_xbar_arbiter*/w:*ready*} {%ci1:+[Q]} {*/t:$dff} {%i}
yosys setattr -set keep 1 {*sdmx_reset*/t:$_DFF_P_} {*sdmx_xbar_arbiter*/w:*ready*} {%ci1:+[Q]} \
  {*/t:$_DFF_P_} {%i}
yosys select -assert-count 12 {*/a:keep} {*/t:$_DFF_P_} {%i}
