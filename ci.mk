# Continuous integration: bench, review faults, layout to placement, equivalence, early sign-off, floorplan

CI_DIR = $(BUILD)/ci
SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/dmu.toml
CI_CHECKS ?= lock,design,bench,coverage,mutants
PLACED = $(LAYOUT_DIR)/3_3_place_detail

# Cores of each sign-off run, which a CI group sets to its own threads
SIGNOFF_JOBS ?= 8

# Groups
# The steps of one level run in turn in one group, and the groups run side by side, each
# level in its own build folder. Each group's threads are pinned on its make command lines,
# and together they take the machine's 15 cores. Every step slows down as more run beside it,
# so the groups are balanced by the sum of their steps' times with all groups running, as
# measured in the trials that doc/build.rst gives. The memory test level's copy holds the
# low-power level's and ECO 2's sources and benches, and its test on top, so its bench,
# coverage and mutants stand for theirs. It is laid out from the low-power level's floorplan,
# settings and stages, so its placement, equivalence and floorplan steps stand for the
# low-power level's. The compact derivative runs ECO 1's sources, so its layout steps and
# ECO 1's bench step share a group.
CI_CORES ?= 15
CI_RELEASE_STEPS = ci-function ci-bench ci-place ci-place-fails ci-equiv ci-early ci-floorplan
CI_COMPACT_STEPS = ci-dmu_compact-place ci-dmu_compact-equiv ci-dmu_compact-early ci-dmu_compact-floorplan \
  ci-eco1-function
CI_GRADE_STEPS = ci-dmu_1000-function ci-dmu_1000-place ci-dmu_1000-equiv ci-dmu_1000-early ci-dmu_1000-floorplan
CI_MEMORY_TEST_STEPS = ci-dmu_memory_test-function ci-dmu_memory_test-place ci-dmu_memory_test-equiv \
  ci-dmu_memory_test-early ci-dmu_memory_test-floorplan

CI_GROUPS = "release 4 $(CI_RELEASE_STEPS)" "grade 4 $(CI_GRADE_STEPS)" "memory_test 4 $(CI_MEMORY_TEST_STEPS)" \
  "compact 3 $(CI_COMPACT_STEPS)"

.PHONY: ci ci-function ci-eco1-function ci-bench ci-place ci-place-fails ci-equiv ci-early ci-floorplan \
  ci-dmu_1000-function ci-dmu_1000-place ci-dmu_1000-equiv ci-dmu_1000-early ci-dmu_1000-floorplan \
  ci-dmu_compact-place ci-dmu_compact-equiv ci-dmu_compact-early ci-dmu_compact-floorplan ci-dmu_compact_eco2-function \
  ci-dmu_low_power-function ci-dmu_low_power-place ci-dmu_low_power-equiv ci-dmu_low_power-floorplan \
  $(CI_MEMORY_TEST_STEPS)

# Under make -n the runners print their commands and run none
DRY_RUN = $(if $(findstring n,$(firstword -$(MAKEFLAGS))),--dry-run)

ci:
	+@bash scripts/run_groups.sh $(DRY_RUN) ci $(CI_DIR) $(CI_CORES) $(CI_GROUPS)

# Bench and mutants on the RTL
ci-function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) --out $(CI_DIR)/function -j $(SIGNOFF_JOBS)

# The same on ECO 1's patched copy
ci-eco1-function: eco1-src
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) --only $(CI_CHECKS) --out $(CI_DIR)/eco1_function -j $(SIGNOFF_JOBS)

# The bench in the simulator, each review case's test on its planted fault, and the late ring reset
ci-bench: bench bench-fails reset-order reset-order-fails fault-patches

# Layout through placement, stopped by the placed-design check
CHECK_PLACED_RUN = openroad -no_splash -exit scripts/check_placed.tcl

ci-place: $(PLACED).odb
	@mkdir -p $(CI_DIR)/placed
	CHECK_DEF=$(PLACED).def CHECK_DIR=$(CI_DIR)/placed $(CHECK_PLACED_RUN) > $(CI_DIR)/placed/check.log 2>&1 || (grep -v '^\[' $(CI_DIR)/placed/check.log; false)
	@grep -E '^(PASS|FAIL|check_placed)' $(CI_DIR)/placed/check.log

# The same check must stop on a name that matches nothing and on unconstrained endpoints. The two
# cases run side by side.
PLACED_BAD_CASES = unmatched_name clocks_only

ci-place-fails: $(PLACED).odb
	@rm -rf $(CI_DIR)/placed_bad
	@for case in $(PLACED_BAD_CASES); do \
	  mkdir -p $(CI_DIR)/placed_bad/$$case; \
	  (SDC=tests/cases/$$case.sdc CHECK_DEF=$(PLACED).def CHECK_DIR=$(CI_DIR)/placed_bad/$$case $(CHECK_PLACED_RUN) \
	    > $(CI_DIR)/placed_bad/$$case.log 2>&1; echo $$? > $(CI_DIR)/placed_bad/$$case.status) & \
	done; wait; \
	failed=0; \
	for case in $(PLACED_BAD_CASES); do \
	  if [ "$$(cat $(CI_DIR)/placed_bad/$$case.status 2>/dev/null)" = 0 ]; then \
	    echo "check_placed passed the bad case $$case"; failed=1; \
	  elif ! grep '^FAIL' $(CI_DIR)/placed_bad/$$case.log; then \
	    echo "check_placed stopped on the bad case $$case without a FAIL line"; tail -5 $(CI_DIR)/placed_bad/$$case.log; failed=1; \
	  fi; \
	done; \
	test $$failed -eq 0

# The last netlist of the placement flow against the RTL
ci-equiv: $(CHECKS_DIR)/3_3_place_detail.v
	$(MAKE) equiv EQUIV_NETLIST=$(CHECKS_DIR)/3_3_place_detail.v

# Constraints and taps on the placed design
ci-early: $(PLACED).odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(PLACED).def --out $(CI_DIR)/early -j $(SIGNOFF_JOBS)

ci-floorplan: check-floorplan check-floorplan-fails

# The sign-off fault patches must match the bench's fault list that they are written from
.PHONY: fault-patches
fault-patches:
	$(PYTHON) scripts/fault_patches.py --check

# The 1,000 MHz grade: bench at 1.0 ns and mutants on its copy, synthesis and layout through
# placement with the same checks, on its own folder
ci-dmu_1000-function: dmu_1000-src
	$(SIGNOFF) run $(GRADE_SIGNOFF_CONFIG) --only $(CI_CHECKS) --out $(CI_DIR)/dmu_1000_function -j $(SIGNOFF_JOBS)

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
	$(SIGNOFF) run $(ECO2_SIGNOFF_CONFIG) --only $(CI_CHECKS) --out $(CI_DIR)/dmu_compact_eco2_function -j $(SIGNOFF_JOBS)

# The low-power level: bench, coverage and mutants on its patched copy, then synthesis and layout
# through placement with the release's checks on its own folder
ci-dmu_low_power-function: dmu_low_power-src
	$(SIGNOFF) run $(LOW_POWER_SIGNOFF_CONFIG) --only $(CI_CHECKS) --out $(CI_DIR)/dmu_low_power_function -j $(SIGNOFF_JOBS)

ci-dmu_low_power-place ci-dmu_low_power-equiv ci-dmu_low_power-floorplan: ci-dmu_low_power-%: dmu_low_power-synth
	@$(MAKE) --no-print-directory ci-$* $(LOW_POWER_VARS) SIGNOFF_CONFIG=$(LOW_POWER_SIGNOFF_CONFIG)

# The memory test level, as the low-power level's steps with its early sign-off on the placed
# design
ci-dmu_memory_test-function: dmu_memory_test-src
	$(SIGNOFF) run $(MEMORY_TEST_SIGNOFF_CONFIG) --only $(CI_CHECKS) --out $(CI_DIR)/dmu_memory_test_function -j $(SIGNOFF_JOBS)

ci-dmu_memory_test-place ci-dmu_memory_test-equiv ci-dmu_memory_test-early ci-dmu_memory_test-floorplan: ci-dmu_memory_test-%: dmu_memory_test-synth
	@$(MAKE) --no-print-directory ci-$* $(MEMORY_TEST_VARS) SIGNOFF_CONFIG=$(MEMORY_TEST_SIGNOFF_CONFIG)
