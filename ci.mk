# Continuous integration: bench, review faults, layout to placement, equivalence, early sign-off, floorplan

CI_DIR = $(BUILD)/ci
SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/dmu.toml
CI_CHECKS ?= lock,design,bench,coverage,mutants
PLACED = $(LAYOUT_DIR)/3_3_place_detail

.PHONY: ci ci-function ci-eco1-function ci-bench ci-place ci-place-fails ci-equiv ci-early ci-floorplan \
  ci-dmu_1000-function ci-dmu_1000-place ci-dmu_1000-equiv ci-dmu_1000-early ci-dmu_1000-floorplan \
  ci-dmu_compact-early ci-dmu_low_power-function ci-dmu_low_power-place ci-dmu_low_power-equiv ci-dmu_low_power-floorplan

ci:
	@bash scripts/ci_steps.sh ci-function ci-eco1-function ci-bench ci-place ci-place-fails ci-equiv ci-early ci-floorplan \
	  ci-dmu_1000-function ci-dmu_1000-place ci-dmu_1000-equiv ci-dmu_1000-early ci-dmu_1000-floorplan \
	  ci-dmu_compact-early ci-dmu_low_power-function ci-dmu_low_power-place ci-dmu_low_power-equiv ci-dmu_low_power-floorplan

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

# The compact derivative: early sign-off on its synthesized netlist. The low-power level is laid
# out from the same floorplan, settings and stages up to placement, so its steps below cover the
# derivative's placement, equivalence and floorplan.
ci-dmu_compact-early: dmu_compact-synth
	$(SIGNOFF) run $(COMPACT_SIGNOFF_CONFIG) --early $(COMPACT_DIR)/synth/$(TOP).v --out $(CI_DIR)/dmu_compact_early

# The low-power level: bench, coverage and mutants on its patched copy, which holds ECO 2's sources
# and bench and so stands for ECO 2's too, then synthesis and layout through placement with the
# release's checks on its own folder. ECO 2 itself needs the derivative's routed database, so it
# runs in make signoff.
ci-dmu_low_power-function: dmu_low_power-src
	$(SIGNOFF) run $(LOW_POWER_SIGNOFF_CONFIG) --only $(CI_CHECKS) --out $(CI_DIR)/dmu_low_power_function -j 8

ci-dmu_low_power-place ci-dmu_low_power-equiv ci-dmu_low_power-floorplan: ci-dmu_low_power-%: dmu_low_power-synth
	@$(MAKE) --no-print-directory ci-$* $(LOW_POWER_VARS) SIGNOFF_CONFIG=$(LOW_POWER_SIGNOFF_CONFIG)
