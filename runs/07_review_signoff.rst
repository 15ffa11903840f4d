Sign-off after the second plan review
=====================================

The second plan review (rows R1 to R4 of the review table) changed no logic. It added four
directed tests, run as ``test=review_r``, and one assertion in the ring module. Synthesis of the
new RTL wrote a netlist identical byte for byte to the frozen one, so the layout is still run 5.

``make signoff`` ran on a fresh clone of commit eb662c3, with an empty build folder, in
27 min on 8 threads. It rebuilt synthesis, the layout to GDS and the views, ran the whole
sign-off command and then the project's own checks::

    PASS  bench        16 of 16 items passed, 670 s
    PASS  gatesim      24 of 24 items passed, 945 s
    PASS  mutants      2 of 2 items passed, 1049 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dmu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    ci: 6 passed, 0 failed
    verdict: PASS

The figures equal run 5's to the last digit: setup +79.285 ps at SS, hold +8.669 ps at FF,
32,078 placed cells, 68.767 mW, 1.646% static drop, lane interval 15.98 and latency 31 cycles.
The accumulate loop's worst lane has +557.8 ps of setup at SS and +18.1 ps of hold at FF.

The clone lay outside the project's folder, so the sign-off command found no locked limits there
and marked its lock check not applicable. The lock was compared in the bench-only sign-off run
on the working copy of the same commit, which passed with 2 of 2 items. That run also gave 100%
line and branch coverage and caught 30 of 30 and 20 of 20 mutants.

Not covered by these runs: the four-state check in the reset order outside the power-up rule,
which stays open in ``signoff/pending``.
