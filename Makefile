# dmu block: synthesis and layout

TOP := dmu
BUILD := build

include tools/tools.mk
include tools/layout.mk

.DELETE_ON_ERROR:

# Kit
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT_LEF = $(PLATFORM_DIR)/lef
KIT_LIB = $(PLATFORM_DIR)/lib/NLDM
LAYOUT_LEFS = $(KIT_LEF)/asap7_tech_1x_201209.lef \
              $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
              $(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
              $(KIT_LEF)/fakeregfile_64x64.lef
LAYOUT_LIBS = $(foreach vt,LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(KIT_LIB)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)) \
                $(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
              $(KIT_LIB)/fakeregfile_64x64.lib

# Layout inputs
LAYOUT_DIR := $(BUILD)/layout
LAYOUT_NETLIST ?= $(SYNTH_NETLIST)
LAYOUT_SDC := constraints/flow.sdc
LAYOUT_SETTINGS := flow/settings.tcl flow/load.tcl

export PLATFORM_DIR
export LAYOUT_DIR
export TOP
export NETLIST = $(LAYOUT_NETLIST)
export SDC = $(LAYOUT_SDC)
export LEF_FILES = $(LAYOUT_LEFS)
export LIB_FILES = $(LAYOUT_LIBS)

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
STAGE_INPUTS = $(call hashes,$(LAYOUT_SETTINGS) $(LAYOUT_SDC) $(wildcard constraints/*.sdc) $(LAYOUT_LEFS) $(LAYOUT_LIBS))

$(LAYOUT_DIR)/2_1_floorplan.odb: $(call hashes,flow/floorplan.tcl $(LAYOUT_NETLIST)) $(STAGE_INPUTS)
	$(call run_stage,flow/floorplan.tcl,2_1_floorplan)

$(LAYOUT_DIR)/2_2_grid.odb: $(call hashes,flow/grid.tcl $(LAYOUT_DIR)/2_1_floorplan.odb) $(STAGE_INPUTS)
	$(call run_stage,flow/grid.tcl,2_2_grid)

$(LAYOUT_DIR)/2_3_scan_swap.odb: $(call hashes,flow/scan_swap.tcl $(LAYOUT_DIR)/2_2_grid.odb) $(STAGE_INPUTS)
	$(call run_stage,flow/scan_swap.tcl,2_3_scan_swap)

$(LAYOUT_DIR)/3_1_place_global.odb: $(call hashes,flow/global_place.tcl $(LAYOUT_DIR)/2_3_scan_swap.odb) $(STAGE_INPUTS)
	$(call run_stage,flow/global_place.tcl,3_1_place_global)

$(LAYOUT_DIR)/3_2_scan_stitch.odb: $(call hashes,flow/scan_stitch.tcl $(LAYOUT_DIR)/3_1_place_global.odb) $(STAGE_INPUTS)
	$(call run_stage,flow/scan_stitch.tcl,3_2_scan_stitch)

$(LAYOUT_DIR)/3_3_place_detail.odb: $(call hashes,flow/detail_place.tcl $(LAYOUT_DIR)/3_2_scan_stitch.odb) $(STAGE_INPUTS)
	$(call run_stage,flow/detail_place.tcl,3_3_place_detail)

.PHONY: floorplan grid scan_swap place_global scan_stitch place
floorplan: $(LAYOUT_DIR)/2_1_floorplan.odb
grid: $(LAYOUT_DIR)/2_2_grid.odb
scan_swap: $(LAYOUT_DIR)/2_3_scan_swap.odb
place_global: $(LAYOUT_DIR)/3_1_place_global.odb
scan_stitch: $(LAYOUT_DIR)/3_2_scan_stitch.odb
place: $(LAYOUT_DIR)/3_3_place_detail.odb

# Floorplan and scan targets
CHECK_DIR := $(LAYOUT_DIR)/check
CHECK_RUN = openroad -no_splash -exit scripts/check_floorplan.tcl

.PHONY: check-floorplan check-floorplan-fails
check-floorplan: $(LAYOUT_DIR)/2_3_scan_swap.odb $(LAYOUT_DIR)/3_3_place_detail.odb
	@mkdir -p $(CHECK_DIR)
	@CHECK_STAGE=swap CHECK_DEF=$(LAYOUT_DIR)/2_3_scan_swap.def $(CHECK_RUN) > $(CHECK_DIR)/swap.log 2>&1; swap=$$?; \
	CHECK_STAGE=placed CHECK_DEF=$(LAYOUT_DIR)/3_3_place_detail.def $(CHECK_RUN) > $(CHECK_DIR)/placed.log 2>&1; placed=$$?; \
	grep -h -v '^PASS\|^\[INFO' $(CHECK_DIR)/swap.log $(CHECK_DIR)/placed.log; \
	test $$swap -eq 0 -a $$placed -eq 0

# The check must fail on a placed design with one macro flipped
check-floorplan-fails: $(LAYOUT_DIR)/3_3_place_detail.odb
	@mkdir -p $(CHECK_DIR)
	CASE_INPUT=$(LAYOUT_DIR)/3_3_place_detail.def CASE_OUTPUT=$(CHECK_DIR)/flipped_macro.def \
	  openroad -no_splash -exit tests/cases/flipped_macro.tcl > $(CHECK_DIR)/flipped_macro_case.log 2>&1
	@if CHECK_STAGE=placed CHECK_DEF=$(CHECK_DIR)/flipped_macro.def $(CHECK_RUN) > $(CHECK_DIR)/flipped_macro.log 2>&1; then \
	  echo "check-floorplan passed a flipped macro"; false; \
	else \
	  grep '^FAIL' $(CHECK_DIR)/flipped_macro.log; \
	  grep -q '^FAIL.*orientation' $(CHECK_DIR)/flipped_macro.log; \
	fi

# Placed layout picture
LAYOUT_IMAGE := doc/images/dmu_placed.png

.PHONY: layout-image
layout-image: $(LAYOUT_IMAGE)

$(LAYOUT_IMAGE): $(LAYOUT_DIR)/3_3_place_detail.odb flow/save_image.tcl
	@mkdir -p $(dir $@) $(LAYOUT_DIR)/logs
	IMAGE_DEF=$(LAYOUT_DIR)/3_3_place_detail.def IMAGE_FILE=$@ IMAGE_WIDTH=940 \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/save_image.tcl > $(LAYOUT_DIR)/logs/image.log 2>&1
	@test $$(stat -c %s $@) -lt 300000 || (echo "$@ is over 300 KB"; rm $@; false)
