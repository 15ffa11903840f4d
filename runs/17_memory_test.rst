=====================================================
Runs 23 and 24: the memory test derivative
=====================================================

The memory test derivative adds a sequencer, a stage in each lane and the
ring's test fields to release 1.5 (``memory_test/rtl.patch``), and is laid out
from the low-power level's floorplan, grid, spares, pins and settings, with its
macro-clock step. Synthesis gave 32,467 cells against release 1.5's 31,612
(+855, where the plan counted about 1,500), with 126 clock gates against 120. Both runs went through to the final database and routed with no
violation. What they had to settle is whether the lanes still route with about
1,500 more cells in the fixed outline, and where the register files' clock pins
land now that the lane stages launch into their inputs too.

Run 23: the low-power level's rule
----------------------------------

The first run kept the low-power level's settings unchanged. Placement came
out at 69% of the core, as the plan expected, and the densest column, lane 2,
at 76.2% by ``make dmu_memory_test-run-lane-cells`` on the global-route DEF,
against 74.8% in release 1.5. Global routing ended with no overflow and its
tightest area at 105% of what detailed routing can fill (release 1.5: 107%),
and detailed routing ended clean after six iterations. The flow's final report
read +126.6 ps of setup at SS and +9.4 ps of hold at FF, with 38,204 cells.

The hold repair was the problem. ``make dmu_memory_test-hold-buffers`` counted
2,566 hold buffers, 470 of them at the register files' inputs, against release
1.5's 2,000 and 255. The taps still aimed every pin at the fast-corner mean of
all the registers, and the pins landed a few ps after it::

    pass 2, g_lane[0].u_lane.u_table.u_high/rclk: gate on clknet_leaf_7_clk, 5.4 um away,
      arrival 274.1 ps at the slow corner and 139.6 ps at the fast one, against means of
      262.7 and 132.8 ps

A register-file input holds at FF only if its data arrives 50 ps (the view's
hold) plus 8 ps of uncertainty after its clock. Every input now has a
multiplexer behind a lane register, and the launching registers, the stage's
among them, sit on leaves that arrive at various times around the mean.

Run 24: taps aimed at the launching registers
----------------------------------------------

Release 1.5 listed taps aimed ahead of the register mean as not tried. The
macro-clock step got a setting, ``macro_clock_tap_aim``, which set to
``launch`` makes each pin's fast-corner aim the mean arrival of the registers
that launch into that port's inputs (``get_fanin -startpoints_only`` from the
write data, address and enable pins for ``wclk``, from the read address and
enable for ``rclk``), and keeps the slow corner within the clock check's
bound of the register mean. Unset, the step is as before, and release 1.5
rebuilt to its final DEF (b04c3c13...). The aims came out between 128.8 ps and
137.2 ps at FF against a register mean of about 133 ps::

    pass 2, g_lane[1].u_lane.u_table.u_high/wclk: gate on clknet_leaf_0_clk, 29.7 um away,
      arrival 261.0 ps at the slow corner and 137.3 ps at the fast one, against means of
      264.4 and 128.9 ps

The hold buffers fell to 1,632 in all and 142 at the register-file inputs,
fewer than release 1.5's 2,000 and 255 and close to release 1.4's 130, and
setup in the flow rose to +142.4 ps. Lane 2 placed at 75.6% at global route,
the tightest area again at 105%, and routing ended clean. This is the level's
layout, and the setting stays in ``flow/dmu_memory_test.tcl``.

=========================================  ====================  ====================
Figure (flow, own checks)                  Run 23                Run 24
=========================================  ====================  ====================
Tap aim at FF                              register mean         launching registers
Setup at SS / hold at FF (flow)            +126.6 / +9.4 ps      +142.4 / +9.6 ps
Hold buffers in all / at macro inputs      2,566 / 470           1,632 / 142
Cells placed, cell area                    38,204, 6,018.9 µm²   37,241, 5,946.2 µm²
Lane 2 at global route                     76.2%                 75.6%
Tightest global-route area                 105%                  105%
=========================================  ====================  ====================

Own checks on run 24 (``make dmu_memory_test-own-checks``): the register-file
clock pins lie -21.7 ps to +9.1 ps from the register mean at SS and -10.3 ps to
+6.4 ps at FF, within the 55.6 ps bound. The gate report gives the 20 gates'
enables +207.0 ps of setup at SS and +609.6 ps at FF, and +172.6 ps and
+88.5 ps of hold, so the extra multiplexer in the read enable's cone did not
make the gates bind. The loop report gives the worst lane +517.6 ps of setup
at SS (lane 2, table read to accumulator) and +24.3 ps of hold at FF (lane 0).
The idle check read 27.44 mW. The four-state check, with the level's own bench
that runs a test from reset, passed on the RTL and the synthesized netlist
with both reset orders.

Sign-off on run 24
------------------

A first sign-off run of the logic, layout and timing groups on run 24 (7 min
19 s), before the bench was ready, passed 17 checks and failed ``frozen``,
since a search and replace in the new configuration had pointed the frozen
start at the level's own DEF, and ``power``, ``ir`` and ``macros``, since the
bench's register-file model was not yet in place. With both fixed,
``signoff run signoff/dmu_memory_test.toml`` on run 24 (25 min 18 s) passed
31 checks and failed ``record`` alone, since ``runs/signoff.csv`` had no row
for the level yet::

    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  power        4 of 4 items passed
    PASS  goals        8 of 8 items passed
    PASS  faults       23 of 23 items passed
    figures: ... bench_memory_test_cycles=1318 ... cell_area_um2=5946.2 ... power_mw=66.212
      setup_slack_ns=0.15257 hold_slack_ns=0.006844 ...

=========================================  ====================  ====================
Figure                                     Release 1.5           Run 24
=========================================  ====================  ====================
Power on the workload (sign-off)           66.69 mW              66.21 mW
Internal, switching, leakage               36.05, 4.30, 1.34 mW  35.57, 4.30, 1.34 mW
Ten register files' own power              30.81 mW              30.46 mW
Idle power (own check)                     27.45 mW              27.44 mW
Setup at SS, register / output             +164.5 / +251.4 ps    +152.6 / +259.3 ps
Setup at FF, register / output             +400.0 / +409.5 ps    +402.2 / +414.6 ps
Hold at FF / SS                            +9.9 / +26.5 ps       +6.8 / +30.5 ps
Shift setup at SS                          +981.0 ps             +961.9 ps
Gate enables, worst setup at SS / FF       +163.1 / +582.3 ps    +207.0 / +609.6 ps
Macro pins from the register mean, SS      -20.3 to +4.8 ps      -21.7 to +9.1 ps
Macro pins from the register mean, FF      -7.3 to +8.5 ps       -10.3 to +6.4 ps
Hold buffers in all / at macro inputs      2,000 / 255           1,632 / 142
Drop, ``VDD`` / ``VSS``                    7.29 / 6.95 mV        7.32 / 6.85 mV
SLVT share                                 1.1%                  0.5%
Cells synthesized / placed                 31,612 / 36,804       32,467 / 37,241
Cell area                                  5,811.2 µm²           5,946.2 µm²
Densest column at global route             74.8% (lane 2)        75.6% (lane 2)
Loop, worst lane: setup SS / hold FF       +529.6 / +20.2 ps     +517.6 / +24.3 ps
Test length (bench)                                              1,318 cycles
=========================================  ====================  ====================

The worst hold at FF is an input path, ``res_ready`` into the counters'
delivered register, at +6.8 ps against release 1.5's +9.9 ps on the same kind
of path. It depends on the port budget's reference to the tree, and the flow's
own report read +9.6 ps. The sign-off figures are sign-off's, the gate report,
clock check and loop report read the layout's own extraction.

Coverage reached 100% of the 481 lines and 191 of 193 branches. The two
branches left are the counters' branch that release 1.4 already left, and the
sequencer's idle state without a start, which its clock gate never clocks:
the gate opens only on a start, a state other than idle, or ``rst_n``. All 30
and all 20 drawn mutants were caught, and the five planted faults of the level
with them.

Clean rebuild
-------------

``make signoff`` on a clean clone of 9708d0a placed beside the project took
134 min and rebuilt the seven levels, the layouts in five groups side
by side and the sign-off runs one at a time with another level's own checks
beside each::

    SIGNOFF PASS dmu_memory_test: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS dmu: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS dmu_eco1: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS dmu_1000: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS dmu_compact: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS dmu_compact_eco2: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS dmu_low_power: 32 passed; not applicable: antenna, levels

The own checks passed on every layout: eight on each of the first four
levels, nine on ECO 2's with release 1.4's idle power, and ten on each of the
low-power and memory test levels (27.45 mW and 27.44 mW idle). The final DEFs
of releases 1.0 to 1.5 kept their hashes (05894bbd..., dbefec99...,
5c299833..., 19f52ba4..., c9ab7357..., b04c3c13...), and the level's equals
run 24's (477c372e...). ``signoff run signoff/dmu_memory_test.toml --release``
on the same build, started once the level's stage had passed and run on 3
threads beside the other stages, gave SIGNOFF PASS with 32 checks passed, the
record among them, in 52 min 16 s.

What was not checked
--------------------

- The test finds faults of the classes that the bench's register-file model
  injects. A real register file's faults, and the write mask pins, which stay
  tied high, are not covered by any check.
- The test is exercised in the simulator and by sign-off's gate-level runs at
  zero delay. It is timed as every other path, in functional mode, and has no
  mode of its own.
- DRC ran on sign-off's draw of the die's windows, as for every level.
