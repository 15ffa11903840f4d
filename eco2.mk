# ECO 2: metal-only change of the compact derivative, products in the job counter and no update
# that disables every lane
#
# The RTL and bench get ECO 1's patches and then ECO 2's own from eco/eco2, in a copy under the
# ECO's folder. The copy is synthesized for the equivalence proof. The change itself is made on
# the derivative's routed database with spare cells alone, in three stages of its own. Nothing
# here changes the derivative's build.

ECO2 := dmu_compact_eco2
ECO2_DIR := $(BUILD)/$(ECO2)
ECO2_SRC := $(ECO2_DIR)/src
ECO2_DESIGN := $(ECO2_DIR)/design.json
ECO2_SIGNOFF_CONFIG := signoff/$(ECO2).toml
ECO2_VIEWS := views/$(ECO2)
# ECO 2's RTL and bench patches first, then any other of its own, in name order. They sit in a
# folder of their own, out of the list that ECO 1, the grade and the derivative apply.
ECO2_PATCHES = eco/eco2/rtl.patch eco/eco2/tb.patch \
  $(filter-out eco/eco2/rtl.patch eco/eco2/tb.patch,$(sort $(wildcard eco/eco2/*.patch)))
ECO2_SPARES := flow/eco2/spares_used.tcl

# Patched copy
$(ECO2_DESIGN): $(ECO_PATCHES) $(ECO2_PATCHES) $(ECO_COPIED) scripts/eco_design.py
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp --parents $(ECO_COPIED) $(ECO2_SRC)/
	for file in $(ECO_PATCHES) $(ECO2_PATCHES); do patch -s -d $(ECO2_SRC) -p1 --no-backup-if-mismatch < $$file || exit 1; done
	$(PYTHON) scripts/eco_design.py $(ECO2_SRC)/design.json --copy $(ECO2_SRC) --out $@

# The release's rules on the ECO's folder
ECO2_LAYOUT_DIR := $(ECO2_DIR)/layout
ECO2_VARS = BUILD=$(ECO2_DIR) DESIGN_JSON=$(ECO2_DESIGN) CHECK_DESIGN=$(ECO2_DESIGN) \
  GRADE_SETTINGS=flow/$(COMPACT).tcl VIEW_TRIAL_VIEWS=$(ECO2_VIEWS) SPARE_CELLS=1 SPARES_USED=$(ECO2_SPARES)

.PHONY: $(ECO2)-src $(ECO2)-synth $(ECO2) $(ECO2)-views update-$(ECO2)-views $(ECO2)-own-checks
$(ECO2)-src: $(ECO2_DESIGN)

$(ECO2)-synth: $(ECO2_DESIGN)
	@$(MAKE) --no-print-directory synth $(ECO2_VARS)

# The ECO's stages
# The edit stage reconnects the spares, the route stage routes the changed nets with every other
# net held, and the final stage writes the database, DEF and netlist. Each reruns only when the
# content of its inputs changes. The derivative's final database is copied in as the start.
ECO2_HASH_DIR := $(ECO2_LAYOUT_DIR)/hash
ECO2_START := $(COMPACT_DIR)/layout/6_final
ECO2_STAGE_VARS = LAYOUT_DIR=$(ECO2_LAYOUT_DIR) GRADE_SETTINGS=flow/$(COMPACT).tcl SPARES_USED=$(ECO2_SPARES)
ECO2_COMMON_INPUTS = $(LAYOUT_SETTINGS) flow/$(COMPACT).tcl $(LAYOUT_SDC) $(LAYOUT_LEFS) $(LAYOUT_LIBS)

$(ECO2_HASH_DIR)/%.sha: % FORCE
	@mkdir -p $(dir $@)
	@sha256sum $< | cut -d ' ' -f 1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PRECIOUS: $(ECO2_HASH_DIR)/%.sha

define eco2_stage
	@mkdir -p $(ECO2_LAYOUT_DIR)/logs
	$(ECO2_STAGE_VARS) $(LAYOUT_RUN) $(1) > $(ECO2_LAYOUT_DIR)/logs/$(2).log 2>&1 || (tail -20 $(ECO2_LAYOUT_DIR)/logs/$(2).log; false)
	@grep -h '^eco' $(ECO2_LAYOUT_DIR)/logs/$(2).log | tail -20
endef

$(ECO2_LAYOUT_DIR)/6_1_edit.odb: $(patsubst %,$(ECO2_HASH_DIR)/%.sha,flow/eco2/edit.tcl flow/scan_procs.tcl \
                                 $(ECO2_SPARES) $(ECO2_START).def $(ECO2_COMMON_INPUTS))
	@mkdir -p $(ECO2_LAYOUT_DIR)
	cp $(ECO2_START).odb $(ECO2_LAYOUT_DIR)/start.odb
	$(call eco2_stage,flow/eco2/edit.tcl,6_1_edit)

$(ECO2_LAYOUT_DIR)/6_2_route.odb: $(patsubst %,$(ECO2_HASH_DIR)/%.sha,flow/eco2/route.tcl flow/reports.tcl \
                                  $(ECO2_LAYOUT_DIR)/6_1_edit.odb $(ECO2_COMMON_INPUTS))
	$(call eco2_stage,flow/eco2/route.tcl,6_2_route)

$(ECO2_LAYOUT_DIR)/6_final.odb: $(patsubst %,$(ECO2_HASH_DIR)/%.sha,flow/eco2/final.tcl flow/reports.tcl \
                                $(ECO2_LAYOUT_DIR)/6_2_route.odb $(ECO2_COMMON_INPUTS))
	$(call eco2_stage,flow/eco2/final.tcl,6_final)
	@head -4 $(ECO2_LAYOUT_DIR)/reports/6_final.rpt

$(ECO2_LAYOUT_DIR)/6_final.def $(ECO2_LAYOUT_DIR)/6_final.v: $(ECO2_LAYOUT_DIR)/6_final.odb ;

# The nets that the ECO rerouted and the layers that their wiring draws on
ECO2_LAYERS := $(ECO2_DIR)/reports/layers.txt

$(ECO2_LAYERS): $(ECO2_LAYOUT_DIR)/6_final.odb scripts/eco_layers.py
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/eco_layers.py --start $(ECO2_START).def --final $(ECO2_LAYOUT_DIR)/6_final.def \
	  --lef $(firstword $(LAYOUT_LEFS)) --report $@
	@tail -1 $@

# The derivative's database first, then the ECO's stages, the GDS and the synthesis of the
# patched copy for the equivalence proof
$(ECO2): $(COMPACT) $(ECO2)-synth
	@$(MAKE) --no-print-directory $(ECO2_LAYOUT_DIR)/6_final.odb $(ECO2_LAYERS)
	@$(MAKE) --no-print-directory gds $(ECO2_VARS) -o $(ECO2_LAYOUT_DIR)/6_final.odb

# Any release target on the ECO's folder, as dmu_compact_eco2-run-TARGET
# The ECO has no placed database of its own, so the checks read its final layout.
ECO2_CHECK_VARS = $(ECO2_VARS) XCHECK_NETLIST=$(ECO2_DIR)/checks/6_final.v SCAN_STAGE=6_final \
  VT_DEF=$(ECO2_LAYOUT_DIR)/6_final.def CLOCK_DEF=$(ECO2_LAYOUT_DIR)/6_final.def CLOCK_SPEF=$(ECO2_DIR)/views/dmu.spef \
  LOOP_DEF=$(ECO2_LAYOUT_DIR)/6_final.def LOOP_SPEF=$(ECO2_DIR)/views/dmu.spef LOOP_REPORT=$(ECO2_DIR)/reports/loop_report.txt \
  -o $(ECO2_LAYOUT_DIR)/6_final.odb -o $(ECO2_LAYOUT_DIR)/6_final.def -o $(ECO2_DIR)/views/dmu.spef

$(ECO2)-run-%: $(ECO2_DESIGN)
	@$(MAKE) --no-print-directory $* $(ECO2_CHECK_VARS)

# Hand-off views
# The LEF and both Liberty models are committed under views/dmu_compact_eco2.
$(ECO2)-views: $(ECO2)
	@$(MAKE) --no-print-directory views $(ECO2_VARS) -o $(ECO2_LAYOUT_DIR)/6_final.odb
	sed -i "1{/'make views'/{s/'make views'/'make $(ECO2)-views'/; s/the routed layout/the routed layout of ECO 2 on the compact derivative/}}" \
	  $(addprefix $(ECO2_DIR)/views/,$(COMMITTED_VIEWS))

update-$(ECO2)-views: $(ECO2)-views
	@mkdir -p $(ECO2_VIEWS)
	cp $(addprefix $(ECO2_DIR)/views/,$(COMMITTED_VIEWS)) $(ECO2_VIEWS)/

# Own checks on the ECO's layout
# The floorplan check holds the final layout to the derivative's targets, with the used spares
# read from the committed list.
SPARES_USED ?=
export SPARES_USED
ECO2_OWN_CHECKS = check-floorplan-final check-floorplan-spares-fails scan-shift xcheck reset-order check-vt \
  check-clock loop-report views-trial

$(ECO2)-own-checks: $(ECO2)-views
	@bash scripts/ci_steps.sh $(foreach check,$(ECO2_OWN_CHECKS),"$(check) $(ECO2_CHECK_VARS)")

.PHONY: check-floorplan-final check-floorplan-spares-fails
check-floorplan-final:
	@mkdir -p $(CHECK_DIR)
	@CHECK_STAGE=placed CHECK_DEF=$(LAYOUT_DIR)/6_final.def $(CHECK_RUN) > $(CHECK_DIR)/final.log 2>&1; status=$$?; \
	grep -v '^PASS\|^\[INFO' $(CHECK_DIR)/final.log; exit $$status

# The same check must fail with a used spare left off the list
check-floorplan-spares-fails:
	@mkdir -p $(CHECK_DIR)
	CASE_INPUT=$(SPARES_USED) CASE_OUTPUT=$(CHECK_DIR)/unlisted_spare.tcl tclsh tests/cases/unlisted_spare.tcl
	@if SPARES_USED=$(CHECK_DIR)/unlisted_spare.tcl CHECK_STAGE=placed CHECK_DEF=$(LAYOUT_DIR)/6_final.def \
	  $(CHECK_RUN) > $(CHECK_DIR)/unlisted_spare.log 2>&1; then echo "check-floorplan passed unlisted_spare"; exit 1; fi
	grep '^FAIL.*tie net' $(CHECK_DIR)/unlisted_spare.log

# Setup and hold at the changed endpoints, before and after, at each corner in both modes
ECO2_ENDPOINTS_DIR := $(ECO2_DIR)/reports/endpoints
define eco2_endpoints
	$(call timing_run,scripts/eco2_endpoints.tcl,$(1)/layout/6_final.def,$(1)/views/dmu.spef,$(2),$(ECO2_ENDPOINTS_DIR)/$(3)_$(2)_$(4).txt,TIMING_SDC=constraints/$(4).sdc)
endef

.PHONY: $(ECO2)-endpoints
$(ECO2)-endpoints:
	$(call eco2_endpoints,$(COMPACT_DIR),SS,before,func)
	$(call eco2_endpoints,$(COMPACT_DIR),FF,before,func)
	$(call eco2_endpoints,$(ECO2_DIR),SS,after,func)
	$(call eco2_endpoints,$(ECO2_DIR),FF,after,func)
	$(call eco2_endpoints,$(COMPACT_DIR),SS,before,shift)
	$(call eco2_endpoints,$(COMPACT_DIR),FF,before,shift)
	$(call eco2_endpoints,$(ECO2_DIR),SS,after,shift)
	$(call eco2_endpoints,$(ECO2_DIR),FF,after,shift)

# Picture of the spares used over the routed layout, committed under doc/images
ECO2_IMAGE := doc/images/eco2_spares.png

.PHONY: $(ECO2)-image
$(ECO2)-image: $(ECO2_LAYOUT_DIR)/6_final.def scripts/eco_image.py
	$(KLAYOUT_PYTHON) scripts/eco_image.py --start $(ECO2_START).def --final $(ECO2_LAYOUT_DIR)/6_final.def \
	  --spares $(ECO2_SPARES) --output $(ECO2_IMAGE)
