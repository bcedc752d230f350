BLOCK ?= sdmx_slice
THREADS ?= 8
# The detailed router's memory grows with its threads; two partitions route side by side at 4.
DROUTE_THREADS ?= $(THREADS)

FLOW_HOME ?= /opt/orfs/flow
BUILD := $(CURDIR)/build/$(BLOCK)
STAMPS := $(BUILD)/stamps
RESULTS := $(BUILD)/results/asap7/$(BLOCK)/base

RTL_DIR_sdmx_slice = slice
RTL_DIR_sdmx_lookup = lookup
RTL_DIR := $(RTL_DIR_$(BLOCK))
ifeq ($(RTL_DIR),)
  $(error BLOCK must be sdmx_slice or sdmx_lookup)
endif

# The platform assigns DONT_USE_CELLS outright, so it only takes effect from ORFS's command line.
# DFFHQx4 has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*

ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/$(BLOCK)/config.mk \
	SDMX_ROOT=$(CURDIR) \
	WORK_HOME=$(BUILD) \
	NUM_CORES=$(THREADS) \
	DONT_USE_CELLS='$(DONT_USE)'

# write_sdc drops the derates, so the stages read the SDC as written, through flow.sdc.
FLOW_SDC := flow/sdc/flow.sdc

# A stage reruns when the content of its inputs or of an earlier stage's inputs changes.
digest = $(shell (echo $(1); cd $(CURDIR) && sha1sum $(2) </dev/null) | sha1sum | cut -c1-16)

# Rules whose targets are files (the revisions and the hand-off views) take their scripts
# through a content stamp: a file whose name carries a digest of the scripts' content, so that
# they rerun when a script changes and not when a fresh checkout dates every script anew.
# $(call content_stamp,name,files); the digests are only worked out for the goals that use them.
ifneq ($(filter rev% build/rev/% handoff build/handoff/% signoff,$(MAKECMDGOALS)),)
content_stamp = build/keys/$(1).$(call digest,$(1),$(2))
else
content_stamp =
endif
build/keys/%:
	mkdir -p build/keys
	rm -f $(basename $@).*
	touch $@

.PHONY: all synth floorplan place dplace cts route droute final eco report clean

all: dplace

# synthesis
SYNTH_INPUTS := $(sort $(wildcard rtl/common/*.sv rtl/$(RTL_DIR)/*.sv flow/synth/*)) \
	flow/common.mk flow/$(BLOCK)/config.mk flow/sdc/$(BLOCK).func.sdc flow/sdc/flow.sdc
SYNTH_KEY := $(call digest,$(BLOCK) $(DONT_USE),$(SYNTH_INPUTS))

synth: $(STAMPS)/synth.$(SYNTH_KEY)

$(STAMPS)/synth.$(SYNTH_KEY):
	rm -f $(STAMPS)/synth.*
	$(ORFS) do-yosys-canonicalize
	$(ORFS) do-yosys
	$(ORFS) do-1_synth
	cp $(FLOW_SDC) $(RESULTS)/1_synth.sdc
	cp $(RESULTS)/1_2_yosys.v $(BUILD)/synth.v
	mkdir -p $(STAMPS) && touch $@

# floorplan, taps and power grid
FLOORPLAN_INPUTS := flow/$(BLOCK)/setup.tcl flow/$(BLOCK)/floorplan.tcl flow/$(BLOCK)/pdn.tcl \
	flow/lib/outline.tcl flow/lib/floorplan.tcl flow/lib/tapcell.tcl flow/lib/scan.tcl
FLOORPLAN_KEY := $(call digest,$(SYNTH_KEY) $(THREADS),$(FLOORPLAN_INPUTS))

floorplan: $(STAMPS)/floorplan.$(FLOORPLAN_KEY)

$(STAMPS)/floorplan.$(FLOORPLAN_KEY): $(STAMPS)/synth.$(SYNTH_KEY)
	rm -f $(STAMPS)/floorplan.*
	$(ORFS) do-floorplan
	cp $(FLOW_SDC) $(RESULTS)/2_1_floorplan.sdc
	cp $(FLOW_SDC) $(RESULTS)/2_floorplan.sdc
	cp $(RESULTS)/2_floorplan.odb $(BUILD)/floorplan.odb
	touch $@

# global placement, scan stitching
PLACE_INPUTS_sdmx_slice := flow/sdmx_slice/place.tcl flow/lib/spares.tcl
PLACE_INPUTS := flow/lib/stitch.tcl flow/lib/report.tcl $(PLACE_INPUTS_$(BLOCK))
PLACE_KEY := $(call digest,$(FLOORPLAN_KEY),$(PLACE_INPUTS))

place: $(STAMPS)/place.$(PLACE_KEY)

$(STAMPS)/place.$(PLACE_KEY): $(STAMPS)/floorplan.$(FLOORPLAN_KEY)
	rm -f $(STAMPS)/place.*
	$(ORFS) do-3_1_place_gp_skip_io
	$(ORFS) do-3_2_place_iop
	$(ORFS) do-3_3_place_gp
	cp $(RESULTS)/3_3_place_gp.odb $(BUILD)/global_place.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lib/report.tcl RUN_LOG_NAME_STEM=3_3_report \
		SDMX_STAGE=3_3_place_gp SDMX_REPORT=$(BUILD)/global_place
	touch $@

# repair and detailed placement
DPLACE_INPUTS := flow/lib/supply.tcl
DPLACE_KEY := $(call digest,$(PLACE_KEY),$(DPLACE_INPUTS))

dplace: $(STAMPS)/dplace.$(DPLACE_KEY)

$(STAMPS)/dplace.$(DPLACE_KEY): $(STAMPS)/place.$(PLACE_KEY)
	rm -f $(STAMPS)/dplace.*
	$(ORFS) do-3_4_place_resized
	$(ORFS) do-3_5_place_dp
	$(ORFS) do-3_place
	$(ORFS) do-3_place.sdc
	cp $(RESULTS)/3_place.odb $(BUILD)/placed.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lib/report.tcl RUN_LOG_NAME_STEM=3_5_report \
		SDMX_STAGE=3_place SDMX_REPORT=$(BUILD)/placed
	touch $@

# settings after placement
# Hold repair may use the HB delay cells once the tree is built, which the platform's *xp* pattern
# bars with the weak gates.
ROUTE_DONT_USE := $(filter-out *xp*_ASAP7*,$(DONT_USE)) *xp2_ASAP7* *xp25_ASAP7* *xp33_ASAP7* \
	*xp5_ASAP7* *xp75_ASAP7* INVxp67* NAND2xp67* NOR2xp67* AOI31xp67* OAI31xp67*
ORFS_ROUTE = $(ORFS) DONT_USE_CELLS='$(ROUTE_DONT_USE)' SKIP_REPORT_METRICS=1 \
	PRE_CTS_TCL=$(CURDIR)/flow/lib/clock_prepare.tcl \
	POST_GLOBAL_ROUTE_TCL=$(CURDIR)/$(GRT_SCRIPT) \
	SDMX_CLOCKED_SDC=$(CURDIR)/$(CLOCKED_SDC)
STAGE_REPORT = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lib/stage_report.tcl \
	SDMX_CLOCKED_SDC=$(CURDIR)/$(CLOCKED_SDC)

# From the tree on, the stages read the SDC with the tree marked as built, so that the port
# budgets count from the mean clock arrival.
CLOCKED_SDC := flow/lib/clocked.sdc
ROUTE_INPUTS := $(CLOCKED_SDC) flow/lib/stage_report.tcl

# clock tree and timing repair
CTS_INPUTS := flow/$(BLOCK)/clock.tcl flow/lib/clock_prepare.tcl flow/lib/sram_clocks.tcl flow/lib/scan_order.tcl \
	flow/lib/held_input.tcl
CTS_KEY := $(call digest,$(DPLACE_KEY) $(ROUTE_DONT_USE),$(CTS_INPUTS) $(ROUTE_INPUTS))

cts: $(STAMPS)/cts.$(CTS_KEY)

$(STAMPS)/cts.$(CTS_KEY): $(STAMPS)/dplace.$(DPLACE_KEY)
	rm -f $(STAMPS)/cts.* $(RESULTS)/4_*
	$(ORFS_ROUTE) do-4_1_cts
	$(ORFS_ROUTE) do-4_cts
	cp $(CLOCKED_SDC) $(RESULTS)/4_cts.sdc
	cp $(RESULTS)/4_cts.odb $(BUILD)/clocked.odb
	$(STAGE_REPORT) RUN_LOG_NAME_STEM=4_report SDMX_STAGE=4_cts SDMX_STEPS=4_1_cts \
		SDMX_REPORT=$(BUILD)/clocked
	touch $@

# global route and antenna repair
# A block may run steps of its own after the stock repair, and then writes the parasitics itself.
GRT_SCRIPT := $(firstword $(wildcard flow/$(BLOCK)/route.tcl) flow/lib/route_parasitics.tcl)
GRT_KEY := $(call digest,$(CTS_KEY),flow/lib/route_parasitics.tcl $(wildcard flow/$(BLOCK)/route.tcl))

route: $(STAMPS)/route.$(GRT_KEY)

$(STAMPS)/route.$(GRT_KEY): $(STAMPS)/cts.$(CTS_KEY)
	rm -f $(STAMPS)/route.* $(RESULTS)/5_*
	$(ORFS_ROUTE) do-5_1_grt
	cp $(CLOCKED_SDC) $(RESULTS)/5_1_grt.sdc
	cp $(RESULTS)/5_1_grt.odb $(BUILD)/global_route.odb
	$(STAGE_REPORT) RUN_LOG_NAME_STEM=5_1_report SDMX_STAGE=5_1_grt SDMX_STEPS=5_1_grt \
		SDMX_REPORT=$(BUILD)/global_route
	touch $@

# detailed route and fill cells
DROUTE_KEY := $(call digest,$(GRT_KEY),)

droute: $(STAMPS)/droute.$(DROUTE_KEY)

$(STAMPS)/droute.$(DROUTE_KEY): $(STAMPS)/route.$(GRT_KEY)
	rm -f $(STAMPS)/droute.* $(RESULTS)/5_2_* $(RESULTS)/5_3_* $(RESULTS)/5_route.*
	$(ORFS_ROUTE) NUM_CORES=$(DROUTE_THREADS) do-5_2_route
	$(ORFS_ROUTE) do-5_3_fillcell
	$(ORFS_ROUTE) do-5_route do-5_route.sdc
	cp $(RESULTS)/5_route.odb $(BUILD)/routed.odb
	$(STAGE_REPORT) RUN_LOG_NAME_STEM=5_3_report SDMX_STAGE=5_route SDMX_STEPS="5_2_route 5_3_fillcell" \
		SDMX_REPORT=$(BUILD)/routed
	touch $@

# metal fill, final database and GDS
FINAL_KEY := $(call digest,$(DROUTE_KEY),)

final: $(STAMPS)/final.$(FINAL_KEY)

$(STAMPS)/final.$(FINAL_KEY): $(STAMPS)/droute.$(DROUTE_KEY)
	rm -f $(STAMPS)/final.* $(RESULTS)/6_*
	$(ORFS_ROUTE) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(ORFS_ROUTE) do-gds
	cp $(RESULTS)/6_final.odb $(BUILD)/final.odb
	cp $(RESULTS)/6_final.gds $(BUILD)/final.gds
	$(STAGE_REPORT) RUN_LOG_NAME_STEM=6_final_report SDMX_STAGE=6_final SDMX_STEPS="6_1_fill 6_report" \
		SDMX_REPORT=$(BUILD)/final
	touch $@

# engineering change on the routed database
# The block's edits are placed and routed incrementally in a variant of their own, and ORFS then
# writes the final database and GDS from it as usual. The pre-change database is kept beside.
# The stage is mostly detailed routing, so it runs at the router's thread count.
ECO_KEY := $(call digest,$(FINAL_KEY),flow/lib/eco.tcl flow/lib/held_input.tcl flow/lib/vt_swap.tcl flow/$(BLOCK)/eco.tcl)
ECO_RESULTS := $(BUILD)/results/asap7/$(BLOCK)/eco
ORFS_ECO = $(ORFS_ROUTE) FLOW_VARIANT=eco NUM_CORES=$(DROUTE_THREADS)

eco: $(STAMPS)/eco.$(ECO_KEY)

$(STAMPS)/eco.$(ECO_KEY): $(STAMPS)/final.$(FINAL_KEY)
	rm -f $(STAMPS)/eco.*
	rm -rf $(ECO_RESULTS)
	$(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/lib/eco.tcl \
		RUN_LOG_NAME_STEM=6_eco SDMX_ECO_BASE=$(RESULTS)
	cp $(CLOCKED_SDC) $(ECO_RESULTS)/6_1_fill.sdc
	cp $(CLOCKED_SDC) $(ECO_RESULTS)/6_final.sdc
	$(ORFS_ECO) do-6_report
	$(ORFS_ECO) do-gds
	cp $(RESULTS)/6_final.odb $(BUILD)/final_pre_eco.odb
	cp $(RESULTS)/6_final.gds $(BUILD)/final_pre_eco.gds
	cp $(ECO_RESULTS)/6_final.odb $(BUILD)/final.odb
	cp $(ECO_RESULTS)/6_final.gds $(BUILD)/final.gds
	$(STAGE_REPORT) FLOW_VARIANT=eco NUM_CORES=$(DROUTE_THREADS) RUN_LOG_NAME_STEM=6_eco_report SDMX_STAGE=6_final \
		SDMX_STEPS="6_eco 6_report" SDMX_REPORT=$(BUILD)/eco
	touch $@

# engineering change with an incremental detailed route
# ECO_ROUTE_EDITS is an edit script sourced on the final database, ECO_ROUTE_INPUT a changed
# database made from it elsewhere. Only the nets whose pins changed are routed, in a scratch
# session from DEF with every other net held as fixed special wiring, and their wires are spliced
# into the changed design. The check must find every other net's wiring unchanged, and fail on a
# copy with one point moved.
# arguments: ORFS command, build folder, design results folder, final variant, stage report, key
# A block's own edits of this stage stand in flow/<block>/eco_route.tcl.
ECO_ROUTE_EDITS ?= $(wildcard flow/$(BLOCK)/eco_route.tcl)
ECO_ROUTE_INPUT ?=
ECO_ROUTE_SCRIPTS := flow/lib/eco_route.tcl flow/lib/eco_route_check.tcl flow/lib/eco_route_edit.tcl \
	flow/lib/eco_route_scratch.tcl flow/lib/eco_route_splice.tcl
ECO_ROUTE_FILES := $(ECO_ROUTE_SCRIPTS) $(ECO_ROUTE_EDITS) $(ECO_ROUTE_INPUT) flow/lib/hold_cells.tcl
# Scratch route rounds: each one after the first routes the changed nets again with the held
# nets of the earlier ones' markers and corners (flow/lib/eco_route_scratch.tcl).
ECO_ROUTE_ROUNDS := 3

define eco_route_stage
	$(if $(ECO_ROUTE_EDITS)$(ECO_ROUTE_INPUT),,$(error give ECO_ROUTE_EDITS or ECO_ROUTE_INPUT))
	rm -f $(2)/stamps/eco_route.*
	rm -rf $(3)/eco_route $(subst /results/,/logs/,$(3))/eco_route/6_eco_route_scratch_*.log
	$(1) run RUN_SCRIPT=$(CURDIR)/flow/lib/eco_route_check.tcl RUN_LOG_NAME_STEM=6_eco_route_record \
		SDMX_ECO_ROUTE_DB=$(3)/$(4)/6_final.odb SDMX_ECO_ROUTE_RECORD=$(3)/eco_route/eco_route_before.txt
	$(1) run RUN_SCRIPT=$(CURDIR)/flow/lib/eco_route_edit.tcl RUN_LOG_NAME_STEM=6_eco_route_edit \
		SDMX_ECO_ROUTE_RECORD=$(3)/eco_route/eco_route_before.txt \
		SDMX_ECO_ROUTE_INPUT=$(abspath $(or $(ECO_ROUTE_INPUT),$(3)/$(4)/6_final.odb)) \
		SDMX_ECO_ROUTE_EDITS=$(if $(ECO_ROUTE_EDITS),$(abspath $(ECO_ROUTE_EDITS)))
	for round in $$(seq $(ECO_ROUTE_ROUNDS)); do \
		$(1) run RUN_SCRIPT=$(CURDIR)/flow/lib/eco_route_scratch.tcl RUN_LOG_NAME_STEM=6_eco_route_scratch_$$round \
			SDMX_ECO_ROUTE_ROUNDS=$(ECO_ROUTE_ROUNDS) && break; \
		test $$round -lt $(ECO_ROUTE_ROUNDS) -a -s $(3)/eco_route/eco_route_release.txt || exit 1; \
		cat $(3)/eco_route/eco_route_release.txt >> $(3)/eco_route/eco_route_released.txt; \
	done
	$(1) run RUN_SCRIPT=$(CURDIR)/flow/lib/eco_route_splice.tcl RUN_LOG_NAME_STEM=6_eco_route_splice
	cp $(3)/$(4)/6_final.sdc $(3)/eco_route/6_1_fill.sdc
	cp $(3)/$(4)/6_final.sdc $(3)/eco_route/6_final.sdc
	$(1) do-6_report
	$(1) do-gds
	$(1) run RUN_SCRIPT=$(CURDIR)/flow/lib/eco_route_check.tcl RUN_LOG_NAME_STEM=6_eco_route_check \
		SDMX_ECO_ROUTE_DB=$(3)/eco_route/6_final.odb SDMX_ECO_ROUTE_BEFORE=$(3)/eco_route/eco_route_before.txt \
		SDMX_ECO_ROUTE_NETS=$(3)/eco_route/eco_route_routed.txt SDMX_ECO_ROUTE_REMOVED=$(3)/eco_route/eco_route_removed.txt
	! $(1) run RUN_SCRIPT=$(CURDIR)/flow/lib/eco_route_check.tcl RUN_LOG_NAME_STEM=6_eco_route_check_damaged \
		SDMX_ECO_ROUTE_DB=$(3)/eco_route/6_final.odb SDMX_ECO_ROUTE_BEFORE=$(3)/eco_route/eco_route_before.txt \
		SDMX_ECO_ROUTE_NETS=$(3)/eco_route/eco_route_routed.txt SDMX_ECO_ROUTE_REMOVED=$(3)/eco_route/eco_route_removed.txt \
		SDMX_ECO_ROUTE_DAMAGE=1 > $(2)/eco_route_damaged.log
	grep -q "^FAIL  wires" $(2)/eco_route_damaged.log
	cp $(3)/$(4)/6_final.odb $(2)/final_pre_route_eco.odb
	cp $(3)/$(4)/6_final.gds $(2)/final_pre_route_eco.gds
	cp $(3)/eco_route/6_final.odb $(2)/final.odb
	cp $(3)/eco_route/6_final.gds $(2)/final.gds
	$(5) FLOW_VARIANT=eco_route RUN_LOG_NAME_STEM=6_eco_route_report SDMX_STAGE=6_final \
		SDMX_STEPS="6_eco_route_edit $$(cd $(subst /results/,/logs/,$(3))/eco_route && ls 6_eco_route_scratch_*.log | sed 's/\.log$$//') \
		6_eco_route_splice 6_report" SDMX_REPORT=$(2)/eco_route
	touch $(2)/stamps/eco_route.$(6)
endef

# The partitions' final databases are those of the eco stage.
ECO_ROUTE_KEY := $(call digest,$(ECO_KEY) $(ECO_ROUTE_ROUNDS) $(ECO_ROUTE_EDITS) $(ECO_ROUTE_INPUT),$(ECO_ROUTE_FILES))
ORFS_ECO_ROUTE = $(ORFS_ROUTE) FLOW_VARIANT=eco_route NUM_CORES=$(DROUTE_THREADS)

.PHONY: eco-route

eco-route: $(STAMPS)/eco_route.$(ECO_ROUTE_KEY)

$(STAMPS)/eco_route.$(ECO_ROUTE_KEY): $(STAMPS)/eco.$(ECO_KEY)
	$(call eco_route_stage,$(ORFS_ECO_ROUTE),$(BUILD),$(BUILD)/results/asap7/$(BLOCK),eco,$(STAGE_REPORT) NUM_CORES=$(DROUTE_THREADS),$(ECO_ROUTE_KEY))

# reports on the latest placement, without rerunning it
report:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lib/report.tcl RUN_LOG_NAME_STEM=report \
		SDMX_STAGE=$(if $(wildcard $(RESULTS)/3_place.odb),3_place,3_3_place_gp) SDMX_REPORT=$(BUILD)/report

clean:
	rm -rf $(BUILD)
# checks on every landing
# The slice is the main partition: CI takes it through detailed placement, since the keep-out
# check needs legal cell positions. The lookup and the top are judged early on their netlists.
CI_OUT := build/ci
CHECK_FLOORPLAN = SDMX_CHECK_BLOCK=$(1) SDMX_CHECK_STAGE=$(2) SDMX_CHECK_DATABASE=build/$(1)/$(3).odb \
	SDMX_CHECK_CONFIG="flow/common.mk flow/$(1)/config.mk" openroad -exit -no_init flow/lib/check_floorplan.tcl

.PHONY: ci ci-bench ci-flow check-floorplan

# The bench and mutant runs take 4 cores and the slice flow 8, so the two go side by side.
ci:
	$(MAKE) -j2 ci-bench ci-flow

ci-bench:
	signoff lock
	signoff run signoff/sdmx_top.toml --only lock,design,bench,coverage -j 4 --out $(CI_OUT)/sdmx_top.bench
	signoff run signoff/sdmx_slice.toml --only lock,design,coverage,mutants -j 4 --out $(CI_OUT)/sdmx_slice.mutants
	signoff run signoff/sdmx_lookup.toml --only lock,design,coverage,mutants -j 4 --out $(CI_OUT)/sdmx_lookup.mutants
	signoff run signoff/sdmx_top.toml --only mutants -j 4 --out $(CI_OUT)/sdmx_top.mutants

ci-flow:
	$(MAKE) dplace BLOCK=sdmx_slice
	$(MAKE) check-floorplan BLOCK=sdmx_slice
	signoff run signoff/sdmx_slice.toml --early build/sdmx_slice/placed.odb --out $(CI_OUT)/sdmx_slice.early
	$(MAKE) synth BLOCK=sdmx_lookup
	signoff run signoff/sdmx_lookup.toml --early build/sdmx_lookup/synth.v --out $(CI_OUT)/sdmx_lookup.early
	$(MAKE) top-synth
	signoff run signoff/sdmx_top.toml --early build/sdmx_top/synth.v --out $(CI_OUT)/sdmx_top.early

# The checker must pass on the design and fail on a copy damaged in memory.
check-floorplan:
	$(call CHECK_FLOORPLAN,$(BLOCK),floorplan,floorplan)
	$(call CHECK_FLOORPLAN,$(BLOCK),placed,placed)
	! SDMX_CHECK_DAMAGE=1 $(call CHECK_FLOORPLAN,$(BLOCK),placed,placed) > $(BUILD)/check_damaged.log
	grep -q "^FAIL  macro_orientation" $(BUILD)/check_damaged.log
	grep -q "^FAIL  pin_sides" $(BUILD)/check_damaged.log

# whole build and sign-off of every level of both revisions, outside CI
# Every step runs, and the target fails if any did.
SIGNOFF_JOBS ?= 8
.PHONY: signoff

signoff:
	status=0; \
	$(MAKE) eco-route BLOCK=sdmx_slice || status=1; \
	$(MAKE) eco-route BLOCK=sdmx_lookup || status=1; \
	$(MAKE) abstract || status=1; \
	$(MAKE) top || status=1; \
	for level in sdmx_slice sdmx_lookup sdmx_top; do \
		signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) || status=1; \
	done; \
	$(MAKE) rev-signoff || status=1; \
	$(MAKE) checks CHECK_STAGE=final || status=1; \
	$(MAKE) flat-timing || status=1; \
	$(MAKE) frames-range || status=1; \
	exit $$status

include flow/sdmx_top/top.mk
include flow/checks.mk
include eco/eco.mk

# the top's route ECO, on its final database
# The top has edits of its own, so the block's default is not taken.
ifneq ($(filter top%,$(MAKECMDGOALS)),)
TOP_ECO_ROUTE_EDITS := $(if $(ECO_ROUTE_INPUT),,flow/$(TOP)/eco_route.tcl)
TOP_ECO_ROUTE_KEY := $(call digest,$(TOP_FINAL_KEY) $(ECO_ROUTE_ROUNDS) $(TOP_ECO_ROUTE_EDITS) $(ECO_ROUTE_INPUT),$(ECO_ROUTE_SCRIPTS) $(TOP_ECO_ROUTE_EDITS) $(ECO_ROUTE_INPUT))
TOP_ORFS_ECO_ROUTE = $(TOP_ORFS_ROUTE) PRE_FINAL_REPORT_TCL=$(CURDIR)/flow/$(TOP)/final_prepare.tcl \
	FLOW_VARIANT=eco_route NUM_CORES=$(DROUTE_THREADS)

.PHONY: top-eco-route

top-eco-route: $(TOP_STAMPS)/eco_route.$(TOP_ECO_ROUTE_KEY)

$(TOP_STAMPS)/eco_route.$(TOP_ECO_ROUTE_KEY): ECO_ROUTE_EDITS := $(TOP_ECO_ROUTE_EDITS)
$(TOP_STAMPS)/eco_route.$(TOP_ECO_ROUTE_KEY): $(TOP_STAMPS)/final.$(TOP_FINAL_KEY)
	$(call eco_route_stage,$(TOP_ORFS_ECO_ROUTE),$(TOP_BUILD),$(TOP_RESULTS:/base=),base,$(TOP_STAGE_REPORT) NUM_CORES=$(DROUTE_THREADS),$(TOP_ECO_ROUTE_KEY))
endif
include flow/handoff.mk
