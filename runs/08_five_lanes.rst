Five lanes: outline, lane placement and the M8 rows
===================================================

``LANES`` went from 4 to 5, the count whose first synthesis comes nearest the
size estimate. Synthesis maps 31,552 cells, 7,900 of them flops, with ten
register files. After the scan swap the cells and macros take 7,631 µm², and at
53% and 4:1 the nearest outline on the placement grid is 222 rows of 4,440
sites, 239.76 µm by 59.94 µm, which the netlist fills to 53.1%::

    utilization 53.1% (7632 um2 of cells and macros in 14371 um2 of core)
    outline at 53%: 222 rows of 4440 sites (239.76 x 59.94 um), centre column 19.71 um beside 5 lanes of 44.01 um

Run 6 laid out the new floorplan with the four-lane flow otherwise unchanged.
It reached GDS in 2 min 19 s with no routing violation, +146.5 ps of setup at
SS and +7.9 ps of hold at FF (flow figures), and sign-off's tap rule passed on
its placement, with rows of only 10.58 µm beside the outer macros.

The floorplan check then found that placement had not kept the lanes apart.
Each lane's read register and accumulator should lie in its own column, but
the placer pulled the accumulators of lanes 0 and 1 into the centre column and
beyond, and the low product registers of all five lanes gathered near the
collector:

======  =============  ===================  ============
Lane    Group          Outside the column   Farthest out
======  =============  ===================  ============
0       accumulator    188 of 215           145.21 µm
1       read register  39 of 128            10.80 µm
1       accumulator    152 of 215           105.95 µm
2       accumulator    42 of 215            28.46 µm
3       accumulator    11 of 215            6.32 µm
4       accumulator    51 of 215            44.06 µm
======  =============  ===================  ============

The lanes' input registers and clock gates were pulled towards the front end
in the same way (lane 4's job clock gate stood at x = 34.6 µm, in lane 0).

Run 7 put each lane's cells into an inclusive region over its column. It
stopped in the first global placement. The placer closes a region that holds
cells to every other cell, whatever its type, and after synthesis most of a
lane's gates no longer carry its module's name, so only 1,334 of each lane's
cells joined its region and the rest, which needed 243% of the centre column's
rows, did not fit there. The placer's own lines are kept with the tool notes
(``tools/README.rst``, "Log excerpts").

Run 8 instead placed each lane's 343 read-register and accumulator flops by
rule and held them through both global placements: the read registers in the
rows beside their macro's pin edge, the accumulator digits west to east in
digit order under the macros, and the low product register below the low half.
The legalizer then takes them like any other cell. One flop of lane 2 ended
1.24 µm outside its column, because the outer digits sat on the lane's edge.
Run 9 keeps them 1 µm inside, and all five lanes pass, with the flops' logic
around them.

A fresh review of the five-lane plan (``doc/design_review.rst``, L5) showed
that the M8 strap rows kept from four lanes sat 0.576 µm from the macros' supply
vias of the other net at the new macro height, and that choosing the power
row apart from the ground row gives more room. The grid script now picks each
net's row by query: ground on row 4 and power on row 7, 0.696 µm and 0.702 µm
from the nearest via of the other net.

Run 9 also has the scan chains reordered along the clock tree
(``09_scan_order.rst``).

=============================  ===========  ===========
Figure (flow)                  Run 6        Run 9
=============================  ===========  ===========
Setup at SS, final             +146.5 ps    +164.5 ps
Hold at FF, final              +7.9 ps      +10.1 ps
Hold buffers                   5,751        1,883
Cells                          39,844       36,093
Cell area                      6,013.8 µm²  5,717.2 µm²
Global route overflow          0            0
Router violations              0            0
Lanes passing the column rule  0 of 5       5 of 5
=============================  ===========  ===========

A sign-off run was started on run 6 but stopped when a later layout was built
into the same folder under it, so none of its figures is used. Sign-off now reads a
saved copy of the layout that it judges (``-D layout=build/runs/NAME``).
