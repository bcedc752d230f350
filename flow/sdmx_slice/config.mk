export SDMX_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = sdmx_slice
export RTL_DIR = slice
export SRAMS = fakeram7_64x256 fakeram_256x128 fakeram7_256x32 fakeram7_64x28

include $(SDMX_ROOT)/flow/common.mk

# placement
# Spare cells go in after global placement, ahead of the scan stitch.
export POST_GLOBAL_PLACE_TCL = $(SDMX_BLOCK)/place.tcl
# Repair keeps a fifth of the slew and capacitance limits in hand. On nine of ten pins the routed
# slew read at most 19% above the global route's estimate.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
