==================================================
Run 47: final top as an ECO on the base top
==================================================

Run 47 builds the final revision's top as an ECO on the signed-off base top
(run 46), as specification section 12.9 describes: a copy of run 46's routed
database with the final partition's views (run 28), the netlist patch of the
final RTL drop, and then the routed ECO stage. It replaces the final top of
runs 29 and 32, which was built again from synthesis and never closed. The
flow is that of commits b1718c9 to ae7efe1 (``make final-top``), run by hand
in ``build/l1i_top_f47`` on 8 threads with the base database of run 46
instead of the make flow's base.

Patch
-----

``final_patch.py`` on the final synthesis (the patched sources of commit
7526387) and run 46's synthesis::

    final_patch: 12 new registers, 35 changed registers, 609 gates

The 12 new registers are ``slice_type[0..3][0]`` and ``view_prefetch[0..7]``
of ``u_miss_arbiter``. The 23 changed registers are ``last_grant[0..2]``,
``ready_grant[0..7]`` and 12 bits of ``blocked``, each of which reads the
demand-first grant. A separate walk over the final netlist found no clock
gate enable, macro or partition input or output port whose logic reads a
new register. Two registers that synthesis duplicated for load
(``u_filter.replace_pointer``) are numbered differently in the two
netlists and are matched by the named register that shares their D input.
Run with the final netlist as its own base, the script stops with
``FAIL final_patch: the final netlist has no register that the base lacks``.

``final_strips.py`` found 5 nets of run 46 routed on M1 to M6 in the 0.59
um at the partitions' west edge that the final partition's LEF obstructs and
the base's did not (``net25596`` runs 150 um on M3 there over
``u_cluster7``). They are routed again.

Checks of the patch before routing
----------------------------------

The patch was first made on run 46's database without routing and the
result judged by sign-off's ``gatesim``, ``equiv`` and ``rtl`` alone
(``--only``) and by the project's scan shift:

=====================================  =====================================================
Try                                    Result
=====================================  =====================================================
first patch                            ``gatesim`` FAIL: ``+test=prefetch`` failed from
                                       random starts 2 and 9 (and 10 of 20 further seeds),
                                       never on the synthesis netlist. The new registers'
                                       QN nets were named with brackets
                                       (``final_eco_q_u_miss_arbiter.slice_type[3][0]``),
                                       and the database's Verilog netlist read one of them
                                       as a bus bit: ``view_prefetch[3]`` took an undriven D
                                       and kept its random start.
names without brackets (b1718c9)       ``gatesim`` PASS, 24 of 24 items; 20 further random
                                       starts of ``+test=prefetch`` pass; ``equiv`` and
                                       ``rtl`` PASS (the final netlist proved equal to the
                                       final synthesis and to the RTL, register by
                                       register); scan shift PASS, 36 of 36 chains
=====================================  =====================================================

Routed apply
------------

=====================================  =====================================================
Try                                    Result
=====================================  =====================================================
apply 1                                hung in the filler placement for 30 minutes: the
                                       session set the placement status of cells that the
                                       patch had removed, through handles taken before the
                                       patch, and wrote into freed memory (gdb showed one
                                       name looked up in the instance hash for minutes).
                                       Stopped; the session now keeps its fixed cells by
                                       name (37b797e).
apply 2                                at their pin means, 444 of the 609 new gates fell
                                       into one 20 um stretch of the strip (x 560 to 580
                                       um, y 153 to 170 um) beside the arbiter's old
                                       logic, while the strip north of it held almost no
                                       cells. 1,578 neighbours' nets were routed again, and
                                       the router's markers went 6,299, 1,215, 1,055, 801,
                                       757, 739, 709 in its first passes. Stopped as not
                                       converging.
apply 3 (ae7efe1)                      each new gate goes to the nearest 5 um bin whose
                                       cells stay within 30% of its area, with 4 sites of
                                       padding: 525 gates moved, 359 of them into the strip
                                       north of the arbiter. 557 neighbours' nets routed
                                       again; markers 3,409, 279, 192, 43, 16, 2, 2, 0
=====================================  =====================================================

Round, partition view and sign-off
----------------------------------

One round of the routed ECO stage followed (``make top-eco-rounds``, the
final partition's views). Its misses session read 26 hold misses within
their margins at FF, worst -26.5 ps (``u_cluster6/miss_tag[2]`` into
``u_miss_arbiter.view_tag[1][8]``: ``miss_tag[2]`` was held constant in the
base, so no round had mended its paths). The choosing session took 24 delay
cells, 243 SLVT twins, 1 driver sized up, 6 loads split and 1 partition
input chained; the router ended at 0 markers; the trunk trim swapped 1
trunk cell and the twin stage 24 cells.

Run 47a, the patch alone finished on a copy, was judged beside it with
``-j 3`` until free memory fell under 2.5 GB beside the round's router and
the run was stopped after 15 checks: setup -120.9 ps and 24 pins over the
slew limit (a new slice register's D taken from the partition's output
before its output buffer, 1.78 ns at SS), hold -26.5 ps at FF, and
``macros`` FAIL, because the partition master of the database held the
base's obstructions with the final ones added. The partition master was
then taken from the final LEF itself (``final_partition_master``, commit
f119611), in a session of its own on run 47's database after the round,
before the finish.

The whole sign-off run on run 47 (``build/signoff/l1i_top_f47``, with
``-D base=`` run 46) gave the lines below. Frozen (pins, pin order and
outline against run 46), equiv and rtl (the layout proved equal to the
final synthesis and to the RTL), gatesim, macros, lvs, clocks, ir and
electrical passed.

    OPEN  slack        setup -4.7 ps at SS on 6 endpoints, u_filter.sweep_active
                       to u_upload_table.line_addr[1][*] (5) and -1.0 ps into
                       u_miss_arbiter.blocked[1][8]; hold passes at every corner
    OPEN  routing      5 shorts: the top's M6 grid and the final partition's
                       obstruction at the partitions' west edge

The first path is launched 122 ps after its capture clock, through the east
branch, and every cell on it is SLVT already; its launch leaf
``clkbuf_leaf_72_clk_east`` (BUFx8, LVT, 8 registers) in SLVT gains 5.9 ps
there. The second runs through eight RVT and LVT gates of the patch behind
an SDFHx1 whose QN drives 21.7 fF at a 277 ps slew. In sta on run 47's
sign-off netlist and extraction, SLVT twins of the leaf and the eight gates
(``flow/l1i_top/final_twins.txt``) take the six endpoints to +1.2 ps at
least and leave the least hold slack through them at 9.0 ps at FF. Run 47b
is run 47 with these nine swaps (no routing), finished and signed off
whole with ``--record``.

The routing shorts are against the abstract, not the layout: the final
partition's DEF has four M2 to M4 wires west of x = 1.08 um and nothing on
M5 or M6 there, but ``write_abstract_lef -bloat_occupied_layers`` blocks
every layer to the bounding box of all shapes. The row stands in
``signoff/pending``; the fix is obstructions per layer in the partition's
abstract, which was not made in this run.

Runs 47b and 47c
----------------

Run 47b is run 47 with the nine SLVT twins of ``final_twins.txt`` (make
``top-twin-list``), finished anew. Run 47c is run 47b with the final
partition's LEF trimmed to obstructions per layer (``abstract_obs.py``,
commit 64a1e38: M5 and M6 from 1.08 um as in the base, M2 to M4 from 0.493
um where the partition's four wires run) and the partitions' master taken
from it again in a session of its own, then finished anew. Run 47b's
sign-off run was stopped once the LEF had changed under it, and run 47's
after its slack, routing, ir and lvs lines; run 47c is the judged final top.

The view step of run 47c was first started through ``make
final-top-abstract``, whose ``-o`` named the database with a relative path
while the sub-make's targets carry the full one, so the sub-make began the
final top again from synthesis in run 47c's folder. It was stopped during
placement; the routed database, its extraction and the GDS that sign-off
reads (written before) were not touched, and the synthesis netlist that it
wrote again is the one sign-off's ``equiv`` compared. Commit b09f94f gives
``-o`` the full path, and the views were then written by ``top-abstract``
with the final arguments, one corner a session.

Run 47c's whole sign-off run (``build/signoff/l1i_top_f47c``, with
``--record`` and ``-D base=`` run 46) passed, in this order, lock, size,
placement, structure, design, equiv, frozen, grid, parasitics,
electrical, crossings, slack (36 of 36 items, setup and hold at every
corner; setup +1.2 ps at SS, hold +0.3 ps at SS, +3.2 ps at FF and +8.3
ps at TT), corners, lvs, bench, macros (the database's partition master now
equals the final LEF), power, coverage, clocks, exceptions, constrained,
sdc, routing (6 of 6), gatesim, rtl, ir, mutants and DRC, and gives
SIGNOFF PASS (30 checks); the record wrote the final top's rows of
``runs/signoff.csv``.

The final top's pins, read by ``scripts/pin_table.tcl`` from run 46's and
run 47c's databases, are identical: 6,257 shapes of 5,805 pins, name,
direction, layer and rectangle each. Sign-off's frozen check compares the
same pins, pin order and outline (3 of 3 items).

Flat timing of the final revision (``make final-checks``, sta on run 47c's
and run 28's sign-off netlists and extraction, the patched constraints):

===========  =======================================================================
Session      Result
===========  =======================================================================
func slow    FAIL, setup -8.2 ps on 24 endpoints: ``cluster*_op_ready`` inputs into
             the op buffers' data registers of ``u_cluster1``, ``u_cluster4`` and
             ``u_cluster5``, inside the partition
func fast    FAIL, hold -2.5 ps on 2 endpoints: ``u_upload_table.launch_span_1[2]``
             and ``[9]`` from upload inputs, as on the base (-1.8 and -1.3 ps)
shift slow   PASS
shift fast   PASS
===========  =======================================================================
