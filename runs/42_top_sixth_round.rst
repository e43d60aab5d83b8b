==================================================
Run 42: top with a sixth ECO round
==================================================

Run 42 continues run 41's routed database with a sixth round of the routed
ECO stage, with the stage of commit 39b3c2e. The round answers run 41's
misses, and for the first time it reads sign-off's own extraction of the
database it starts from (run 41's ``FF.spef`` and ``SS.spef``).

- The registers of a leaf that has a clock pin over 60 ps at SS all get
  leaf buffers. Pins within 8 um of each other share one. In run 41 only
  the worst pin got a buffer, and the leaf, routed again for its other
  registers, came back with the same detour.
- Paths from a partition output keep 25 ps of hold slack, paths into a
  partition input keep 30 ps of setup slack (by SLVT twins), and paths
  from a top input port keep 13 ps of hold slack. The first two are the
  room that flat timing takes back inside the partition, whose view carries
  no derate (specification section 9.3). The third is the 5.5 ps by which
  the flow's own session read input-port hold better than sign-off: the
  flow read +0.5 ps into ``u_upload_table.launch_span_1[9]`` where
  sign-off read -5.0 ps.
- A port register moves only beyond 45 ps from the mean at FF. Run 41 had
  moved five at 48 to 60 ps.

Stages
------

=============================  ==============================================================
Stage                          Result
=============================  ==============================================================
hold misses, FF alone          136 endpoints within their margins, worst -0.3 ps; no port
                               register beyond 45 ps could move (``beat_tag[3]``, +49.4 ps,
                               has no such leaf within 25 um)
choice, SS alone               136 delay cells, 1 driver sized, 6 leaf buffers for the
                               registers of ``g_class[56]`` and ``g_class[64]``, 1
                               partition input chained
apply                          143 cells changed and the nets of 209 neighbours routed
                               again; 0 markers in the 6th iteration (27 minutes, 26.1 GB)
trunk trim                     ``clk_tap4`` to SLVT
twins                          43 of 66 cells; setup from -23.2 to +4.0 ps, hold +1.9 ps,
                               13 slew pins (the flow's reading)
=============================  ==============================================================

Results
-------

The whole sign-off run on run 42 (``build/signoff/l1i_top_r42``) passes
setup at every corner, clocks (port skew and clock-pin slew at every
corner), routing, LVS, parasitics, the static drop and the other checks.
Its only failure under clocks is the pending row, which excused nothing
once the clocks passed. Two misses are left:

- Hold: -2.5 ps at FF on 1 endpoint, ``up_launch_count[3]`` into
  ``u_upload_table.launch_span_1[9]``. The round's delay cell went on the
  path from ``up_launch_count[7]``. On sign-off's extraction the flow's
  worst hold was +2.9 ps, so the difference of at least 5.4 ps lies in the
  port budgets, not in the wires.
- Slew: 13 pins over the limit at SS, worst 367.5 ps at ``_32970_/B2``.
  They are all loads of one net, which the round routed again as a
  neighbour of a changed cell.

The table below compares run 42 with run 41.

=============================  ====================================  ====================================
Check                          run 41                                run 42
=============================  ====================================  ====================================
setup, SS                      +1.0 ps                               passes
hold, FF                       -5.0 ps on 9 endpoints                -2.5 ps on 1 endpoint
slew, SS                       1 pin, 162.5 ps (limit 150 ps)        13 pins, worst 367.5 ps
clock-pin slew, TT             87.4 ps on 4 pins                     passes
port skew                      passes (49.4 ps at FF)                passes
flat timing, func SS setup     -20.4 ps on 115 endpoints             -10.1 ps on 96 endpoints
flat timing, func FF hold      -17.5 ps on 52 endpoints              -6.7 ps on 4 endpoints
flat timing, shift FF hold     -17.5 ps on 4 endpoints               -4.6 ps on 3 endpoints
=============================  ====================================  ====================================

The targets check passes everything but ``clk_ctl`` at FF (-32.9 ps, limit
30 ps), as in runs 40 and 41.
