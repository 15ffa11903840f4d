Five-lane sign-off
==================

The layout of run 9 went to a whole sign-off run twice. The first run left out
the function and project groups while the testbench was being brought to five
lanes (``--only timing,layout,decks,logic``), and passed all 21 checks that it
ran. The second was a whole run in the project's checkout, on a saved copy of
the same layout (``-D layout=build/runs/run9``), with ``--record``. It took 19
min 41 s on 8 cores::

    PASS  slack        39 of 39   note: paths that touch fakeregfile_64x64 are estimates
    PASS  coverage     3 of 3     lines 371 of 371, branches 130 of 130
    PASS  mutants      2 of 2     30 of 30 and 20 of 20 caught
    PASS  gatesim      24 of 24
    PASS  ir           2 of 2     note: static, with ideal supplies: VDD over its 42 pin shapes on M9
    PASS  drc          3 of 3     note: the deck ran on 36 of the die's 168 windows
                                  note: 16957 markers lie in 17 rules that stock blocks break too
    PASS  goals        3 of 3     3.196 (at most 3.2), 15.98 (at most 16), 31 (at most 32)
    SIGNOFF PASS dmu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lock check passed, since the checkout lies beside the locked limits. The
record check had nothing to compare, because this run wrote the figures to
``runs/signoff.csv``.

``make signoff`` then rebuilt everything from a clean clone of commit fbcc5c2,
placed beside the project so that the lock check applies, in 28 min 19 s. The
layout came out identical to run 9 (the same final DEF, byte for byte), and the
run gave::

    PASS  lock         2 of 2 items passed
    PASS  goals        3 of 3 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS dmu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    ci: 6 passed, 0 failed
    verdict: PASS

The last lines are the project's six own checks on the rebuilt layout. The CI
script (``.ci/run``) passed 7 of 7 steps on another clean clone of fbcc5c2
with an empty HOME, in 15 min 14 s while the rebuild ran beside it.

=============================  ====================  ====================
Figure                         Four lanes, run 5     Five lanes, run 9
=============================  ====================  ====================
Setup slack, func SS           +79.3 ps              +181.8 ps
Hold slack, FF / SS            +8.7 / +23.7 ps       +9.7 / +30.6 ps
Clock skew / port skew         29.4 / 12.2 ps        26.7 / 18.0 ps
Power (typical corner)         68.8 mW               85.7 mW
Static IR drop                 1.65% (11.5 mV)       1.65% (11.5 mV)
Placed cells, cell area        32,078, 4,903.9 µm²   36,093, 5,717.2 µm²
Die                            217.08 x 54.27 µm     239.76 x 59.94 µm
Coverage, mutants              100%, 100% and 100%   100%, 100% and 100%
Block and lane interval        4.0 and 15.98         3.196 and 15.98
=============================  ====================  ====================

Setup gained 102 ps over four lanes. The worst path is still the lane adder's
carry tree, now in lane 4 (``operand_augend[0]`` to ``sum[126]``), and the
accumulate loop keeps over 520 ps in every lane. Hold at FF keeps the 10 ps
margin of repair, less 0.3 ps after extraction.

The project's own checks ran on the same layout and passed: the floorplan and
scan check, the scan shift simulation through all nine chains, the four-state
check in both orders within the power-up rule, the SLVT share (1.0%), the clock
arrival at the port registers and register-file pins, and the per-lane loop
report (worst +524.2 ps setup at SS in lane 1, +18.6 ps hold at FF in lane 1).

Not checked by these runs: the deck's DRC covered a sample of 36 windows, ASAP7
has no antenna rules and no LVS deck (the GDS was traced to the cells' pins),
and the register files stay black boxes with no layout and a typical-only
timing view. Their power is the specification's 2.5 mW each on top of that
view's own, so power and IR drop are estimates. The four-state check in the
reset order outside the power-up rule still fails, as listed in
``signoff/pending``.
