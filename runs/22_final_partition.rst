==================================================
Run 22: final revision's partition, first build
==================================================

Run 22 is the first build of the final revision's partition: ``make
final-partition`` applied ``eco/10`` and ``eco/20`` to a copy of the sources
(the bench patch ``eco/30`` was added before sign-off) and built the patched
partition to GDS in ``build/l1i_partition_final`` with the base partition's
flow. The new logic needs placement room everywhere the lookup and miss
units stand, so the partition was placed and routed afresh on the base's
floorplan: its outline, pins, macros and grid come from the same frozen
scripts as the base's, and the sign-off's frozen check holds the result to
the base's final database (``signoff/l1i_partition_final.toml``). The slew
swap after routing changed three drivers. It was judged by one whole
``signoff run`` (``make final-signoff``, 8 cores).

The frozen check found no change of pins, pin order or outline against run
21::

   pins        0 changes
   pin_order   0 changes
   outline     0 changes
   cells added 5,444, removed 4,202, resized 11,362, moved 20,080; nets rerouted 29,051

The table below compares the main figures with the base partition of run 21.

==============================  ======================  ======================
Item                            Run 21 (base)           Run 22 (final)
==============================  ======================  ======================
synthesised cells               21,929                  22,747 (+3.7%)
cell area                       3,253 um2               3,385 um2 (+4.1%)
setup, func, SS                 +6.2 ps                 +6.8 ps
hold, func, FF                  +8.7 ps                 +2.0 ps
slew, SS                        pass                    pass
clock-pin slew, TT              pass                    64.0 ps on 1 pin
power, TT                       58.4 mW                 58.7 mW
bench workload                  4.0 ops, 5 cycles       4.0 ops, 5 cycles
mutants, all / control          86.7% / 75%             83.3% / pass
router markers, DRC, LVS        0, pass, pass           0, pass, pass
==============================  ======================  ======================

The verdict is SIGNOFF FAIL on three items, each with its row in
``signoff/pending``:

* ``clocks``: one clock pin of an op-buffer entry reads 64.0 ps of slew at
  TT against 60 ps.
* ``mutants``: 25 of 30 caught with 2 proved equivalent, 83.3% against 85%.
  The survivors include the prefetch start (``~lookup_hit`` inverted in
  ``u_miss_unit.prefetch_allocate``) and the PLRU's compare of the set of a
  pending victim, which the final revision's bench does not reach.
* ``record``: the final revision has no row in ``runs/signoff.csv`` yet.

The drop adds 3.7% of cells, not the planned 8%, because the probe shares
the lookup's tag compares. The top's ECO on the routed base top was not
started, since the base top is not routed.
