==================================================
Run 44: top with an eighth ECO round
==================================================

Run 44 continues run 43's routed database with an eighth round of the
routed ECO stage, chosen on run 43's sign-off extraction, with the stage of
commit 567cd1b. That stage takes each startpoint's worst path into a hold
miss as a miss of its own. Before it, the round took only the worst path
of each endpoint, and ``u_upload_table.launch_span_1[9]`` missed in runs 41
to 43 from ``up_launch_count`` bits 7, 3 and 6 in turn, since each round's
delay cell went on the worst bit's own branch. A probe of run 43 at FF, on
sign-off's extraction, read eight of the ten bits' paths within the 13 ps
margin of paths from input ports (+3.7 ps for bit 6 to +13.2 ps for bit 3).
The round changes no clock cell, so the trunk trim was not run after it.

Stages
------

=============================  ==============================================================
Stage                          Result
=============================  ==============================================================
hold misses, FF alone          4 endpoints within their margins, by 17 paths from their
                               startpoints, worst +3.7 ps
choice, SS alone               6 delay cells (HB1xp67) on the branches of bits 6, 5 and 8
                               and on three other ``launch_span_1`` bits' paths, 1 driver
                               sized up; 7 paths of ``launch_span_1[2]`` and ``[9]`` had no
                               setup room (the endpoint's own pin had 46.1 ps at SS)
apply                          7 cells changed and the nets of 19 neighbours routed again;
                               0 markers after the router's 4th iteration (35 min, 25.3 GB)
twins                          0 of 16 cells; setup +1.8 ps, hold +0.8 ps, no slew pin
                               (the flow's reading)
=============================  ==============================================================

The apply session's script was edited on disk while the session ran. The
session had written its database when the interpreter read past the old
end of the script and stopped on the new text, so the twins, finish and
GDS stages were started again by hand from that database.

Results
-------

The whole sign-off run on run 44 (``build/signoff/l1i_top_r44``, run with
``--record``, with the top's pending row taken out) gives::

    SIGNOFF PASS l1i_top: 29 passed; not applicable: frozen, antenna,
    rebuilt, faults, record

    pass hold/func/FF: 0.003186 ns (at least 0),
    u_upload_table.opening_first_2[15]$_DFF_P_/QN to
    u_upload_table.launch_last_3[8]$_DFF_P_/SI
    pass setup/func/SS: 0.00221 ns (at least 0),
    u_filter.compare_way_presence[3][4]$_DFF_P_/QN to
    u_filter.inv_room$_SDFF_PP0_/D

Its record added the top's 17 figures to ``runs/signoff.csv``. The table
below compares run 44 with run 43.

=============================  ====================================  ====================================
Check                          run 43                                run 44
=============================  ====================================  ====================================
verdict                        FAIL (slack)                          PASS, 29 checks
setup, SS                      +3.8 ps                               +2.2 ps
hold, FF (SS, TT)              -2.2 ps on 1 endpoint                 +3.2 ps (+0.8 ps, +8.6 ps)
slew and load                  pass                                  pass, worst 139.4 ps at a partition
                                                                     fill data input (limit 150 ps)
port skew, FF                  48.5 ps                               48.2 ps at ``u_predecode.beat_tag[3]``
clock-pin slew, TT             52.8 ps                               52.7 ps
static drop, VDD and VSS       0.76%                                 0.75% and 0.76%
flat timing, func SS setup     -10.9 ps on 103 endpoints             -12.3 ps on 110 endpoints
flat timing, func FF hold      -5.7 ps on 3 endpoints                -3.8 ps on 4 endpoints
flat timing, shift FF hold     -3.9 ps on 3 endpoints                -3.8 ps on 2 endpoints
``clk_ctl`` at FF (targets)    -32.5 ps                              -33.1 ps (SS +21.2 ps)
=============================  ====================================  ====================================

The top is signed off on run 44. The project's own checks still fail. Flat
timing misses hold at ``u_miss_arbiter.east_hold_line[0][13]`` (-3.8 ps,
from ``u_cluster6``'s ``miss_addr[13]``) and at ``launch_span_1[2]`` and
``[9]`` (-1.8 and -1.3 ps), which sign-off's port budgets pass, and setup
on the east fill bus into ``u_cluster4`` and ``u_cluster5``. The targets
check fails only ``clk_ctl`` at FF. The top's LEF and its Liberty views at
three corners were written from run 44 by ``top-abstract``, from
constraints without drivers. Run 45 takes up the flat misses and
``clk_ctl``.
