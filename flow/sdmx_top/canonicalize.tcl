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

# Each output's beat selects are made in a submodule of their own, kept through synthesis, so
# that a source's valid and destination bits drive one gate an output and the 170 data selects
# hang on a tree beside the output. Otherwise synthesis folds the select into every AND-OR gate
# of the mux (a keep on the select wire does not stop it), and one valid fans out to between
# 400 and 870 gates in both regions.
yosys opt_clean
yosys setattr -set submod {"beat_select"} {*sdmx_xbar_outmux*/w:select} {%ci1:+$and[Y]} {*/t:$and} {%i}
yosys submod
foreach output {0 1 2 3 4 5 6 7} {
  set mux "sdmx_xbar_outmux\$sdmx_top.u_xbar.u_out$output.u_outmux"
  yosys cd $mux
  yosys rename ${mux}_beat_select u_beat_select
  yosys cd
}
yosys setattr -mod -set keep_hierarchy 1 {*_beat_select}
yosys select -assert-mod-count 8 {A:keep_hierarchy} {*_beat_select} {%i}
