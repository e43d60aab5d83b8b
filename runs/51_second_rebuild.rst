==================================================
Run 51: second rebuild by make, bench and top flow
==================================================

The machine that held run 50's build folder was replaced while the base
top's detailed route was running, and the folder was lost with it. Run 51
rebuilds on the new machine from commits b549e9d to 78bc00d (flow
unchanged from run 50 but for the top's routed stage below), at the
thread count that the Makefile pins (8). Sign-off runs used 4 jobs.

Base partition
--------------

``make partition-final`` and ``make partition-abstract`` took 1 hour 40
minutes beside the tops' function checks, and printed the lines of runs
21, 49 and 50::

   [INFO FLW-0971] 4 of 4 drivers swapped to SLVT; hold 5.2 to 5.2 ps; 0 pins over the slew limit
   [INFO FLW-0994] 24 cells swapped from base_twins.txt

Its ``--release`` run, on the bench of commit b549e9d, gave SIGNOFF PASS
on 29 checks (frozen, antenna, rebuilt, levels and faults do not apply),
with the figures of run 49::

   PASS  record       18 of 18 items passed, 0 s
   figures: ... cell_area_um2=3252.8 wire_length_um=2.5399e+05 power_mw=58.433 period_ns=1
            setup_slack_ns=0.020118 hold_slack_ns=0.008652 timed_endpoints=17004
   SIGNOFF PASS l1i_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Final partition
---------------

``make final-partition`` and ``make final-partition-views``, on the
sources of commit b549e9d patched by ``eco/``, took 2 hours 31 minutes on
the loaded machine (65 minutes in run 50) and printed the lines of runs 48
and 50::

   [INFO FLW-0971] 4 of 4 drivers swapped to SLVT; hold 2.4 to 2.4 ps; 0 pins over the slew limit
   [INFO FLW-0994] 7 cells swapped from final_twins.txt
   [INFO FLW-0998] 1 clock pins moved, 2 leaves routed again

Its first start failed at once, because ``eco/30_prefetch_tb.patch`` did
not apply to a bench that was being edited in the working tree::

   1 out of 15 hunks FAILED -- saving rejects to file tb/l1i_tb.sv.rej
   FAIL eco source: eco/30_prefetch_tb.patch does not apply

It was started again from a clean checkout of commit b549e9d, and the
sign-off runs of this record read checkouts of committed states as well.
Its ``--release`` run, on the bench of commit ffb49ac, gave SIGNOFF PASS
on 30 checks, with ``frozen`` passing against the rebuilt base partition
and the figures of run 48 (setup +6.764 ps, hold +1.954 ps, cell area
3,385.4 um2, power 58.746 mW)::

   PASS  frozen       3 of 3 items passed, 136 s
   SIGNOFF PASS l1i_partition-final: 30 passed; not applicable: antenna, rebuilt, levels, faults

Bench and mutants
-----------------

The bench gained three cases, written from the interface specification:

* ``test_victim_entry_reuse`` (run ``cases``) uploads the lines of two
  victims while both wait in the victim buffer behind queued
  invalidations, and reads STATUS as fast as the control port allows. An
  upload that closes before its victim has left shows as more victims
  than open uploads.
* ``test_full_table`` (run ``cases``) holds four misses of each cluster at
  L2 and releases their fills cluster by cluster, so that invalidation
  acknowledgements wait behind fills and the upload table reaches 16 open
  uploads, seen as entry 15 taken in at least one of eight rounds. Plain
  upload crowds never took the table above 13 open uploads: the filter
  looks up one upload every two cycles, and an upload of a cached line
  waits 4 to 6 cycles in the line queue and closes 20 to 22 cycles after
  its lookup. The case reaches 16 open uploads for about
  one cycle, so no ``OPEN_UPLOADS`` read caught all 16 entries at once.
* ``test_free_launches`` (run ``review``) launches with the table empty,
  beside an upload held open and during an upload crowd. The bench now
  times every launch and fails if one that meets no open upload is taken
  later than 25 cycles after it is shown. Every such launch took exactly
  25 cycles: three range cycles, a scan of 20 steps (sixteen entries
  through a four-stage compare), the armed cycle and the release. The
  interface specification (section 4.9) had said eight cycles, which the
  frozen upload table never met; it now gives 25. A bound of 24 failed
  the ``review`` run::

     ERROR cycle 15339: launch of 001420005 (1 lines) met no open upload and was taken 25 cycles after it was shown, more than 24

The mutant check of the sign-off command, ``--only
lock,design,bench,mutants,coverage`` on each top:

==================  ===============  ===============  ===============
Top                 before (run 48)  bench b549e9d    bench ffb49ac
==================  ===============  ===============  ===============
base, all logic     27 of 30         27 of 30         27 of 30
base, control       15 of 20         16 of 20         17 of 20
final, all logic    27 of 30         27 of 30         27 of 30
final, control      14 of 20         15 of 20         16 of 20
==================  ===============  ===============  ===============

Mutant 91 (victim entry reuse) fell to the first case and mutant 92 (the
``open_room`` condition at 15 open uploads, inverted) to the second, which
was also seen to fail on a copy of the RTL with that one change. The
survivors left and what reading the RTL gives for each are listed in the
README; none is proved equivalent by a tool. Bench and coverage passed on
both tops; the ``cases`` run grew from about 76,000 to 81,500 cycles.

Base top
--------

``make top-final`` ran from synthesis to global route in 67 minutes, on
the rebuilt partition's views, and printed run 50's lines::

   [INFO FLW-0980] Global route before repair: 213 slew pins, setup -146.8 ps, hold -67.1 ps
   [INFO FLW-0981] Global route after repair: 674 delay cells, 6 slew pins, setup -20.0 ps, hold -46.0 ps

Its detailed route left 26,455 markers after the router's first pass, as
run 50's did. It was stopped at 22:24, in the router's second pass and
88 minutes into the detailed route, to give the cores to the final
partition's finish and the landing checks. With 8 threads of the flow, 8
of the landing checks and 4 of the mutant check on 15 cores, the stage
could not end within the session, and a detailed route that is stopped
leaves nothing that a later run can take on.

The routed stage now leaves a mark after each step (commit 78bc00d), so
that a later ``make top-final`` on the same build folder goes on after the
last marked step instead of routing again, and a database left by a
stopped stage is no longer taken as routed. The threshold list is a step
of its own, named by the list's hash: a new list starts again from the
flat round's database alone. The first try of this run was stopped 17
minutes into its detailed route to restart under that stage, since its
global route was unchanged and kept.

What was not run
----------------

The final top was not started: it needs the routed base top. No top
sign-off run was made on a rebuilt top, and the final partition's mutant
survivor was not analysed.
