# Low-power derivative: release 1.4's function with the register-file clocks gated by their enables
#
# The sources are release 1.4's, the RTL and bench with ECO 1's and ECO 2's patches, and then the
# level's own RTL patch from power/, applied to a copy under the level's folder. Synthesis, layout,
# views and own checks are the derivative's rules run with the level's folder and settings, and
# with a clock-tree stage of its own that keeps every macro clock pin on its gate.

LOW_POWER := dmu_low_power
LOW_POWER_DIR := $(BUILD)/$(LOW_POWER)
LOW_POWER_SRC := $(LOW_POWER_DIR)/src
LOW_POWER_DESIGN := $(LOW_POWER_DIR)/design.json
LOW_POWER_SIGNOFF_CONFIG := signoff/$(LOW_POWER).toml
LOW_POWER_VIEWS := views/$(LOW_POWER)
# The level's RTL patch first, then any other of its own, in name order. The folder is out of
# the lists that ECO 1, the grade, the derivative and ECO 2 apply.
LOW_POWER_PATCHES = power/rtl.patch $(filter-out power/rtl.patch,$(sort $(wildcard power/*.patch)))

# Patched copy
$(LOW_POWER_DESIGN): $(ECO_PATCHES) $(ECO2_PATCHES) $(LOW_POWER_PATCHES) $(ECO_COPIED) scripts/eco_design.py
	rm -rf $(LOW_POWER_SRC)
	mkdir -p $(LOW_POWER_SRC)
	cp --parents $(ECO_COPIED) $(LOW_POWER_SRC)/
	for file in $(ECO_PATCHES) $(ECO2_PATCHES) $(LOW_POWER_PATCHES); do \
	  patch -s -d $(LOW_POWER_SRC) -p1 --no-backup-if-mismatch < $$file || exit 1; \
	done
	$(PYTHON) scripts/eco_design.py $(LOW_POWER_SRC)/design.json --copy $(LOW_POWER_SRC) --out $@

# The derivative's rules on the level's folder
# The derivative's settings file is read by the level's own, so it counts as a stage input.
LOW_POWER_VARS = BUILD=$(LOW_POWER_DIR) DESIGN_JSON=$(LOW_POWER_DESIGN) CHECK_DESIGN=$(LOW_POWER_DESIGN) \
  LAYOUT_SETTINGS="flow/settings.tcl flow/load.tcl flow/$(COMPACT).tcl" GRADE_SETTINGS=flow/$(LOW_POWER).tcl \
  FLOORPLAN_SCRIPT=flow/floorplan.tcl GRID_SCRIPT=flow/compact/grid.tcl GRID_INPUTS=views/$(ECO2)/dmu.lef \
  PLACE_GLOBAL_SCRIPT=flow/compact/global_place.tcl PLACE_GLOBAL_INPUTS=flow/spares.tcl \
  CLOCK_TREE_SCRIPT=flow/low_power/clock_tree.tcl VIEW_TRIAL_VIEWS=$(LOW_POWER_VIEWS) SPARE_CELLS=1

.PHONY: $(LOW_POWER)-src $(LOW_POWER)-synth $(LOW_POWER) $(LOW_POWER)-views update-$(LOW_POWER)-views $(LOW_POWER)-own-checks
$(LOW_POWER)-src: $(LOW_POWER_DESIGN)

$(LOW_POWER)-synth: $(LOW_POWER_DESIGN)
	@$(MAKE) --no-print-directory synth $(LOW_POWER_VARS)

# Synthesis to the final database, GDS included
$(LOW_POWER): $(LOW_POWER)-synth
	@$(MAKE) --no-print-directory final gds $(LOW_POWER_VARS)

# Any release target on the level's folder, as dmu_low_power-run-TARGET
$(LOW_POWER)-run-%: $(LOW_POWER_DESIGN)
	@$(MAKE) --no-print-directory $* $(LOW_POWER_VARS)

# Hand-off views
# The LEF and both Liberty models are committed under views/dmu_low_power.
$(LOW_POWER)-views: $(LOW_POWER)
	@$(MAKE) --no-print-directory views $(LOW_POWER_VARS)
	sed -i "1{/'make views'/{s/'make views'/'make $(LOW_POWER)-views'/; s/the routed layout/the routed layout of the low-power derivative/}}" \
	  $(addprefix $(LOW_POWER_DIR)/views/,$(COMMITTED_VIEWS))

update-$(LOW_POWER)-views: $(LOW_POWER)-views
	@mkdir -p $(LOW_POWER_VIEWS)
	cp $(addprefix $(LOW_POWER_DIR)/views/,$(COMMITTED_VIEWS)) $(LOW_POWER_VIEWS)/

# Own checks on the level's layout, with the macro clock gates' timing
$(LOW_POWER)-own-checks: $(LOW_POWER)-views
	@$(MAKE) --no-print-directory own-checks $(LOW_POWER_VARS) OWN_CHECKS="$(OWN_CHECKS) gate-report idle-power"

# Idle power of release 1.4 and of the level, from the same check
.PHONY: idle-power-compare
idle-power-compare:
	@status=0; \
	$(MAKE) --no-print-directory $(ECO2)-run-idle-power || status=1; \
	$(MAKE) --no-print-directory $(LOW_POWER)-run-idle-power || status=1; \
	exit $$status

# Hold buffers in all and on the register files' inputs, release 1.4's against the level's
.PHONY: $(LOW_POWER)-hold-buffers
$(LOW_POWER)-hold-buffers: $(LOW_POWER)
	$(PYTHON) scripts/macro_hold_buffers.py $(ECO2_LAYOUT_DIR)/6_final.v $(LOW_POWER_DIR)/layout/6_final.v

# Liberty arcs of the level against release 1.4's, at 20 ps input slew and 4 fF load, largest
# first. Must fail on a file with no timing arcs.
.PHONY: $(LOW_POWER)-lib-compare $(LOW_POWER)-lib-compare-fails
$(LOW_POWER)-lib-compare:
	@for corner in slow fast; do \
	  $(PYTHON) scripts/lib_compare.py $(ECO2_VIEWS)/dmu_$$corner.lib $(LOW_POWER_VIEWS)/dmu_$$corner.lib --show 20 || exit 1; \
	done

$(LOW_POWER)-lib-compare-fails:
	@if $(PYTHON) scripts/lib_compare.py $(ECO2_VIEWS)/dmu_slow.lib $(ECO2_VIEWS)/dmu.lef > $(BUILD)/lib_compare_fails.out 2>&1; then \
	  echo "lib_compare passed a file with no timing arcs"; false; \
	fi
	grep '^FAIL no timing arcs read' $(BUILD)/lib_compare_fails.out

# Picture of the 20 gates and their clock buffers beside the register files, under doc/images
LOW_POWER_IMAGE := doc/images/low_power_gates.png

.PHONY: $(LOW_POWER)-image
$(LOW_POWER)-image: $(LOW_POWER_DIR)/layout/6_final.def scripts/eco_image.py
	$(KLAYOUT_PYTHON) scripts/eco_image.py --final $(LOW_POWER_DIR)/layout/6_final.def \
	  --highlight '_(read|write)_gate|u_table_u_(low|high)_[rw]clk[0-9]+$$' --output $(LOW_POWER_IMAGE)
