TOP := sdmx_top
TOP_BUILD := $(CURDIR)/build/$(TOP)
TOP_STAMPS := $(TOP_BUILD)/stamps
TOP_RESULTS := $(TOP_BUILD)/results/asap7/$(TOP)/base
TOP_CPUS ?= 0-7

.PHONY: abstract top top-synth top-floorplan top-place top-dplace top-report top-clean

# partition views
# PARTITION_STAGE=final takes the views from the routed partitions.
PARTITION_STAGE ?= placed
VIEWS := $(CURDIR)/build/abstract
VIEW_FILES := $(foreach block,sdmx_slice sdmx_lookup,$(VIEWS)/$(block).lef $(VIEWS)/$(block)_slow.lib $(VIEWS)/$(block)_fast.lib)

view = taskset -c $(TOP_CPUS) $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	SDMX_ROOT=$(CURDIR) \
	SDMX_VIEWS=$(VIEWS) \
	WORK_HOME=$(VIEWS)/work/$(1) \
	NUM_CORES=$(THREADS) \
	run RUN_SCRIPT=$(CURDIR)/flow/lib/abstract.tcl

abstract: $(VIEW_FILES)

$(VIEWS)/%.lef $(VIEWS)/%_slow.lib $(VIEWS)/%_fast.lib: build/%/$(PARTITION_STAGE).odb \
		flow/lib/abstract.tcl flow/lib/abstract.sdc flow/sdc/%.func.sdc
	mkdir -p $(VIEWS)
	cp $< $(VIEWS)/$*.odb
	$(call view,$*) SDMX_CORNER=slow RUN_LOG_NAME_STEM=$*_slow
	$(call view,$*) SDMX_CORNER=fast RUN_LOG_NAME_STEM=$*_fast

# The stage keys hash their inputs, so they are only worked out when a top target is asked for.
ifneq ($(filter top%,$(MAKECMDGOALS)),)

TOP_ORFS = taskset -c $(TOP_CPUS) $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/$(TOP)/config.mk \
	SDMX_ROOT=$(CURDIR) \
	SDMX_VIEWS=$(VIEWS) \
	WORK_HOME=$(TOP_BUILD) \
	NUM_CORES=$(THREADS) \
	DONT_USE_CELLS='$(DONT_USE)'

top: top-dplace

# synthesis
TOP_SYNTH_INPUTS := $(sort $(wildcard rtl/common/*.sv rtl/top/*.sv rtl/slice/*.sv rtl/lookup/*.sv sim/fakeram*.sv flow/synth/*)) \
	flow/common.mk flow/$(TOP)/config.mk flow/$(TOP)/canonicalize.tcl flow/sdc/$(TOP).func.sdc flow/sdc/flow.sdc
TOP_SYNTH_KEY := $(call digest,$(TOP) $(DONT_USE),$(TOP_SYNTH_INPUTS))

top-synth: $(TOP_STAMPS)/synth.$(TOP_SYNTH_KEY)

# The netlist needs no partition view, so CI can synthesize the top from a clean checkout.
# The database step reads the views, so it runs with the floorplan.
$(TOP_STAMPS)/synth.$(TOP_SYNTH_KEY):
	rm -f $(TOP_STAMPS)/synth.*
	$(TOP_ORFS) do-yosys-canonicalize
	$(TOP_ORFS) do-yosys
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_BUILD)/synth.v
	mkdir -p $(TOP_STAMPS) && touch $@

# floorplan, taps and power grid
TOP_FLOORPLAN_INPUTS := flow/$(TOP)/setup.tcl flow/$(TOP)/floorplan.tcl flow/$(TOP)/pdn.tcl \
	flow/lib/floorplan.tcl flow/lib/tapcell.tcl flow/lib/scan.tcl
TOP_FLOORPLAN_KEY := $(call digest,$(TOP_SYNTH_KEY) $(THREADS),$(TOP_FLOORPLAN_INPUTS) $(VIEW_FILES))

top-floorplan: $(TOP_STAMPS)/floorplan.$(TOP_FLOORPLAN_KEY)

$(TOP_STAMPS)/floorplan.$(TOP_FLOORPLAN_KEY): $(TOP_STAMPS)/synth.$(TOP_SYNTH_KEY) $(VIEW_FILES)
	rm -f $(TOP_STAMPS)/floorplan.*
	$(TOP_ORFS) do-1_synth
	cp $(FLOW_SDC) $(TOP_RESULTS)/1_synth.sdc
	$(TOP_ORFS) do-floorplan
	cp $(FLOW_SDC) $(TOP_RESULTS)/2_1_floorplan.sdc
	cp $(FLOW_SDC) $(TOP_RESULTS)/2_floorplan.sdc
	cp $(TOP_RESULTS)/2_floorplan.odb $(TOP_BUILD)/floorplan.odb
	touch $@

# global placement, scan stitching
# The lookup view has no check on the request bits that the lookup does not read, which the
# report lists as unconstrained endpoints. Its exit status therefore does not stop the top, and
# the report's problem lines are to be read.
TOP_PLACE_INPUTS := flow/$(TOP)/stitch.tcl flow/lib/report.tcl
TOP_PLACE_KEY := $(call digest,$(TOP_FLOORPLAN_KEY),$(TOP_PLACE_INPUTS))

top-place: $(TOP_STAMPS)/place.$(TOP_PLACE_KEY)

$(TOP_STAMPS)/place.$(TOP_PLACE_KEY): $(TOP_STAMPS)/floorplan.$(TOP_FLOORPLAN_KEY)
	rm -f $(TOP_STAMPS)/place.*
	$(TOP_ORFS) do-3_1_place_gp_skip_io
	$(TOP_ORFS) do-3_2_place_iop
	$(TOP_ORFS) do-3_3_place_gp
	cp $(TOP_RESULTS)/3_3_place_gp.odb $(TOP_BUILD)/global_place.odb
	-$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lib/report.tcl RUN_LOG_NAME_STEM=3_3_report \
		SDMX_STAGE=3_3_place_gp SDMX_REPORT=$(TOP_BUILD)/global_place
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/$(TOP)/regions.tcl RUN_LOG_NAME_STEM=3_3_place_gp_regions \
		SDMX_STAGE=3_3_place_gp SDMX_REPORT=$(TOP_BUILD)/global_place
	touch $@

# repair and detailed placement
TOP_DPLACE_INPUTS := flow/$(TOP)/groups.tcl flow/lib/supply.tcl
TOP_DPLACE_KEY := $(call digest,$(TOP_PLACE_KEY),$(TOP_DPLACE_INPUTS))

top-dplace: $(TOP_STAMPS)/dplace.$(TOP_DPLACE_KEY)

$(TOP_STAMPS)/dplace.$(TOP_DPLACE_KEY): $(TOP_STAMPS)/place.$(TOP_PLACE_KEY)
	rm -f $(TOP_STAMPS)/dplace.*
	$(TOP_ORFS) do-3_4_place_resized
	$(TOP_ORFS) do-3_5_place_dp
	$(TOP_ORFS) do-3_place
	$(TOP_ORFS) do-3_place.sdc
	cp $(TOP_RESULTS)/3_place.odb $(TOP_BUILD)/placed.odb
	-$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lib/report.tcl RUN_LOG_NAME_STEM=3_5_report \
		SDMX_STAGE=3_place SDMX_REPORT=$(TOP_BUILD)/placed
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/$(TOP)/regions.tcl RUN_LOG_NAME_STEM=3_place_regions \
		SDMX_STAGE=3_place SDMX_REPORT=$(TOP_BUILD)/placed
	touch $@

top-report:
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lib/report.tcl RUN_LOG_NAME_STEM=report \
		SDMX_STAGE=$(if $(wildcard $(TOP_RESULTS)/3_place.odb),3_place,3_3_place_gp) SDMX_REPORT=$(TOP_BUILD)/report

top-clean:
	rm -rf $(TOP_BUILD)

endif
