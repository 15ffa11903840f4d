# Continuous integration: bench, review faults, layout to placement, equivalence, early sign-off, floorplan

CI_DIR = $(BUILD)/ci
SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/dmu.toml
CI_CHECKS ?= lock,design,bench,coverage,mutants
PLACED = $(LAYOUT_DIR)/3_3_place_detail

.PHONY: ci ci-function ci-eco1-function ci-bench ci-place ci-place-fails ci-equiv ci-early ci-floorplan \
  ci-dmu_1000-function ci-dmu_1000-place ci-dmu_1000-equiv ci-dmu_1000-early ci-dmu_1000-floorplan \
  ci-dmu_compact-place ci-dmu_compact-equiv ci-dmu_compact-early ci-dmu_compact-floorplan ci-dmu_compact_eco2-function

ci:
	@bash scripts/ci_steps.sh ci-function ci-eco1-function ci-bench ci-place ci-place-fails ci-equiv ci-early ci-floorplan \
	  ci-dmu_1000-function ci-dmu_1000-place ci-dmu_1000-equiv ci-dmu_1000-early ci-dmu_1000-floorplan \
	  ci-dmu_compact-place ci-dmu_compact-equiv ci-dmu_compact-early ci-dmu_compact-floorplan \
	  ci-dmu_compact_eco2-function

# Bench and mutants on the RTL
ci-function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) --out $(CI_DIR)/function -j 8

# The same on ECO 1's patched copy
ci-eco1-function: eco1-src
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) --only $(CI_CHECKS) --out $(CI_DIR)/eco1_function -j 8

# The bench in the simulator, each review case's test on its planted fault, and the late ring reset
ci-bench: bench bench-fails reset-order reset-order-fails fault-patches

# Layout through placement, stopped by the placed-design check
CHECK_PLACED_RUN = openroad -no_splash -exit scripts/check_placed.tcl

ci-place: $(PLACED).odb
	@mkdir -p $(CI_DIR)/placed
	CHECK_DEF=$(PLACED).def CHECK_DIR=$(CI_DIR)/placed $(CHECK_PLACED_RUN) > $(CI_DIR)/placed/check.log 2>&1 || (grep -v '^\[' $(CI_DIR)/placed/check.log; false)
	@grep -E '^(PASS|FAIL|check_placed)' $(CI_DIR)/placed/check.log

# The same check must stop on a name that matches nothing and on unconstrained endpoints
ci-place-fails: $(PLACED).odb
	@mkdir -p $(CI_DIR)/placed_bad
	@for case in unmatched_name clocks_only; do \
	  if SDC=tests/cases/$$case.sdc CHECK_DEF=$(PLACED).def CHECK_DIR=$(CI_DIR)/placed_bad $(CHECK_PLACED_RUN) > $(CI_DIR)/placed_bad/$$case.log 2>&1; then \
	    echo "check_placed passed the bad case $$case"; exit 1; \
	  fi; \
	  grep '^FAIL' $(CI_DIR)/placed_bad/$$case.log; \
	done

# The last netlist of the placement flow against the RTL
ci-equiv: $(CHECKS_DIR)/3_3_place_detail.v
	$(MAKE) equiv EQUIV_NETLIST=$(CHECKS_DIR)/3_3_place_detail.v

# Constraints and taps on the placed design
ci-early: $(PLACED).odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(PLACED).def --out $(CI_DIR)/early

ci-floorplan: check-floorplan check-floorplan-fails

# The sign-off fault patches must match the bench's fault list that they are written from
.PHONY: fault-patches
fault-patches:
	$(PYTHON) scripts/fault_patches.py --check

# The 1,000 MHz grade: bench at 1.0 ns and mutants on its copy, synthesis and layout through
# placement with the same checks, on its own folder
ci-dmu_1000-function: dmu_1000-src
	$(SIGNOFF) run $(GRADE_SIGNOFF_CONFIG) --only $(CI_CHECKS) --out $(CI_DIR)/dmu_1000_function -j 8

ci-dmu_1000-place ci-dmu_1000-equiv ci-dmu_1000-early ci-dmu_1000-floorplan: ci-dmu_1000-%: dmu_1000-synth
	@$(MAKE) --no-print-directory ci-$* $(GRADE_VARS) SIGNOFF_CONFIG=$(GRADE_SIGNOFF_CONFIG)

# The compact derivative: synthesis and layout through placement with the same checks, on its own
# folder. Its bench runs the same sources at the same period as ECO 1's, so ci-eco1-function
# covers it.
ci-dmu_compact-place ci-dmu_compact-equiv ci-dmu_compact-early ci-dmu_compact-floorplan: ci-dmu_compact-%: dmu_compact-synth
	@$(MAKE) --no-print-directory ci-$* $(COMPACT_VARS) SIGNOFF_CONFIG=$(COMPACT_SIGNOFF_CONFIG)

# ECO 2: bench, coverage and mutants on its patched copy. The ECO itself needs the derivative's
# routed database, so it runs in make signoff.
ci-dmu_compact_eco2-function: dmu_compact_eco2-src
	$(SIGNOFF) run $(ECO2_SIGNOFF_CONFIG) --only $(CI_CHECKS) --out $(CI_DIR)/dmu_compact_eco2_function -j 8
