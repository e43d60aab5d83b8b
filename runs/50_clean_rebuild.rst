==================================================
Run 50: rebuild by make from a clean checkout
==================================================

The machine that held the build folder was shut down while the final top's
``--release`` run of run 48 was in progress. That run had passed 28 checks
and failed none. The base top's ``--release`` run of run 49 had ended
before, with SIGNOFF PASS on 30 checks. The routed databases, views and
sign-off folders of runs 48 and 49 were lost with the folder, since layouts
are built and never committed. Run 50 rebuilds them with make from a clean
checkout of commit f0a61cc on a new machine of the same kind, at the thread
count that the Makefile pins for every flow stage (8). The sign-off runs
used 6 jobs.

Partitions
----------

``make partition-final`` and ``make partition-abstract`` rebuilt the base
partition in 49 minutes of flow, and ``make final-partition`` with ``make
final-partition-views`` the final partition in 65. Both ran side by side.
Every step that chooses cells printed what it printed for runs 21, 28, 48
and 49::

   [INFO FLW-0971] 4 of 4 drivers swapped to SLVT; hold 5.2 to 5.2 ps; 0 pins over the slew limit
   [INFO FLW-0994] 24 cells swapped from base_twins.txt

   [INFO FLW-0971] 4 of 4 drivers swapped to SLVT; hold 2.4 to 2.4 ps; 0 pins over the slew limit
   [INFO FLW-0994] 7 cells swapped from final_twins.txt
   [INFO FLW-0998] 1 clock pins moved, 2 leaves routed again

The base partition's clock insertion delays (mean 265.6 ps at SS, 201.5 ps
at TT and 164.0 ps at FF, over 3,611 registers) equal run 21's as the
integration notes list them. Whole sign-off runs without ``--record``
compared each rebuilt partition with ``runs/signoff.csv`` in the ``record``
check (every main figure within 2%):

==========================  ==============================  ==============================
Figure                      base partition                  final partition
==========================  ==============================  ==============================
verdict                     SIGNOFF PASS, 29 checks         SIGNOFF PASS, 30 checks
setup, SS                   +20.118 ps (run 49: +20.118)    +6.764 ps (run 48: +6.764)
hold, FF                    +8.652 ps (run 49: +8.652)      +1.954 ps (run 48: +1.954)
cell area                   3,252.8 um2 (run 49: 3,252.83)  3,385.4 um2 (run 48: 3,385.4)
wire length                 253,990 um (run 49: 253,985)    264,980 um (run 48: 264,985)
power, workload, TT         58.433 mW (run 49: 58.433)      58.746 mW (run 48: 58.7458)
frozen (final only)         .                               pass, against the rebuilt base
==========================  ==============================  ==============================

Wire length is printed to five figures in the run's summary, which accounts
for the last digit. A clean checkout therefore gives the partitions of runs
48 and 49, and the names of both threshold-swap lists hold in them.

Base top
--------

``make top-final`` started on the rebuilt partition's views. Run 46, whose
database the top's swap list was chosen on, came from ECO rounds run stage
by stage at several thread counts, so make's top is not expected to equal
it. The flow's own figures so far, beside run 37's (the placed top that
run 46 grew from):

=============================  ======================================  ======================================
Stage                          Run 50 (make, 8 threads)                Run 37
=============================  ======================================  ======================================
synthesis to clock tree        30 minutes                              .
global route                   no overflow after 11 extra iterations   no overflow after 29
before repair                  213 slew pins, setup -146.8 ps,         167 slew pins, setup -167.8 ps,
                               hold -67.1 ps                           hold -86.0 ps
after repair                   674 delay cells, 6 slew pins,           932 delay cells, 8 slew pins,
                               setup -20.0 ps, hold -46.0 ps           setup -0.5 ps, hold -78.4 ps
=============================  ======================================  ======================================

The detailed route of the base top was running when this record was
written. The final top, an ECO on the base top's routed database, has not
been started, and neither has any top's sign-off run.
