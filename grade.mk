# The 1,000 MHz grade: release 1.1's function laid out anew at a 1.000 ns core clock
#
# The sources are release 1.1's, the RTL with ECO 1's patches applied to a copy under the
# grade's folder. Synthesis, layout, views and own checks are the release's rules run with the
# grade's folder, constraints and settings.

GRADE := dmu_1000
GRADE_DIR := $(BUILD)/$(GRADE)
GRADE_SRC := $(GRADE_DIR)/src
GRADE_DESIGN := $(GRADE_DIR)/design.json
GRADE_SIGNOFF_CONFIG := signoff/$(GRADE).toml
GRADE_PERIOD_NS := 1.0
GRADE_SDC_DIR := constraints/$(GRADE)
GRADE_SETTINGS_FILE := flow/$(GRADE).tcl
GRADE_VIEWS := views/$(GRADE)

# Patched copy
$(GRADE_DESIGN): $(ECO_PATCHES) $(ECO_COPIED) scripts/eco_design.py
	rm -rf $(GRADE_SRC)
	mkdir -p $(GRADE_SRC)
	cp --parents $(ECO_COPIED) $(GRADE_SRC)/
	for file in $(ECO_PATCHES); do patch -s -d $(GRADE_SRC) -p1 --no-backup-if-mismatch < $$file || exit 1; done
	$(PYTHON) scripts/eco_design.py $(GRADE_SRC)/design.json --copy $(GRADE_SRC) --out $@ \
	  --period $(GRADE_PERIOD_NS) --sdc $(GRADE_SDC_DIR)/func.sdc

# The release's rules on the grade's folder
GRADE_VARS = BUILD=$(GRADE_DIR) DESIGN_JSON=$(GRADE_DESIGN) CHECK_DESIGN=$(GRADE_DESIGN) \
  SYNTH_SDC=$(GRADE_SDC_DIR)/flow.sdc LAYOUT_SDC=$(GRADE_SDC_DIR)/flow.sdc MODE_SDC_DIR=$(GRADE_SDC_DIR) \
  TIMING_SDC=$(GRADE_SDC_DIR)/func.sdc GRADE_SETTINGS=$(GRADE_SETTINGS_FILE) VIEW_TRIAL_VIEWS=$(GRADE_VIEWS) \
  CHECK_PLUSARGS=+period_ns=$(GRADE_PERIOD_NS) GRID_INPUTS=views/eco1/dmu.lef

.PHONY: $(GRADE)-src $(GRADE)-synth $(GRADE) $(GRADE)-views update-$(GRADE)-views $(GRADE)-own-checks
$(GRADE)-src: $(GRADE_DESIGN)

$(GRADE)-synth: $(GRADE_DESIGN)
	@$(MAKE) --no-print-directory synth $(GRADE_VARS)

# Synthesis to the final database, GDS included
$(GRADE): $(GRADE)-synth
	@$(MAKE) --no-print-directory final gds $(GRADE_VARS)

# Any release target on the grade's folder, as dmu_1000-run-TARGET
$(GRADE)-run-%: $(GRADE_DESIGN)
	@$(MAKE) --no-print-directory $* $(GRADE_VARS)

# Hand-off views
# The LEF and both Liberty models are committed under views/dmu_1000.
$(GRADE)-views: $(GRADE)
	@$(MAKE) --no-print-directory views $(GRADE_VARS)
	sed -i "1{/'make views'/{s/'make views'/'make $(GRADE)-views'/; s/the routed layout/the routed layout of the 1,000 MHz grade/}}" \
	  $(addprefix $(GRADE_DIR)/views/,$(COMMITTED_VIEWS))

update-$(GRADE)-views: $(GRADE)-views
	@mkdir -p $(GRADE_VIEWS)
	cp $(addprefix $(GRADE_DIR)/views/,$(COMMITTED_VIEWS)) $(GRADE_VIEWS)/

# Own checks on the grade's layout
$(GRADE)-own-checks: $(GRADE)-views
	@$(MAKE) --no-print-directory own-checks $(GRADE_VARS)

# Routed picture of the grade, committed under doc/images
.PHONY: $(GRADE)-image
$(GRADE)-image: $(GRADE)
	@$(MAKE) --no-print-directory routed-image $(GRADE_VARS) ROUTED_IMAGE=doc/images/$(GRADE)_layout.png
