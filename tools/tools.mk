# Tool commands, synthesis and equivalence recipes

TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
BUILD ?= build
TOP ?= dmu

GATESYN ?= gatesyn
EQCHECK ?= eqcheck
PYTHON ?= python3

# Threads of every synthesis and equivalence run
THREADS ?= 8

# Kit libraries at the slow corner
ASAP7_LIB_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
ss_libs = $(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(1)_SS_nldm_*.lib.gz)) \
          $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(1)_SS_nldm_220123.lib
SYNTH_LIB_FILES = $(call ss_libs,LVT) $(call ss_libs,SLVT) $(ASAP7_LIB_DIR)/fakeregfile_64x64.lib

# Design sources, in the order of design.json
DESIGN_JSON ?= design.json
RTL_FILES = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
SDC_FILES = $(sort $(wildcard constraints/*.sdc $(dir $(SYNTH_SDC))*.sdc))

# Synthesis settings
# Every flop must have a scan twin (DFFHQN to SDFH), so DFFHQx4, falling-edge flops and latches
# are barred. Scan flops come from the layout flow, ICGx1 is the only clock gate, and flops and
# gates stay LVT so that the scan swap has one threshold to match.
SYNTH_SDC ?= constraints/flow.sdc
SIGNOFF_SDC_DIR ?= /opt/signoff
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL* SDF* \
                 ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* DFF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL
SYNTH_LEAK_PRICE ?= 0.04
SYNTH_LATE_DERATE ?= 1.15
SYNTH_DIR = $(BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(TOP).v

.PHONY: synth
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(DESIGN_JSON) $(RTL_FILES) $(SDC_FILES) $(TOOLS_DIR)/synth.tcl
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	SYNTH_OUT=$(SYNTH_DIR) SYNTH_TOP=$(TOP) SYNTH_THREADS=$(THREADS) SYNTH_RTL="$(RTL_FILES)" \
	  SYNTH_LIBS="$(SYNTH_LIB_FILES)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	  SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) SYNTH_LATE_DERATE=$(SYNTH_LATE_DERATE) \
	  SYNTH_SDC=$(SYNTH_SDC) SYNTH_SDC_HELPER_DIR=$(SIGNOFF_SDC_DIR) \
	  $(GATESYN) $(TOOLS_DIR)/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; false)
	@cat $(SYNTH_DIR)/summary.txt

# Equivalence of a netlist with the RTL
# The synthesized netlist by default; CI passes the last netlist of the layout flow. The scan
# outputs leave both designs and scan_en is held low, so scan stitching is not compared. The
# checker refuses paths through links and inputs in its own folder, so the job runs in the
# resolved build folder with its inputs one level below.
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_DIR = $(BUILD)/equiv
EQUIV_BUDGET_S ?= 3600
EQUIV_SCAN_OUTPUTS = scan_out
EQUIV_PHYSICAL_CELLS = TAPCELL_ASAP7_75t_L

.PHONY: equiv
equiv: $(EQUIV_NETLIST) $(SYNTH_NETLIST) $(TOOLS_DIR)/equiv/job.yaml.in $(TOOLS_DIR)/equiv/prepare.py
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)
	$(GATESYN) ref --top $(TOP) $(addprefix --lib ,$(SYNTH_LIB_FILES)) \
	  $(addprefix --remove-port ,$(EQUIV_SCAN_OUTPUTS)) --findings $(EQUIV_DIR)/reference.findings \
	  -o $(EQUIV_DIR)/reference.v $(RTL_FILES) > $(EQUIV_DIR)/reference.log 2>&1 || (cat $(EQUIV_DIR)/reference.log; false)
	$(PYTHON) $(TOOLS_DIR)/equiv/prepare.py --work $(EQUIV_DIR)/job --template $(TOOLS_DIR)/equiv/job.yaml.in \
	  --top $(TOP) --reference $(EQUIV_DIR)/reference.v --netlist $(EQUIV_NETLIST) --hints $(SYNTH_DIR)/hints \
	  $(addprefix --remove-port ,$(EQUIV_SCAN_OUTPUTS)) $(addprefix --ignore-cell ,$(EQUIV_PHYSICAL_CELLS)) \
	  --budget $(EQUIV_BUDGET_S) --threads $(THREADS) $(SYNTH_LIB_FILES)
	cd $$(realpath $(EQUIV_DIR)/job) && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1 || (tail -20 eqcheck.out; false)
	@grep -h 'Verdict' $(EQUIV_DIR)/job/eqcheck.out
