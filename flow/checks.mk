# checks that sign-off does not make
# Each check must pass on the design and fail on a bad input, which the second half of each
# recipe shows.
CHECK_STAGE ?= placed
TARGETS_OUT := build/targets
CHECK_TARGETS = SDMX_TARGETS_DATABASE=$(1) openroad -exit -no_init flow/lib/check_targets.tcl

.PHONY: checks xcheck scan-check check-targets check-connectivity

checks: xcheck scan-check check-targets check-connectivity

# four-state reset check of the top, Icarus
xcheck:
	python3 tests/xcheck/run_xcheck.py
	! python3 tests/xcheck/run_xcheck.py --run-only --reset-ns 0 > build/xcheck/no_reset.log
	grep -q "^FAIL .* unknown" build/xcheck/no_reset.log

# scan shift through every chain of each partition and of the top, Verilator on the netlists
# The top is checked once it has a database of the stage.
SCAN_TOP = python3 tests/scan/run_scan.py sdmx_top --database build/sdmx_top/$(CHECK_STAGE).odb \
	--slice-database build/sdmx_slice/$(CHECK_STAGE).odb --lookup-database build/sdmx_lookup/$(CHECK_STAGE).odb

scan-check:
	python3 tests/scan/run_scan.py sdmx_slice --database build/sdmx_slice/$(CHECK_STAGE).odb
	python3 tests/scan/run_scan.py sdmx_lookup --database build/sdmx_lookup/$(CHECK_STAGE).odb
	! python3 tests/scan/run_scan.py sdmx_lookup --database build/sdmx_lookup/$(CHECK_STAGE).odb \
		--damage > build/scan/damaged.log
	grep -q "^FAIL  chain 0" build/scan/damaged.log
	$(if $(wildcard build/sdmx_top/$(CHECK_STAGE).odb),$(SCAN_TOP),echo "note  no build/sdmx_top/$(CHECK_STAGE).odb, top chains not checked")
	$(if $(wildcard build/sdmx_top/$(CHECK_STAGE).odb),! $(SCAN_TOP) --damage > build/scan/top_damaged.log)
	$(if $(wildcard build/sdmx_top/$(CHECK_STAGE).odb),grep -q "^FAIL  chain 10" build/scan/top_damaged.log)

# SLVT share, outlines and top channels
# The top is checked once it has a database of the stage.
TARGET_LEVELS = sdmx_slice sdmx_lookup $(if $(wildcard build/sdmx_top/$(CHECK_STAGE).odb),sdmx_top)

check-targets:
	mkdir -p $(TARGETS_OUT)
	$(if $(filter sdmx_top,$(TARGET_LEVELS)),,echo "note  no build/sdmx_top/$(CHECK_STAGE).odb, top not checked")
	failed=0; for level in $(TARGET_LEVELS); do \
		$(call CHECK_TARGETS,build/$$level/$(CHECK_STAGE).odb) > $(TARGETS_OUT)/$$level.log || failed=1; \
		grep -v -e "^OpenROAD" -e "^Features" -e "^This program" -e "^Components" $(TARGETS_OUT)/$$level.log; \
	done; exit $$failed
	! SDMX_TARGETS_DAMAGE=1 $(call CHECK_TARGETS,build/sdmx_slice/$(CHECK_STAGE).odb) \
		> $(TARGETS_OUT)/damaged.log
	grep -q "^FAIL  slvt_share" $(TARGETS_OUT)/damaged.log

# logic of the placed database against the later stages, modulo buffering
# A level is judged by its newest database after placement. The clock tree database's findings
# are printed as notes when a later stage exists, since the route ECO may mend a fault of the clock
# step. A database older than placed.odb belongs to an earlier build and is not compared.
CONNECTIVITY_OUT := build/connectivity
CONNECTIVITY_BUILD ?= build
CONNECTIVITY_LIBERTY := $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_RVT_TT_nldm_2*.lib.gz)
CONNECTIVITY_LEVELS = sdmx_slice sdmx_lookup \
	$(if $(wildcard $(CONNECTIVITY_BUILD)/sdmx_top/placed.odb),sdmx_top)
CHECK_CONNECTIVITY = SDMX_CONNECTIVITY_LIBERTY="$(CONNECTIVITY_LIBERTY)" \
	SDMX_CONNECTIVITY_BEFORE=$(CONNECTIVITY_BUILD)/$(1)/placed.odb \
	SDMX_CONNECTIVITY_AFTER=$(CONNECTIVITY_BUILD)/$(1)/$(2).odb \
	openroad -exit -no_init flow/lib/check_connectivity.tcl
CONNECTIVITY_LINES = grep -e "^level" -e "^PASS" -e "^FAIL" -e "^note" -e "^Error"
NEWER_THAN_PLACED = [ $(CONNECTIVITY_BUILD)/$(1)/$(2).odb -nt $(CONNECTIVITY_BUILD)/$(1)/placed.odb ]
CONNECTIVITY_STAGE = $$(for stage in final global_route clocked; do \
	if $(call NEWER_THAN_PLACED,$(1),$$stage); then echo $$stage; break; fi; done)

check-connectivity:
	mkdir -p $(CONNECTIVITY_OUT)
	$(if $(filter sdmx_top,$(CONNECTIVITY_LEVELS)),,echo "note  no $(CONNECTIVITY_BUILD)/sdmx_top/placed.odb, top not checked")
	failed=0; for level in $(CONNECTIVITY_LEVELS); do \
		for stage in final global_route clocked; do \
			if [ -f $(CONNECTIVITY_BUILD)/$$level/$$stage.odb ] && ! $(call NEWER_THAN_PLACED,$$level,$$stage); then \
				echo "note  $$level: $$stage.odb is older than placed.odb, not compared"; \
			fi; \
		done; \
		stage=$(call CONNECTIVITY_STAGE,$$level); \
		if [ -z "$$stage" ]; then \
			echo "note  $$level: no database after placement"; \
			continue; \
		fi; \
		if [ $$stage != clocked ] && $(call NEWER_THAN_PLACED,$$level,clocked); then \
			$(call CHECK_CONNECTIVITY,$$level,clocked) > $(CONNECTIVITY_OUT)/$$level.clocked.log; \
			status=$$?; \
			$(CONNECTIVITY_LINES) $(CONNECTIVITY_OUT)/$$level.clocked.log | sed "s/^FAIL /note /"; \
			[ $$status -eq 0 ] || [ $$status -eq 3 ] || failed=1; \
		fi; \
		$(call CHECK_CONNECTIVITY,$$level,$$stage) > $(CONNECTIVITY_OUT)/$$level.$$stage.log || failed=1; \
		$(CONNECTIVITY_LINES) $(CONNECTIVITY_OUT)/$$level.$$stage.log; \
	done; exit $$failed
	stage=$(call CONNECTIVITY_STAGE,sdmx_lookup); \
	! SDMX_CONNECTIVITY_DAMAGE=1 $(call CHECK_CONNECTIVITY,sdmx_lookup,$${stage:-placed}) \
		> $(CONNECTIVITY_OUT)/damaged.log
	grep -q "^FAIL  connectivity 1 of [0-9]* pins changed" $(CONNECTIVITY_OUT)/damaged.log

# flat timing across the levels, from the sign-off runs' netlists and parasitics, in sta with
# the slice's libraries, which hold every SRAM
FLAT_OUT := build/flat
SIGNOFF_OUT := build/signoff
FLAT_RUN = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/sdmx_slice/config.mk \
	SDMX_ROOT=$(CURDIR) \
	WORK_HOME=$(CURDIR)/$(FLAT_OUT) \
	SDMX_FLAT_TOP=$(CURDIR)/$(SIGNOFF_OUT)/sdmx_top \
	SDMX_FLAT_SLICE=$(CURDIR)/$(SIGNOFF_OUT)/sdmx_slice \
	SDMX_FLAT_LOOKUP=$(CURDIR)/$(SIGNOFF_OUT)/sdmx_lookup \
	OPENROAD_CMD="sta -no_init -exit" \
	run RUN_SCRIPT=$(CURDIR)/flow/lib/flat_timing.tcl

.PHONY: flat-timing

# Every mode and corner is run and its report's head printed; the target fails after the last
# one if any of them failed (negative slack, a driver on a net without parasitics, or a run that
# stopped before its verdict line).
flat-timing:
	mkdir -p $(FLAT_OUT)
	status=0; \
	for mode in func shift; do for corner in slow fast; do \
		rm -f $(FLAT_OUT)/$${mode}_$$corner.txt; \
		$(FLAT_RUN) SDMX_FLAT_MODE=$$mode SDMX_FLAT_CORNER=$$corner RUN_LOG_NAME_STEM=flat_$${mode}_$$corner \
			SDMX_FLAT_REPORT=$(CURDIR)/$(FLAT_OUT)/$${mode}_$$corner.txt || status=1; \
		head -5 $(FLAT_OUT)/$${mode}_$$corner.txt || status=1; \
		grep -q "^verdict  *PASS$$" $(FLAT_OUT)/$${mode}_$$corner.txt || status=1; \
	done; done; \
	exit $$status

# testbench runs at both ends of the FRAMES range, with the parameter set through SDMX_FRAMES on
# Verilator's command line. A value below the range must lose frames in the limits run.
FRAMES_OUT := build/frames
FRAMES_RUNS := "+test=limits" "+test=workload" "+test=limits +hairpin_bytes=2048"

.PHONY: frames-range

frames-range:
	mkdir -p $(FRAMES_OUT)
	! python3 tb/run_frames.py 8 "+test=limits" --out $(FRAMES_OUT) > $(FRAMES_OUT)/below_range.log
	grep -q "^FAIL  FRAMES 8 test=limits" $(FRAMES_OUT)/below_range.log
	status=0; for frames in 12 24; do \
		python3 tb/run_frames.py $$frames $(FRAMES_RUNS) --out $(FRAMES_OUT) || status=1; \
	done; exit $$status
