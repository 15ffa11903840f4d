Own checks on the signed-off layout
===================================

``make own-checks`` ran the project's own checks on layout run 5 (``6_final.def`` and the
extracted ``dmu.spef``) after sign-off run 2. All six passed::

    === check-floorplan passed in 8 s
    scan chains PASS
    PASS xcheck rtl, ring reset first          PASS xcheck netlist, ring reset first
    PASS xcheck rtl, overlap reset first       PASS xcheck netlist, overlap reset first
    PASS SLVT share 1.2% against at most 25%
    PASS clock skew at the port registers and register file pins
    ci: 6 passed, 0 failed

Scan chains, traced in the routed netlist and shifted in the simulator with ``scan_en`` high::

    chain  clock     length  inversions  polarity   simulated
        0  clk          798         798  true       798 true
        7  clk          799         823  inverting  799 inverting
        8  ring_clk     143         143  inverting  143 inverting

Chains 1 to 6 are 798 flops long and true. With the four reset-synchronizer flops that the
chains leave out, that accounts for all 6,532 registers.

Clock arrival at SS (the bound is 55.6 ps, 5% of the period, from the register mean)::

    group                          pins       min       max      mean    spread
    all clk registers              6387     224.1     252.2     238.5      28.0
    port registers                  431     225.3     246.7     239.1      21.5
    register file clock pins         16     218.9     263.3     246.4      44.5

The register files of lane 2 are clocked 25 ps after the register mean, and those of lane 3 are
20 ps before it. Both stay inside the bound.

The per-lane accumulate-loop report, which ``make loop-report`` writes
(``scripts/loop_report.tcl``, one corner a session), gives these slacks in ps::

    lane path                        corner    setup     hold
    0    table read -> accumulator   SS        557.8     50.3
    0    accumulator -> accumulator  SS        566.7     76.4
    0    table read -> accumulator   FF        807.2     18.1
    0    accumulator -> accumulator  FF        811.9     34.4
    1    table read -> accumulator   SS        558.3     46.2
    1    accumulator -> accumulator  SS        580.9     78.4
    1    table read -> accumulator   FF        807.3     18.3
    1    accumulator -> accumulator  FF        821.1     36.3
    2    table read -> accumulator   SS        564.5     51.1
    2    accumulator -> accumulator  SS        592.9     78.1
    2    table read -> accumulator   FF        808.9     18.9
    2    accumulator -> accumulator  FF        824.2     36.2
    3    table read -> accumulator   SS        567.5     46.0
    3    accumulator -> accumulator  SS        573.2     80.1
    3    table read -> accumulator   FF        809.0     17.9
    3    accumulator -> accumulator  FF        820.8     37.0

The accumulate loop keeps about half the period at SS in every lane, so the lane adder, at
+79 ps, sets the clock.

Not run in this pass: the four-state check in the order that releases ``rst_n`` before the ring
was ever reset, which fails and stays listed in ``signoff/pending``.
