==================================================
Run 38: top with two ECO rounds, trunk trim and twins
==================================================

Run 38 continues run 37's routed database. Its first ECO round is run 37's
second apply, unchanged. The stages after it are those of commits c3920bd
to 47828a5: SLVT twins after the round, a second round, a threshold trim of
the partition clock trunk and the ``clk_ctl`` delay chain, and twins again.
The placement, clock tree, global and detailed route are run 37's.

Cause
-----

Run 37's final report read setup -134.8 ps at
``u_fill_bus.east_ops[78]``. The same path on the extraction that chose the
round read +13.4 ps. Between the two, the round had routed again the nets of
its 250 changed cells and of their 329 neighbours, and some came back much
longer in the crowded east column::

    net        driver              before    after
    net15911   place15913 BUFx2    14.8 fF   36.7 fF   16 loads, 299 ps slew
    _16054_    _35643_ AND4x1       1.1 fF   13.4 fF   two pins 5 um apart

A comparison of the two extractions, net by net, found 112 nets grown by
more than 2 fF and 23 by more than 10 fF, most of them the fill bus's op
muxes and their placement buffers. The round's choice cannot see this,
since it is made on the wires before the round.

The targets check on run 37's final layout failed the partition clock pins'
spread (34.0 ps at SS, 29.5 ps at FF, limit 15 ps), the partitions' register
mean (-36.2 ps at SS) and ``clk_ctl`` at FF (-39.6 ps). A read of the
trunk's arrivals showed the cause. The leg from the root to the west half
read 64.2 ps at SS after the detailed route and the leg to the east half
82.1 ps. After the ECO round they read 66.2 and 93.3 ps. The west partitions
were early.

An extraction read in a session with both corners loaded put the top's clk
registers at 399.0 ps at FF, and one with the fast corner alone, as
sign-off and the targets check run it, at 408.7 ps. Choices that compare
the two trees at FF are therefore made one corner a session.

Fix
---

* ``twin_eco.tcl`` runs after each round. It gives every cell of a setup
  miss's path and every driver of a net over the slew limit its SLVT twin,
  which keeps the footprint, so nothing is routed again. Clock network
  cells and cells within 10 ps of a hold miss at FF keep their masters.
* ``trunk_trim.tcl`` runs after each round, before the twins. A session
  for each corner writes how a threshold swap of each half, pair and tap
  buffer, and of the ``clk_ctl`` chain's buffers, moves the partition
  registers, the top's registers and the ``clk_ctl`` registers. A last
  session picks the swaps from both tables.
* The ECO stage runs two rounds.

Stages
------

The table below lists what each stage reported. Setup and hold are the
stages' own figures on the extraction that they read, with both corners
loaded.

=============================  ==============================================================
Stage                          Result
=============================  ==============================================================
round 1 (run 37)               206 delay cells, 1,010 twins; setup -134.8 ps, hold -27.3 ps,
                               189 slew pins after the route
twins after round 1            112 of 175 cells, 50 kept for hold; setup -19.8 ps, hold
                               -27.3 ps, 150 slew pins
round 2, choice                89 delay cells, 11 twins
round 2, apply                 repair_design added or resized 43 cells, 132 cells changed
                               and the nets of 176 neighbours routed again; detailed route
                               38 minutes at 14 threads, 25.9 GB; 60 nets grown by more than
                               2 fF and 16 by more than 10 fF
trunk trim                     6 swaps: half0 and tap0 to RVT, tap6 to SLVT, three chain
                               buffers to RVT
twins after round 2            78 of 99 cells, 9 kept for hold; setup -72.3 to +2.4 ps,
                               hold -9.8 ps, 175 to 143 slew pins
=============================  ==============================================================

The trim expected the following from its tables, in ps.

==========================  =========================  =========================
Figure                      before                     after
==========================  =========================  =========================
pin spread, SS / FF         36.2 / 30.9                9.9 / 13.8
partitions' registers       -38.1 / -30.3              -8.8 / -15.9
``clk_ctl`` registers       -2.8 / -40.9               +21.5 / -33.1
==========================  =========================  =========================

``clk_ctl`` stays outside its window at FF. Each chain buffer moved to RVT
adds about 8.1 ps at SS and 2.6 ps at FF, so the gap between the corners
grows with every swap, and no mix of RVT and SLVT buffers brings both
corners within 30 ps. Only wire, which scales less between the corners,
can do that.

Results
-------

The flow's final report on run 38 reads setup +2.4 ps (no endpoint
failing), hold -9.8 ps on 21 endpoints, 143 pins over the slew limit and
none over the load limit. The slew pins sit on 15 nets in the class table's
and fill bus's block, among them ``place15928`` (BUFx3, 31 loads, 610 ps)
and two class table registers with seven loads each (up to 511 ps), all
nets that came back longer from a round's routing.

A whole sign-off run (``--record``) gave SIGNOFF FAIL with 23 checks
passed::

    SIGNOFF FAIL l1i_top (not signed off): 23 passed; failed: routing, lvs,
    parasitics, clocks, record; open: slack, electrical

=============================  ====================================  ====================================
Check                          run 36                                run 38
=============================  ====================================  ====================================
setup, SS                      -43.8 ps on 25 endpoints              +2.4 ps, passes
hold, FF                       -19.2 ps on 204 endpoints             -20.2 ps on 32 endpoints
hold, SS and TT                passes                                -0.5 ps on 1 endpoint
slew, SS                       95 pins                               143 pins, worst 609.9 ps
routing, LVS, parasitics       pass                                  one clock leaf open
clocks                         pass                                  port skew 69.9 ps at SS on 6 of 421
                                                                     port registers (limit 50 ps), one
                                                                     clock pin at 61.1 ps at TT (60 ps)
static drop                    0.75% and 0.76%                       0.75% and 0.76%
DRC                            passes                                passes
=============================  ====================================  ====================================

The worst hold path at FF runs from the input ``up_launch_count[7]`` into
``u_upload_table.launch_span_1[9]``, an east column register that the
fast corner clocks at 459.5 ps, 75.5 ps after the register that the port's
budget is counted from (384.0 ps). The flow's own report had put the worst hold at
-9.8 ps, because its session loads both corners (see Cause). The open net
is the leaf ``clknet_1_0__leaf_u_predecode.g_class[107].entry_clk``: its
wire at ``u_predecode.g_class[107].entry_class[5]`` no longer reaches the
rest of the net. Round 2's repair_design had resized that register from
SDFHx1 to SDFHx2 for the slew on its output, which moves its clock pin, and
the round routed again only the register's signal nets, so the leaf's old
wire ended where the pin used to be. The router reported no marker there. The late port registers are the L2 response
registers ``u_predecode.beat_tag``, 70 ps after the register mean.

The targets check passes the partition clock pins' spread (9.9 ps at SS,
13.8 ps at FF), the partitions' register mean (-8.8 to +1.1 ps at SS, -16.0
to -2.2 ps at FF) and ``clk_ctl`` at SS (+19.9 ps), and fails ``clk_ctl`` at
FF (-33.9 ps). Flat timing fails: setup -22.8 ps at SS on 121 endpoints and
hold -27.5 ps at FF on 131 endpoints in mode ``func``, hold -21.6 ps at FF
in mode ``shift``, and it names the open leaf as a net without parasitics.

The ECO stage now finds the hold misses in a session of the fast corner
alone and chooses in one of the slow corner alone, sizes up the driver of
a net over the slew limit where a size brings it under 240 ps, routes the
others again, and routes again every net that the extraction finds open.
Run 39 takes these changes as a third round on run 38's routed database.
