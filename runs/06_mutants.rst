=====================================
Run 06: mutants and coverage
=====================================

``signoff run --only bench,coverage,mutants`` was run at the top level on the
bench of commit fd8a633. Coverage passed (90% of lines and branches over all
runs). Mutants passed the bar over all modules (26 of 30) but not in control
logic::

  FAIL  mutants      1 of 2 items passed, 668 s
          fail control: 60 % (at least 70), 12 of 20 caught

The partition level passed both bars at once (143 s).

Cause and fix
=============

The survivors were PLRU state, the round-robin pointer of ``fetch_ready``,
upload-table bookkeeping and a few reset values. The bench gained an exact
tree-PLRU model whose predictions are checked against the misses sent to
L2, a round-robin check of every ``fetch_ready`` grant, STATUS and
OPEN_UPLOADS reads while an upload is held open, must-miss checks after
resets, launches and victims, and a refetch of every uploaded line in every
cluster. With that bench the top passed both bars::

  PASS  mutants      2 of 2 items passed
        (27 of 30 over all modules, 14 of 20 in control logic)

Survivors
=========

The survivors at the top were examined again, each against its change as
the mutant run writes it in ``mutants/mutants.csv``, with::

  signoff run signoff/l1i_top.toml -j 4 --only mutants --out build/bench_work/mutants

The first run took the bench and the RTL of commit 4666aa3 and left the
nine survivors of the table below. Six of them change no port under any
input that the Dentil-L1I interface specification allows. One was caught by
a new case, one is caught by a new case only in a wider form than the run
draws, and one needs more open uploads than the design reaches. The later
runs took the RTL of commit 976bd34, whose register slices in the filter and
the miss arbiter moved the draw (section Runs).

========  ===========================================  ========================================
Mutant    Change, as the run reports it                Outcome
========  ===========================================  ========================================
10        cluster 2 data array, bit 1 of ``write_beat  equivalent (see Mutant 10)
          ? 4'b1100 : 4'b0011`` stuck at 1, so banks
          2 and 3 are written by beat 0 as well
2         filter, cluster 4 queue, a push beside a     equivalent, a push never meets a full
          pop at fill level 3 not taken into slot 2    queue
105       cluster 4 invalidation unit,                 equivalent, the same id is loaded
          ``inv_ack_id`` loaded in every cycle of      earlier while ``inv_ack_valid`` is low
          ``CLEAR_WAIT``
97, 23    PLRU of clusters 7 and 6, reset lost or      equivalent, every PLRU state is the
          reset to ones                                reset state with the ways relabelled
99        cluster 7 fill unit, stage 2 valid without   equivalent for every reset of two cycles
          reset                                        or more
108       upload table, lines remaining of entry 12    caught by an upload held at the peak
          counted down by every lookup                 of the table
91        filter, every eviction writes its line into  survives, the new case catches the same
          victim-buffer entry 0                        change made to all four entries
92        upload table, room check swapped between     survives, needs 15 open uploads and the
          first-line transfers and other cycles        design holds at most 13
========  ===========================================  ========================================

Mutant 10
---------

The earlier record read mutant 10 as bank 1 written by beat 1. Yosys reads
the two constants of ``bank_write`` as one enable for each bank pair, so bit
1 is the enable of the upper pair, and the mutant writes banks 2 and 3 with
beat 0 as well. Bank 1 is never touched, which is why the directed case of
fill beats, which looks for ops 6 and 7 in bank 1, cannot see it.

The table below traces one fill in cluster 2, with t the cycle of the beat-0
header at the partition pins (Dentil-L1I specification, section 3.4).

=====  ====================================  ==========================================
Cycle  Fill unit                             Banks 2 and 3 with the mutant
=====  ====================================  ==========================================
t+4    beat 0 taken into the fill register   idle
t+5    beat 0 written into banks 0 and 1     also written at {set, way} with ops 0 to 3,
       at {set, way}                         and their outputs load the old contents
t+6    beat 1 written into banks 2 and 3     written with ops 4 to 7 as without the
       at the address copied from the        mutant, and their outputs load ops 0 to 3
       beat-0 header                         instead of the old contents
=====  ====================================  ==========================================

The extra write never reaches a port, for these reasons:

* The beat-1 header always follows the beat-0 header in the next cycle.
  ``l1i_fill_bus`` issues both from one L2 line, L2 never returns two last
  beats in consecutive cycles, and the slice delays both alike. The fill
  unit takes the beat-1 address from the beat-0 header, so the write at
  e(t+6) overwrites the extra write at the same address, and from then on
  the banks hold what they hold without the mutant.
* Data cycles t+5 and t+6 belong to the fill (section 3.3). No fetch or
  replay is chosen in cycles t+1 and t+2, and a read in cycle d+4 comes only
  from a choice in cycle d, so no read sees the banks between the two
  writes.
* The bank outputs differ after e(t+5) and e(t+6), because the extra write
  enables the bank. Read data enters a buffer only in the cycle after a read,
  and every read reloads the outputs of the pair it selects, so those
  outputs are never used.
* A reset that falls between the two writes drops the beat-1 write with or
  without the mutant. The tag sweep then clears every way before any lookup,
  and a later fill of that way writes both pairs before its tag can hit.

The mutant is therefore equivalent under every input sequence that the
interface allows. The sign-off prover cannot show this, because it cuts the
bank macros out, so their write enable is an output that differs. A formal
check of the argument was not run.

Other equivalent mutants
------------------------

Mutant 2 breaks only the compare of cluster 4's fill level with 3. The
filter starts a lookup only when each queue, with one invalidation for each
lookup in flight and one for the new lookup, fits its three entries
(``INV_DEPTH``), so a push never reaches a full queue. In an instrumented
build of the final bench on commit 976bd34, pushes met pops at fill level 2
in 149 cycles of the review run and 95 of the cases run, and never at
level 3.

Mutant 105 loads ``inv_ack_id`` with ``id`` in each cycle of ``CLEAR_WAIT``
instead of only at the acknowledge. ``id`` is loaded only with
``inv_ready``, which the unit raises only when idle, so the acknowledge
carries the same id. The earlier value shows only while ``inv_ack_valid`` is
low, and the filter decodes ids only with ``inv_ack_valid``.

Mutants 97 and 23 start a PLRU set from another state after a reset. The
eight states of the three-bit tree are the reset state under the eight
relabellings of the ways that keep the tree, the victim choice ignores the
valid bits (section 3.4), every way is invalid after the tag sweep, and a
line is never held in two ways. Every hit, miss and eviction at the ports is
therefore the same.

Mutant 99 drops the reset of ``item2_valid``, which loads ``fill_claim`` in
every cycle. ``fill_claim`` is low from the second reset edge on, because
the header registers are reset, and ``item3_valid`` is reset, so after two
reset cycles the state is the same. The partition reset is at least four
cycles long (section 6.2).

Upload table and victim buffer
------------------------------

Mutant 108 needs an upload in table entry 12, which the ladder of held
uploads did not reach on commit 4666aa3. A new case of the review run,
``test_upload_crowd``, sends bursts of 10 to 13 single-line uploads, each
line cached in one cluster with the clusters in turn, so that the
acknowledges hold uploads open at the filter's full pace. Upload B opens at
the end of the burst and stops before its last line, as in the ladder, and
takes entries 10 to 13. With the change of mutant 108 made by hand in a copy
of the upload table, the review run failed in both rounds where B took entry
12, also with the ladder left out::

  ERROR cycle 16427: launch of 001410008 (3 lines) accepted while the upload of 001410008 (3 lines) is half sent
  ERROR cycle 16635: upload held behind a crowd: OPEN_UPLOADS 00000000, expected 1 entries among ffff

On the RTL of commit 976bd34 the ladder catches the hand-made change as
well.

Mutant 92 differs from the RTL only when 15 uploads are open. In an
instrumented build the review run held at most 13 uploads open in any cycle,
also with 18 rounds of bursts of up to 20 uploads. An upload lives about 25
cycles from its transfer to its close, and the filter takes one upload line
every two cycles. More invalidations for each line stall the filter through
its queue room check, so they do not raise the count. No stimulus that the
bench can make was found to reach 15, and the mutant survives.

Mutant 91 writes every evicted line into victim-buffer entry 0, so an
upload line can pass the busy entry 0 once a later eviction has overwritten
its line. Victims leave the buffer within about 20 cycles, and a launch
takes longer than that, so no fetch after a launch can see the early lookup.
STATUS can. A new case of the cases run, ``test_victim_uploads``, first
finds which way the filter's replacement pointer names, with one eviction
and a refetch. Each round then fills the four ways of a fresh filter set
from seven holders, one line at a time, makes all four lines victims with
four misses of the eighth cluster, and uploads them with the third victim
first and the fourth next. Victims leave in the order of eviction, so once
the first upload has closed STATUS may show at most one victim. With every
eviction writing all four entries, made by hand in a copy of the filter,
the case failed in six of its twelve rounds::

  ERROR cycle 66901: victim uploads: STATUS 00020301 shows 2 victims with 3 uploads open, so an upload closed before its victim left

The mutant that the runs draw overwrites entry 0 alone, and entry 0 holds
the first victim of a round, whose back-invalidations are the first in every
queue. Its line leaves the buffer before an upload queued behind the
evictions can close, so the case does not see it, and the mutant survives
all four runs. Catching it needs a victim that stays longer in entry 0, for
example behind invalidations already held in the partitions, which no case
makes yet.

Runs
----

The table below gives the scores of the mutant runs. Every run passed both
bars (85% and 70%).

===================================  ==============  ==============  =====
Bench and RTL                        All modules     Control logic   Time
===================================  ==============  ==============  =====
bench and RTL of commit 4666aa3      27 of 30 (90%)  14 of 20 (70%)  797 s
first new cases, RTL of 976bd34      27 of 30 (90%)  15 of 20 (75%)  777 s
crowd with held upload, same RTL     27 of 30 (90%)  15 of 20 (75%)  759 s
final bench, same RTL                27 of 30 (90%)  15 of 20 (75%)  768 s
===================================  ==============  ==============  =====

The later runs left mutants 11, 2, 105, 24, 96, 98, 90 and 91, which are
mutants 10, 2, 105, 23, 97, 99, 91 and 92 of the first run. The rise in
control logic comes from the new draw, in which the mutant of entry 12 is
not drawn. The instrumented build with the hand-made mutants and the
counters lives in the build folder and is not part of the bench. The
equivalence of mutants 10, 2, 105, 23, 97 and 99 rests on the arguments
above, and no formal check of them was run.

On the final bench the partition level (``signoff run
signoff/l1i_partition.toml -j 4 --only mutants``) passed with 26 of 30
(86.7%) and 15 of 20 (75%) in 236 s. It draws its own mutants, none with
the change of mutant 10, and its nine survivors were not examined. Coverage of the final
bench at the top is 99.1% of lines and 98.6% of branches.
