=========
Runs
=========

The table below lists every run of the flow that decided something. Timing
is at the slow corner in mode ``func`` from sign-off's SDC, with placement
parasitics and ideal clocks up to detailed placement. Hold is at the same
corner there, and at the fast corner once a tree is built (run 07). From run
08 on, the figures are sign-off's, on its own extraction. Overflow and DRC
count are blank until global and detailed routing are run. The DRC column
gives the deck's count, and the router's own markers in parentheses. Area is
the standard-cell area without macros, or the utilisation where so marked.

===  =============  ============  =================  =========  ==========  ========  ========  =====  =========
Run  Level          RTL           Stage reached      WNS (ps)   TNS (ps)    Hold      Overflow  DRC    Area
===  =============  ============  =================  =========  ==========  ========  ========  =====  =========
00   models         (plan)        make model         pass       .           .         .         .      .
01   l1i_partition  depth 8       detailed place     +97.6      0           -10.8     .         .      2,718 um2
01   l1i_partition  depth 8       clock tree         met        .           repaired  .         .      57% util
02   l1i_top        on run 01     detailed place     -21.7      -399.8      +11.6     .         .      5,734 um2
03   l1i_partition  depth 10      detailed place     +115.6     0           -10.1     .         .      3,082 um2
05   l1i_top        on run 03     detailed place     -6.8       -8.3        +11.5     .         .      5,727 um2
07   l1i_partition  depth 10      clock tree         +0.3       0           +4.0      .         .      53.2% util
07   l1i_partition  depth 10      global route       +6.4       0           +6.2      0         .      53.3% util
08   l1i_partition  be906c8       GDS, sign-off      -17.0      -278.2      +3.9      0         0 (2)  3,217 um2
09   l1i_partition  be906c8       GDS, sign-off      +3.9       0           +7.1      0         0 (0)  3,232 um2
11   l1i_partition  be906c8       GDS, sign-off      +9.0       0           +8.6      0         0 (0)  3,266 um2
12   l1i_top        on run 09     clock tree         -34.1      -63.8       -92.5     .         .      11.8% util
12   l1i_top        on run 09     global route       -197.9     -45,111     -287.8    0         .      11.8% util
13   l1i_top        on run 09     GDS, sign-off      -148.8     -24,090     -176.9    0         962    11.8% util
14   l1i_top        on run 09     clock tree         -40.6      -47.0       -56.0     .         .      .
14   l1i_top        on run 09     global route       -118.6     -2,151      -94.7     0         .      .
14   l1i_top        on run 09     router, pass 0     .          .           .         0         .      .
15   l1i_partition  be906c8       GDS, sign-off      -5.4       -5.4        +4.6      0         0 (0)  3,229 um2
16   l1i_partition  be906c8       GDS, sign-off      -21.1      -600.3      +8.1      0         0 (0)  3,247 um2
17   l1i_partition  be906c8       GDS, sign-off      +6.2       0           +8.7      0         0 (0)  3,253 um2
18   l1i_partition  be906c8       router (failed)    .          .           .         .         .      .
19   l1i_partition  be906c8       GDS, sign-off      +6.2       0           +8.7      0         3,581  3,253 um2
20   l1i_top        on run 21     global route       -21.7      .           -14.8     615       .      .
21   l1i_partition  be906c8       GDS, sign-off      +6.2       0           +8.7      0         0 (0)  3,253 um2
22   l1i_partition  final, eco/   GDS, sign-off      +6.8       0           +2.0      0         0 (0)  3,385 um2
23   l1i_top        on run 21     global route       +16.1      .           -37.0     826       .      .
24   l1i_top        on run 21     GDS, sign-off      -268.1     -42,200     -41.2     0         0 (0)  6,310 um2
25   l1i_partition  final, eco/   GDS, clocks only   .          .           .         0         .      3,385 um2
26   l1i_top        on run 21     GDS, three checks  -242.1     -32,690     -56.5     0         (0)    .
28   l1i_partition  final, eco/   GDS, sign-off      +6.8       0           +2.0      0         0 (0)  3,385 um2
30   l1i_top        7204c4e       GDS, four checks   -64.4      -1,903      -42.7     0         (3)    .
30   l1i_top        7204c4e       routed ECO         -15.6      -253        -45.8     0         (1)    .
32   l1i_top        final, eco/   GDS, four checks   -87.7      -2,669      -32.5     0         (13)   .
34   l1i_top        7204c4e       second ECO round   -62.0      -217        -61.0     0         (1)    .
36   l1i_top        7204c4e       GDS, whole run     -43.8      -263        -19.2     0         0 (0)  6,655 um2
37   l1i_top        7204c4e       routed ECO (a)     -225.9     -2,051      -26.2     0         (0)    .
37   l1i_top        7204c4e       routed ECO (b)     -134.8     -494        -27.3     0         (0)    .
38   l1i_top        7204c4e       GDS, whole run     +2.4       0           -20.2     0         0 (0)  6,830 um2
39   l1i_top        7204c4e       GDS, whole run     +1.7       0           -13.2     0         0 (0)  6,835 um2
40   l1i_top        7204c4e       GDS, whole run     +2.3       0           -28.5     0         0 (0)  6,835 um2
41   l1i_top        7204c4e       GDS, whole run     +1.0       0           -5.0      0         0 (0)  6,666 um2
42   l1i_top        7204c4e       GDS, whole run     +4.8       0           -2.5      0         0 (0)  6,675 um2
43   l1i_top        7204c4e       GDS, whole run     +3.8       0           -2.2      0         0 (0)  6,675 um2
44   l1i_top        7204c4e       GDS, whole run     +2.2       0           +0.8      0         0 (0)  6,676 um2
45   l1i_top        7204c4e       GDS, sign-off      +5.3       0           +0.6      0         . (0)  6,850 um2
46   l1i_top        7204c4e       GDS, whole run     +2.2       0           +0.8      0         0 (0)  6,676 um2
47   l1i_top final  eco/ on 46    GDS, sign-off      -4.7       -22.1       +0.3      0         . (0)  .
47c  l1i_top final  eco/ on 46    GDS, whole run     +1.2       0           +0.3      0         0 (0)  .
48   l1i_partition  final, eco/   GDS, whole run     +6.8       0           +2.0      0         0 (0)  3,385 um2
48   l1i_top final  eco/ on 46    GDS, whole run     +1.2       0           +0.3      0         0 (0)  6,731 um2
49   l1i_partition  be906c8       GDS, whole run     +20.1      0           +8.7      0         0 (0)  3,253 um2
49   l1i_top        7204c4e       GDS, whole run     +2.2       0           +0.8      0         0 (0)  6,676 um2
50   l1i_partition  be906c8       GDS, whole run     +20.1      0           +8.7      0         0 (0)  3,253 um2
50   l1i_partition  final, eco/   GDS, whole run     +6.8       0           +2.0      0         0 (0)  3,385 um2
50   l1i_top        7204c4e       global route       -20.0      .           -46.0     0         .      .
51   l1i_partition  be906c8       GDS, release run   +20.1      0           +8.7      0         0 (0)  3,253 um2
51   l1i_partition  final, eco/   GDS, release run   +6.8       0           +2.0      0         0 (0)  3,385 um2
51   l1i_top        7204c4e       global route       -20.0      .           -46.0     0         .      .
===  =============  ============  =================  =========  ==========  ========  ========  =====  =========

Each run has its record beside this file. Runs 04 and 10 record the project's
own checks on bad inputs and run 06 the mutants. The placed pictures are
``l1i_partition_placed.png`` (run 03) and ``l1i_top_placed.png`` (run 05),
the routed partition is ``l1i_partition_routed.png`` (run 09). Run 13's
DRC count is the deck's markers of classes that a stock block does not have;
its router left 12,345 markers. Run 14's rows are the flow's figures with its own margins, the
global route being its third pass (c), stopped in hold repair; its router's
first two passes, on a global route without repair, left 19,157 and 4,615
markers against run 13's 31,466 and 13,692.
Run 18 stopped in the detailed-route stage and has no figures; run 19's DRC
column counts the router check's spacing markers of a database whose wires
the extraction had reordered. Run 20 is the top of the committed flow on run
21's partition with four class table copies, stopped in global route; its
row gives setup and hold after the tree of its third placement and the least
overflow of its three placements (the second). Run 22 is the final
revision's partition, built from the patched sources. Run 23's setup and
hold are those after the tree; its global route stopped with overflow.
Run 24 is the first routed top of the committed flow, judged by a whole
sign-off run. Run 25 swapped
the final partition's slow clock leaf on run 22's routed database and was
judged by the clocks check alone. Run 26 is the top with buffered partition
outputs, judged by sign-off's slack, clocks and electrical checks alone; its
DRC column gives only the router's markers. Run 27 records the final revision's
mutant check after its bench gained two runs, and has no row. Run 28 is the
final partition after a clock pin was moved to a sibling leaf on run 25's
routed database; its whole sign-off run passed with ``--record``. Run 29 set
up the final top's build and took it to the floorplan, and has no row. Run
30 is the top with repair on the global route and a routed ECO stage, on run
21's partition, judged by the slack, clocks, electrical and routing checks
alone, and its DRC column gives
only the router check's markers. Run 31 tried four grids for the top's static
drop on copies of run 24, and has no row. Run 32 is the final revision's top,
judged by the frozen, slack, clocks and electrical checks alone; its DRC
column gives the router's own markers. Run 33 tried M7 strap clusters over
the partitions on copies of run 30 for the static drop, and has no row. Run
34 gave run 30's routed database a second ECO round that also moved clock
buffers, judged by the slack, clocks, electrical and routing checks alone;
its timing is worse than run 30's and it was not carried further. Run 36
is the committed flow with the new grid, the views' input slew limit and
the changed ECO stage, judged by a whole sign-off run. Run 37 is run 36 again from the clock tree on,
with the register tree centred on its loads; its rows are the flow's own
final report, not sign-off's, for the first apply of its ECO round (a),
whose repair_design used delay cells as buffers, and for the second (b).
Run 38 continues run 37's routed database with twins after its round, a
second round, the trunk trim and twins again, judged by a whole sign-off
run that failed on one open clock leaf and on port skew. Run 39 gives
run 38's routed database a third round, with the hold misses found at FF
alone, and is judged by a whole sign-off run. Run 40 gives run 39's routed database a fourth
round, which routed run 39's open clock leaf again, judged by a whole
sign-off run. Run 41 gives run 40's routed database a fifth round with the
ECO stage of commit d5f54e2 (slew held to each pin's limit, far loads split
to a buffer of their own, slow clock pins given a leaf buffer, port
registers moved to a nearer leaf), judged by a whole sign-off run. Run 42
gives run 41's routed database a sixth round with the stage of commit
39b3c2e (leaf buffers for every register of a slow leaf, the margins at
the partition edge and at input ports), chosen on run 41's sign-off
extraction and judged by a whole sign-off run. Run 43 gives run 42's routed database a seventh
round with the same stage, chosen on run 42's sign-off extraction, judged
by a whole sign-off run that was started without the top's pending rows. Run
44 gives run 43's routed database an eighth round, with the stage of
commit 567cd1b, which mends every startpoint's path into a hold miss; its
whole run gives SIGNOFF PASS and wrote the top's rows of ``signoff.csv``;
its routed picture is ``l1i_top_routed.png``.
Run 45 gives run 44 the flat round and the trunk trim with both flavours in
``clk_ctl``'s chain; its sign-off run was stopped once electrical had
failed (8 slew pins), so its DRC column is blank, and its area is the
flow's figure, which reads 6,847 um2 on run 44. Run 46 applies that trim
alone to run 44; its whole run gives SIGNOFF PASS with the same figures and
rewrote the top's rows of ``signoff.csv``, and it is the judged top.
Run 47 is the final revision's top as an ECO on run 46: the drop's netlist
patch, routed, and one round of the routed ECO stage; its sign-off run was
stopped after its slack, routing, IR and LVS lines (setup -4.7 ps on 6
endpoints, 5 M6 shorts against the final partition's blanket obstruction),
so its DRC column is blank. Run 47c adds nine SLVT twins and the final
partition's LEF with obstructions per layer, and is the judged final top.
Runs 48 and 49 take the final revision's partition and top (runs 28 and
47c) and the base's (runs 21 and 46) with short lists of threshold swaps,
chosen on flat timing, and need no routing; each level has a whole run with
``--record``, and these are the judged databases of both revisions. The
``--release`` runs passed on three levels; the final top's was stopped after
28 passed checks, when its machine was shut down and the build folder with
every database of runs 48 and 49 was lost. Flat timing passes on both.
Run 50 rebuilds them by make from a clean checkout: both partitions came out
equal to runs 49 and 48 and pass sign-off with their recorded figures, and
the base top's row gives the stage that make had reached when the table was
last written. Its machine was replaced in turn, and run 51 rebuilt both
partitions again, with the same lines and figures, on the next one; the
``--release`` runs of its partitions read checkouts of commits b549e9d and
ffb49ac. Its base top repeated run 50's global route and was stopped in
the detailed route.
``signoff.csv`` holds the figures that ``signoff run --record`` wrote on the
four levels of runs 48 and 49.
The sign-off's ``record`` check compares later runs with them.
