export PLATFORM = asap7
export SDMX_FLOW = $(SDMX_ROOT)/flow
export SDMX_BLOCK = $(SDMX_FLOW)/$(DESIGN_NAME)

# libraries and corners
# The first flavour gives the flops and clock buffers.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS)
export SRAM_LEFS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef)
export SRAM_LIBS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib)
export ADDITIONAL_LEFS = $(SRAM_LEFS)
export ADDITIONAL_LIBS = $(SRAM_LIBS)

# constraints
export SDC_FILE = $(SDMX_FLOW)/sdc/$(DESIGN_NAME).func.sdc
export SDMX_SDC = $(SDC_FILE)
export SDMX_FLOW_SDC = $(SDMX_FLOW)/sdc/flow.sdc

# synthesis
# The clock gate wrapper is replaced by the kit's ICG, since the RTL model is a latch.
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(filter-out %/sdmx_clkgate.sv,$(sort $(wildcard $(SDMX_ROOT)/rtl/common/*.sv))) \
                       $(SDMX_FLOW)/synth/sdmx_clkgate.v \
                       $(sort $(wildcard $(SDMX_ROOT)/rtl/$(RTL_DIR)/*.sv))
export SYNTH_REPEATABLE_BUILD = 1
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# floorplan
export PRE_FLOORPLAN_TCL = $(SDMX_BLOCK)/setup.tcl
export POST_FLOORPLAN_TCL = $(SDMX_BLOCK)/floorplan.tcl
export TAPCELL_TCL = $(SDMX_FLOW)/lib/tapcell.tcl
export PDN_TCL = $(SDMX_BLOCK)/pdn.tcl
export SDMX_TAP_DISTANCE = 25
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 1.08
# The channel between partitions at the top. The lookup's requester pins are placed by it, to
# face the slices' lookup pins across it.
export SDMX_GAP = 10
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(SDMX_FLOW)/lib/stitch.tcl
export POST_DETAIL_PLACE_TCL = $(SDMX_FLOW)/lib/supply.tcl

# clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(SDMX_BLOCK)/clock.tcl
export HOLD_SLACK_MARGIN = 15
