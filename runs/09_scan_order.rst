Hold buffers and the scan order
===============================

At four lanes, hold repair after the clock tree took 3,652 buffers at 10 ps of
margin (``03_estimates_and_hold.rst``), and 2,141 of them sat on scan inputs.
We read the hold paths of that layout (run 5, before repair) at FF, with
propagated clocks and placement parasitics, to see where the launching and
capturing clocks of each scan hop part in the tree. "Launch" and "capture" are
the mean clock delays past the parting point, and "derate" is the part of the
skew that the 5% derates add on that unshared part, found against a second
session without derates.

=================  =====  =====================  =========  ===========  ===============  ===========
Clocks part at     Hops   Launch / capture (ps)  Skew (ps)  Derate (ps)  Mean slack (ps)  Under 10 ps
=================  =====  =====================  =========  ===========  ===============  ===========
the same leaf      3,410  1.7 / 2.1              0.5        0.2          +19.1            0
the leaf's parent  256    29.3 / 33.9            4.7        3.2          +16.4            29
two levels up      194    30.6 / 36.7            6.1        3.4          +11.4            41
three levels up    1,294  65.2 / 78.2            12.9       7.1          +6.7             894
four levels up     1,365  103.0 / 121.2          18.2       11.2         +2.2             957
=================  =====  =====================  =========  ===========  ===============  ===========

Every scan hop under 10 ps of hold slack had clocks that part above the leaf.
Where two neighbours shared a leaf, the worst hop still had +11.5 ps. The
chains had been stitched by location before the tree existed, so 3,109 of the
6,519 hops joined flops on different leaves, most of them three or four levels
apart, where a gated subtree meets a free one. The worst hop
(``result_product[179]`` to ``result_full``) parted at the first level: the
launch came through a clock-gate subtree 98.4 ps after the parting point and
the capture through three buffers at 172.8 ps, and the derates added 13.4 ps,
for -54.6 ps. Without derates 279 hops are still below 0, so the skew between
gated and free branches matters as much as the derates.

The fix is a stage between the tree and repair (``flow/scan_order.tcl``). It
groups the ``clk`` scan flops by the net on their clock pin, sorts the groups
south to north and cuts the list into eight bands of equal count, so that only
a group that straddles a cut is split. Each chain runs east along the lower
half of its band and back west along the upper half, group by group, and
starts and ends at the groups nearest the west edge. The ring chain is ordered
the same way. The stage keeps the other rules of the first stitching: no chain
mixes clocks, none ends on a synchronizer's first stage, and each ``scan_out``
keeps its port buffer. It fails if a net is left without a driver or a load.

==================================  ====================  =====================  ====================  =====================
Figure                              4 lanes, by location  4 lanes, along leaves  5 lanes, by location  5 lanes, along leaves
==================================  ====================  =====================  ====================  =====================
Hops between leaves                 3,109                 273                    3,088                 296
Hops under 10 ps before repair, FF  1,921                 116                    not read              not read
Hold buffers after the tree         3,652                 1,629                  3,089                 1,500
of them on scan inputs              2,141                 133                    1,712                 97
Setup at SS after repair            +63.6 ps              +58.7 ps               +105.8 ps             +136.7 ps
Hold at FF after repair             +10.0 ps              +10.1 ps               +9.4 ps               +10.1 ps
Scan chain wire                     12.4 mm               17.2 mm                not read              16.4 mm
==================================  ====================  =====================  ====================  =====================

The five-lane columns are the placement of run 9, repaired once with the stage
bypassed and once with it. Global routing adds 383 more hold buffers in run 9,
so the layout has 1,883 in all, against 5,751 in run 6, which also lacked the
lane anchors. The scan shift simulation passes on netlists of both reordered
layouts (``make scan-shift``), and still fails on its two planted faults.

The remaining hold buffers are mostly functional. About 1,400 sit on register
file inputs and other endpoints whose hold needs them at every corner, as the
register files want about 50 ps of hold. The 296 hops that still cross leaves
part three or four levels up and take about 100 buffers. Ordering the groups so
that a chain crosses from late leaves into early ones would need the clock
arrivals in the stage, and was not tried. The longer scan wire adds a little
load to each flop's output, which the repair after the tree absorbs.
