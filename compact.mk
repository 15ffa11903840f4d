# The compact derivative: release 1.1's function at 900 MHz in a shorter outline, with spare cells
#
# The sources are release 1.1's, the RTL and bench with ECO 1's patches applied to a copy under
# the derivative's folder. Synthesis, layout, views and own checks are the release's rules run
# with the derivative's folder, settings and its own floorplan, grid and placement scripts.

COMPACT := dmu_compact
COMPACT_DIR := $(BUILD)/$(COMPACT)
COMPACT_SRC := $(COMPACT_DIR)/src
COMPACT_DESIGN := $(COMPACT_DIR)/design.json
COMPACT_SIGNOFF_CONFIG := signoff/$(COMPACT).toml
COMPACT_VIEWS := views/$(COMPACT)

# Patched copy
$(COMPACT_DESIGN): $(ECO_PATCHES) $(ECO_COPIED) scripts/eco_design.py
	rm -rf $(COMPACT_SRC)
	mkdir -p $(COMPACT_SRC)
	cp --parents $(ECO_COPIED) $(COMPACT_SRC)/
	for file in $(ECO_PATCHES); do patch -s -d $(COMPACT_SRC) -p1 --no-backup-if-mismatch < $$file || exit 1; done
	$(PYTHON) scripts/eco_design.py $(COMPACT_SRC)/design.json --copy $(COMPACT_SRC) --out $@

# The release's rules on the derivative's folder
COMPACT_VARS = BUILD=$(COMPACT_DIR) DESIGN_JSON=$(COMPACT_DESIGN) CHECK_DESIGN=$(COMPACT_DESIGN) \
  GRADE_SETTINGS=flow/$(COMPACT).tcl FLOORPLAN_SCRIPT=flow/floorplan.tcl GRID_SCRIPT=flow/compact/grid.tcl \
  PLACE_GLOBAL_SCRIPT=flow/compact/global_place.tcl PLACE_GLOBAL_INPUTS=flow/spares.tcl \
  VIEW_TRIAL_VIEWS=$(COMPACT_VIEWS) SPARE_CELLS=1

.PHONY: $(COMPACT)-src $(COMPACT)-synth $(COMPACT) $(COMPACT)-views update-$(COMPACT)-views $(COMPACT)-own-checks
$(COMPACT)-src: $(COMPACT_DESIGN)

$(COMPACT)-synth: $(COMPACT_DESIGN)
	@$(MAKE) --no-print-directory synth $(COMPACT_VARS)

# Synthesis to the final database, GDS included
$(COMPACT): $(COMPACT)-synth
	@$(MAKE) --no-print-directory final gds $(COMPACT_VARS)

# Any release target on the derivative's folder, as dmu_compact-run-TARGET
$(COMPACT)-run-%: $(COMPACT_DESIGN)
	@$(MAKE) --no-print-directory $* $(COMPACT_VARS)

# Hand-off views
# The LEF and both Liberty models are committed under views/dmu_compact.
$(COMPACT)-views: $(COMPACT)
	@$(MAKE) --no-print-directory views $(COMPACT_VARS)
	sed -i "1{/'make views'/{s/'make views'/'make $(COMPACT)-views'/; s/the routed layout/the routed layout of the compact derivative/}}" \
	  $(addprefix $(COMPACT_DIR)/views/,$(COMMITTED_VIEWS))

update-$(COMPACT)-views: $(COMPACT)-views
	@mkdir -p $(COMPACT_VIEWS)
	cp $(addprefix $(COMPACT_DIR)/views/,$(COMMITTED_VIEWS)) $(COMPACT_VIEWS)/

# Own checks on the derivative's layout
$(COMPACT)-own-checks: $(COMPACT)-views
	@$(MAKE) --no-print-directory own-checks $(COMPACT_VARS)

# Routed picture of the derivative, committed under doc/images, at the release's scale
.PHONY: $(COMPACT)-image
$(COMPACT)-image: $(COMPACT)
	@$(MAKE) --no-print-directory routed-image $(COMPACT_VARS) ROUTED_IMAGE=doc/images/$(COMPACT)_layout.png ROUTED_IMAGE_WIDTH=674
