==================================================
Run 39: top with a third ECO round
==================================================

Run 39 continues run 38's routed database with a third round of the
routed ECO stage as of commit 9e89ed5. It answers run 38's sign-off misses:
hold at FF, the open clock leaf, the slew pins on nets that came back long
from a round's routing, and the port skew of the L2 response registers.

Changes
-------

* The hold misses are found in a session of the fast corner alone, and
  the choice is made in one of the slow corner alone. Run 38's flow report
  had put hold at -9.8 ps where sign-off read -20.2 ps.
* A driver of a net over the slew limit is sized up where a larger cell of
  its family brings every load under 240 ps on the extracted wires. Where
  none does, the wire's own delay dominates and the net is routed again.
* Every net that the extraction finds partly annotated (open) is routed
  again.
* The trunk trim also follows the registers on port paths more than 35 ps
  from the ``clk`` mean, with their leaf buffers and the leaves' drivers as
  candidates, and keeps them within 45 ps where it can.

Stages
------

=============================  ==============================================================
Stage                          Result
=============================  ==============================================================
hold misses, FF alone          56 endpoints within 5 ps, worst -15.1 ps
choice, SS alone               54 delay cells, 4 drivers sized up, 17 long nets and 1 open
                               net routed again, no twin (setup met)
apply                          repair_design added or resized 11 cells, 69 cells changed and
                               the nets of 112 neighbours routed again
trunk trim                     6 port registers followed (``u_predecode.beat_tag[0..4]``,
                               ``u_l2_tags.issue_seen``); leaf 253 and the level-5 branches
                               18 and 19 of the register tree and taps 4 and 5 to SLVT
twins                          3 of 10 cells; setup +1.7 ps, hold -7.9 ps, 116 to 114 slew
                               pins
=============================  ==============================================================

The trim expected the port registers to fall from +70.2 to +51.9 ps at SS
and from +67.1 to +59.7 ps at FF against the ``clk`` mean, with the
partition pins' spread at 11.3 and 14.1 ps. Its greedy search takes one
swap at a time and scores the worst port register alone, so once the
worst register moved, a swap of another register's leaf no longer showed a
gain, and the search stopped there.

The 114 slew pins left lie on the class table's write data nets
(``u_predecode.g_class[*].entry_class[2]/D``, up to 444.8 ps) and on the
table's read muxes (``_48239_`` and its neighbours, up to 434.7 ps). Of the
17 nets routed again for their length, the fill bus's mux nets came back
under the limit. The flow's final report reads setup +1.7 ps, hold -7.9 ps
(both corners loaded), 114 slew pins and none over the load limit.

Sign-off
--------

A whole sign-off run (``--record``) on run 39 gave SIGNOFF FAIL with 23
checks passed::

    SIGNOFF FAIL l1i_top (not signed off): 23 passed; failed: routing, lvs,
    parasitics, clocks; open: slack, electrical

The table below compares it with run 38's.

=============================  ====================================  ====================================
Check                          run 38                                run 39
=============================  ====================================  ====================================
setup, SS                      +2.4 ps                               +1.7 ps
hold, FF                       -20.2 ps on 32 endpoints              -13.2 ps on 7 endpoints
hold, SS and TT                -0.5 ps on 1 endpoint                 passes
slew, SS                       143 pins, worst 609.9 ps              114 pins, worst 444.8 ps
open clock leaf                g_class[107] at entry_class[5]        g_class[64] at entry_class[7]
port skew, SS / TT / FF        69.9 / 68.8 / 66.9 ps                 52.0 / 56.8 / 59.7 ps
clock pin slew, TT             61.1 ps                               61.2 ps
static drop                    0.75% and 0.76%                       0.75% and 0.76%
=============================  ====================================  ====================================

The worst hold path at FF runs from ``up_launch_count[5]`` through
``_32415_`` (given its SLVT twin for setup in an earlier round) into
``u_upload_table.launch_span_1[9]``. The third round's choice saw the path
from ``up_launch_count[7]`` to the same register as the worst and put its
delay cell on that branch, so the branch from ``up_launch_count[5]`` kept
its miss. The round routed run 38's open leaf again, and it passes, but a
new one opened at ``u_predecode.g_class[64].entry_class[7]``. Round 3's
repair_design had resized that register from SDFHx1 to SDFHx2 for the slew
on its output net (``_06553_``), as round 2's had resized run 38's, and the
apply routed again the signal nets of a resized cell but not its clock
net. The stage now routes a moved or resized cell's clock net again too
(commit 794e249), which run 39 did not have.

The targets check passes the pins' spread (11.3 ps at SS, 14.1 ps at FF),
the partitions' register mean (-8.1 to +3.2 ps at SS, -14.7 to -0.6 ps at
FF) and ``clk_ctl`` at SS (+21.9 ps), and fails ``clk_ctl`` at FF (-32.5
ps). Flat timing fails setup by 22.4 ps on 123 endpoints at SS, mostly at the
fill data registers behind the fill bus inputs of ``u_cluster0`` and
``u_cluster4``, which the partition's views pass, and hold by 21.1 ps at FF
on 72 endpoints in mode ``func``.
