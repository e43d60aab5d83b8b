==================================================
Run 24: committed top flow, routed
==================================================

Run 24 took run 23's placement (commit 47fb764, run 21's partition views)
through the tree, global route, detailed route, the slew swap and the GDS,
on 8 threads, and was judged by one whole ``signoff run`` with its own
output folder.

Global route
------------

Run 23 had stopped with 826 overflows on M6 in the class table's block, one
or two tracks short in each of 23 gcells. With M4 to M7 keeping 0.10 in
reserve instead of 0.15, global route converged after 6 extra iterations
(run 24a, on run 23's tree, converged after 10)::

   Total          9984197       1703593           17.06%             0 /  0 /  0

Hold after the tree
-------------------

The tree's hold repair stalled at -37.0 ps on the upload table's input
registers (RSZ-0064). Their clock leaves are long wires, whose delay scales
less between corners than that of the cell-dominated leaves near the
register mean: ``in_count[3]`` is clocked 28 ps before the mean at SS and
35 ps after it at FF. The post-tree hook now adds a delay cell at each input
register still under the hold margin, sized from its setup slack::

   [INFO FLW-0938] 41 delay cells at input registers under the hold margin

Hold after the tree went from -37.0 to -6.4 ps on the placement estimate
with both corners loaded, which reads the budgets from a reference register
12.6 ps early at FF; setup stayed at +6.2 ps.

Detailed route
--------------

The router reached no marker in 71 minutes (21.1 GB peak)::

   iteration   0      1      2      3    4   5   6   7   8
   markers     19151  4563   4477   345  72  6   3   3   0

The slew swap found 422 drivers of pins over 300 ps at SS on the extracted
wires and swapped 417 of them to SLVT, which left 346 pins over the limit.

Sign-off
--------

The whole run (``-j 6``, 100 minutes, most of them in drc) passed lock,
size, design, placement, structure, grid, crossings, power, bench, macros,
coverage, exceptions, constrained, sdc, gatesim, rtl, mutants, equiv,
parasitics, corners and goals. It found routing, DRC and LVS clean, so their
pending rows of run 13 no longer apply. It left these open:

* ``slack``: setup -268.1 ps at SS on 547 endpoints, worst from the miss
  arbiter's ``ready_late[1]`` to ``queue_line[3][21]``, and hold -41.2 ps at
  FF on 260 endpoints, worst between the fill bus's delay registers
  (``delay[1][8]`` to ``delay[2][8]``). The first hangs on the east
  column's own tree and the second on the register tree, and once routed
  they are clocked 110 ps apart at FF, 103 ps of it in one leaf of the
  register tree with long wires. The tree's repair saw +6.2 and
  -6.4 ps on the placement estimate. The flow repairs nothing after that,
  since its repair at global route chased the trunk's estimate (run 14) and
  repair after detailed route does not work yet (run 18).
* ``ir``: 3.97% on VDD and 4.02% on VSS, at the partitions' supply nodes.
  Run 13 had counted the partitions with no power, because the partition's
  own run then was parasitics only. With 58.4 mW in each partition, the
  feed points of the chip grid every 21.6 um on every fourth M7 strap are
  too sparse for the top's M7 and M6 straps.
* ``clocks``: the core reset synchroniser's first stage is clocked 52.3 ps
  after the register mean at SS (limit 50 ps), on a clock leaf that spans
  195 um from the reset pins. Nine clock pins of the filter's invalidation
  queue read up to 85.8 ps of slew at TT (limit 60 ps).
* ``electrical``: 346 pins over the slew limit at SS, worst 1,009 ps at the
  arbiter slices' ``miss_tag[2]`` registers, driven straight by the
  partitions' pins over up to 480 um. The resizer repairs no net whose
  driver is a hardened block's pin, nor one that case analysis holds
  constant.
* ``levels``: the partition's whole run predates the change of
  ``l1i_predecode.sv`` that its bench reads. The partition's whole run was
  then repeated on the current RTL (``--record``, SIGNOFF PASS, the same
  figures in ``runs/signoff.csv``), and the levels check alone then passed
  on run 24's top.
* ``record``: the top has no row in ``runs/signoff.csv``.

The table below gives the main figures against run 13, the last routed top.

=========================  ===================  ===================
Item                       Run 13               Run 24
=========================  ===================  ===================
global route overflow      0 (stock repair)     0
router markers             12,345 after 3       0 after 8
routing, LVS (sign-off)    fail                 pass
IR drop, VDD               2.62% (no partition  3.97% (partitions
                           power)               at 58.4 mW)
port skew, SS              293.8 ps             52.3 ps
clock-pin slew, TT         75.7 ps (2 pins)     85.8 ps (9 pins)
setup, SS                  -148.8 ps            -268.1 ps
hold, FF                   -176.9 ps            -41.2 ps
slew, SS                   590 pins             346 pins
=========================  ===================  ===================

With feed points every 10.8 um on every second M7 strap (four times as many,
``--only ir`` on the same layout, own output folder), the drop read 2.06% on
VDD and 2.07% on VSS, still over the top's 1.0%, so the feed points were left
at the integration notes' 21.6 um and the grid itself has to carry more: the
top's M7 and M6 straps are 0.544 and 0.288 um wide at a 5.4 um pitch. No
wider grid was run.

Run 26 follows from here, with buffers at the partition outputs and
repeaters on their constant ones at placement.

Own checks
----------

The project's flat timing ran on run 24's sign-off netlists and parasitics
with run 21's partition, and the targets check on run 24's final database::

   FAIL func slow setup -268.1 ps hold -16.1 ps (setup slack -268.1 ps at 1161 endpoints; hold slack -16.1 ps at 10 endpoints)
   FAIL func fast setup +113.4 ps hold -44.5 ps (hold slack -44.5 ps at 306 endpoints)
   FAIL pin_spread      slow: eight clock pins from 287.4 to 307.7 ps, spread 20.3 ps, at most 15 ps
   PASS register_mean   slow: partitions' registers -9.2 to +11.1 ps from the top's clk registers at 562.2 ps
   FAIL ctl_mean        fast: clk_ctl registers at 313.4 ps, -50.3 ps from clk's 363.7 ps, at most 30 ps

The trunk's legs on their M6 corridors brought the partition clock pins
from 45.0 ps of spread (run 13) to 20.3 ps, still over 15 ps. The scan
shift passed through all 36 chains of run 26's final database.
