# late changes at RTL
# Each revision is a copy of rtl, tb, model and designs under build/rev/NAME with its patches
# applied. The design descriptions in the copy are rewritten to name the copy's files, so that
# the revision's sign-off configuration runs the copy's bench.
REVISIONS := change1 change2 rev2
PATCHES_change1 := eco/change1.patch
PATCHES_change2 := eco/change2.patch
PATCHES_rev2 := eco/change1.patch eco/change2.patch

# levels that each revision changes
LEVELS_change1 := sdmx_top
LEVELS_change2 := sdmx_slice sdmx_top
LEVELS_rev2 := sdmx_slice sdmx_top

REV_SOURCES := $(sort $(wildcard rtl/*/*.sv tb/* model/* designs/*.json))
REV_THREADS ?= 3

.PHONY: revisions $(addprefix rev-,$(REVISIONS)) $(addprefix rev-bench-,$(REVISIONS)) rev-bench

revisions: $(addprefix rev-,$(REVISIONS))

$(addprefix rev-,$(REVISIONS)): rev-%: build/rev/%/applied

$(foreach revision,$(REVISIONS),$(eval build/rev/$(revision)/applied: \
	$(call content_stamp,rev-$(revision)-sources,$(REV_SOURCES) $(PATCHES_$(revision)))))

build/rev/%/applied:
	rm -rf build/rev/$*
	mkdir -p build/rev/$*
	cp -r rtl tb model designs build/rev/$*/
	for change in $(PATCHES_$*); do \
		patch -p1 --fuzz=0 --no-backup-if-mismatch -d build/rev/$* < $$change || exit 1; \
	done
	sed -i -e 's#"\(rtl\|tb\|model\)/#"build/rev/$*/\1/#' -e 's#"tb"#"build/rev/$*/tb"#' \
		build/rev/$*/designs/*.json
	touch $@

# bench of every changed level, through its revision's configuration
$(addprefix rev-bench-,$(REVISIONS)): rev-bench-%: build/rev/%/applied
	status=0; \
	for level in $(LEVELS_$*); do \
		signoff run signoff/$$level.$*.toml --only design,bench -j $(REV_THREADS) \
			--out build/rev/$*/signoff/$$level.bench || status=1; \
	done; \
	exit $$status

rev-bench: $(addprefix rev-bench-,$(REVISIONS))

# synthesis of a revision's changed levels
# The revision's copy of the RTL is synthesized with the level's own settings, so that its
# netlist and the base one differ only where the RTL does.
# The files are listed in the order of the level's configuration.
REV_RTL_sdmx_slice := slice
REV_RTL_sdmx_top := top slice lookup

rev_orfs = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/$(2)/config.mk \
	SDMX_ROOT=$(CURDIR) \
	WORK_HOME=$(CURDIR)/build/rev/$(1)/$(2)/work \
	NUM_CORES=$(REV_THREADS) \
	DONT_USE_CELLS='$(DONT_USE)'

define rev_synth_rule
build/rev/$(1)/$(2)/synth.v: build/rev/$(1)/applied \
		$(call content_stamp,rev-$(1)-$(2)-synth,flow/common.mk flow/$(2)/config.mk $(wildcard flow/synth/* flow/$(2)/canonicalize.tcl))
	rm -rf build/rev/$(1)/$(2)/work
	files="$$$$(ls $(CURDIR)/build/rev/$(1)/rtl/common/*.sv | grep -v /sdmx_clkgate.sv | LC_ALL=C sort) \
		$(CURDIR)/flow/synth/sdmx_clkgate.v \
		$$$$(for folder in $(REV_RTL_$(2)); do ls $(CURDIR)/build/rev/$(1)/rtl/$$$$folder/*.sv | LC_ALL=C sort; done) \
		$(if $(filter sdmx_top,$(2)),$$$$(ls $(CURDIR)/sim/fakeram*.sv | LC_ALL=C sort))"; \
	$(call rev_orfs,$(1),$(2)) VERILOG_FILES="$$$$(echo $$$$files)" do-yosys-canonicalize do-yosys
	cp build/rev/$(1)/$(2)/work/results/asap7/$(2)/base/1_2_yosys.v $$@
endef

$(foreach revision,$(REVISIONS),$(foreach level,$(LEVELS_$(revision)),\
	$(eval $(call rev_synth_rule,$(revision),$(level)))))

# late changes on the routed databases
# Each change is a patch script on a level's routed database: the revision's netlist is compared
# with the base netlist, the changed registers' cones are put into the database, and the route
# ECO stage legalizes and routes only what changed. rev2 patches the slice with the second change
# and the top with the first, and the top then takes the patched slice's GDS.
REV_START_sdmx_slice ?= build/sdmx_slice/final.odb
REV_START_sdmx_top ?= build/sdmx_top/final.odb
REV_ECO_LEVELS_change1 := sdmx_top
REV_ECO_LEVELS_change2 := sdmx_slice
REV_ECO_LEVELS_rev2 := sdmx_slice sdmx_top
REV_ECO_SCRIPT_sdmx_slice := flow/sdmx_slice/eco_tpid.tcl
REV_ECO_SCRIPT_sdmx_top := flow/sdmx_top/eco_priority.tcl
# The slice's first scratch route of change 2 kept 14 M2 shorts and end-of-line markers against
# held wires over the new cells for all 64 of its iterations, so the slice's edits clear held
# M2 wiring over changed cells too.
REV_ECO_CLEAR_LAYERS_sdmx_slice := M1 M2
REV_ECO_CLEAR_LAYERS_sdmx_top := M1
REV_ECO_CLOCKED_sdmx_slice := flow/lib/clocked.sdc
REV_ECO_CLOCKED_sdmx_top := flow/sdmx_top/clocked.sdc
# register names of the units that each level's changes touch
REV_SCOPE_sdmx_slice := --scope 'u_cfg.*' --scope 'u_upl_rx.*'
REV_SCOPE_sdmx_top := --scope 'u_xbar.u_out*.u_arbiter.*'
REV_BASE_sdmx_slice := synth BLOCK=sdmx_slice
REV_BASE_sdmx_top := top-synth
REV_PARTITION_GDS_change1 := $(CURDIR)/build/sdmx_slice/final.gds
REV_PARTITION_GDS_rev2 := $(CURDIR)/build/rev/rev2/sdmx_slice/final.gds
REV_LOOKUP_GDS ?= $(CURDIR)/build/sdmx_lookup/final.gds

rev_eco_orfs = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/$(2)/config.mk \
	SDMX_ROOT=$(CURDIR) \
	SDMX_VIEWS=$(VIEWS) \
	WORK_HOME=$(CURDIR)/build/rev/$(1)/$(2) \
	NUM_CORES=$(REV_THREADS) \
	DONT_USE_CELLS='$(ROUTE_DONT_USE)' SKIP_REPORT_METRICS=1 \
	SDMX_CLOCKED_SDC=$(CURDIR)/$(REV_ECO_CLOCKED_$(2)) \
	SDMX_ECO_PATCH=$(CURDIR)/build/rev/$(1)/$(2)/patch.txt \
	SDMX_ECO_ROUTE_CLEAR_LAYERS='$(REV_ECO_CLEAR_LAYERS_$(2))' \
	$(if $(filter sdmx_top,$(2)),PRE_FINAL_REPORT_TCL=$(CURDIR)/flow/sdmx_top/final_prepare.tcl \
		ADDITIONAL_GDS='$(REV_PARTITION_GDS_$(1)) $(REV_LOOKUP_GDS)')

# A revision starts again when its base level's final database changes.
define rev_eco_rule
.PHONY: rev-eco-$(1)-$(2)
rev-eco-$(1)-$(2): build/rev/$(1)/$(2)/final.odb

build/rev/$(1)/$(2)/final.odb: ECO_ROUTE_EDITS := $(REV_ECO_SCRIPT_$(2))
build/rev/$(1)/$(2)/final.odb: build/rev/$(1)/$(2)/synth.v $(REV_START_$(2)) \
		$(call content_stamp,rev-$(1)-$(2)-eco,$(REV_ECO_SCRIPT_$(2)) eco/cone_diff.py eco/cone_patch.tcl $(ECO_ROUTE_SCRIPTS) \
			$(if $(filter $(2),sdmx_top),flow/sdmx_top/final_prepare.tcl)) \
		$(if $(filter rev2-sdmx_top,$(1)-$(2)),build/rev/rev2/sdmx_slice/final.odb)
	$(MAKE) $(REV_BASE_$(2))
	python3 eco/cone_diff.py --top $(2) --liberty $(FLOW_HOME)/platforms/asap7/lib/NLDM $(REV_SCOPE_$(2)) \
		build/$(2)/synth.v build/rev/$(1)/$(2)/synth.v build/rev/$(1)/$(2)/patch.txt \
		> build/rev/$(1)/$(2)/patch.log
	head -4 build/rev/$(1)/$(2)/patch.log
	rm -rf build/rev/$(1)/$(2)/results build/rev/$(1)/$(2)/logs build/rev/$(1)/$(2)/reports build/rev/$(1)/$(2)/stamps
	mkdir -p build/rev/$(1)/$(2)/results/asap7/$(2)/base build/rev/$(1)/$(2)/stamps
	cp $(REV_START_$(2)) build/rev/$(1)/$(2)/results/asap7/$(2)/base/6_final.odb
	cp $(REV_START_$(2):.odb=.gds) build/rev/$(1)/$(2)/results/asap7/$(2)/base/6_final.gds
	cp $(REV_ECO_CLOCKED_$(2)) build/rev/$(1)/$(2)/results/asap7/$(2)/base/6_final.sdc
	$$(call eco_route_stage,$(call rev_eco_orfs,$(1),$(2)) FLOW_VARIANT=eco_route,$(CURDIR)/build/rev/$(1)/$(2),$(CURDIR)/build/rev/$(1)/$(2)/results/asap7/$(2),base,-$(call rev_eco_orfs,$(1),$(2)) run RUN_SCRIPT=$(CURDIR)/flow/lib/stage_report.tcl,$(1))
endef

$(foreach revision,$(REVISIONS),$(foreach level,$(REV_ECO_LEVELS_$(revision)),\
	$(eval $(call rev_eco_rule,$(revision),$(level)))))

# corner repair after the route ECO
# The scratch router does not check corner spacing against held wires, so the slice's patch left
# corner spacings between its routes and their neighbours. The repair routes both nets of each
# pair again with the stock detailed router on the spliced database, in up to three sessions, each
# of which may release more nets: those in the router's markers and those of a pin without access
# point. The route check then accepts the nets that either stage routed, and must still fail on a
# damaged copy.
# The stock router works over the whole die however few nets are unrouted (20 minutes and 28 GB
# an iteration at six threads on the slice), and its markers had not converged when the trials
# were stopped, so the repair is a target of its own and rev-eco-* does not run it.
REV_ECO_REPAIR_LEVELS := sdmx_slice
REV_ECO_REPAIR_SCRIPTS := flow/lib/eco_route_repair.tcl flow/lib/eco_route.tcl flow/lib/eco_route_check.tcl \
	flow/lib/vt_swap.tcl

define rev_repair_rule
rev_repair_key_$(1)_$(2) := $$(call digest,$(1) $(2),$(REV_ECO_REPAIR_SCRIPTS))
rev_repair_results_$(1)_$(2) := $(CURDIR)/build/rev/$(1)/$(2)/results/asap7/$(2)

.PHONY: rev-repair-$(1)-$(2)
rev-repair-$(1)-$(2): build/rev/$(1)/$(2)/stamps/eco_repair.$$(rev_repair_key_$(1)_$(2))

build/rev/$(1)/$(2)/stamps/eco_repair.$$(rev_repair_key_$(1)_$(2)): build/rev/$(1)/$(2)/final.odb
	rm -f build/rev/$(1)/$(2)/stamps/eco_repair.*
	rm -rf $$(rev_repair_results_$(1)_$(2))/eco_repair build/rev/$(1)/$(2)/logs/asap7/$(2)/eco_repair
	for round in 1 2 3; do \
		$(call rev_eco_orfs,$(1),$(2)) FLOW_VARIANT=eco_repair run RUN_SCRIPT=$(CURDIR)/flow/lib/eco_route_repair.tcl \
			RUN_LOG_NAME_STEM=6_eco_repair_$$$$round SDMX_ECO_REPAIR_FROM=$$(rev_repair_results_$(1)_$(2))/eco_route && break; \
		test $$$$round -lt 3 -a -s $$(rev_repair_results_$(1)_$(2))/eco_repair/eco_repair_release.txt || exit 1; \
		cat $$(rev_repair_results_$(1)_$(2))/eco_repair/eco_repair_release.txt \
			>> $$(rev_repair_results_$(1)_$(2))/eco_repair/eco_repair_released.txt; \
	done
	cp $$(rev_repair_results_$(1)_$(2))/eco_route/6_final.sdc $$(rev_repair_results_$(1)_$(2))/eco_repair/6_1_fill.sdc
	cp $$(rev_repair_results_$(1)_$(2))/eco_route/6_final.sdc $$(rev_repair_results_$(1)_$(2))/eco_repair/6_final.sdc
	$(call rev_eco_orfs,$(1),$(2)) FLOW_VARIANT=eco_repair do-6_report
	$(call rev_eco_orfs,$(1),$(2)) FLOW_VARIANT=eco_repair do-gds
	sort -u $$(rev_repair_results_$(1)_$(2))/eco_route/eco_route_routed.txt \
		$$(rev_repair_results_$(1)_$(2))/eco_repair/eco_repair_routed.txt \
		> $$(rev_repair_results_$(1)_$(2))/eco_repair/eco_route_accepted.txt
	$(call rev_eco_orfs,$(1),$(2)) FLOW_VARIANT=eco_repair run RUN_SCRIPT=$(CURDIR)/flow/lib/eco_route_check.tcl \
		RUN_LOG_NAME_STEM=6_eco_repair_check SDMX_ECO_ROUTE_DB=$$(rev_repair_results_$(1)_$(2))/eco_repair/6_final.odb \
		SDMX_ECO_ROUTE_BEFORE=$$(rev_repair_results_$(1)_$(2))/eco_route/eco_route_before.txt \
		SDMX_ECO_ROUTE_NETS=$$(rev_repair_results_$(1)_$(2))/eco_repair/eco_route_accepted.txt \
		SDMX_ECO_ROUTE_REMOVED=$$(rev_repair_results_$(1)_$(2))/eco_route/eco_route_removed.txt
	! $(call rev_eco_orfs,$(1),$(2)) FLOW_VARIANT=eco_repair run RUN_SCRIPT=$(CURDIR)/flow/lib/eco_route_check.tcl \
		RUN_LOG_NAME_STEM=6_eco_repair_check_damaged SDMX_ECO_ROUTE_DB=$$(rev_repair_results_$(1)_$(2))/eco_repair/6_final.odb \
		SDMX_ECO_ROUTE_BEFORE=$$(rev_repair_results_$(1)_$(2))/eco_route/eco_route_before.txt \
		SDMX_ECO_ROUTE_NETS=$$(rev_repair_results_$(1)_$(2))/eco_repair/eco_route_accepted.txt \
		SDMX_ECO_ROUTE_REMOVED=$$(rev_repair_results_$(1)_$(2))/eco_route/eco_route_removed.txt \
		SDMX_ECO_ROUTE_DAMAGE=1 > build/rev/$(1)/$(2)/eco_repair_damaged.log
	grep -q "^FAIL  wires" build/rev/$(1)/$(2)/eco_repair_damaged.log
	cp $$(rev_repair_results_$(1)_$(2))/eco_route/6_final.odb build/rev/$(1)/$(2)/final_pre_repair.odb
	cp $$(rev_repair_results_$(1)_$(2))/eco_route/6_final.gds build/rev/$(1)/$(2)/final_pre_repair.gds
	cp $$(rev_repair_results_$(1)_$(2))/eco_repair/6_final.odb build/rev/$(1)/$(2)/final.odb
	cp $$(rev_repair_results_$(1)_$(2))/eco_repair/6_final.gds build/rev/$(1)/$(2)/final.gds
	-$(call rev_eco_orfs,$(1),$(2)) FLOW_VARIANT=eco_repair run RUN_SCRIPT=$(CURDIR)/flow/lib/stage_report.tcl \
		RUN_LOG_NAME_STEM=6_eco_repair_report SDMX_STAGE=6_final \
		SDMX_STEPS="$$$$(cd build/rev/$(1)/$(2)/logs/asap7/$(2)/eco_repair && ls 6_eco_repair_?.log | sed 's/\.log$$$$//') 6_report" \
		SDMX_REPORT=$(CURDIR)/build/rev/$(1)/$(2)/eco_repair
	touch $$@
endef

$(foreach revision,$(REVISIONS),$(foreach level,$(filter $(REV_ECO_REPAIR_LEVELS),$(REV_ECO_LEVELS_$(revision))),\
	$(eval $(call rev_repair_rule,$(revision),$(level)))))

.PHONY: $(addprefix rev-repair-,$(REVISIONS))
$(foreach revision,$(REVISIONS),$(eval rev-repair-$(revision): $(foreach level,\
	$(filter $(REV_ECO_REPAIR_LEVELS),$(REV_ECO_LEVELS_$(revision))),rev-repair-$(revision)-$(level))))

.PHONY: $(addprefix rev-eco-,$(REVISIONS))
$(foreach revision,$(REVISIONS),$(eval rev-eco-$(revision): $(foreach level,$(REV_ECO_LEVELS_$(revision)),rev-eco-$(revision)-$(level))))

# views of a revision's changed slice
# Written as the base views are (make abstract: one corner a session, the metal obstructions
# drawn from the GDS), from the revision's routed slice, for the revision's top.
REV_VIEWS = $(CURDIR)/build/rev/$(1)/abstract

$(foreach revision,change2 rev2,$(eval $(foreach file,sdmx_slice.lef $(foreach corner,$(VIEW_CORNERS),sdmx_slice_$(corner).lib),\
	build/rev/$(revision)/abstract/$(file)): $(call content_stamp,rev-$(revision)-views,flow/lib/abstract.tcl \
		flow/lib/abstract.sdc flow/lib/abstract_obs.py flow/sdc/sdmx_slice.func.sdc)))

build/rev/%/abstract/sdmx_slice.lef build/rev/%/abstract/sdmx_slice_slow.lib build/rev/%/abstract/sdmx_slice_typical.lib \
		build/rev/%/abstract/sdmx_slice_fast.lib: build/rev/%/sdmx_slice/final.odb
	mkdir -p $(call REV_VIEWS,$*)
	cp build/rev/$*/sdmx_slice/final.odb $(call REV_VIEWS,$*)/sdmx_slice.odb
	$(foreach corner,$(VIEW_CORNERS),$(call view,sdmx_slice,$(call REV_VIEWS,$*)) SDMX_CORNER=$(corner) \
		RUN_LOG_NAME_STEM=sdmx_slice_$(corner) &&) true
	$(PYTHON_EXE) flow/lib/abstract_obs.py $(call REV_VIEWS,$*)/sdmx_slice.lef build/rev/$*/sdmx_slice/final.gds
	sed -i '1i # Generated by make rev-views-$* (flow/lib/abstract.tcl, flow/lib/abstract_obs.py) from the $* slice database.' \
		$(call REV_VIEWS,$*)/sdmx_slice.lef
	for corner in $(VIEW_CORNERS); do \
		sed -i '1i /* Generated by make rev-views-$* (flow/lib/abstract.tcl) from the $* slice database, '$$corner' corner. */' \
			$(call REV_VIEWS,$*)/sdmx_slice_$$corner.lib; \
	done

.PHONY: rev-views-change2 rev-views-rev2
rev-views-change2 rev-views-rev2: rev-views-%: $(foreach file,sdmx_slice.lef $(foreach corner,$(VIEW_CORNERS),sdmx_slice_$(corner).lib),build/rev/%/abstract/$(file))

# the top of change 2
# Change 2 leaves the top's netlist and layout as they are, so its top is the base top's final
# database, streamed again with the changed slice's GDS in place of the base slice's.
REV_TOP_change2 := $(CURDIR)/build/rev/change2/sdmx_top
REV_TOP_RESULTS_change2 := $(REV_TOP_change2)/results/asap7/sdmx_top/base

.PHONY: rev-top-change2
rev-top-change2: build/rev/change2/sdmx_top/final.gds

build/rev/change2/sdmx_top/final.odb build/rev/change2/sdmx_top/final.gds &: build/sdmx_top/final.odb \
		build/rev/change2/sdmx_slice/final.gds $(foreach corner,$(VIEW_CORNERS),build/rev/change2/abstract/sdmx_slice_$(corner).lib)
	rm -rf $(REV_TOP_change2)/results $(REV_TOP_change2)/logs $(REV_TOP_change2)/objects $(REV_TOP_change2)/reports
	mkdir -p $(REV_TOP_RESULTS_change2)
	cp $(TOP_RESULTS)/6_final.def $(TOP_RESULTS)/6_final.sdc $(REV_TOP_RESULTS_change2)/
	$(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/sdmx_top/config.mk \
		SDMX_ROOT=$(CURDIR) SDMX_VIEWS=$(call REV_VIEWS,change2) WORK_HOME=$(REV_TOP_change2) \
		ADDITIONAL_GDS='$(CURDIR)/build/rev/change2/sdmx_slice/final.gds $(REV_LOOKUP_GDS)' do-gds
	cp $(REV_TOP_RESULTS_change2)/6_final.gds build/rev/change2/sdmx_top/final.gds
	cp build/sdmx_top/final.odb build/rev/change2/sdmx_top/final.odb

# every revision's changed databases and its sign-off runs, for make signoff
# Every step runs, and the target fails if any did.
REV_SIGNOFF_STEPS := rev-eco-change2 rev-views-change2 rev-top-change2 rev-eco-change1 rev-eco-rev2 rev-views-rev2
REV_SIGNOFF_CONFIGS := sdmx_slice.change2 sdmx_top.change2 sdmx_top.change1 sdmx_slice.rev2 sdmx_top.rev2

.PHONY: rev-signoff
rev-signoff:
	status=0; \
	for step in $(REV_SIGNOFF_STEPS); do \
		$(MAKE) $$step || status=1; \
	done; \
	for config in $(REV_SIGNOFF_CONFIGS); do \
		signoff run signoff/$$config.toml -j $(SIGNOFF_JOBS) || status=1; \
	done; \
	exit $$status
