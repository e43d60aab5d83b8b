==================================================
Run 46: top with the chain trim alone
==================================================

Run 46 takes run 44's signed-off database and applies only the trunk trim
of commit 49a6e00, which gives ``clk_ctl``'s delay chain RVT buffers at its
start and SLVT buffers after them. Run 45 showed that the trim brings
``clk_ctl`` within 30 ps of the ``clk`` register mean at both corners, but
its routed round broke the slew limit. A threshold swap keeps every
footprint, pin and wire, so run 46 needs no routing, and finish and GDS
follow at once.

Stages
------

=============================  ==============================================================
Stage                          Result
=============================  ==============================================================
trim tables and swaps, pass 1  17 chain buffers: 6 more to RVT (9 in all) and 11 to SLVT;
                               ``clk_ctl`` expected +24.7 ps at SS and -28.5 ps at FF
trim tables, pass 2            read +25.5 ps and -28.9 ps on the flow's extraction; no swap
                               lowers the cost further
=============================  ==============================================================

Results
-------

The whole sign-off run on run 46 (``build/signoff/l1i_top_r46``, with
``--record``) gives::

    SIGNOFF PASS l1i_top: 29 passed; not applicable: frozen, antenna,
    rebuilt, faults, record

Its figures equal run 44's, since no path that sets them touches the
chain: setup +2.2 ps at SS, hold +0.8 ps at SS and +3.2 ps at FF, port skew
48.2 ps at FF, clock pins at most 52.7 ps at TT, drop 0.75% and 0.76%. The
record rewrote the top's rows of ``runs/signoff.csv``, where only the
power figure moved (529.291 against 529.287 mW). The ``clk_ctl`` port
registers' mean at FF moved from 375.8 to 380.1 ps in sign-off's clocks
check.

=============================  ====================================  ====================================
Check                          run 44                                run 46
=============================  ====================================  ====================================
sign-off                       PASS, 29 checks                       PASS, 29 checks
``clk_ctl``, SS                +21.2 ps                              +25.5 ps
``clk_ctl``, FF                -33.1 ps                              -28.8 ps
partition clock pins           11.9 ps at SS, 11.7 ps at FF          11.9 ps at SS, 11.7 ps at FF
targets check                  FAIL                                  TARGETS PASS
flat timing                    FAIL                                  FAIL, the same figures
=============================  ====================================  ====================================

A ``--release`` run on the same database (``build/signoff/l1i_top_r46_release``)
also gives SIGNOFF PASS, with 30 checks, the record among them. Run 46 is
the judged top. Its LEF and Liberty views were written by
``top-abstract`` and gathered with the partition's by ``make
handoff-views``; the manifest's hash of the top's GDS equals the one that
sign-off read. The ``clk_ctl`` mean sits 1.2 ps inside the limit at FF and
4.5 ps at SS, which is as far as threshold swaps move this chain. Flat
timing still fails as on run 44 (setup -12.3 ps, hold -3.8 ps). The routed
picture of run 44 stands for run 46, whose layout differs only in the
thresholds of 17 buffers.
