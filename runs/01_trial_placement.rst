Trial placement on the first outline estimate
=============================================

The first full netlist (25,769 cells, 6,532 registers, LANES = 4) was placed on the plan's first
outline, 244.08 x 61.02 um (226 rows by 4,520 sites). Placement took 38 s on 8 threads and the
early sign-off run passed lock, placement taps, sdc, constrained and exceptions.

Timing before the clock tree, with ideal clocks, estimated parasitics, 5% derate and 33 ps of
setup uncertainty::

    worst setup slack   +88.9 ps   g_lane[0].operand_addend[4] -> g_lane[0].sum[121]  (953 ps cells, 6 ps wire)
    accumulate loop     +492 ps    g_lane[3] high_data[56] -> digits[117]
    worst hold          -8.6 ps    request input registers (minimum input delay 0, before repair)

The lane adder's carry tree sets the clock, as planned, and wire is a small part of it. The
accumulate loop has about 45% of the period to spare.

The floorplan check failed on one item: utilization was 41.8% (6,219 um2 of cells and macros after
the scan swap in 14,894 um2 of core) against the specification's 53%. The logic needs far fewer
cells than the plan estimated (about 19,300 logic cells against 41,700), so cells and macros take
6,219 um2 where the plan's outline assumed 7,920 um2. The cells cluster at a global placement
overflow of 0.099 and the east end of the strip stays nearly empty.

Fix: the outline was recomputed from the measured area at 53% and 4:1, on the placement grid,
201 rows by 4,020 sites (217.08 x 54.27 um, 52.8%). The lanes keep the 14 um rows beside each
macro pair (942 sites, 50.868 um a lane), and the centre column takes the remaining 13.61 um.

================  ===================  ===================
Figure            Before               After (run 2)
================  ===================  ===================
Outline           244.08 x 61.02 um    217.08 x 54.27 um
Utilization       41.8%                52.8%
Rows beside pair  16.9 um              14.04 um
================  ===================  ===================
