# dmu block: synthesis and layout

TOP := dmu
BUILD := build

# Installed flow scripts, which hold the ASAP7 platform
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

include tools/tools.mk
include tools/layout.mk
include tools/checks.mk

.DELETE_ON_ERROR:

# Kit
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT_LEF = $(PLATFORM_DIR)/lef
KIT_LIB = $(PLATFORM_DIR)/lib/NLDM
LAYOUT_LEFS = $(KIT_LEF)/asap7_tech_1x_201209.lef \
              $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
              $(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
              $(KIT_LEF)/fakeregfile_64x64.lef
# Standard cells of one corner in LVT and SLVT; the register file has a single view for both
corner_libs = $(foreach vt,LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(KIT_LIB)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*.lib.gz)) \
                $(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
              $(KIT_LIB)/fakeregfile_64x64.lib
SLOW_LIBS = $(call corner_libs,SS)
FAST_LIBS = $(call corner_libs,FF)
LAYOUT_LIBS = $(SLOW_LIBS) $(FAST_LIBS)

# Layout inputs
LAYOUT_DIR := $(BUILD)/layout
LAYOUT_NETLIST ?= $(SYNTH_NETLIST)
LAYOUT_SDC := constraints/flow.sdc
LAYOUT_SETTINGS := flow/settings.tcl flow/load.tcl
# Folder of the mode constraints, and a grade's own settings file (none for the release)
MODE_SDC_DIR := constraints
GRADE_SETTINGS ?=

export PLATFORM_DIR
export LAYOUT_DIR
export TOP
export NETLIST = $(LAYOUT_NETLIST)
export SDC = $(LAYOUT_SDC)
export GRADE_SETTINGS
export LEF_FILES = $(LAYOUT_LEFS)
export LIB_FILES = $(SLOW_LIBS)
export SLOW_LIB_FILES = $(SLOW_LIBS)
export FAST_LIB_FILES = $(FAST_LIBS)

# Content stamps
# A stamp is rewritten only when its file's content changes, so a stage reruns only when
# one of its inputs really changed, not when it was merely rebuilt or touched.
HASH_DIR := $(LAYOUT_DIR)/hash
hashes = $(patsubst %,$(HASH_DIR)/%.sha,$(1))

$(HASH_DIR)/%.sha: % FORCE
	@mkdir -p $(dir $@)
	@sha256sum $< | cut -d ' ' -f 1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

.PRECIOUS: $(HASH_DIR)/%.sha

# Runs one stage script and keeps its log
define run_stage
	@mkdir -p $(LAYOUT_DIR)/logs
	$(LAYOUT_RUN) $(1) > $(LAYOUT_DIR)/logs/$(2).log 2>&1 || (tail -20 $(LAYOUT_DIR)/logs/$(2).log; false)
endef

# Stages
STAGE_INPUTS = $(call hashes,$(LAYOUT_SETTINGS) $(GRADE_SETTINGS) $(LAYOUT_SDC) $(sort $(wildcard constraints/*.sdc $(MODE_SDC_DIR)/*.sdc)) $(LAYOUT_LEFS) $(LAYOUT_LIBS))

# Stage scripts that a level may replace with its own
FLOORPLAN_SCRIPT ?= flow/floorplan.tcl
GRID_SCRIPT ?= flow/grid.tcl
PLACE_GLOBAL_SCRIPT ?= flow/global_place.tcl
PLACE_GLOBAL_INPUTS ?=
CLOCK_TREE_SCRIPT ?= flow/clock_tree.tcl

$(LAYOUT_DIR)/2_1_floorplan.odb: $(call hashes,$(FLOORPLAN_SCRIPT) $(LAYOUT_NETLIST)) $(STAGE_INPUTS)
	$(call run_stage,$(FLOORPLAN_SCRIPT),2_1_floorplan)

# A grade's grid stage also reads the LEF that it copies its pins from
GRID_INPUTS ?=

$(LAYOUT_DIR)/2_2_grid.odb: $(call hashes,$(GRID_SCRIPT) $(LAYOUT_DIR)/2_1_floorplan.odb $(GRID_INPUTS)) $(STAGE_INPUTS)
	$(call run_stage,$(GRID_SCRIPT),2_2_grid)

$(LAYOUT_DIR)/2_3_scan_swap.odb: $(call hashes,flow/scan_swap.tcl $(LAYOUT_DIR)/2_2_grid.odb) $(STAGE_INPUTS)
	$(call run_stage,flow/scan_swap.tcl,2_3_scan_swap)

$(LAYOUT_DIR)/3_1_place_global.odb: $(call hashes,$(PLACE_GLOBAL_SCRIPT) $(PLACE_GLOBAL_INPUTS) $(LAYOUT_DIR)/2_3_scan_swap.odb) $(STAGE_INPUTS)
	$(call run_stage,$(PLACE_GLOBAL_SCRIPT),3_1_place_global)

$(LAYOUT_DIR)/3_2_scan_stitch.odb: $(call hashes,flow/scan_stitch.tcl flow/scan_procs.tcl $(LAYOUT_DIR)/3_1_place_global.odb) $(STAGE_INPUTS)
	$(call run_stage,flow/scan_stitch.tcl,3_2_scan_stitch)

$(LAYOUT_DIR)/3_3_place_detail.odb: $(call hashes,flow/detail_place.tcl flow/reports.tcl $(LAYOUT_DIR)/3_2_scan_stitch.odb) $(STAGE_INPUTS)
	$(call run_stage,flow/detail_place.tcl,3_3_place_detail)

$(LAYOUT_DIR)/4_1_cts.odb: $(call hashes,$(CLOCK_TREE_SCRIPT) flow/reports.tcl $(LAYOUT_DIR)/3_3_place_detail.odb) $(STAGE_INPUTS)
	$(call run_stage,$(CLOCK_TREE_SCRIPT),4_1_cts)

$(LAYOUT_DIR)/4_2_scan_order.odb: $(call hashes,flow/scan_order.tcl flow/scan_procs.tcl $(LAYOUT_DIR)/4_1_cts.odb) $(STAGE_INPUTS)
	$(call run_stage,flow/scan_order.tcl,4_2_scan_order)

$(LAYOUT_DIR)/4_3_cts_repair.odb: $(call hashes,flow/cts_repair.tcl flow/reports.tcl $(LAYOUT_DIR)/4_2_scan_order.odb) $(STAGE_INPUTS)
	$(call run_stage,flow/cts_repair.tcl,4_3_cts_repair)

$(LAYOUT_DIR)/5_1_grt.odb: $(call hashes,flow/global_route.tcl flow/reports.tcl $(LAYOUT_DIR)/4_3_cts_repair.odb) $(STAGE_INPUTS)
	$(call run_stage,flow/global_route.tcl,5_1_grt)

$(LAYOUT_DIR)/5_2_route.odb: $(call hashes,flow/detail_route.tcl flow/reports.tcl $(LAYOUT_DIR)/5_1_grt.odb) $(STAGE_INPUTS)
	$(call run_stage,flow/detail_route.tcl,5_2_route)

$(LAYOUT_DIR)/6_final.odb: $(call hashes,flow/final.tcl flow/reports.tcl $(LAYOUT_DIR)/5_2_route.odb) $(STAGE_INPUTS)
	$(call run_stage,flow/final.tcl,6_final)

.PHONY: floorplan grid scan_swap place_global scan_stitch place cts scan_order grt route final
floorplan: $(LAYOUT_DIR)/2_1_floorplan.odb
grid: $(LAYOUT_DIR)/2_2_grid.odb
scan_swap: $(LAYOUT_DIR)/2_3_scan_swap.odb
place_global: $(LAYOUT_DIR)/3_1_place_global.odb
scan_stitch: $(LAYOUT_DIR)/3_2_scan_stitch.odb
place: $(LAYOUT_DIR)/3_3_place_detail.odb
cts: $(LAYOUT_DIR)/4_3_cts_repair.odb
scan_order: $(LAYOUT_DIR)/4_2_scan_order.odb
grt: $(LAYOUT_DIR)/5_1_grt.odb
route: $(LAYOUT_DIR)/5_2_route.odb
final: $(LAYOUT_DIR)/6_final.odb

# Floorplan and scan targets
CHECK_DIR := $(LAYOUT_DIR)/check
CHECK_RUN = openroad -no_splash -exit scripts/check_floorplan.tcl

.PHONY: check-floorplan check-floorplan-defs check-floorplan-fails
check-floorplan: $(LAYOUT_DIR)/2_3_scan_swap.odb $(LAYOUT_DIR)/3_3_place_detail.odb
	@$(MAKE) --no-print-directory check-floorplan-defs

# The same check on the two DEFs as they stand, without remaking them. Sign-off's fault runs use
# it, since their copy of a large build holds only the files that they read or name.
check-floorplan-defs:
	@mkdir -p $(CHECK_DIR)
	@CHECK_STAGE=swap CHECK_DEF=$(LAYOUT_DIR)/2_3_scan_swap.def $(CHECK_RUN) > $(CHECK_DIR)/swap.log 2>&1; swap=$$?; \
	CHECK_STAGE=placed CHECK_DEF=$(LAYOUT_DIR)/3_3_place_detail.def $(CHECK_RUN) > $(CHECK_DIR)/placed.log 2>&1; placed=$$?; \
	grep -h -v '^PASS\|^\[INFO' $(CHECK_DIR)/swap.log $(CHECK_DIR)/placed.log; \
	test $$swap -eq 0 -a $$placed -eq 0

# Writes bad case $(1), a copy of the placed design, and checks it. The check must fail on it
# with a FAIL line that matches $(2).
define floorplan_case
	CASE_INPUT=$(LAYOUT_DIR)/3_3_place_detail.def CASE_OUTPUT=$(CHECK_DIR)/$(1).def \
	  openroad -no_splash -exit tests/cases/$(1).tcl > $(CHECK_DIR)/$(1)_case.log 2>&1 || (tail -5 $(CHECK_DIR)/$(1)_case.log; false)
	@if CHECK_STAGE=placed CHECK_DEF=$(CHECK_DIR)/$(1).def $(CHECK_RUN) > $(CHECK_DIR)/$(1).log 2>&1; then \
	  echo "check-floorplan passed $(1)"; exit 1; \
	fi; \
	grep '^FAIL.*$(2)' $(CHECK_DIR)/$(1).log | sed 's/^/$(1): /'; \
	echo "$(1): $$(tail -1 $(CHECK_DIR)/$(1).log)"; \
	grep -q '^FAIL.*$(2)' $(CHECK_DIR)/$(1).log || { echo "$(1): no FAIL line on $(2)"; exit 1; }
endef

# A flipped macro, a row beside a macro with one tap left, and a pair moved into the centre column,
# and on a level with spare cells, a spare group taken out of lane 2
SPARE_CELLS ?=

check-floorplan-fails: $(LAYOUT_DIR)/3_3_place_detail.odb
	@mkdir -p $(CHECK_DIR)
	$(call floorplan_case,flipped_macro,orientation MY)
	$(call floorplan_case,untapped_row,every row within 30 um of a tap)
	$(call floorplan_case,shifted_pair,lane 2 pair on the centre line)
	$(if $(SPARE_CELLS),$(call floorplan_case,removed_spares,lane 2 has a spare group within))

# Cell area of each lane, by logic and by place, on a layout's DEF
LANE_DEF ?= $(LAYOUT_DIR)/6_final.def

.PHONY: lane-cells
lane-cells:
	@LANE_DEF=$(LANE_DEF) openroad -no_splash -exit scripts/lane_cells.tcl 2>&1 | grep -v '^\[\|^OpenROAD\|^Features\|^This program\|^license\|^$$'

# Faults for sign-off's fault runs
# Each damages the input of one own check in sign-off's copy of the project, and the check
# must then fail with the line that signoff/dmu.toml names.
FINAL_NETLIST = $(CHECKS_DIR)/6_final.v

.PHONY: plant-fault
plant-fault: $(if $(filter broken_chain,$(FAULT)),$(FINAL_NETLIST))
	@mkdir -p $(CHECK_DIR)
	@case "$(FAULT)" in \
	  flipped_macro|untapped_row|shifted_pair|removed_spares) \
	    CASE_INPUT=$(LAYOUT_DIR)/3_3_place_detail.def CASE_OUTPUT=$(CHECK_DIR)/$(FAULT).def \
	      openroad -no_splash -exit tests/cases/$(FAULT).tcl > $(CHECK_DIR)/$(FAULT)_case.log 2>&1 && \
	    cp $(CHECK_DIR)/$(FAULT).def $(LAYOUT_DIR)/3_3_place_detail.def ;; \
	  broken_chain) \
	    $(PYTHON) tests/scan/plant_fault.py break $(FINAL_NETLIST) $(FINAL_NETLIST).broken && \
	    mv $(FINAL_NETLIST).broken $(FINAL_NETLIST) ;; \
	  lost_valid_reset) \
	    sed -i 's/output_valid <= 1.b0;/output_valid <= output_valid;/' rtl/dmu_collector.sv && \
	    grep -q 'output_valid <= output_valid;' rtl/dmu_collector.sv ;; \
	  all_slvt) \
	    sed -E -i '/^COMPONENTS/,/^END COMPONENTS/ s/^( *- \S+ [A-Z][A-Za-z0-9]*x\S*)_ASAP7_75t_L /\1_ASAP7_75t_SL /' $(FINAL_DEF) ;; \
	  no_clock_tree) \
	    cp $(LAYOUT_DIR)/3_3_place_detail.def $(FINAL_DEF) ;; \
	  lane4_accumulator) \
	    sed -i 's/g_lane\\\[4\\\]\.u_lane\.u_accumulator\./g_lane\\[4\\].u_lane.lost_accumulator./g' $(FINAL_DEF) && \
	    ! grep -q 'g_lane\\\[4\\\]\.u_lane\.u_accumulator\.' $(FINAL_DEF) ;; \
	  unlisted_spare) \
	    CASE_INPUT=$(SPARES_USED) CASE_OUTPUT=$(CHECK_DIR)/unlisted_spare.tcl tclsh tests/cases/unlisted_spare.tcl && \
	    cp $(CHECK_DIR)/unlisted_spare.tcl $(SPARES_USED) ;; \
	  *) echo "FAIL unknown fault '$(FAULT)'"; false ;; \
	esac

# Final GDS
# The routed DEF merged with the kit's cell layouts. The register file has no layout in the
# kit, so it stays an empty cell of its name.
KIT_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
KIT_LAYER_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_EMPTY_CELLS = fakeregfile_64x64
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: gds
gds: $(LAYOUT_DIR)/6_final.gds

$(LAYOUT_DIR)/6_final.gds: $(LAYOUT_DIR)/6_final.odb flow/gds.py
	$(KLAYOUT_PYTHON) flow/gds.py --def $(LAYOUT_DIR)/6_final.def --tech $(KIT_LAYER_TECH) \
	  --lef $(LAYOUT_LEFS) --cells $(KIT_GDS) --empty '$(GDS_EMPTY_CELLS)' --top $(TOP) \
	  --output $@ > $(LAYOUT_DIR)/logs/6_final_gds.log 2>&1 || (tail -20 $(LAYOUT_DIR)/logs/6_final_gds.log; rm -f $@; false)
	@tail -1 $(LAYOUT_DIR)/logs/6_final_gds.log

# Hand-off views
# Each timing model comes from a session with its corner alone, since with both loaded the
# fast model took the slow clock-to-output. The models are written from constraints without
# the input drivers, whose delay would otherwise go into every arc.
VIEWS_DIR := $(BUILD)/views
VIEWS_SDC_DIR := $(VIEWS_DIR)/sdc
VIEW_RUN = VIEW_DIR=$(VIEWS_DIR) $(LAYOUT_RUN)
VIEW_MODES = func shift
VIEWS = $(VIEWS_DIR)/$(TOP).gds $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP)_slow.lib $(VIEWS_DIR)/$(TOP)_fast.lib \
        $(VIEWS_DIR)/$(TOP).spef $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(TOP)_$(mode).sdc) $(VIEWS_DIR)/$(TOP).v
# The LEF and the two Liberty models are committed under views/ and compared at sign-off
COMMITTED_VIEWS = $(TOP).lef $(TOP)_slow.lib $(TOP)_fast.lib

.PHONY: views update-views
views: $(VIEWS)

update-views: $(addprefix $(VIEWS_DIR)/,$(COMMITTED_VIEWS))
	@mkdir -p views
	cp $^ views/

$(VIEWS_SDC_DIR)/$(MODE_SDC_DIR)/func.sdc: $(wildcard constraints/*.sdc constraints/*/*.sdc)
	for file in $^; do mkdir -p $(VIEWS_SDC_DIR)/$$(dirname $$file); sed '/^[[:space:]]*set_driving_cell/d' $$file > $(VIEWS_SDC_DIR)/$$file; done

$(VIEWS_DIR)/$(TOP).gds: $(LAYOUT_DIR)/6_final.gds
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/$(TOP).lef: $(LAYOUT_DIR)/6_final.odb flow/abstract.tcl
	@mkdir -p $(VIEWS_DIR)
	$(VIEW_RUN) flow/abstract.tcl > $(LAYOUT_DIR)/logs/view_abstract.log 2>&1 || (tail -20 $(LAYOUT_DIR)/logs/view_abstract.log; false)

$(VIEWS_DIR)/$(TOP)_%.lib: $(LAYOUT_DIR)/6_final.odb flow/timing_model.tcl $(VIEWS_SDC_DIR)/$(MODE_SDC_DIR)/func.sdc
	LAYOUT_CORNERS=$* SDC=$(VIEWS_SDC_DIR)/$(MODE_SDC_DIR)/func.sdc $(VIEW_RUN) flow/timing_model.tcl \
	  > $(LAYOUT_DIR)/logs/view_timing_$*.log 2>&1 || (tail -20 $(LAYOUT_DIR)/logs/view_timing_$*.log; false)

$(VIEWS_DIR)/$(TOP).spef: $(LAYOUT_DIR)/6_final.odb flow/parasitics.tcl $(MODE_SDC_DIR)/func.sdc
	@mkdir -p $(VIEWS_DIR)
	LAYOUT_CORNERS=slow SDC=$(MODE_SDC_DIR)/func.sdc $(VIEW_RUN) flow/parasitics.tcl \
	  > $(LAYOUT_DIR)/logs/view_parasitics.log 2>&1 || (tail -20 $(LAYOUT_DIR)/logs/view_parasitics.log; false)

$(VIEWS_DIR)/$(TOP)_%.sdc: $(LAYOUT_DIR)/6_final.odb flow/write_constraints.tcl $(wildcard constraints/*.sdc $(MODE_SDC_DIR)/*.sdc)
	@mkdir -p $(VIEWS_DIR)
	LAYOUT_CORNERS=slow SDC=$(MODE_SDC_DIR)/$*.sdc VIEW_MODE=$* $(VIEW_RUN) flow/write_constraints.tcl \
	  > $(LAYOUT_DIR)/logs/view_constraints_$*.log 2>&1 || (tail -20 $(LAYOUT_DIR)/logs/view_constraints_$*.log; false)

$(VIEWS_DIR)/$(TOP).v: $(LAYOUT_DIR)/6_final.odb
	@mkdir -p $(VIEWS_DIR)
	cp $(LAYOUT_DIR)/6_final.v $@

# Trial top
# The committed LEF and slow Liberty read by a top of their own, which places the macro and
# routes a net to every signal pin. It must fail with the macro off the track grid.
VIEW_TRIAL_DIR = $(BUILD)/views_trial
VIEW_TRIAL_ORIGIN ?= 32.4 21.6
VIEW_TRIAL_VIEWS ?= views
VIEW_TRIAL_RUN = openroad -threads 4 -no_splash -exit tests/views/top_trial.tcl

.PHONY: views-trial views-trial-fails
views-trial:
	@mkdir -p $(VIEW_TRIAL_DIR)
	@TRIAL_DIR=$(VIEW_TRIAL_DIR) TRIAL_ORIGIN="$(VIEW_TRIAL_ORIGIN)" TRIAL_VIEWS=$(VIEW_TRIAL_VIEWS) $(VIEW_TRIAL_RUN) > $(VIEW_TRIAL_DIR)/trial.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL)|^trial top|ERROR' $(VIEW_TRIAL_DIR)/trial.log; exit $$status

views-trial-fails:
	@if $(MAKE) --no-print-directory views-trial VIEW_TRIAL_DIR=$(VIEW_TRIAL_DIR)/off_grid VIEW_TRIAL_ORIGIN="30 20"; then \
	  echo "views-trial passed with the macro off the track grid"; false; \
	fi
	grep 'DRT-0073' $(VIEW_TRIAL_DIR)/off_grid/trial.log

# Layout pictures
# The placed picture shows cells, macros and pins. Cells are drawn only below about 0.26 um a
# pixel, so it is 1,000 pixels wide and then reduced to 16 colours to stay under 300 KB. The
# routed one shows the macros and the two upper signal layers.
LAYOUT_IMAGE := doc/images/dmu_placed.png
ROUTED_IMAGE := doc/images/dmu_layout.png
ROUTED_IMAGE_WIDTH ?= 800
IMAGE_RUN = QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/save_image.tcl
IMAGE_COLOURS = convert - -colors 16 PNG8:-

.PHONY: layout-image routed-image
layout-image: $(LAYOUT_IMAGE)
routed-image: $(ROUTED_IMAGE)

$(LAYOUT_IMAGE): $(LAYOUT_DIR)/3_3_place_detail.odb flow/save_image.tcl
	@mkdir -p $(dir $@) $(LAYOUT_DIR)/logs
	IMAGE_DEF=$(LAYOUT_DIR)/3_3_place_detail.def IMAGE_FILE=$(LAYOUT_DIR)/placed_full.png IMAGE_WIDTH=1000 IMAGE_LAYERS= \
	  $(IMAGE_RUN) > $(LAYOUT_DIR)/logs/image.log 2>&1
	$(IMAGE_COLOURS) < $(LAYOUT_DIR)/placed_full.png > $@
	@test $$(stat -c %s $@) -lt 300000 || (echo "$@ is over 300 KB"; rm $@; false)

$(ROUTED_IMAGE): $(LAYOUT_DIR)/6_final.odb flow/save_image.tcl
	@mkdir -p $(dir $@) $(LAYOUT_DIR)/logs
	IMAGE_DEF=$(LAYOUT_DIR)/6_final.def IMAGE_FILE=$@ IMAGE_WIDTH=$(ROUTED_IMAGE_WIDTH) IMAGE_LAYERS='M6 M7' \
	  $(IMAGE_RUN) > $(LAYOUT_DIR)/logs/routed_image.log 2>&1
	@test $$(stat -c %s $@) -lt 300000 || (echo "$@ is over 300 KB"; rm $@; false)

# Sign-off
# From a clean checkout: synthesis to GDS and the views, the sign-off command, then the
# project's own checks on the final layout. ASAP7 has one set of extraction rules, so the
# slow view's parasitics serve both corners.
FINAL_DEF = $(LAYOUT_DIR)/6_final.def
FINAL_SPEF = $(BUILD)/views/dmu.spef
OWN_CHECKS = check-floorplan scan-shift xcheck reset-order check-vt check-clock loop-report views-trial
OWN_CHECK_VARS = SCAN_STAGE=6_final VT_DEF=$(FINAL_DEF) CLOCK_DEF=$(FINAL_DEF) CLOCK_SPEF=$(FINAL_SPEF) \
                 LOOP_DEF=$(FINAL_DEF) LOOP_SPEF=$(FINAL_SPEF)

# Levels in the order of their sign-off runs. The memory test level, whose run is the longest,
# goes first. SIGNOFF_MEMORY_TEST= leaves it out.
SIGNOFF_MEMORY_TEST ?= 1
SIGNOFF_LEVELS = $(if $(SIGNOFF_MEMORY_TEST),dmu_memory_test) dmu dmu_eco1 $(GRADE) $(COMPACT) $(ECO2) $(LOW_POWER)

# Layouts and views, each group with its threads and a chain of levels that builds on another's
# database: ECO 1 on release 1.0's and ECO 2 on the derivative's. Together the groups take the
# machine's 15 cores. The final DEFs do not depend on the thread count.
SIGNOFF_CORES ?= 15
SIGNOFF_LAYOUT_THREADS = $(if $(SIGNOFF_MEMORY_TEST),3,4)
SIGNOFF_LAYOUT_GROUPS = "release $(SIGNOFF_LAYOUT_THREADS) gds views eco1-views" \
  "compact $(SIGNOFF_LAYOUT_THREADS) $(COMPACT)-views $(ECO2)-views" "grade $(SIGNOFF_LAYOUT_THREADS) $(GRADE)-views" \
  "low_power 3 $(LOW_POWER)-views" "memory_test 3 $(if $(SIGNOFF_MEMORY_TEST),dmu_memory_test-views)"

# Each level's own checks. ECO 2's add release 1.4's idle power, the figure that the low-power
# level's is compared with. They run on OWN_CHECK_THREADS beside sign-off's SIGNOFF_JOBS cores.
OWN_CHECK_THREADS ?= 4
SIGNOFF_OWN_CHECKS = $(if $(SIGNOFF_MEMORY_TEST),"dmu_memory_test dmu_memory_test-own-checks") \
  "dmu own-checks" "dmu_eco1 eco1-own-checks" "$(GRADE) $(GRADE)-own-checks" \
  "$(COMPACT) $(COMPACT)-own-checks" "$(ECO2) $(ECO2)-own-checks $(ECO2)-run-idle-power" \
  "$(LOW_POWER) $(LOW_POWER)-own-checks"

# The layouts first, then the sign-off runs one at a time, each with another level's own checks
# beside it, and the verdicts last
.PHONY: signoff own-checks
signoff:
	+@bash scripts/run_groups.sh $(DRY_RUN) layouts $(BUILD)/signoff_logs $(SIGNOFF_CORES) $(SIGNOFF_LAYOUT_GROUPS)
	+@status=0; \
	SIGNOFF=$(SIGNOFF) bash scripts/signoff_levels.sh $(DRY_RUN) $(BUILD) $(SIGNOFF_JOBS) $(OWN_CHECK_THREADS) \
	  $(SIGNOFF_OWN_CHECKS) || status=1; \
	$(if $(DRY_RUN),,for name in $(SIGNOFF_LEVELS); do \
	  $(PYTHON) -c 'import json, sys; r = json.load(open(sys.argv[1])); print(sys.argv[2], "verdict:", r["verdict"]); sys.exit(r["verdict"] != "PASS")' \
	    $(BUILD)/signoff/$$name/report.json $$name || status=1; \
	done;) \
	exit $$status

own-checks: $(FINAL_DEF) $(FINAL_SPEF)
	@bash scripts/ci_steps.sh $(foreach check,$(OWN_CHECKS),"$(check) $(OWN_CHECK_VARS)")

# Continuous integration
include ci.mk
include eco.mk
include grade.mk
include compact.mk
include eco2.mk
include low_power.mk
include memory_test.mk
