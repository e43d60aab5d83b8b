==================================================
Run 37: top with the register tree centred
==================================================

Run 37 is run 36 again from the clock tree on, with run 36's placement
(same flow and RTL up to placement) and the clock tree hooks of commit
a89115f and later. It answers the clock skew that both of run 36's slack
misses came from.

Cause
-----

Run 36's worst setup path launched from a register clocked 146 ps after
the capturing one, both on the top's register tree::

    clkbuf_5_18_0_clk_regs/Y (BUFx24)   0.5136
    wire22874/Y (BUFx16f_SL)             0.5439   23 leaves
    clkbuf_leaf_160_clk_regs/Y (BUFx8)   0.6984
    u_fill_bus.delay[3][126]/CLK         0.6995   launch
    u_fill_bus.east_ops[159]/CLK         0.5538   capture
    slack (VIOLATED)                    -0.0438

and its worst hold path ran from the class table's gated tree (327 ps at
FF) to a register behind the same repair buffer (478 ps). An extraction of
run 36's routed database put the top's registers between 517 and 657 ps at
SS. A dump of the register tree showed why. The tree builder draws the tree
over the whole die, and legalisation had moved every branch buffer to the
strip's south edge, away from its loads. Level-5 buffers drove up to 33
leaves through 135 um of wire from one end (``clkbuf_5_19_0_clk_regs`` at
x 545 um with loads to x 680 um), and the long-wire repair put one extra
buffer (``wire22874``) on a single branch only.

The same dump, taken on the placement estimate of run 36's tree database
and on the extraction of its routed database, also showed how routing moves
the trees against each other. The trunk's stage from its root to its
halves (about 200 um each way on one net) read 95 ps estimated and 139 ps
routed at SS, so the partitions' registers ended 34 ps (SS) and 22 ps (FF)
later against the top's than the estimate had balanced them. The
``clk_ctl`` registers ended 30 and 32 ps earlier. These are the targets
check's misses on run 36.

Fix
---

``post_cts.tcl`` now, before the trunk is built:

* removes the long-wire repair buffers inside the register tree and moves
  every branch buffer, deepest first, to the centre of its loads
  (``tree_centres.tcl``),
* delays the class table's gated tree and then the east column's tree at
  their roots to the register tree's mean, since the builder had balanced
  them against the tree as it was built,
* feeds the filter banks, and balances the east column's tree again, since
  the feeds load it (taking a delay buffer out where it is late),
* balances the top's registers against the partitions, and ``clk_ctl``
  against ``clk``, as they will read once routed, counting the shifts
  above, with a delay buffer in front of each load of the clock pin.

The first attempts at this tree showed each of these steps to be needed.
Centring alone (estimate) moved the register tree's registers 60 ps later
at SS and left the east column's and the class table's registers 66 and 46
ps early. Balancing the east column's root before the class table's, whose
cone contains it, left the east registers 43 ps late. One delay buffer
driving every register-side load of the clock pin moved them by more than
56 ps and was taken out again, leaving the partitions 29.6 ps late.

The routed ECO stage no longer sizes buffers up (its BUFx6f inputs left 95
pins over the slew limit in run 36) and runs repair_design on the extracted
wires of the choosing session.

Tree, placement estimate
------------------------

The table below compares the clock arrivals of the top's registers on the
placement estimate of each tree database (``4_cts``), as run 36 left it and
as run 37 builds it.

=============================  ===================  ===================  ===================  ===================
Registers                      run 36, SS           run 37, SS           run 36, FF           run 37, FF
=============================  ===================  ===================  ===================  ===================
register tree (4,130)          557.9, sd 17.6       625.2, sd 7.8        352.7, sd 15.0       385.4, sd 6.9
east column (1,350)            541.8, sd 6.5        629.8, sd 7.9        339.2, sd 6.9        383.0, sd 8.0
class table, gated (1,024)     558.0, sd 6.6        633.3, sd 6.6        331.2, sd 3.8        367.3, sd 3.8
all 6,512, range               494.0 to 601.7       589.5 to 652.5       297.7 to 387.1       341.9 to 405.4
=============================  ===================  ===================  ===================  ===================

Arrivals are in ps. The spread of all the top's registers fell from 108 to
63 ps at SS. The class table's tree stays 18 ps early at FF and 8 ps late at
SS, since its two delay buffers scale more between the corners than the
register tree does. The tree's balance step reported the partitions'
registers 2.6 ps (SS) and 3.1 ps (FF) early against the top's, and
``clk_ctl`` 13.1 ps late at SS and 29.3 ps early at FF, as they are expected
to read once routed.

Stages
------

The stages ran at 8 threads up to global route and at 14 threads from the
detailed route on. The figures of the flow's own reports at each stage are
listed below.

=============================  ==============================================================
Stage                          Result
=============================  ==============================================================
clock tree                     19 minutes
global route, before repair    no overflow after 29 extra iterations (run 36: 10), 167 slew
                               pins, setup -167.8 ps, hold -86.0 ps (36 minutes with repair)
global route, after repair     932 delay cells, 8 slew pins, setup -0.5 ps, hold -78.4 ps
                               (run 36: 683 cells, 8 pins, -39.7 ps, -54.4 ps)
detailed route                 5 router markers after 20 passes (93 minutes, 23.8 GB)
slew ECO                       19 drivers to SLVT, 19 slew pins, hold -37.4 ps on the routed
                               wires
ECO round, choice              206 delay cells, 1,010 SLVT twins, 5 nets with markers,
                               6 cells beside supply markers
ECO round, apply               repair_design added or resized 38 cells; 250 cells changed
                               and the nets of 328 neighbours routed again
=============================  ==============================================================

Setup at global route came out 39 ps better than run 36's after repair. The
worst paths before repair ended at the filter banks' enables and at
cluster 0's fill data inputs, at the west end of the fill bus. Hold at global
route is worse than run 36's, and the routed ECO stage takes it from there.

First apply of the ECO round
----------------------------

The first apply routed clean (no marker after 13 passes), but the flow's
final report read setup -225.9 ps on 37 endpoints, hold -26.2 ps, 264 pins
over the slew limit and 11 over the load limit. Its worst setup path, from
the L2 response tag input, ran through a long-wire buffer that
repair_design had added in the apply::

    wire27276/Y (HB1xp67_ASAP7_75t_R)   30.48 fF   730.82 ps slew   275.46 ps

The apply frees the HBxp67 delay cells for its delay cells, and they were
still free when repair_design ran, which then took them as buffers. The
stage now bars them again ahead of repair_design, and the apply was run
again from the routed database before the round
(``5_route_before_eco.odb``) with the same choice file. The worst hold path
of the first apply ran from ``u_ctl_reset_sync.sync_n`` (``clk_ctl``) to
``u_l2_tags.issued[61]`` (``clk``).

Second apply and what was not run
---------------------------------

The second apply routed with the same choice file. Its final report reads setup -134.8 ps on 17 endpoints (total -494 ps), hold -27.3 ps, 189 pins over the slew limit and 0 over the load limit.

No whole sign-off run, flat timing or targets check was run on run 37, so
the figures above are the flow's own (its final report read the same setup
slack and slew count as sign-off on run 36). The run's routed picture was
not taken.
