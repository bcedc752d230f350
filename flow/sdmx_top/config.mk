export SDMX_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export SDMX_VIEWS ?= $(SDMX_ROOT)/build/abstract

export DESIGN_NAME = sdmx_top
export RTL_DIR = top
export SRAMS =

include $(SDMX_ROOT)/flow/common.mk

# The clk_reg flops need their own multicycle hold on scan_en.
export SDMX_FLOW_SDC = $(SDMX_BLOCK)/flow.sdc

# partitions
# The partitions are black boxes, whose views give timing and layout, each corner its own.
# Their RTL is read for the ports, and slang still wants every module that it names, down to
# the SRAMs, so the simulation models stand in for those. Synthesis takes no view, whose cell
# would lack the slice's parameter.
export PARTITIONS = sdmx_slice sdmx_lookup
export VERILOG_FILES = $(filter-out %/sdmx_clkgate.sv,$(sort $(wildcard $(SDMX_ROOT)/rtl/common/*.sv))) \
                       $(SDMX_FLOW)/synth/sdmx_clkgate.v \
                       $(sort $(wildcard $(SDMX_ROOT)/rtl/top/*.sv)) \
                       $(sort $(wildcard $(SDMX_ROOT)/rtl/slice/*.sv)) \
                       $(sort $(wildcard $(SDMX_ROOT)/rtl/lookup/*.sv)) \
                       $(sort $(wildcard $(SDMX_ROOT)/sim/fakeram*.sv))
export SYNTH_BLACKBOXES = $(PARTITIONS)
export SYNTH_CANONICALIZE_TCL = $(SDMX_BLOCK)/canonicalize.tcl
export ADDITIONAL_LEFS = $(foreach block,$(PARTITIONS),$(SDMX_VIEWS)/$(block).lef)
export ADDITIONAL_LIBS =
export ADDITIONAL_GDS = $(foreach block,$(PARTITIONS),$(SDMX_ROOT)/build/$(block)/final.gds)
# Synthesis runs before the views exist (CI has none), so they are read only where present;
# the floorplan stage depends on them.
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(wildcard $(foreach block,$(PARTITIONS),$(SDMX_VIEWS)/$(block)_slow.lib))
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(wildcard $(foreach block,$(PARTITIONS),$(SDMX_VIEWS)/$(block)_fast.lib))

# floorplan
export MAX_ROUTING_LAYER = M7

# placement
# Buffers that the placer adds for timing join no group and are pushed out of the fences,
# which keeps its overflow from converging, so timing is repaired after global placement.
# The congestion estimate counts the crossing wires over the partitions, which no spreading
# in the regions relieves, so routability mode is left off too.
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 0
export PRE_RESIZE_TCL = $(SDMX_BLOCK)/wire_rc.tcl
export POST_RESIZE_TCL = $(SDMX_BLOCK)/groups.tcl
# The placement improver stops on the fences (DPL-0400), so legalization alone is kept.
export ENABLE_DPO = 0
export POST_GLOBAL_PLACE_TCL = $(SDMX_BLOCK)/stitch.tcl
