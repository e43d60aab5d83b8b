==================================================
Run 40: top with a fourth ECO round
==================================================

Run 40 continues run 39's routed database with a fourth round of the routed
ECO stage, with the stage of commit 93e9015 (the trim scores each port
register on its own). It was started to route run 39's open clock leaf
again and to take the last hold misses.

Stages
------

=============================  ==============================================================
Stage                          Result
=============================  ==============================================================
hold misses, FF alone          10 endpoints within 5 ps, worst -8.9 ps
choice, SS alone               7 delay cells, 8 long nets and 1 open net routed again
apply                          repair_design added or resized 1 cell, 8 cells changed and
                               the nets of 16 neighbours routed again
trunk trim                     leaves 241, 242 and 252 of the register tree to SLVT; the
                               tables expected no gain on the worst port register
                               (+51.9 ps at SS, +59.6 ps at FF)
twins                          1 of 5 cells; setup +2.3 ps, hold -28.2 ps, 39 slew pins
=============================  ==============================================================

The apply session wrote its database, then stopped on a line of
``hold_eco.tcl`` that was being edited while it ran. The database was
checked to hold the round's changes and the stages after the apply were run
on it.

Open clock leaf routed again
----------------------------

The round routed run 39's open leaf again, and it came back with a detour::

    clkbuf_1_0__f_u_predecode.g_class[64].entry_clk/Y   35.57 fF
    u_predecode.g_class[64].entry_class[2]/CLK          195.95 ps slew, 65.30 ps wire

The leaf's four registers are now clocked 65 ps late at FF, and the worst
hold path of the flow's final report ends there (-28.2 ps, from the
neighbouring entry ``g_class[113]``). The cause of the open leaf itself was
a register that repair_design had resized to SDFHx2, which moved its clock
pin. The ECO session did not bar the flow's barred cells, since ORFS sets
them in each of its own stages and this session is not one of them. The
stage now bars them ahead of repair_design (commit 1d6bc9a), so no
register changes its master, and no clock leaf needs routing again.

Results
-------

The flow's final report reads setup +2.3 ps, hold -28.2 ps on 3 endpoints,
39 pins over the slew limit (run 39: 114) and none over the load limit.

A whole sign-off run (``--record``) on run 40 passed setup at every corner
(+2.3 ps at SS), routing, LVS, parasitics, DRC and the static drop
(0.75% and 0.76%). Its pending rows still named run 39's open leaf under
routing, LVS and parasitics, and sign-off failed those three for having
nothing left to excuse; the rows were then replaced by run 40's::

    SIGNOFF FAIL l1i_top (not signed off): 23 passed; failed: routing, lvs,
    parasitics; open: slack, clocks, electrical

A run of those three checks alone with run 40's rows (``--only
routing,lvs,parasitics``, a folder of its own) passed all three.

The table below compares the two runs.

=============================  ====================================  ====================================
Check                          run 39                                run 40
=============================  ====================================  ====================================
setup, SS                      +1.7 ps                               +2.3 ps
hold, FF                       -13.2 ps on 7 endpoints               -28.5 ps on 12 endpoints
hold, TT                       passes                                -16.4 ps on 1 endpoint
slew, SS                       114 pins, worst 444.8 ps              39 pins, worst 462.4 ps
routing, LVS, parasitics       one clock leaf open                   pass
clock-pin slew, TT             61.2 ps on 1 pin                      198.4 ps on 5 pins
port skew, SS / TT / FF        52.0 / 56.8 / 59.7 ps, 6 registers    51.9 / 56.7 / 59.6 ps, 1 register
=============================  ====================================  ====================================

The targets check passes the pins' spread (11.3 ps at SS, 14.0 ps at FF),
the partitions' register mean and ``clk_ctl`` at SS (+21.3 ps), and fails
``clk_ctl`` at FF (-33.1 ps). Flat timing fails setup by 22.3 ps on 115
endpoints at SS and hold by 28.5 ps at FF on 74 endpoints in mode
``func``, and hold by 21.2 ps on 8 in mode ``shift``; shift at SS passes.

Run 40 is the judged top: it is the first of the centred tree whose layout
is connected, and its misses are timing and slew figures. Its hold and
clock-pin misses sit at the one leaf that its round routed again, which the
stage's later fix (registers barred from repair_design) would have left
alone.
