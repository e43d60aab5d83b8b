==================================================================
Runs 48 and 49: threshold swaps for flat timing, both revisions
==================================================================

Flat timing (``make flat-timing``, ``make final-checks``) failed on both
revisions after their tops had passed sign-off: run 46 with run 21's
partition read setup -12.3 ps on 110 endpoints and hold -3.8 ps on 4, and
run 47c with run 28's final partition read setup -8.2 ps on 24 endpoints and
hold -2.5 ps on 2. Runs 48 (final revision) and 49 (base) mend both with
threshold swaps alone, which keep every footprint, pin and wire, so no
routing is touched. The lists are ``flow/l1i_partition/final_twins.txt`` and
``flow/l1i_top/final_twins.txt`` (run 48), and
``flow/l1i_partition/base_twins.txt`` and ``flow/l1i_top/base_twins.txt``
(run 49). Make applies the partition's list after its slew swap and the
top's last (commits 6f11546 and 77551c9).

Cause
-----

The paths were read in sta on the sign-off netlists and extractions of
runs 46, 47c, 21 and 28, loaded as ``scripts/flat_timing.tcl`` loads them.

Setup. Every failing endpoint lies inside a partition, behind one of its
inputs without an edge register:

* ``op_ready`` into the op buffers' ``op_data`` registers. In run 28's
  partition the path of op buffer 0 runs ``input451`` (BUFx2), the hold cell
  ``hold6983`` (HB4xp67, RVT, 129 ps at SS), ``_5530_`` (NOR2x1, RVT),
  ``_5568_`` (NOR2x1, LVT, 12 loads, 83 ps with a 150 ps slew), ``place5616``
  (BUFx5, 28 loads, 74 ps), then one OA21 and one AO221 a bit. In run 21's
  partition the same paths of op buffers 1 and 2 fail.
* ``fill_valid`` into ``u_fill_unit/header_valid`` and ``rst_n`` into
  ``reset_n`` (final), and five fill data bits into
  ``u_fill_unit/data_write_data`` (base): each crosses one or two HB4xp67
  hold cells at the partition's north edge (105 to 137 ps each at SS), after
  the top's fill bus or reset wire.

The partition's own sign-off passes these paths with margin (op_ready +13.0
ps and fill_valid +162 ps at SS in run 28's partition alone), since it counts
the budget from its own mean register clock. In flat timing the budget counts
from the whole design's mean register, and the 5% derate acts on the clock
tree from the trunk's split onwards, so the partitions whose clock pins
arrive earliest at SS (``u_cluster1``, 4, 5 and 6 of run 47c, 9.3 to 11.6 ps
before the top's registers) miss first. The partition views carry no derate,
so the top's sign-off does not see it.

Hold. At the top, ``u_upload_table.launch_span_1[2]`` and ``[9]`` take
``up_launch_count[0]`` through about 90 ps of logic at FF, on a leaf of the
east tree 81 ps after the mean register; the last cells before each D pin
are LVT or SLVT. In the base, ``u_miss_arbiter.east_hold_line[0][13]`` and
``west_line[13]`` take ``u_cluster6``'s ``miss_addr[13]`` through its LVT
output buffer and three RVT gates of the top.

Choice
------

Each candidate was tried in sta with ``replace_cell`` on all eight partition
instances, then read at both corners in flat timing and at FF and SS in the
partition alone on its sign-off extraction and constraints:

* faster (SLVT) logic on the failing input paths after their hold cells, and
  an LVT hold cell where two stand in series or where the partition alone
  keeps 36 ps or more of hold slack at FF on the swapped pins;
* slower (RVT) cells on the top's hold paths: the last cell before each D
  pin, and cells that no near-critical setup path shares (44 ps or more of
  setup slack at SS on their pins);
* in the base, ``miss_addr[13]``'s register and output buffer at RVT, which
  adds clock-to-output and buffer delay at FF to both arbiter paths.

====================================  ===============  ===============
What-if in sta (ps)                   before           after
====================================  ===============  ===============
final, flat setup at SS               -8.2 (24 ends)   +1.2
final, flat hold at FF                -2.5 (2 ends)    +1.5
final partition alone, setup at SS    +6.8             +6.8
final partition alone, hold at FF     +2.0             +2.0
base, flat setup at SS                -12.3 (110)      +1.8
base, flat hold at FF                 -3.8 (4)         +1.7
base partition alone, setup at SS     +6.2             +20.1
base partition alone, hold at FF      +8.7             +8.7
====================================  ===============  ===============

A first final list without the RVT swap of ``place16124`` left
``launch_span_1[9]`` at -0.01 ps, since an RVT ``HB1xp67`` in front of it
gained 2.1 ps; ``place16124`` (BUFx2, 48 ps of setup slack) gives the rest.
The op_ready swaps alone left the final's fill_valid and rst_n paths at
-4.3 and -4.1 ps.

Runs
----

Run 48 applied the lists to copies of run 28's routed partition and run
47c's routed top (``make final-partition-list`` and ``make final-top-list``
with ``FINAL_PARTITION_DIR`` and ``FINAL_TOP_WORK`` set to the copies), ran
the finish, the GDS and the partition's views (one corner a session), then
sign-off. Run 49 did the same on run 21's partition and run 46's top
(``PARTITION_DIR``, ``TOP_WORK``, ``make partition-twin-list
partition-finish partition-abstract`` and ``make top-list``).

Sign-off
~~~~~~~~

Each level had a whole run with ``--record`` and then a ``--release`` run,
which compares its figures with the record; ``signoff`` refuses both flags
in one run. Run 48's first top record run (``-j 5``, beside run 49's top
run, both partitions' release runs and a CI rehearsal) was killed by the
kernel's out-of-memory killer 13 minutes in (exit 137); it was run again
with at most two top runs at a time. The final top's ``--release`` run
(``-j 4``) had passed 28 checks, none failed, when the machine was shut
down; run 50 rebuilds its database.

=========================  ==========================  ==========================
Level                      whole run, ``--record``     ``--release`` run
=========================  ==========================  ==========================
base partition (run 49)    SIGNOFF PASS, 28 checks     SIGNOFF PASS, 29 checks
base top (run 49)          SIGNOFF PASS, 29 checks     SIGNOFF PASS, 30 checks
final partition (run 48)   SIGNOFF PASS, 29 checks     SIGNOFF PASS, 30 checks
final top (run 48)         SIGNOFF PASS, 30 checks     stopped, 28 passed
=========================  ==========================  ==========================

==================================  ============  ============  ============  ============
Figure                              base part.    base top      final part.   final top
==================================  ============  ============  ============  ============
setup, SS                           +20.1 ps      +2.2 ps       +6.8 ps       +1.2 ps
hold, SS                            +25.2 ps      +0.8 ps       +27.0 ps      +0.3 ps
hold, FF                            +8.7 ps       +3.2 ps       +2.0 ps       +3.5 ps
port skew, FF                       24.8 ps       48.2 ps       31.2 ps       48.1 ps
IR drop VDD / VSS                   1.45 / 1.45%  0.75 / 0.76%  1.45 / 1.45%  0.75 / 0.76%
mutants, all / control              86.7 / 75%    90 / 75%      100 / 95%     90 / 70%
cell area                           3,252.8 um2   6,676.1 um2   3,385.4 um2   6,730.5 um2
==================================  ============  ============  ============  ============

The final top's control mutants reach 70%, the bar itself (14 of 20;
run 47c's draw of the same seed read the same). The base top's figures
equal run 46's: the swaps sit on paths with tens of
picoseconds of slack in the top's own sign-off, and its worst paths did not
move. The base partition's setup rose from +6.2 to +20.1 ps, since its worst
paths in run 21 were the op_ready paths of op buffers 1 and 2.

Own checks
~~~~~~~~~~

Flat timing (``scripts/flat_timing.sh`` on the sign-off folders of these
runs, partition netlist and extraction in all eight instances):

=========================  ===================  ===================
Mode, corner               base (run 49)        final (run 48)
=========================  ===================  ===================
func, slow                 PASS setup +1.8 ps   PASS setup +1.2 ps
func, fast                 PASS hold +1.7 ps    PASS hold +1.5 ps
shift, slow                PASS hold +25.2 ps   PASS hold +25.1 ps
shift, fast                PASS hold +3.2 ps    PASS hold +3.5 ps
=========================  ===================  ===================

The flat figures equal the what-if's. The flat hold at SS in mode func is
+0.8 ps (base) and +0.3 ps (final), from
``u_upload_table.entry_remaining[1][3]`` into
``u_predecode.g_class[10].entry_class[3]``, as in the tops' own sign-off.

Targets (``scripts/check_targets.sh``): run 49 passes every item (partition
utilisation 53.7%, SLVT 0.1% and 3.4%, clock pins within 11.9 ps at SS and
11.7 ps at FF, ``clk_ctl`` +25.5 ps at SS and -28.8 ps at FF). Run 48
passes every item but the final partition's utilisation, 55.9% against the
band of 45 to 55% (SLVT 0.1% and 4.0%, clock pins within 9.5 ps and
11.4 ps, ``clk_ctl`` +25.0 ps and -29.2 ps). The swaps do not change any
area: the check reads the same 3,317.2 and 3,449.7 um2 as on runs 21 and
28.

Scan shift (``scripts/scan_shift.sh`` on the final databases): 4 of 4
chains in each partition and 36 of 36 in each top, runs 48 and 49.

Views
~~~~~

The partitions' LEF and Liberty views were written one corner a session
(``make partition-abstract``, with the final's LEF trimmed per layer), and
the tops' by ``make top-abstract``; the base hand-off set was gathered by
``make handoff-views`` and the final's by ``make final-handoff-views``.

Not done
~~~~~~~~

The lists were chosen by hand from the what-if sessions, which are not
committed; ``make`` applies the committed lists, but does not choose them
again, and a rebuilt database needs its own. ``make signoff`` was not run
from a clean checkout.
