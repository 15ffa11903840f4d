Sign-off from a clean checkout
==============================

``make signoff`` ran on a fresh clone of commit 877e5a1 (RTL frozen at 946f443), with an empty
build folder and an empty home folder. It rebuilt synthesis, the layout to GDS and the views, ran
the whole sign-off command and then the project's own checks, in 20 min 52 s on 8 threads::

    PASS  slack        39 of 39 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS dmu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    ci: 6 passed, 0 failed
    verdict: PASS

The rebuilt layout gave the same figures as run 5 to the last digit (setup +79.285 ps at SS,
hold +8.669 ps at FF, 32,078 placed cells, 68.767 mW), so the flow repeats exactly at 8 threads
and the record check passed against ``runs/signoff.csv``.

The bench then gained two checks, the output flags after each reset (dcf297f) and the
snapshot's age after ``rst_n`` (bca0ae8). ``make signoff`` ran again on a fresh clone of bca0ae8,
in 25 min 5 s, and gave the same verdict and figures::

    PASS  bench        15 of 15 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS dmu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    ci: 6 passed, 0 failed
    verdict: PASS

Not covered by these runs: the four-state check in the order outside the power-up rule, which
stays open in ``signoff/pending``.
