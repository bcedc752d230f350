# hand-off views for the chip's top-level owner
# A revision's views are written from finished databases, which this target never builds. The
# base revision reads each level's final database. A later revision reads the ECO stages'
# databases of the levels that it changes (LEVELS_<revision> in eco/eco.mk) and the base's for
# the others. The ECO stages' output names are not fixed yet, so they are given as
# HANDOFF_DATABASE_<level> and HANDOFF_LAYOUT_<level>. HANDOFF_RUN and HANDOFF_SOURCE_RUN_<level>
# name this run and the runs that made the databases, for the manifest.
HANDOFF_REVISION ?= base
HANDOFF_RUN ?= unnamed
HANDOFF_THREADS ?= 2
HANDOFF_LEVELS := sdmx_slice sdmx_lookup sdmx_top
HANDOFF_PARTITIONS := sdmx_slice sdmx_lookup
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_OUT := $(CURDIR)/build/handoff/$(HANDOFF_REVISION)
HANDOFF_WORK := $(CURDIR)/build/handoff/work/$(HANDOFF_REVISION)

handoff_stage = final$(if $(filter $(1),$(LEVELS_$(HANDOFF_REVISION))),_$(HANDOFF_REVISION))
$(foreach level,$(HANDOFF_LEVELS),\
	$(eval HANDOFF_DATABASE_$(level) ?= build/$(level)/$(call handoff_stage,$(level)).odb)\
	$(eval HANDOFF_LAYOUT_$(level) ?= build/$(level)/$(call handoff_stage,$(level)).gds)\
	$(eval HANDOFF_SOURCE_RUN_$(level) ?= unnamed))

.PHONY: handoff

ifneq ($(filter handoff,$(MAKECMDGOALS)),)
$(if $(filter base $(REVISIONS),$(HANDOFF_REVISION)),,$(error HANDOFF_REVISION must be base or one of $(REVISIONS)))
$(foreach level,$(HANDOFF_LEVELS),$(foreach kind,DATABASE LAYOUT,$(if $(wildcard $(HANDOFF_$(kind)_$(level))),,\
	$(error no $(HANDOFF_$(kind)_$(level)) for $(level) in revision $(HANDOFF_REVISION): build it, or give its path as HANDOFF_$(kind)_$(level)))))
endif

# arguments: level, script, more variables
HANDOFF_SESSION = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	SDMX_ROOT=$(CURDIR) \
	WORK_HOME=$(HANDOFF_WORK)/$(1) \
	NUM_CORES=$(HANDOFF_THREADS) \
	SDMX_HANDOFF_DATABASE=$(abspath $(HANDOFF_DATABASE_$(1))) \
	SDMX_HANDOFF_OUT=$(HANDOFF_OUT)/$(1) \
	SDMX_HANDOFF_WORK=$(HANDOFF_WORK) \
	SDMX_HANDOFF_PARTITIONS="$(if $(filter sdmx_top,$(1)),$(HANDOFF_PARTITIONS))" \
	RUN_SCRIPT=$(CURDIR)/flow/lib/$(2) $(3) run

# A written SDC must stand alone: it sources nothing and names nothing of the sign-off command's
# installation.
HANDOFF_FOREIGN := (^|[[:space:];[{])source[[:space:]]|/opt/|at_mean_arrival|mean_clock_arrival|clock_arrival::
handoff_standalone = (for sdc in $(1); do \
		test -s $$sdc || { echo "FAIL  standalone $$sdc is missing"; exit 1; }; \
		if grep -n -E '$(HANDOFF_FOREIGN)' $$sdc; then echo "FAIL  standalone $$sdc"; exit 1; fi; \
	done; echo "PASS  standalone $(words $(1)) SDC")

HANDOFF_SCRIPTS := flow/lib/handoff.tcl flow/lib/handoff_sdc.tcl flow/lib/abstract.sdc

# Each corner's Liberty and SPEF are written in a session of their own, and then each mode's SDC
# in a session with every corner loaded. The top's views need the partitions'.
define handoff_views
$(HANDOFF_WORK)/$(1).views: $(HANDOFF_DATABASE_$(1)) $(HANDOFF_LAYOUT_$(1)) \
		$(call content_stamp,handoff-$(HANDOFF_REVISION)-$(1)-views,$(HANDOFF_SCRIPTS) \
			$(foreach mode,$(HANDOFF_MODES),flow/sdc/$(1).$(mode).sdc)) \
		$(if $(filter sdmx_top,$(1)),$(foreach partition,$(HANDOFF_PARTITIONS),$(HANDOFF_WORK)/$(partition).views))
	rm -rf $(HANDOFF_OUT)/$(1) $(HANDOFF_WORK)/$(1)
	mkdir -p $(HANDOFF_OUT)/$(1) $(HANDOFF_WORK)
	echo "$$$$(git rev-parse --short HEAD)$$$$(git status --porcelain -- flow | grep -q . && echo ', flow/ changed')" \
		> $(HANDOFF_WORK)/$(1).commit
	cp $(HANDOFF_LAYOUT_$(1)) $(HANDOFF_OUT)/$(1)/$(1).gds
	for corner in $(HANDOFF_CORNERS); do \
		$(call HANDOFF_SESSION,$(1),handoff.tcl,SDMX_CORNER=$$$$corner RUN_LOG_NAME_STEM=views_$$$$corner \
			SDMX_HANDOFF_REPORT=$(HANDOFF_WORK)/$(1).sram.txt) || exit 1; \
	done
	for mode in $(HANDOFF_MODES); do \
		$(call HANDOFF_SESSION,$(1),handoff_sdc.tcl,SDMX_HANDOFF_MODE=$$$$mode RUN_LOG_NAME_STEM=sdc_$$$$mode) || exit 1; \
	done
	touch $$@

# Each SDC is read back in sta with the netlist, the Liberty and the SPEF of each corner, and
# every port must keep the constraints that the flow SDC gives it on the database.
$(HANDOFF_WORK)/$(1).checked: $(HANDOFF_WORK)/$(1).views \
		$(call content_stamp,handoff-$(HANDOFF_REVISION)-$(1)-check,flow/lib/handoff_check.tcl)
	$$(call handoff_standalone,$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_OUT)/$(1)/$(1)_$(mode).sdc))
	status=0; for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
		$(call HANDOFF_SESSION,$(1),handoff_check.tcl,OPENROAD_CMD="sta -no_init -exit" SDMX_HANDOFF_LEVEL=$(1) \
			SDMX_HANDOFF_MODE=$$$$mode SDMX_CORNER=$$$$corner RUN_LOG_NAME_STEM=check_$$$${mode}_$$$$corner) \
			> $(HANDOFF_WORK)/$(1)_$$$${mode}_$$$$corner.check || status=1; \
		grep -E "^(PASS|FAIL)" $(HANDOFF_WORK)/$(1)_$$$${mode}_$$$$corner.check | sed "s/^/$(1) $$$$mode $$$$corner  /"; \
	done; done; exit $$$$status
	touch $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_views,$(level))))

# Both checks must fail on a bad input: the flow's own SDC, and a hand-off SDC with one port's
# constraints taken out.
handoff: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_WORK)/$(level).checked)
	! $(call handoff_standalone,flow/sdc/sdmx_lookup.func.sdc) > $(HANDOFF_WORK)/standalone_damaged.log
	grep -q "^FAIL  standalone" $(HANDOFF_WORK)/standalone_damaged.log
	! $(call HANDOFF_SESSION,sdmx_lookup,handoff_check.tcl,OPENROAD_CMD="sta -no_init -exit" SDMX_HANDOFF_LEVEL=sdmx_lookup \
		SDMX_HANDOFF_MODE=func SDMX_CORNER=slow SDMX_HANDOFF_DAMAGE=1 RUN_LOG_NAME_STEM=check_damaged) \
		> $(HANDOFF_WORK)/check_damaged.log
	grep -q "^FAIL  ports" $(HANDOFF_WORK)/check_damaged.log
	{ \
		echo "revision          $(HANDOFF_REVISION)"; \
		echo "hand-off run      $(HANDOFF_RUN)"; \
		echo "written           $$(date -u '+%Y-%m-%d %H:%M UTC')"; \
		echo "openroad          $$(openroad -version 2>/dev/null | head -1)"; \
		echo "sta               $$(sta -version)"; \
		for entry in $(foreach level,$(HANDOFF_LEVELS),$(level):$(HANDOFF_DATABASE_$(level)):$(HANDOFF_LAYOUT_$(level)):$(HANDOFF_SOURCE_RUN_$(level))); do \
			set -- $$(echo $$entry | tr : ' '); \
			echo; \
			echo "$$1"; \
			echo "database          $$2 $$(sha1sum < $$2 | cut -c1-16)"; \
			echo "layout            $$3 $$(sha1sum < $$3 | cut -c1-16)"; \
			echo "made by run       $$4"; \
			echo "views at commit   $$(cat $(HANDOFF_WORK)/$$1.commit)"; \
			sed 's/^/                  /' $(HANDOFF_WORK)/$$1.sram.txt; \
			(cd $(HANDOFF_OUT)/$$1 && sha1sum *) | sed 's/^\(.\{16\}\)[^ ]* *\(.*\)/view              \2 \1/'; \
		done; \
	} > $(HANDOFF_OUT)/MANIFEST
	cat $(HANDOFF_OUT)/MANIFEST
