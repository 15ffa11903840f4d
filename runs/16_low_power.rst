=====================================================
Runs 18 to 22: the low-power derivative
=====================================================

The low-power derivative gates each register file's ``rclk`` and ``wclk`` with
the port's own enable (``power/rtl.patch``), on release 1.4's sources and
bench, and is laid out from the compact derivative's floorplan, grid, spares
and settings with release 1.4's pins. What the runs had to settle is where the
20 gated pins land on the clock tree, since gate and buffer add about 68 ps
behind whatever net the gate hangs on. All five runs went through to the final
database. Synthesis gave 31,612 cells against release 1.4's 31,608, with 120
clock gates against 100.

Run 18: the release's branch walk
---------------------------------

The first macro-clock step kept the release's rule: take the register leaf
nearest the pin, walk its branch up to the root, and hang the gate's clock
input on the level where the pin lands closest to the register mean at SS. The
gates stayed where placement had put them, 4 µm from their pins except lane
1's high read gate, 20.9 µm away. The levels of a branch lie about 50 ps apart,
so the leaf level left every pin late::

    g_lane\[0\].u_lane.u_table.u_low/wclk: gate ... on clknet_leaf_7_clk, 4.4 um from the pin,
      late arrival 264.2 ps against a mean of 244.4 ps
    g_lane\[4\].u_lane.u_table.u_low/wclk: gate ... on clknet_leaf_12_clk, 4.1 um from the pin,
      late arrival 278.8 ps against a mean of 244.4 ps

The flow's final report read +100.8 ps of setup at SS and +10.4 ps of hold at
FF, with 38,693 cells, of which 3,888 hold buffers against release 1.4's
1,653.

Run 19: gates beside the pins, a search of 30 µm
------------------------------------------------

Each gate now moves 2.5 µm beyond its pin's buffer, and its clock input tries
every net of the tree with a pin within 30 µm, still for the slow corner's
mean. The flow read +153.6 ps setup and +10.0 ps hold, with 38,001 cells and
3,219 hold buffers. ``scripts/macro_hold_buffers.py``, written for this run,
found 782 of them at the macro inputs against 130 in release 1.4. The own
clock check put the pins between -1.1 ps and +29.3 ps of the register mean at
SS, within its 55.6 ps bound but mostly late.

Sign-off on this layout (``signoff run signoff/dmu_low_power.toml``, 15 min)
passed 30 checks and failed two, ``rebuilt`` and ``record``, since the views
were not yet committed and ``runs/signoff.csv`` had no row for the level.
``--only power`` on the same layout gave 66.86 mW against the 72.9 mW goal.
Run 20 was started in the same folder before that run's fault runs had ended,
so its fault results are not counted, although the two planted gating faults
were caught there too.

Other clock buffers were tried at the clock-tree stage alone. Into the 25 fF
pin, ``BUFx16f`` was 1.5 ps slower than ``BUFx12``, ``BUFx6f`` 2 ps, ``BUFx8``
2.5 ps, ``BUFx24`` 5 ps and ``BUFx4f`` up to 10 ps, so ``BUFx12`` stays.

Run 20: a wider search
----------------------

With reaches of 60 µm and 100 µm and one pass, more branches came within reach
and the pins' arrivals at the clock-tree stage fell within about ±10 ps of the
mean. Taps picked for the worse of the two corners instead of the slow corner
alone chose the same nets.

==============  =============  ====================  =================
Reach           Setup at SS    Hold buffers in all   At macro inputs
==============  =============  ====================  =================
30 µm (run 19)  +153.6 ps      3,219                 782
60 µm           +135.1 ps      2,622                 500
100 µm          +159.3 ps      2,932                 444
==============  =============  ====================  =================

At the next stage the pins of the 100 µm run read -9.2 ps to +16.6 ps of the
mean at SS, mostly late, and before hold repair 112 macro inputs were short of
the 10 ps margin at FF, against 31 in the derivative. A tap's wire loads the
net that it joins, and several gates had joined one net after their own
arrivals were taken, so the arrivals read at the search were early.

Run 21: two passes, and the fast corner
---------------------------------------

A second pass takes each gate off its tap in turn and searches again with the
other 19 in place, with the register means taken afresh. At 100 µm, taps for
the worse of the two corners gave 2,902 hold buffers with 364 at the macro
inputs, and the pins read -2.5 ps to +10.3 ps of the mean at FF. The hold
misses at the macro inputs are at FF, so the rule changed to the fast corner's
mean, with the slow corner held within the clock check's bound. That gave
2,193 hold buffers, 236 at the macro inputs, and the pins read -6.7 ps to
+4.8 ps at FF. Before hold repair 63 macro inputs were short of the margin.

Run 22: the fast corner at 60 µm
--------------------------------

At 60 µm the fast corner's rule gave 2,000 hold buffers, 255 at the macro
inputs, and +151.8 ps setup in the flow. This is the level's layout. The taps
run up to 29.7 µm from their gates, and many gates of one macro pair share a
leaf net. ``signoff run signoff/dmu_low_power.toml --record`` (15 min 43 s)::

    PASS  frozen       4 of 4 items passed
    PASS  power        4 of 4 items passed
    PASS  goals        7 of 7 items passed
    PASS  faults       19 of 19 items passed
    figures: ... cell_area_um2=5811.2 ... power_mw=66.686 period_ns=1.111 setup_slack_ns=0.16453
      hold_slack_ns=0.009879 ...
    SIGNOFF PASS dmu_low_power: 31 passed; not applicable: antenna, levels, record

The own checks passed on it (``make dmu_low_power-own-checks``), the gate
report and the idle power among them.

=========================================  ====================  ====================
Figure                                     Release 1.4           Run 22
=========================================  ====================  ====================
Power on the workload (sign-off)           85.75 mW              66.69 mW
Register files' own power, ten             49.81 mW              30.81 mW
Idle power (``make idle-power-compare``)   76.22 mW              27.45 mW
Setup at SS, register / output             +126.1 / +164.1 ps    +164.5 / +251.4 ps
Setup at FF, register / output             +401.6 / +367.1 ps    +400.0 / +409.5 ps
Hold at FF / SS                            +10.3 / +31.0 ps      +9.9 / +26.5 ps
Shift setup at SS                          +975.5 ps             +981.0 ps
Gate enables, worst setup at SS / FF                             +163.1 / +582.3 ps
Gate enables, worst hold at SS / FF                              +177.7 / +88.0 ps
Macro pins from the register mean, SS      -10.5 to +13.6 ps     -20.3 to +4.8 ps
Macro pins from the register mean, FF      -6.5 to +10.8 ps      -7.3 to +8.5 ps
Clock skew at SS (flow, clock-tree stage)  68.2 ps               73.0 ps
Hold buffers in all / at macro inputs      1,653 / 130           2,000 / 255
Drop on the worse rail                     9.75 mV               7.29 mV
Cells placed, cell area                    36,370, 5,777.6 µm²   36,804, 5,811.2 µm²
Global route overflow, first / final       501 / 0 tracks        603 / 0 tracks
Loop, worst lane: setup SS / hold FF       +525.5 / +22.3 ps     +529.6 / +20.2 ps
=========================================  ====================  ====================

The gate report and the clock check read the layout's own extraction, the
others sign-off's. The LEF in ``views/dmu_low_power`` equals release 1.4's below
its title line. The idle figures come from ``make idle-power-compare``, which
runs each final netlist in the simulator for 2,000 core cycles with both clocks
running, both resets released and no request, and counts power as sign-off
does. Fed sign-off's own workload activity instead, the same script gave
release 1.4's 85.75 mW with sign-off's parasitics, which shows that it counts
corner, parasitics and allowance the same way.

Clean rebuild
-------------

``make signoff`` on a clean clone of 94400a2 placed beside the project took
114 min and rebuilt the six levels::

    SIGNOFF PASS dmu: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS dmu_eco1: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS dmu_1000: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS dmu_compact: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS dmu_compact_eco2: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS dmu_low_power: 32 passed; not applicable: antenna, levels

The own checks passed on every layout, eight on each of the first four, nine
on ECO 2's and ten on the level's, with the gate report and the idle power.
Release 1.4's idle power came out at 76.22 mW and the level's at 27.45 mW. The
final DEFs of releases 1.0 to 1.4 kept their hashes (05894bbd..., dbefec99...,
5c299833..., 19f52ba4..., c9ab7357...), and the level's equals run 22's
(b04c3c13...). The derivative's grid script, which now copies the pins from a
reference LEF when one is set, gave the derivative's DEF unchanged.
``signoff run signoff/dmu_low_power.toml --release`` on the same build then
gave SIGNOFF PASS with 32 checks passed, the record among them, in 13 min.

CI (``.ci/run`` with an empty HOME on a clean clone of 12bf1bb) passed its 18
steps in 19 min 26 s, with the level's steps in place of ECO 2's bench step and
the derivative's layout steps.

What was not checked
--------------------

- The hold buffers at the macro inputs are 255, not release 1.4's 130. The
  launching registers of the write data and address arrive up to 5 ps ahead of
  the register mean at FF in this tree, and taps aimed ahead of the mean were
  not tried.
- 222 more hold buffers sit on paths between lane registers than in release
  1.4. They come with this layout's tree and were not traced further.
- The idle figure rests on a zero-delay simulation whose registers without a
  reset start at 0. One-off runs with the cells' flops started from random
  values (seeds 1 and 2) gave the same 27.45 mW on this level, and the same
  figure on release 1.4. The register-file model always starts at 0.
- DRC ran on sign-off's one draw of 36 of the die's 147 windows.
