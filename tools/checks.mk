# Project checks: scan shift, four-state reset, late ring reset, SLVT share, clock skew, accumulate loop

BUILD ?= build
PYTHON ?= python3
POPPY ?= poppy
OPENROAD ?= openroad
CHECK_THREADS ?= 4
CHECK_TIMEOUT ?= 900
CHECKS_DIR = $(BUILD)/checks
CHECK_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# Kit views
CHECK_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
CHECK_LIB_DIR = $(CHECK_PLATFORM)/lib/NLDM
CHECK_LEFS = $(CHECK_PLATFORM)/lef/asap7_tech_1x_201209.lef \
             $(CHECK_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
             $(CHECK_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
             $(CHECK_PLATFORM)/lef/fakeregfile_64x64.lef
check_libs = $(foreach vt,LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(CHECK_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_2*.lib.gz)) \
               $(CHECK_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
             $(CHECK_LIB_DIR)/fakeregfile_64x64.lib
CHECK_KIT_MODELS = $(wildcard $(CHECK_PLATFORM)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)
CHECK_OWN_MODELS = models/ICGx1_ASAP7_75t_L.sv models/fakeregfile_64x64.sv
CHECK_DESIGN ?= design.json
# Plusargs of every four-state and late-reset run, such as a grade's +period_ns
CHECK_PLUSARGS ?=
CHECK_RTL = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(CHECK_DESIGN))

# Run-time cell models, never committed
CHECK_CELLS = $(CHECKS_DIR)/cells.v

$(CHECK_CELLS): scripts/cell_models.py $(CHECK_OWN_MODELS)
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/cell_models.py --out $@ $(addprefix --own ,$(CHECK_OWN_MODELS)) \
	  $(addprefix --lef ,$(filter %_L_1x_220121a.lef %_SL_1x_220121a.lef,$(CHECK_LEFS))) $(CHECK_KIT_MODELS)

# Netlist of a DEF
$(CHECKS_DIR)/%.v: $(BUILD)/layout/%.def scripts/write_netlist.tcl
	@mkdir -p $(dir $@)
	CHECK_LEFS="$(CHECK_LEFS)" NETLIST_DEF=$< NETLIST_OUT=$@ \
	  $(OPENROAD) -threads $(CHECK_THREADS) -no_splash -exit scripts/write_netlist.tcl > $@.log 2>&1 || (tail -20 $@.log; false)

# Scan shift
# The stitched netlist of the last layout stage by default.
SCAN_STAGE ?= 3_3_place_detail
SCAN_NETLIST ?= $(CHECKS_DIR)/$(SCAN_STAGE).v
SCAN_DIR = $(CHECKS_DIR)/scan

# Shifts every chain of netlist $(1), logs to $(2).log and compares with the traced chains
define scan_shift
	@mkdir -p $(SCAN_DIR)
	timeout $(CHECK_TIMEOUT) $(POPPY) sim -nospecify --threads $(CHECK_THREADS) --timescale 1ns/1ps --top scan_shift_tb \
	  $(CHECK_CELLS) $(CHECK_OWN_MODELS) $(1) tests/scan/scan_shift_tb.sv > $(2).log 2>&1 || \
	  (status=$$?; tail -20 $(2).log; echo "FAIL shift simulation ended with status $$status"; false)
	$(PYTHON) scripts/scan_chains.py --netlist $(1) $(addprefix --lef ,$(CHECK_LEFS)) --log $(2).log --report $(2).txt
endef

.PHONY: scan-shift scan-shift-fails
scan-shift: $(SCAN_NETLIST) $(CHECK_CELLS)
	$(call scan_shift,$(SCAN_NETLIST),$(SCAN_DIR)/shift)

# Must fail on a copy with one link broken and on a copy with two SI pins swapped
scan-shift-fails: $(SCAN_NETLIST) $(CHECK_CELLS)
	@mkdir -p $(SCAN_DIR)
	@for fault in break swap; do \
	  $(PYTHON) tests/scan/plant_fault.py $$fault $(SCAN_NETLIST) $(SCAN_DIR)/$$fault.v || exit 1; \
	  if $(CHECK_MAKE) scan-shift SCAN_NETLIST=$(SCAN_DIR)/$$fault.v > $(SCAN_DIR)/$$fault.out 2>&1; then \
	    echo "scan-shift passed a netlist with a $$fault fault"; exit 1; \
	  fi; \
	  grep '^FAIL\|SCAN FAIL' $(SCAN_DIR)/$$fault.out || { tail -5 $(SCAN_DIR)/$$fault.out; exit 1; }; \
	done

# Four-state reset check
# Runs from the unknown state with each reset first, on the RTL and on the synthesized netlist.
# The RTL's assertions are left out: before the first reset their disable condition is unknown
# too, so they fire on the unknown start rather than on a fault.
XCHECK_NETLIST ?= $(BUILD)/synth/dmu.v
XCHECK_DIR = $(CHECKS_DIR)/xcheck
XCHECK_ORDERS ?= ring overlap
XCHECK_BENCH ?= tests/xcheck/xcheck_tb.sv

# Runs the bench on sources $(1) with reset order $(2) and options $(4), logging to $(3)
xcheck_run = timeout $(CHECK_TIMEOUT) $(POPPY) sim $(4) --threads $(CHECK_THREADS) --timescale 1ns/1ps --top xcheck_tb $(1) $(XCHECK_BENCH) +first=$(2) $(CHECK_PLUSARGS) > $(3) 2>&1 && grep -q '^XCHECK PASS' $(3) && ! grep -q 'XCHECK FAIL' $(3)

.PHONY: xcheck xcheck-fails
xcheck: $(CHECK_CELLS) $(XCHECK_NETLIST)
	@mkdir -p $(XCHECK_DIR)
	@failed=0; \
	for order in $(XCHECK_ORDERS); do \
	  if $(call xcheck_run,$(CHECK_OWN_MODELS) $(CHECK_RTL),$$order,$(XCHECK_DIR)/rtl_$$order.log,--no-assert); then \
	    echo "PASS xcheck rtl, $$order reset first"; \
	  else \
	    echo "FAIL xcheck rtl, $$order reset first"; grep -m 20 'XCHECK FAIL\|failed in\|error' $(XCHECK_DIR)/rtl_$$order.log || tail -5 $(XCHECK_DIR)/rtl_$$order.log; failed=1; \
	  fi; \
	  if $(call xcheck_run,$(CHECK_CELLS) $(CHECK_OWN_MODELS) $(XCHECK_NETLIST),$$order,$(XCHECK_DIR)/netlist_$$order.log,-nospecify); then \
	    echo "PASS xcheck netlist, $$order reset first"; \
	  else \
	    echo "FAIL xcheck netlist, $$order reset first"; grep -m 20 'XCHECK FAIL\|failed in\|error' $(XCHECK_DIR)/netlist_$$order.log || tail -5 $(XCHECK_DIR)/netlist_$$order.log; failed=1; \
	  fi; \
	done; \
	test $$failed -eq 0

# Must fail on a copy of the RTL whose result valid register has lost its reset
XCHECK_FAULT_RTL = $(XCHECK_DIR)/fault/dmu_collector.sv

xcheck-fails:
	@mkdir -p $(dir $(XCHECK_FAULT_RTL))
	sed 's/output_valid <= 1.b0;/output_valid <= output_valid;/' rtl/dmu_collector.sv > $(XCHECK_FAULT_RTL)
	@! cmp -s rtl/dmu_collector.sv $(XCHECK_FAULT_RTL) || (echo "fault not planted"; false)
	@if $(call xcheck_run,$(CHECK_OWN_MODELS) $(patsubst rtl/dmu_collector.sv,$(XCHECK_FAULT_RTL),$(CHECK_RTL)),ring,$(XCHECK_DIR)/fault.log,--no-assert); then \
	  echo "xcheck passed an RTL without the result valid reset"; false; \
	else \
	  grep 'XCHECK FAIL' $(XCHECK_DIR)/fault.log; grep -q 'res_valid is' $(XCHECK_DIR)/fault.log; \
	fi

# Late ring reset
# The core reset is released while the ring still holds its power-up state, and the ring reset
# follows in mid-traffic. The RTL runs in two states from a random start, drawn anew at each seed,
# and then from each value of the ring's enable register, with the pick set to every value too.
RESET_ORDER_DIR = $(CHECKS_DIR)/reset_order
RESET_ORDER_FILES = tb/dmu_model_pkg.sv tests/reset_order/reset_order_tb.sv
RESET_ORDER_SEEDS ?= 1 2 3 4 5 6 7 8

# How many of the 32 values of the five lane enables are run, from 0 up
RESET_ORDER_ENABLES ?= 32

# Runs the bench on RTL files $(1) at seed $(2) with plusargs $(3), logging to $(4)
reset_order_sim = timeout $(CHECK_TIMEOUT) $(POPPY) sim --threads $(CHECK_THREADS) --timescale 1ns/1ps --top reset_order_tb \
  --seed $(2) --two-state=random:$(2) --two-state-module dmu $(CHECK_OWN_MODELS) $(1) $(RESET_ORDER_FILES) $(3) $(CHECK_PLUSARGS) > $(4) 2>&1

# Prints the result line of run $(1) from log $(2) after exit status $(3); fails unless it passed
reset_order_result = \
  if [ $(3) -eq 0 ] && grep -q '^BENCH PASS' $(2) && ! grep -q 'BENCH FAIL' $(2); then \
    echo "PASS reset-order $(1)"; \
  else \
    if [ $(3) -eq 124 ]; then why="timed out"; else why="exit status $(3)"; fi; \
    echo "FAIL reset-order $(1), $$why ($(2))"; grep -m 5 '^ERROR\|^FATAL\|: error' $(2) || tail -5 $(2); false; \
  fi

.PHONY: reset-order reset-order-fails
reset-order:
	@mkdir -p $(RESET_ORDER_DIR)
	@failed=0; \
	for seed in $(RESET_ORDER_SEEDS); do \
	  log=$(RESET_ORDER_DIR)/seed$$seed.log; \
	  $(call reset_order_sim,$(CHECK_RTL),$$seed,,$$log); status=$$?; \
	  enables=$$(sed -n 's/^core enables at rst_n release //p' $$log); \
	  $(call reset_order_result,seed $$seed (core enables $${enables:-unknown} at rst_n release),$$log,$$status) || failed=1; \
	done; \
	for value in $$(seq 0 $$(($(RESET_ORDER_ENABLES) - 1))); do \
	  enables=; for bit in 4 3 2 1 0; do enables=$$enables$$(((value >> bit) & 1)); done; \
	  pick=$$((value % 8)); seed=$$((100 + value)); \
	  log=$(RESET_ORDER_DIR)/enables$$enables.log; \
	  $(call reset_order_sim,$(CHECK_RTL),$$seed,+ring_enable=$$enables +pick=$$pick,$$log); status=$$?; \
	  $(call reset_order_result,seed $$seed (ring enables $$enables and pick $$pick at power-up),$$log,$$status) || failed=1; \
	done; \
	test $$failed -eq 0

# Plants fault $(1) into a copy of rtl/$(2) with sed script $(3), runs with plusargs $(4) and
# expects an error line that matches $(5)
define reset_order_fault
	@mkdir -p $(RESET_ORDER_DIR)/$(1)
	sed $(3) rtl/$(2) > $(RESET_ORDER_DIR)/$(1)/$(2)
	@! cmp -s rtl/$(2) $(RESET_ORDER_DIR)/$(1)/$(2) || (echo "FAIL $(1) fault not planted"; false)
	@log=$(RESET_ORDER_DIR)/$(1)/run.log; \
	$(call reset_order_sim,$(patsubst rtl/$(2),$(RESET_ORDER_DIR)/$(1)/$(2),$(CHECK_RTL)),1,$(4),$$log); status=$$?; \
	if [ $$status -eq 0 ]; then \
	  echo "FAIL reset-order passed with the $(1) fault"; false; \
	elif [ $$status -eq 124 ]; then \
	  echo "FAIL reset-order timed out on the $(1) fault"; false; \
	elif grep -q 'BENCH FAIL' $$log && grep -m 1 '$(5)' $$log; then \
	  echo "caught $(1)"; \
	else \
	  echo "FAIL reset-order ended with status $$status on the $(1) fault and without its error ($$log)"; false; \
	fi
endef

# Must fail on four faults: a pick not masked by the enables, a ring reset that clears the enables,
# a pick that starts from lane 7 in reset and a product sign taken from the multiplicand alone
reset-order-fails:
	$(call reset_order_fault,unmasked,dmu_credit.sv,'s/eligible_idle\[lane\] = lane_enable\[lane\] & /eligible_idle[lane] = /',+ring_enable=00101,pick on disabled lane)
	$(call reset_order_fault,enables_cleared,dmu_ring.sv,"s/lane_enable <= '1;/lane_enable <= '0;/",+ring_enable=00000,no request taken)
	$(call reset_order_fault,pick_seven,dmu_credit.sv,"s/assign start_lane = rst_sync_n ? pick_lane : '0;/assign start_lane = rst_sync_n ? pick_lane : '1;/",+ring_enable=00000,pick is lane 7)
	$(call reset_order_fault,product_sign,dmu_unpack.sv,'s/negative = multiplicand_negative ^ multiplier_negative/negative = multiplicand_negative/',,expected tag)

# SLVT share
VT_DEF ?= $(BUILD)/layout/3_3_place_detail.def
VT_LIMIT ?= 25

.PHONY: check-vt check-vt-fails
check-vt:
	$(PYTHON) scripts/check_vt.py --limit $(VT_LIMIT) $(VT_DEF)

# Must fail at a limit of 0% and on a copy in which every logic cell became SLVT
check-vt-fails:
	@mkdir -p $(CHECKS_DIR)/vt
	@if $(PYTHON) scripts/check_vt.py --limit 0 $(VT_DEF); then echo "check-vt passed at a limit of 0%"; false; fi
	sed -E '/^COMPONENTS/,/^END COMPONENTS/ s/^( *- \S+ [A-Z][A-Za-z0-9]*x\S*)_ASAP7_75t_L /\1_ASAP7_75t_SL /' $(VT_DEF) > $(CHECKS_DIR)/vt/all_slvt.def
	@if $(PYTHON) scripts/check_vt.py --limit $(VT_LIMIT) $(CHECKS_DIR)/vt/all_slvt.def; then echo "check-vt passed an all-SLVT copy"; false; fi

# Timing sessions, one corner each
TIMING_SDC ?= constraints/func.sdc

# Runs Tcl script $(1) on DEF $(2) with SPEF $(3) at corner $(4), logging to $(5), with more
# variables $(6)
define timing_run
	@mkdir -p $(dir $(5))
	@CHECK_LEFS="$(CHECK_LEFS)" TIMING_LIBS="$(call check_libs,$(4))" TIMING_DEF=$(2) TIMING_SPEF=$(3) \
	  TIMING_CORNER=$(4) TIMING_SDC=$(TIMING_SDC) TIMING_RC=$(CHECK_PLATFORM)/setRC.tcl $(6) \
	  timeout $(CHECK_TIMEOUT) $(OPENROAD) -threads $(CHECK_THREADS) -no_splash -exit $(1) > $(5) 2>&1; \
	status=$$?; grep -v '^\[\(INFO\|WARNING\)' $(5); exit $$status
endef

# Clock skew at the port registers and register file pins
CLOCK_DEF ?= $(BUILD)/layout/3_3_place_detail.def
CLOCK_SPEF ?=
CLOCK_CORNERS ?= SS FF

.PHONY: check-clock check-clock-fails
check-clock:
	@failed=0; \
	for corner in $(CLOCK_CORNERS); do \
	  $(CHECK_MAKE) clock-corner CLOCK_CORNER=$$corner || failed=1; \
	done; \
	test $$failed -eq 0

.PHONY: clock-corner
clock-corner:
	$(call timing_run,scripts/check_clock.tcl,$(CLOCK_DEF),$(CLOCK_SPEF),$(CLOCK_CORNER),$(CHECKS_DIR)/clock/$(CLOCK_CORNER).log)

# Must fail on the placed design, which has no clock tree
check-clock-fails:
	@if $(CHECK_MAKE) clock-corner CLOCK_CORNER=SS CLOCK_DEF=$(BUILD)/layout/3_3_place_detail.def CLOCK_SPEF= \
	  > $(CHECKS_DIR)/clock_fails.out 2>&1; then \
	  echo "check-clock passed a design without a clock tree"; false; \
	fi
	grep '^FAIL no clock tree' $(CHECKS_DIR)/clock_fails.out

# Macro clock gates
# Setup and hold at the enable of every gate on a register-file clock pin, at both corners.
GATE_DEF ?= $(BUILD)/layout/6_final.def
GATE_SPEF ?= $(BUILD)/views/dmu.spef
GATE_COUNT ?= 20
GATE_DIR = $(CHECKS_DIR)/gates
GATE_REPORT ?= $(BUILD)/reports/gate_report.txt

.PHONY: gate-report gate-report-fails gate-corner
gate-report:
	$(CHECK_MAKE) gate-corner GATE_CORNER=SS
	$(CHECK_MAKE) gate-corner GATE_CORNER=FF
	@mkdir -p $(dir $(GATE_REPORT))
	@{ echo "# Macro clock gates: worst enable setup and hold slack and the pin's late clock arrival, in ps"; \
	  printf '%-2s %-42s %8s %8s %8s\n' corner pin setup hold arrival; \
	  cat $(GATE_DIR)/SS.txt $(GATE_DIR)/FF.txt; } > $(GATE_REPORT)
	@cat $(GATE_REPORT)

gate-corner:
	$(call timing_run,scripts/gate_report.tcl,$(GATE_DEF),$(GATE_SPEF),$(GATE_CORNER),$(GATE_DIR)/$(GATE_CORNER).log,GATE_COUNT=$(GATE_COUNT) GATE_ROWS=$(GATE_DIR)/$(GATE_CORNER).txt)

# Must fail on a layout whose macro clocks are not gated
GATE_UNGATED_DEF ?= $(BUILD)/../dmu_compact/layout/6_final.def

gate-report-fails:
	@mkdir -p $(GATE_DIR)
	@if $(CHECK_MAKE) gate-corner GATE_CORNER=SS GATE_DIR=$(GATE_DIR)/fails GATE_DEF=$(GATE_UNGATED_DEF) GATE_SPEF= \
	  > $(GATE_DIR)/fails.out 2>&1; then \
	  echo "gate-report passed a layout without macro clock gates"; false; \
	fi
	grep '^FAIL found 0 of' $(GATE_DIR)/fails.out

# Accumulate loop report
LOOP_DEF ?= $(BUILD)/layout/3_3_place_detail.def
LOOP_SPEF ?=
LOOP_LANES ?= 5
LOOP_REPORT ?= $(BUILD)/reports/loop_report.txt
LOOP_DIR = $(CHECKS_DIR)/loop

.PHONY: loop-report loop-report-fails loop-corner
loop-report:
	$(CHECK_MAKE) loop-corner LOOP_CORNER=SS
	$(CHECK_MAKE) loop-corner LOOP_CORNER=FF
	@mkdir -p $(dir $(LOOP_REPORT))
	@{ echo "# Accumulate loop of each lane, worst setup and hold slack in ps"; \
	  grep -h '^#' $(LOOP_DIR)/SS.txt $(LOOP_DIR)/FF.txt; \
	  printf '%-4s %-27s %-6s %8s %8s  %s\n' lane path corner setup hold "setup path | hold path"; \
	  grep -hv '^#' $(LOOP_DIR)/SS.txt $(LOOP_DIR)/FF.txt | sort -s -n -k1,1; } > $(LOOP_REPORT)
	@cat $(LOOP_REPORT)

loop-corner:
	$(call timing_run,scripts/loop_report.tcl,$(LOOP_DEF),$(LOOP_SPEF),$(LOOP_CORNER),$(LOOP_DIR)/$(LOOP_CORNER).log,LOOP_LANES=$(LOOP_LANES) LOOP_ROWS=$(LOOP_DIR)/$(LOOP_CORNER).txt)

# Must fail on a copy in which lane 4 has no accumulator registers
loop-report-fails:
	@mkdir -p $(LOOP_DIR)
	sed 's/g_lane\\\[4\\\]\.u_lane\.u_accumulator\./g_lane\\[4\\].u_lane.lost_accumulator./g' $(LOOP_DEF) > $(LOOP_DIR)/lane4_lost.def
	@if $(CHECK_MAKE) loop-corner LOOP_CORNER=SS LOOP_DEF=$(LOOP_DIR)/lane4_lost.def LOOP_SPEF= \
	  > $(LOOP_DIR)/fails.out 2>&1; then \
	  echo "loop-report passed a design without lane 4's accumulator"; false; \
	fi
	grep '^FAIL lane 4' $(LOOP_DIR)/fails.out

# Idle power
# The final netlist runs with both clocks, both resets released and no request, and a window of
# IDLE_CYCLES core cycles is dumped. Power is counted as sign-off counts it: typical corner, the
# layout's own extraction, the functional mode's port loads and drivers, and the specification's
# allowance on top of each register file's Liberty power. Registers and models without a reset
# start at 0, so that no net is unknown in the window.
IDLE_NETLIST ?= $(CHECKS_DIR)/6_final.v
IDLE_DEF ?= $(BUILD)/layout/6_final.def
IDLE_SPEF ?= $(BUILD)/views/dmu.spef
IDLE_SDC ?= $(TIMING_SDC)
IDLE_LEVEL ?= $(if $(filter build,$(BUILD)),dmu,$(notdir $(BUILD)))
IDLE_LIMITS ?= signoff/$(IDLE_LEVEL).limits.toml
# 2,000 core cycles hold 222 ring clock cycles, so an edge more or less at either end of the
# window moves the ring clock's activity by under 0.5 %.
IDLE_CYCLES ?= 2000
IDLE_DIR = $(CHECKS_DIR)/idle
IDLE_VCD ?= $(IDLE_DIR)/idle.vcd
IDLE_LOG ?= $(IDLE_DIR)/idle.log
IDLE_REPORT ?= $(IDLE_DIR)/idle_power.txt

# The power engine carries no activity across a clock-to-output arc, so the register file's read
# data would go without its simulated activity. Power reads a copy whose read arc is
# combinational, as in sign-off's power run.
IDLE_MACRO_LIB = $(IDLE_DIR)/fakeregfile_64x64.lib
IDLE_LIBS = $(filter-out %/fakeregfile_64x64.lib,$(call check_libs,TT)) $(IDLE_MACRO_LIB)

$(IDLE_MACRO_LIB): $(CHECK_LIB_DIR)/fakeregfile_64x64.lib
	@mkdir -p $(dir $@)
	@test "$$(grep -c 'timing_type : rising_edge;' $<)" -eq 1 || { echo "FAIL expected one clock-to-output arc in $<"; false; }
	sed 's/timing_type : rising_edge;/timing_type : combinational;/' $< > $@

# Runs the bench for $(1) core cycles into dump $(2), logging to $(3)
define idle_sim
	@mkdir -p $(IDLE_DIR) $(dir $(2))
	@timeout $(CHECK_TIMEOUT) $(POPPY) sim -nospecify --threads $(CHECK_THREADS) --timescale 1ns/1ps --top idle_tb \
	  -initreg 0 --x-initial 0 $(CHECK_CELLS) $(CHECK_OWN_MODELS) $(IDLE_NETLIST) tests/idle/idle_tb.sv \
	  +cycles=$(1) +vcd=$(2) $(CHECK_PLUSARGS) > $(3) 2>&1; status=$$?; \
	if [ $$status -ne 0 ] || grep -q 'IDLE FAIL' $(3) || ! grep -q '^idle window:' $(3); then \
	  grep -m 5 'IDLE FAIL\|error' $(3) || tail -5 $(3); echo "FAIL idle simulation ended with status $$status ($(3))"; false; \
	fi
	@grep '^idle window:' $(3)
endef

# Runs the power script on dump $(1) and log $(2) with report $(3), logging to $(4)
idle_power_run = IDLE_LEFS="$(CHECK_LEFS)" IDLE_LIBS="$(IDLE_LIBS)" IDLE_DEF=$(IDLE_DEF) IDLE_SDC=$(IDLE_SDC) \
  IDLE_SPEF=$(IDLE_SPEF) IDLE_VCD=$(1) IDLE_LOG=$(2) IDLE_SCOPE=idle_tb/dut IDLE_CYCLES=$(IDLE_CYCLES) \
  IDLE_LIMITS=$(IDLE_LIMITS) IDLE_REPORT=$(3) timeout $(CHECK_TIMEOUT) $(OPENROAD) -threads $(CHECK_THREADS) \
  -no_splash -exit scripts/idle_power.tcl > $(4) 2>&1

.PHONY: idle-power idle-power-fails
idle-power: $(IDLE_NETLIST) $(CHECK_CELLS) $(IDLE_MACRO_LIB)
	$(call idle_sim,$(IDLE_CYCLES),$(IDLE_VCD),$(IDLE_LOG))
	@rm -f $(IDLE_REPORT)
	@$(call idle_power_run,$(IDLE_VCD),$(IDLE_LOG),$(IDLE_REPORT),$(IDLE_DIR)/power.log); status=$$?; \
	grep '^idle \|^FAIL\|^Error\|^\[ERROR' $(IDLE_DIR)/power.log; \
	if [ $$status -eq 124 ]; then \
	  echo "FAIL idle power timed out ($(IDLE_DIR)/power.log)"; false; \
	elif [ $$status -ne 0 ] || grep -q '^FAIL' $(IDLE_DIR)/power.log; then \
	  grep -q '^FAIL' $(IDLE_DIR)/power.log || echo "FAIL idle power ended with status $$status ($(IDLE_DIR)/power.log)"; false; \
	elif ! grep -q '^idle power:' $(IDLE_DIR)/power.log || [ ! -s $(IDLE_REPORT) ]; then \
	  echo "FAIL idle power gave no figure ($(IDLE_DIR)/power.log)"; false; \
	fi

# Must fail on a missing dump, an empty one and a run of half the cycles asked, each with its own
# line
IDLE_FAILS_DIR = $(IDLE_DIR)/fails

idle-power-fails: $(IDLE_NETLIST) $(CHECK_CELLS) $(IDLE_MACRO_LIB)
	@mkdir -p $(IDLE_FAILS_DIR)
	@rm -f $(IDLE_FAILS_DIR)/missing.vcd
	@: > $(IDLE_FAILS_DIR)/empty.vcd
	$(call idle_sim,$$(($(IDLE_CYCLES) / 2)),$(IDLE_FAILS_DIR)/short.vcd,$(IDLE_FAILS_DIR)/short.log)
	@failed=0; \
	for dump in missing empty short; do \
	  case $$dump in \
	    missing) expected='^FAIL no activity file' ;; \
	    empty) expected='^FAIL activity file .* is empty' ;; \
	    short) expected='^FAIL the run dumped [0-9]* core cycles, fewer than' ;; \
	  esac; \
	  out=$(IDLE_FAILS_DIR)/$$dump.out; \
	  if $(call idle_power_run,$(IDLE_FAILS_DIR)/$$dump.vcd,$(IDLE_FAILS_DIR)/short.log,$(IDLE_FAILS_DIR)/$$dump.txt,$$out); then \
	    echo "idle-power passed the $$dump dump"; failed=1; \
	  elif ! grep "$$expected" $$out; then \
	    echo "idle-power failed on the $$dump dump without its own line ($$out)"; tail -3 $$out; failed=1; \
	  fi; \
	done; \
	test $$failed -eq 0

# Testbench in the simulator
# Every run of design.json, or the runs of the tests in BENCH_TESTS. A run passes on exit 0
# with its pass line.
BENCH_DIR = $(CHECKS_DIR)/bench
# The bench files are those of the design description, so a patched copy runs its own bench.
# The table read check binds into the design, which the sign-off bench may not do, so it is
# compiled here from the bench's folder and not listed in design.json.
BENCH_DESIGN_FILES = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(CHECK_DESIGN))
BENCH_FILES = $(BENCH_DESIGN_FILES) $(dir $(lastword $(BENCH_DESIGN_FILES)))dmu_read_check.sv
BENCH_FAULTS = tests/bench/review_faults.json
BENCH_TESTS ?=

# Runs plusargs $(2) on RTL files $(1), logging to $(3)
bench_sim = timeout $(CHECK_TIMEOUT) $(POPPY) sim --threads $(CHECK_THREADS) --timescale 1ns/1ps --top dmu_tb \
  $(1) $(CHECK_OWN_MODELS) $(BENCH_FILES) $(2) > $(3) 2>&1

.PHONY: bench bench-fails
bench:
	@mkdir -p $(BENCH_DIR)
	$(PYTHON) scripts/bench_runs.py $(CHECK_DESIGN) $(BENCH_TESTS) > $(BENCH_DIR)/runs.txt
	@failed=0; while read -r test seed plusargs; do \
	  log=$(BENCH_DIR)/$$test.$$seed.log; \
	  if $(call bench_sim,$(CHECK_RTL),$$plusargs,$$log) && grep -q '^BENCH PASS' $$log; then \
	    echo "PASS $$test seed $$seed"; \
	  else \
	    echo "FAIL $$test seed $$seed ($$log)"; failed=1; \
	  fi; \
	done < $(BENCH_DIR)/runs.txt; test $$failed -eq 0

# Each review case's test must fail on a copy of the RTL with that case's fault
BENCH_FAULT_RUNS = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(test + ":" + str(fault["seed"]) for test, fault in json.load(open(sys.argv[1])).items()))' $(BENCH_FAULTS))

bench-fails:
	@mkdir -p $(BENCH_DIR)/faults
	@test -n "$(BENCH_FAULT_RUNS)" || { echo "FAIL no faults in $(BENCH_FAULTS)"; false; }
	@failed=0; for run in $(BENCH_FAULT_RUNS); do \
	  test=$${run%:*}; seed=$${run#*:}; \
	  planted=$$($(PYTHON) scripts/plant_fault.py --faults $(BENCH_FAULTS) --run $$test --out $(BENCH_DIR)/faults/$$test) || { echo "$$planted"; failed=1; continue; }; \
	  rtl=$$(echo " $(CHECK_RTL) " | sed "s| $${planted% *} | $${planted#* } |"); \
	  log=$(BENCH_DIR)/faults/$$test.$$seed.log; \
	  $(call bench_sim,$$rtl,+test=$$test +seed=$$seed,$$log); status=$$?; \
	  if [ $$status -eq 124 ]; then \
	    echo "FAIL $$test timed out on its fault"; failed=1; \
	  elif [ $$status -eq 0 ]; then \
	    echo "FAIL $$test passed with its fault planted"; failed=1; \
	  elif grep -q 'BENCH FAIL' $$log; then \
	    echo "caught $$test: $$(grep -m1 -i 'error' $$log)"; \
	  else \
	    echo "FAIL $$test ended with status $$status and no failure line ($$log)"; failed=1; \
	  fi; \
	done; test $$failed -eq 0
