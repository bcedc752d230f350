# The netlist reader takes no parameter on a black box, and the slice views hold for the
# default FRAMES.
setparam -unset FRAMES t:sdmx_slice
