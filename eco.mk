# ECO 1: lane of the last product in the ring capture, made on the routed database of release 1.0
#
# The RTL and testbench changes are patches in eco/, applied to a copy under build/eco1/src. The
# copy is synthesized, compared with the release netlist, and the difference is made on the
# release's final database by flow/eco1.tcl. Nothing here changes the release build.

ECO_DIR := $(BUILD)/eco1
ECO_SIGNOFF_CONFIG := signoff/dmu_eco1.toml
ECO_SRC := $(ECO_DIR)/src
ECO_DESIGN := $(ECO_DIR)/design.json
# The RTL and bench patches first, then any other, in name order
ECO_PATCHES = eco/rtl.patch eco/tb.patch $(filter-out eco/rtl.patch eco/tb.patch,$(sort $(wildcard eco/*.patch)))
ECO_COPIED = design.json $(wildcard rtl/*.sv tb/*.sv)

.PHONY: eco1-src
eco1-src: $(ECO_DESIGN)

$(ECO_DESIGN): $(ECO_PATCHES) $(ECO_COPIED) scripts/eco_design.py
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp --parents $(ECO_COPIED) $(ECO_SRC)/
	for file in $(ECO_PATCHES); do patch -s -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$file || exit 1; done
	$(PYTHON) scripts/eco_design.py $(ECO_SRC)/design.json --copy $(ECO_SRC) --out $@

# Synthesis of the patched copy, with the release's script and settings
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v

# The release's synthesis rule makes the netlist, so it is redone only when the copy changes.
.PHONY: eco1-synth
eco1-synth: $(ECO_DESIGN)
	@$(MAKE) --no-print-directory synth DESIGN_JSON=$(ECO_DESIGN) SYNTH_DIR=$(ECO_SYNTH_DIR)

# Compare with the release's final netlist
# Scan outputs are driven by the chains in the layout and tied low in synthesis.
ECO_COMPARE_DIR := $(ECO_DIR)/compare
ECO_PATCH := $(ECO_COMPARE_DIR)/patch.tcl

.PHONY: eco1-compare
eco1-compare: $(ECO_PATCH)

# It runs after every synthesis check, and the patch is rewritten only when its content changes.
$(ECO_PATCH): eco1-synth $(LAYOUT_DIR)/6_final.v scripts/eco_compare.py
	@mkdir -p $(ECO_COMPARE_DIR)
	$(PYTHON) scripts/eco_compare.py --old $(LAYOUT_DIR)/6_final.v --new $(ECO_NETLIST) \
	  $(addprefix --lib ,$(SYNTH_LIB_FILES)) --prefix eco1_ --inserted 'scan_out*' \
	  --patch $@.new --report $(ECO_COMPARE_DIR)/compare.txt
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The ECO on the release's final database
# The release database is copied in as the start, and the stage reruns only when the content
# of the start, the patch or the flow's inputs changes.
ECO_LAYOUT_DIR := $(ECO_DIR)/layout
ECO_HASH_DIR := $(ECO_LAYOUT_DIR)/hash

$(ECO_HASH_DIR)/%.sha: % FORCE
	@mkdir -p $(dir $@)
	@sha256sum $< | cut -d ' ' -f 1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PRECIOUS: $(ECO_HASH_DIR)/%.sha

ECO_STAGE_INPUTS = $(patsubst %,$(ECO_HASH_DIR)/%.sha,flow/eco1.tcl flow/scan_procs.tcl flow/reports.tcl \
  $(ECO_PATCH) $(LAYOUT_DIR)/6_final.def $(LAYOUT_SETTINGS) $(LAYOUT_SDC) $(LAYOUT_LEFS) $(LAYOUT_LIBS))

.PHONY: eco1
eco1: $(ECO_LAYOUT_DIR)/6_final.odb

$(ECO_LAYOUT_DIR)/6_final.odb: $(ECO_STAGE_INPUTS)
	@mkdir -p $(ECO_LAYOUT_DIR)/logs
	cp $(LAYOUT_DIR)/6_final.odb $(ECO_LAYOUT_DIR)/start.odb
	LAYOUT_DIR=$(ECO_LAYOUT_DIR) ECO_PATCH=$(ECO_PATCH) $(LAYOUT_RUN) flow/eco1.tcl \
	  > $(ECO_LAYOUT_DIR)/logs/eco1.log 2>&1 || (tail -30 $(ECO_LAYOUT_DIR)/logs/eco1.log; false)
	@grep '^eco:' $(ECO_LAYOUT_DIR)/logs/eco1.log

# The release's final DEF and netlist come with its database
$(LAYOUT_DIR)/6_final.def $(LAYOUT_DIR)/6_final.v: $(LAYOUT_DIR)/6_final.odb ;

# GDS and hand-off views of the ECO's layout
# The release's view rules run on the ECO's folders. Each view's first line names the ECO's
# target, and the LEF and both Liberty models are committed under views/eco1.
ECO_VIEWS_DIR := $(ECO_DIR)/views
ECO_VIEWS_STAMP := $(ECO_VIEWS_DIR)/views.done

.PHONY: eco1-views update-eco1-views
eco1-views: $(ECO_VIEWS_STAMP)

$(ECO_VIEWS_STAMP): $(ECO_LAYOUT_DIR)/6_final.odb flow/abstract.tcl flow/timing_model.tcl flow/parasitics.tcl \
                    flow/write_constraints.tcl flow/gds.py $(wildcard constraints/*.sdc)
	rm -rf $(ECO_VIEWS_DIR) $(ECO_LAYOUT_DIR)/6_final.gds
	$(MAKE) --no-print-directory views LAYOUT_DIR=$(ECO_LAYOUT_DIR) VIEWS_DIR=$(ECO_VIEWS_DIR) -o $(ECO_LAYOUT_DIR)/6_final.odb
	sed -i "1s/'make views'/'make eco1-views'/; 1s/the routed layout/the routed layout of ECO 1/" \
	  $(addprefix $(ECO_VIEWS_DIR)/,$(COMMITTED_VIEWS))
	touch $@

update-eco1-views: $(ECO_VIEWS_STAMP)
	@mkdir -p views/eco1
	cp $(addprefix $(ECO_VIEWS_DIR)/,$(COMMITTED_VIEWS)) views/eco1/

# Own checks on the ECO's layout
# The release's checks run on the ECO's folders: BUILD points at them, the RTL is the patched
# copy, and the four-state check runs on the ECO's layout netlist. The floorplan check holds
# the final layout to the targets of the placed stage, which the ECO has no database of.
ECO_CHECK_VARS = BUILD=$(ECO_DIR) CHECK_DESIGN=$(ECO_DESIGN) XCHECK_NETLIST=$(ECO_DIR)/checks/6_final.v \
  SCAN_STAGE=6_final VT_DEF=$(ECO_LAYOUT_DIR)/6_final.def \
  CLOCK_DEF=$(ECO_LAYOUT_DIR)/6_final.def CLOCK_SPEF=$(ECO_VIEWS_DIR)/dmu.spef \
  LOOP_DEF=$(ECO_LAYOUT_DIR)/6_final.def LOOP_SPEF=$(ECO_VIEWS_DIR)/dmu.spef \
  LOOP_REPORT=$(ECO_DIR)/reports/loop_report.txt VIEW_TRIAL_VIEWS=views/eco1 \
  -o $(ECO_LAYOUT_DIR)/6_final.odb -o $(ECO_LAYOUT_DIR)/6_final.def -o $(ECO_VIEWS_DIR)/dmu.spef
ECO_OWN_CHECKS = eco1-check-floorplan scan-shift xcheck reset-order check-vt check-clock loop-report views-trial

.PHONY: eco1-own-checks eco1-check-floorplan
eco1-own-checks: $(ECO_VIEWS_STAMP)
	@bash scripts/ci_steps.sh $(foreach check,$(ECO_OWN_CHECKS),"$(check) $(ECO_CHECK_VARS)")

eco1-check-floorplan:
	@mkdir -p $(CHECK_DIR)
	@CHECK_STAGE=placed CHECK_DEF=$(LAYOUT_DIR)/6_final.def $(CHECK_RUN) > $(CHECK_DIR)/final.log 2>&1; status=$$?; \
	grep -v '^PASS\|^\[INFO' $(CHECK_DIR)/final.log; exit $$status

# Any release target on the ECO's folders, as eco1-run-TARGET
eco1-run-%:
	@$(MAKE) --no-print-directory $* $(ECO_CHECK_VARS)

# Setup and hold at the ECO's own registers, at each corner
.PHONY: eco1-endpoints
eco1-endpoints:
	$(call timing_run,scripts/eco_endpoints.tcl,$(ECO_LAYOUT_DIR)/6_final.def,$(ECO_VIEWS_DIR)/dmu.spef,SS,$(ECO_DIR)/reports/endpoints_SS.txt)
	$(call timing_run,scripts/eco_endpoints.tcl,$(ECO_LAYOUT_DIR)/6_final.def,$(ECO_VIEWS_DIR)/dmu.spef,FF,$(ECO_DIR)/reports/endpoints_FF.txt)

# Picture of the ECO's new and removed cells, committed under doc/images
ECO_IMAGE := doc/images/eco1_cells.png

.PHONY: eco1-image
eco1-image: $(ECO_IMAGE)

$(ECO_IMAGE): $(ECO_LAYOUT_DIR)/6_final.odb scripts/eco_image.py
	$(KLAYOUT_PYTHON) scripts/eco_image.py --start $(LAYOUT_DIR)/6_final.def --final $(ECO_LAYOUT_DIR)/6_final.def --output $@
