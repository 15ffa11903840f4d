# Memory test derivative: release 1.5's function with a built-in test of the ten register files
#
# The sources are release 1.5's, the RTL and bench with ECO 1's, ECO 2's and the low-power
# patches, and then the level's own RTL and bench patches from memory_test/, applied to a copy
# under the level's folder. Synthesis, layout, views and own checks are the low-power level's rules
# run with the level's folder and settings.

MEMORY_TEST := dmu_memory_test
MEMORY_TEST_DIR := $(BUILD)/$(MEMORY_TEST)
MEMORY_TEST_SRC := $(MEMORY_TEST_DIR)/src
MEMORY_TEST_DESIGN := $(MEMORY_TEST_DIR)/design.json
MEMORY_TEST_SIGNOFF_CONFIG := signoff/$(MEMORY_TEST).toml
MEMORY_TEST_VIEWS := views/$(MEMORY_TEST)
# The level's RTL and bench patches first, then any other of its own, in name order. The folder
# is out of the lists that the earlier levels apply.
MEMORY_TEST_PATCHES = memory_test/rtl.patch memory_test/tb.patch \
  $(filter-out memory_test/rtl.patch memory_test/tb.patch,$(sort $(wildcard memory_test/*.patch)))

# Patched copy
$(MEMORY_TEST_DESIGN): $(ECO_PATCHES) $(ECO2_PATCHES) $(LOW_POWER_PATCHES) $(MEMORY_TEST_PATCHES) $(ECO_COPIED) scripts/eco_design.py
	rm -rf $(MEMORY_TEST_SRC)
	mkdir -p $(MEMORY_TEST_SRC)
	cp --parents $(ECO_COPIED) $(MEMORY_TEST_SRC)/
	for file in $(ECO_PATCHES) $(ECO2_PATCHES) $(LOW_POWER_PATCHES) $(MEMORY_TEST_PATCHES); do \
	  patch -s -d $(MEMORY_TEST_SRC) -p1 --no-backup-if-mismatch < $$file || exit 1; \
	done
	$(PYTHON) scripts/eco_design.py $(MEMORY_TEST_SRC)/design.json --copy $(MEMORY_TEST_SRC) --out $@

# The low-power level's rules on the level's folder
MEMORY_TEST_VARS = BUILD=$(MEMORY_TEST_DIR) DESIGN_JSON=$(MEMORY_TEST_DESIGN) CHECK_DESIGN=$(MEMORY_TEST_DESIGN) \
  LAYOUT_SETTINGS="flow/settings.tcl flow/load.tcl flow/$(COMPACT).tcl flow/$(LOW_POWER).tcl" \
  GRADE_SETTINGS=flow/$(MEMORY_TEST).tcl \
  FLOORPLAN_SCRIPT=flow/floorplan.tcl GRID_SCRIPT=flow/compact/grid.tcl GRID_INPUTS=views/$(ECO2)/dmu.lef \
  PLACE_GLOBAL_SCRIPT=flow/compact/global_place.tcl PLACE_GLOBAL_INPUTS=flow/spares.tcl \
  CLOCK_TREE_SCRIPT=flow/low_power/clock_tree.tcl VIEW_TRIAL_VIEWS=$(MEMORY_TEST_VIEWS) SPARE_CELLS=1 \
  XCHECK_BENCH=memory_test/xcheck_tb.sv

.PHONY: $(MEMORY_TEST)-src $(MEMORY_TEST)-synth $(MEMORY_TEST) $(MEMORY_TEST)-views update-$(MEMORY_TEST)-views \
  $(MEMORY_TEST)-own-checks
$(MEMORY_TEST)-src: $(MEMORY_TEST_DESIGN)

$(MEMORY_TEST)-synth: $(MEMORY_TEST_DESIGN)
	@$(MAKE) --no-print-directory synth $(MEMORY_TEST_VARS)

# Synthesis to the final database, GDS included
$(MEMORY_TEST): $(MEMORY_TEST)-synth
	@$(MAKE) --no-print-directory final gds $(MEMORY_TEST_VARS)

# Any release target on the level's folder, as dmu_memory_test-run-TARGET
$(MEMORY_TEST)-run-%: $(MEMORY_TEST_DESIGN)
	@$(MAKE) --no-print-directory $* $(MEMORY_TEST_VARS)

# Hand-off views
# The LEF and both Liberty models are committed under views/dmu_memory_test.
$(MEMORY_TEST)-views: $(MEMORY_TEST)
	@$(MAKE) --no-print-directory views $(MEMORY_TEST_VARS)
	sed -i "1{/'make views'/{s/'make views'/'make $(MEMORY_TEST)-views'/; s/the routed layout/the routed layout of the memory test derivative/}}" \
	  $(addprefix $(MEMORY_TEST_DIR)/views/,$(COMMITTED_VIEWS))

update-$(MEMORY_TEST)-views: $(MEMORY_TEST)-views
	@mkdir -p $(MEMORY_TEST_VIEWS)
	cp $(addprefix $(MEMORY_TEST_DIR)/views/,$(COMMITTED_VIEWS)) $(MEMORY_TEST_VIEWS)/

# Own checks on the level's layout, with the macro clock gates' timing and idle power
$(MEMORY_TEST)-own-checks: $(MEMORY_TEST)-views
	@$(MAKE) --no-print-directory own-checks $(MEMORY_TEST_VARS) OWN_CHECKS="$(OWN_CHECKS) gate-report idle-power"

# Hold buffers in all and on the register files' inputs, release 1.5's against the level's
.PHONY: $(MEMORY_TEST)-hold-buffers
$(MEMORY_TEST)-hold-buffers: $(MEMORY_TEST)
	$(PYTHON) scripts/macro_hold_buffers.py $(LOW_POWER_DIR)/layout/6_final.v $(MEMORY_TEST_DIR)/layout/6_final.v

# Liberty arcs of the level against release 1.5's, largest change first
.PHONY: $(MEMORY_TEST)-lib-compare
$(MEMORY_TEST)-lib-compare:
	@for corner in slow fast; do \
	  $(PYTHON) scripts/lib_compare.py $(LOW_POWER_VIEWS)/dmu_$$corner.lib $(MEMORY_TEST_VIEWS)/dmu_$$corner.lib --show 20 || exit 1; \
	done

# Idle power of release 1.5 and of the level, from the same check
.PHONY: $(MEMORY_TEST)-idle-power-compare
$(MEMORY_TEST)-idle-power-compare:
	@status=0; \
	$(MAKE) --no-print-directory $(LOW_POWER)-run-idle-power || status=1; \
	$(MAKE) --no-print-directory $(MEMORY_TEST)-run-idle-power || status=1; \
	exit $$status
