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

$(foreach revision,$(REVISIONS),$(eval build/rev/$(revision)/applied: $(PATCHES_$(revision))))

build/rev/%/applied: $(REV_SOURCES)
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
