===================================================
Runs 16 and 17: metal-only ECO 2 on the derivative
===================================================

ECO 2 changes the compact derivative in metal alone: the job counter counts
products only (change A), and an update whose enable bits are all zero is
dropped (change B). The start is the derivative's final database as ``make``
rebuilds it, whose DEF has the hash of release 1.3 (19f52ba4...). The RTL and
bench changes are ``eco/eco2/rtl.patch`` and ``eco/eco2/tb.patch``, applied
after ECO 1's to a copy under ``build/dmu_compact_eco2/src``. The three stages
in ``flow/eco2`` edit the netlist with the spares, route the changed nets with
every other net held, and write the final database.

Reading the netlist
-------------------

Before any run, the derivative's netlist was read at both places that the plan
names. The job counter's gate enable is ``_43049_``, a ``NAND2x1`` at
(46.6 µm, 2.8 µm) of ``delivered_seen``'s ``QN`` (``_07880_``) and the
buffered synchronized reset, as the plan says. ``delivered_seen`` sits at
(46.0 µm, 2.6 µm) and ``exception_seen`` at (49.9 µm, 5.5 µm). The nearest
group is lane 1's western group under the macros, at (42 µm, 15.8 µm).

The enable flops' shared select is ``_55615_``, an ``AO21x1`` at (16.1 µm,
10.1 µm) with ``A1`` on the buffered ``ring_update`` (``net2596``), ``A2`` on
the inverted ``ring_capture`` (``_18578_``) and ``B`` on the inverted ring
reset. The ring bits' flops lie at x 31.9 µm to 37.9 µm and y 8 µm to 9 µm,
and lane 0's eastern group at (25.5 µm, 15.8 µm).

Two choices followed from the wiring of the nets that the change would touch,
read from the derivative's DEF:

===================  =========  ==============  ==========================
Net                  Length     Layers          Change
===================  =========  ==============  ==========================
``net2596`` update   16.6 µm    M2 to M5        would lose a load
``_18578_`` capture  19.4 µm    M2 to M4        loses a load
``_07880_``          6.3 µm     M2 to M4        loses and gains a load
``_07827_``          11.3 µm    M2 to M4        gains a load
ring bits 0 to 2     2.4 µm to  M2 and M3       gain a load
                     3.7 µm
ring bits 3 and 4    3.1 µm,    M2 to M4        gain a load
                     3.5 µm
===================  =========  ==============  ==========================

- The AND with "any enable bit" goes on the capture leg of the select, since
  the update net runs on M5 and rerouting it would change V4 and M5 as well.
- Lane 0's eastern group has two ``NAND2``. Its ``OAI22`` with ``A2`` and
  ``B2`` left on the tie is the third, and keeps all five gates of change B in
  one group, instead of a leg of 17 µm each way to the western group.

The spares used, listed in ``flow/eco2/spares_used.tcl``, are
``spare_lane1_under_west_INVx1_0`` and ``spare_lane1_under_west_NAND2x1_0``
for change A, and ``spare_lane0_under_east_NAND2x1_0``, ``_NAND2x1_1``,
``_NOR2x1_0``, ``_OAI22x1_0`` and ``_AO22x1_0`` for change B.

Run 16: first route, spliced into the DEF
-----------------------------------------

The edit stage reconnected seven spares (13 inputs, 7 outputs) and listed 17
changed nets. The route stage read the edit stage's DEF into a fresh session,
made every other routed net special with its own shapes (38,013 nets, 797,307
shapes), destroyed the changed nets' wires, and routed them on M2 to M4 with
global and detailed routing: no violation and no antenna violation, in 4 s. A
script then spliced the 17 nets' new entries into the edit stage's DEF. The
final stage read that DEF and gave the same flow slacks as the derivative
(+120.7 ps setup at SS, +10.7 ps hold at FF).

The views showed the flaw of the splice. The LEF abstract differed from the
derivative's in one place only, the ``VDD`` and ``VSS`` pins, which came near
the top of the file instead of at its end::

    12,150d11
    <   PIN VDD
    ...
    3646a3508,3646
    >   PIN VDD

A database read from a DEF creates its supply terminals in the DEF's order,
while the derivative's database created them at the grid stage, after the
signal pins. The same fresh database had also lost ``dont_touch`` on every
spare gate, which lives only in the database.

Run 17: held nets set aside and put back
----------------------------------------

The route stage now reads the edit stage's database itself. Each held net's
wire is detached and kept, its shapes become special wiring for the router,
and after routing the special wiring is dropped and the wire attached again.
Every held net thus leaves the stage exactly as it came in, and the database
keeps the derivative's object order and properties. The routes of the 17 nets
came out as in run 16, with no violation (global routing 0.4 s, detailed
routing 2.3 s). The LEF abstract equals the derivative's below its title line,
and the final DEF's hash is c9ab7357...

The changed nets, from ``build/dmu_compact_eco2/reports/layers.txt`` and the
route stage's log:

==============================  =======  =======  ====================
Net                             Before   After    Layers after
==============================  =======  =======  ====================
``_07240_`` to ``_07244_``      15.3 µm  88.2 µm  M1 to M4, V1 to V3
(ring bits 0 to 4, ``QN``)
``_07827_``, ``_07880_``        17.6 µm  44.6 µm  M1 to M4, V1 to V3
(the two counter flops)
``_18578_`` (inverted capture)  19.4 µm  31.9 µm  M1 to M4, V1 to V3
two tie nets                    16.5 µm  14.2 µm  M1 to M4, V1 to V3
seven new nets                           37.7 µm  M1 to M4, V1 to V3
==============================  =======  =======  ====================

Frozen figures
--------------

``signoff run signoff/dmu_compact_eco2.toml --record``, SIGNOFF PASS with 31
checks passed::

    PASS  frozen       16 of 16 items passed
    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 17

Ports, pins, pin order, outline, base layers and clock tree are unchanged, and
so are V4, M5, V5, M6, V6, M7, V7, M8, V8 and M9. The 17 rerouted nets meet
the configuration's bound of 17, which counts them as the specification does.
A probe run with M1 to M4 and V1 to V3 held instead failed on each of them,
with ``VIA12`` counted on M1 as well as on V1 and M2::

    layer/M1 fail 16 changes: _07240_ (VIA12 new at 25.407 15.777), ...
    layer/M4 fail 11 changes: _07240_ (VIA34 new at 25.281 13.788), ...

So seven masks change: M1, V1, M2, V2, M3, V3 and M4.

Timing at the changed endpoints
-------------------------------

``make dmu_compact_eco2-endpoints`` times the job counter's gate enable and
the five enable flops' ``D`` on the derivative's and the ECO's DEF and SPEF, at
each corner in both modes. Slack in ps, func mode:

==========================================  ========  ========  ========  ========
Path                                        SS        SS        FF        FF
                                            before    after     before    after
==========================================  ========  ========  ========  ========
Gate enable, setup, worst (from the         +617.8    +615.9    +834.4    +833.7
reset synchronizer)
Counter flops to the gate enable, setup     +838.6    +758.4    +948.1    +906.2
Gate enable, hold                           +130.3    +196.0    +68.0     +100.1
Enable flops' ``D``, setup, worst (from     +5,725.6  +5,661.4  +5,841.9  +5,810.1
``ring_update``)
Ring bits to the enable flops, setup        +9,777    +9,566    +9,873    +9,760
Enable flops' ``D``, hold, worst            +68.6     +69.7     +32.5     +33.2
==========================================  ========  ========  ========  ========

Change A's leg lost 80 ps at SS through two gates and 34 µm of wire, and the
enable's worst path, from the reset, is not on it. Change B's paths, on the
10 ns ring clock, lost 64 ps at SS. Every changed hold path only got longer.
In shift mode, with its 10 ns core clock, the gate enable's setup went from
+9,506.8 ps to +9,504.9 ps at SS and its hold is as in func mode, and the
enable flops' hold went from +69.1 ps to +70.2 ps at SS and from +32.5 ps to
+33.2 ps at FF.

Whole sign-off against release 1.3
----------------------------------

====================================  =====================  =====================
Figure (sign-off)                     Release 1.3            ECO 2, run 17
====================================  =====================  =====================
Setup at SS, register / output        +126.1 / +163.5 ps     +126.1 / +164.1 ps
Setup at FF, register / output        +401.9 / +366.5 ps     +401.6 / +367.1 ps
Hold at FF / SS                       +10.3 / +30.8 ps       +10.3 / +31.0 ps
Shift setup at SS / FF                +975.7 / +1,041.6 ps   +975.5 / +1,041.5 ps
Power, typical corner                 85.75 mW               85.75 mW
Drop, VDD / VSS                       9.75 / 9.04 mV         9.75 / 9.04 mV
Routing and DRC                       0 violations           0 violations
Wire length                           271,328 µm             271,479 µm
Cells, area                           36,370, 5,777.6 µm²    the same cells
====================================  =====================  =====================

The drop is the derivative's to the hundredth of a millivolt, since no cell or
supply shape changed and the switching changed only in a few gates on rare
events. Sign-off's DRC deck runs on 36 of the die's 147 windows of about 10 µm,
drawn by seed. The changed wires cross ten of them, at x 9.6 µm to 57.8 µm and
y 0 to 20 µm. Eighteen draws, the whole run and ``signoff run ... --only drc
--seed N`` for N from 1 to 17, all passed with no marker outside the stock
classes. By the ``V1`` shapes in the window files that they wrote, they covered
all ten. The last one, x 9.6 µm to 19.3 µm and y 0 to 10 µm, which holds part
of the inverted capture net's new route, came only with seed 11.

Clean rebuild
-------------

``make signoff`` on a clean clone of c22b10c placed beside the project took
101 min and rebuilt the five levels::

    SIGNOFF PASS dmu: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS dmu_eco1: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS dmu_1000: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS dmu_compact: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS dmu_compact_eco2: 32 passed; not applicable: antenna, levels

The own checks passed on every layout, eight on each and nine on ECO 2's,
whose floorplan check also fails once on the list with a spare left off. The
final DEFs of releases 1.0 to 1.3 kept their hashes (05894bbd..., dbefec99...,
5c299833..., 19f52ba4...), and ECO 2's equals run 17's (c9ab7357...).
``signoff run signoff/dmu_compact_eco2.toml --release`` on the same build then
gave SIGNOFF PASS with 32 checks passed, the record among them, in 16 min.

What was not checked
--------------------

- The old wires of the nets that only gain a load were rerouted whole, not
  trimmed, so M4 and V3 change. Keeping them was not tried.
- The held clock nets were special wiring while the router ran, so the new
  wires kept the default spacing to them, not the clock nets' doubled spacing.
- The router's violation count and the antenna check cover the changed nets
  only, and sign-off's ``routing`` check covers the whole die.
