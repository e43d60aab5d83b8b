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
