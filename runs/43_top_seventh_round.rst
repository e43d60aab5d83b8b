==================================================
Run 43: top with a seventh ECO round
==================================================

Run 43 continues run 42's routed database with a seventh round of the
routed ECO stage, with the stage of commit 39b3c2e, chosen on run 42's
sign-off extraction. The round answers run 42's two misses: the hold miss
at ``u_upload_table.launch_span_1[9]`` and the 13 slew pins on one net. The
round changes no clock cell, so the trunk trim was not run after it.

Stages
------

=============================  ==============================================================
Stage                          Result
=============================  ==============================================================
hold misses, FF alone          11 endpoints within their margins, worst +2.9 ps
choice, SS alone               8 delay cells; the 13 loads over the limit split to a
                               BUFx6f of their own; ``launch_span_1[2]`` had no setup room
                               for a delay cell
apply                          repair_design resized 1 cell; 10 cells changed and the
                               nets of 21 neighbours routed again; 0 markers in the 6th
                               iteration
twins                          1 of 18 cells; setup +3.4 ps, hold +0.8 ps, no slew pin
                               (the flow's reading)
=============================  ==============================================================

Results
-------

The whole sign-off run on run 43 (``build/signoff/l1i_top_r43``) was
started with the top's pending rows taken out, so that a clean run would
give SIGNOFF PASS. It passes electrical (no slew pin over its limit),
setup at every corner (+3.8 ps at SS), clocks (port skew at most 48.5 ps,
clock pins at most 52.8 ps), routing, LVS, parasitics, DRC, the static
drop (0.76%) and levels. It fails slack on one hold miss, which no row
excused in that run::

    SIGNOFF FAIL l1i_top (not signed off): 28 passed; failed: slack

    fail hold/func/FF: -0.00217 ns (at least 0), up_launch_count[6] to
    u_upload_table.launch_span_1[9]$_DFF_P_/D; 1 of 17282 endpoints miss

Paths from several ``up_launch_count`` bits reach this register, and the
worst of them moved from bit 7 (run 41) to bit 3 (run 42) and bit 6 (run
43). Each round's delay cells left another bit's path the shortest. The
row for this miss is back in ``signoff/pending``. A run of the slack and
electrical checks alone with that row (``--only slack,electrical``, a
folder of its own) read slack open and electrical passed.

The table below compares run 43 with run 42.

=============================  ====================================  ====================================
Check                          run 42                                run 43
=============================  ====================================  ====================================
setup, SS                      +4.8 ps                               passes
hold, FF                       -2.5 ps on 1 endpoint                 -2.2 ps on 1 endpoint
slew, SS                       13 pins, worst 367.5 ps               passes
clock-pin slew, port skew      pass                                  pass
flat timing, func SS setup     -10.1 ps on 96 endpoints              -10.9 ps on 103 endpoints
flat timing, func FF hold      -6.7 ps on 4 endpoints                -5.7 ps on 3 endpoints
flat timing, shift FF hold     -4.6 ps on 3 endpoints                -3.9 ps on 3 endpoints
=============================  ====================================  ====================================

The worst flat setup path ends at ``u_cluster4``'s fill unit register
``data_write_data[241]``, and the ten worst also include op buffer
``op_data`` registers of ``u_cluster4`` and ``u_cluster5``. Those were not
traced further. The targets check passes everything but ``clk_ctl`` at FF
(-32.5 ps, limit 30 ps).
