First whole sign-off runs
=========================

Both runs read the layout of run 5: the RTL as of the two-outcome ready fix, 10 ps of hold
margin, 32,078 placed cells on the 217.08 x 54.27 um outline. The layout went from synthesis to
GDS and the views in 2 min 5 s on 8 threads.

Sign-off run 1 (15 min 35 s, 8 cores) failed three checks and passed the other 26::

    FAIL  structure    fail constant_output: ... res_product[1]
    FAIL  crossings    fail unlisted/func: 70 crossings with no [[crossing]] entry:
                       u_counters.held_jobs[9] (clk) to u_ring.snapshot_jobs[9] (ring_clk),
                       u_counters.request (clk) to u_ring.u_request_sync.stage (ring_clk) and 2 more
    ERROR record       runs/signoff.csv has no row for dmu

``res_product[1]`` is constant by design: the sign nibble is C (1100) or D (1101), or zero after an
exception. It is now listed under ``[[allow]]``. The crossings are the counter handshake's request
and acknowledge and the four lane enables, each through its own two-flop synchronizer, and the
holding registers into the snapshot, which only the synchronized request's clock gate loads.
They are listed by scheme, ``synchroniser`` and ``qualified``.

Sign-off run 2 (13 min 10 s) on the same layout, with ``--record``::

    PASS  slack        39 of 39   note: paths that touch fakeregfile_64x64 are estimates
    PASS  crossings    5 of 5
    PASS  structure    7 of 7
    PASS  drc          3 of 3     note: the deck ran on 36 of the die's 132 windows
                                  note: 16375 markers lie in 16 rules that stock blocks break too
    PASS  ir           2 of 2
    SIGNOFF PASS dmu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=============================  ==============  ==============
Figure                         Run 1           Run 2
=============================  ==============  ==============
Setup slack, func SS           +79.3 ps        +79.3 ps
Hold slack, func and shift FF  +8.7 ps         +8.7 ps
Clock skew / port skew         29.4 / 12.2 ps  29.4 / 12.2 ps
Power (typical corner)         68.8 mW         68.8 mW
Static IR drop                 1.65%           1.65%
Coverage, lines and branches   100%            100%
Mutants, all and control       100%, 100%      100%, 100%
Verdict                        FAIL            PASS
=============================  ==============  ==============

Not checked by these runs: the deck's DRC covered a sample of 36 windows, ASAP7 has no antenna
rules and no LVS deck (the GDS was traced to the cells' pins), and the register files stay black
boxes with no layout. Power and IR rest on the register files' 2.5 mW each.
