Parasitic estimates and the hold margin
=======================================

With a separate wire resistance and capacitance for clock nets, the router switched every
estimate away from the extraction rules, and its global-route slack read 58 ps where extraction
gave 92 ps. Without that setting the estimate follows the rules: +169.4 ps at global route
against +171.6 ps extracted in run 4. The clock wire setting was dropped.

Run 4 repaired hold with 20 ps of margin at both corners, which took 8,194 hold buffers, 6,735 of
them on scan hops between neighbouring flops. A sweep of the margin at the repair stage gave::

    margin (ps)      0      5     10     15     20
    hold buffers  2,460  2,928  3,568  5,198  8,381

The flow's hold figure at the fast corner lay within 1 ps of sign-off's (+18.0 against +17.1 ps),
so 10 ps of margin is enough, and run 5 uses it.

=========================  ==================  =========================
Figure                     Run 4 (20 ps)       Run 5 (10 ps, new RTL)
=========================  ==================  =========================
Setup, flow                +171.6 ps           +54.5 ps
Hold FF, flow              +18.0 ps            +8.7 ps
Hold buffers               8,194               3,652
Cells                      35,941              32,078
=========================  ==================  =========================

Run 5 also took the two RTL fixes of the credit logic and the output flags. Its setup slack
fell by 117 ps, on the same lane-adder path (about 958 ps of logic), because synthesis of the
new netlist built that adder differently. The margin is still 5% of the period.
