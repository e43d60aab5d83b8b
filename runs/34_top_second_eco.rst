==================================================
Run 34: second routed ECO round on run 30
==================================================

Run 30 ended its routed ECO with setup -15.6 ps on 38 endpoints, hold
-45.8 ps on 40 endpoints whose setup slack left no room for a delay cell at
the endpoint, 10 slew pins and one M3 router marker. Run 34 is a copy of run
30's routed database after that ECO, given a second round of the same stage
with four additions, then finished and judged by sign-off's slack, clocks,
electrical and routing checks alone (``--only``, output folder of its own).

Changes
-------

The worst hold miss, from ``u_predecode.g_class[26].entry_class[0]`` to
``u_fill_bus.east_ops[32]``, was captured on a leaf 133 ps behind its
level-5 buffer at FF. That buffer, ``clkbuf_5_17_0_clk_regs``, stood 36 um
west of its first leaf and drove leaves 141 um away. The registers below it
read 60 ps after the tree's mean at FF (423.7 against 364.0 ps), and those
below ``clkbuf_5_16_0`` and ``clkbuf_5_21_0`` about 31 ps after it. The
second round therefore:

* moved each leaf-driving clock buffer whose loads' centre lay more than
  30 um away onto that centre (18 buffers),
* put each delay cell on the first pin back along the hold miss's path
  whose setup slack pays for it, rather than only at the endpoint,
* sized weak buffers on setup misses up to BUFx6f (59), beside the SLVT
  swaps,
* ran the repeater chains with the corrected procedure, and routed the
  marker's net again.

The round added 66 cells and swapped or sized 164, and its router ended
with the same single marker.

Results
-------

The table below compares run 30 after its ECO with run 34.

==========================  ======================================  ============================================
Check                       Run 30                                  Run 34
==========================  ======================================  ============================================
setup, SS                   -15.6 ps, 38 endpoints                  -62.0 ps, 11 endpoints
hold, FF                    -45.8 ps, 40 endpoints                  -61.0 ps, 211 endpoints
slew                        10 pins, worst 1,186 ps                 4 pins at SS, worst 341.9 ps; 8 at FF
routing                     one M3 marker (``_05073_``, VSS)        the same marker
clocks                      pass                                    pass
==========================  ======================================  ============================================

The repeater chains now hold (the 1,186 ps pins are gone), but the clock
moves made timing worse. They brought the late leaves forward, while the
delay cells that earlier repair had put on paths into those leaves stayed,
so the path from ``u_fill_bus.delay[3][123]`` into ``east_ops[155]`` now
carries an HB4xp67 of 134 ps that it no longer needs::

    fail setup/func/SS: -0.061986 ns (at least 0), u_fill_bus.delay[3][123]$_DFF_P_/QN to u_fill_bus.east_ops[155]$_DFF_P_/D; 11 of 17284 endpoints miss
    fail hold/func/FF: -0.061036 ns (at least 0), u_miss_arbiter.queue_line[1][21]$_DFF_P_/QN to u_miss_arbiter.queue_line[1][18]$_DFF_P_/SI; 211 of 17282 endpoints miss

The new hold misses are scan hops between leaves of moved and unmoved
branches. The marker sits where the A1 pin of OA22x2 ``_38639_`` meets a
VSS via stack, so routing the net again cannot clear it.

Outcome
-------

The clock moves were taken out of the ECO stage: a tree change belongs
before any repair, not on a routed and repaired database. The ECO stage now
also moves a cell whose pin meets a supply marker by four sites. Run 34 is
not carried further, and run 30 stays the best routed base top. DRC, LVS,
the drop and a whole run were not run on run 34.
