==================================================
Run 45: top with the flat round
==================================================

Run 45 continues run 44's signed-off database with the flat round of
commits 49a6e00 to 9283a0e (specification section 9.3) and the trunk trim
with both flavours in ``clk_ctl``'s chain. Its aims were the two own checks
that run 44 failed: flat timing (setup -12.3 ps, hold -3.8 ps) and
``clk_ctl`` at FF (-33.1 ps against 30 ps). The round ran stage by stage,
with the misses and the choice read on run 44's sign-off extraction and the
flat sessions on the flow's own extraction of each database.

Stages
------

=============================  ==============================================================
Stage                          Result
=============================  ==============================================================
flat sizes, SS                 15 buffers and inverters on the flat setup misses sized up,
                               12 of them to BUFx12f (east fill bus into ``u_cluster4`` and
                               ``u_cluster5``); flat setup -12.3 to -6.7 ps in the session
flat holds, FF                 7 paths below 0 ps, worst -3.8 ps, into the routed round
hold misses, FF alone          20 endpoints within their margins by 27 paths, the flat
                               misses among them
choice, SS alone               18 delay cells and the 15 sizes
apply                          33 cells changed, the nets of 45 neighbours routed again;
                               1,160 markers after the router's first pass, 0 after its
                               4th (32 min, 26.6 GB)
twins                          15 of 41 cells; setup -42.7 to +4.5 ps, 8 slew pins left
                               (the flow's reading)
trunk trim, two passes         18 chain buffers, then 1; ``clk_ctl`` expected -27.2 ps at
                               FF and +24.5 ps at SS from the tables
flat choose and settle         0 twins left to take, 29 slower cells kept of 69; flat hold
                               -2.8 to +3.0 ps, flat setup -5.1 ps in the session
=============================  ==============================================================

The flat round's first start listed the flat hold misses without their
input pins, since its test for a partition cell looked at the pin's name,
which always holds a ``/``. It was stopped before the router, mended
(commit 9283a0e) and started again from the flat holds step.

Results
-------

A whole sign-off run on run 45 (``build/signoff/l1i_top_r45``, ``-j 4``)
was stopped after 25 of its checks, once electrical had failed, to give the
machine to run 46. DRC, mutants, levels and the record were not run::

    FAIL  electrical   7 of 13 items passed
        fail slew/func/SS: 8 pins over; worst _41866_/B 0.3694 ns (at most
        0.32), _47129_/B 0.3693 ns (at most 0.32)

Slack, clocks, routing, LVS, the static drop and the other checks that ran
passed. Six of the eight pins are loads of one net that the round routed
again as a neighbour, at 369 ps. The others are ``u_cluster5``'s
``fill_data[238]`` at 171.8 ps against the view's 150 ps, and one buffer
input at 331.6 ps. The project's own checks on run 45 read as follows.

=============================  ====================================  ====================================
Check                          run 44                                run 45
=============================  ====================================  ====================================
sign-off                       PASS, 29 checks                       electrical fails (8 slew pins)
flat timing, func SS setup     -12.3 ps on 110 endpoints             -5.1 ps on 94 endpoints
flat timing, func FF hold      -3.8 ps on 4 endpoints                +3.0 ps, passes
flat timing, shift FF hold     -3.8 ps on 2 endpoints                +4.2 ps, passes
``clk_ctl`` at SS and FF       +21.2 ps and -33.1 ps                 +28.2 ps and -26.0 ps, passes
partition clock pins, FF       11.7 ps spread                        15.0 ps spread (limit 15 ps)
targets check                  FAIL (``clk_ctl`` at FF)              TARGETS PASS
=============================  ====================================  ====================================

The flat round closed flat hold and the trim closed ``clk_ctl``. Flat
setup is left at -5.1 ps: no cell on the remaining paths has a faster
flavour, since the round's twins had already taken them. The routed round
broke the slew limit on the net that it routed again, and the partition
clock pins' spread at FF grew from 11.7 to 15.0 ps after the apply, before
the trim; the cause of that was not traced. Run 46 therefore applies the
trim alone to run 44, which needs no routing.
