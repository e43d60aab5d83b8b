========================
Dentil-L1I design review
========================

1 Findings
==========

The plan was reviewed before any design work, from the requirements and the
plan alone, by working concrete cases through it and recomputing its budgets.
Findings R1 to R10 come from that review. Cases C1 to C6 were found later by
the same method and held against the plan. All fixes are part of the
Dentil-L1I specification and the Dentil-L1I interface specification. C6
concerns the final RTL drop. Findings P1 to P3 come from a review of the
drop's specification (Dentil-L1I specification, section 12), worked from the
requirements and the two specifications alone by a reviewer who had no part
in it.

The findings, their fixes and the runs that cover them are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 36 9 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Port 2 of cluster 3 misses line A, is flushed and then misses line B
       under the same tag {3, 2}, so A's late fill is cached as B and a port
       merged on A waits for ever.
     - serious
     - A flush orphans the miss entry, which stays busy until its fill, is
       still cached unless poisoned and still serves merged ports.
       ``miss_valid`` is never withdrawn.
     - ``+test=review``, a flush of each port with a miss outstanding, merged
       and alone, then a new miss
   * - R2
     - All four ports are accepted in one cycle and arbitrated afterwards, so
       port 3 reads its tags at e(4) and sees its first op in cycle 8.
     - serious
     - Arbitration at acceptance, one ``fetch_ready`` a cycle, and the
       accepted request owns its tag cycle. Probes and fill writes take only
       cycles that no request owns.
     - ``+test=workload`` (``hit_latency_cycles``) and the bench's latency
       check on each hit in all runs
   * - R3
     - With the divider inside, the AXI master sits on either phase of
       ``clk_ctl`` and half the time the ``ctl_`` paths have no slack, and a
       divider held in reset stops ``clk_ctl`` before the control flops see
       their reset.
     - serious
     - ``clk_ctl`` is an input pin, divided outside, running through every
       reset and timed with ``clk``. The ``ctl_`` ports are timed against it.
     - sign-off timing of the ``ctl_`` ports in mode ``func``,
       ``+test=resets``
   * - R4
     - A registered ``op_ready`` acts on the previous cycle's ready, so a
       stall loses a pair, or duplicates one when held for a confirming cycle.
     - serious
     - ``op_ready`` goes straight to the head select, as the one partition
       input without an edge register.
     - ``+test=random`` (random stalls, order, no loss, no duplicate),
       ``+test=workload`` (two ops a cycle at constant ready)
   * - R5
     - A re-upload of lines 0x1080 to 0x10FF of a program at 0x1000 leaves
       its launch free while line 0x10A0 is still cached in cluster 5.
     - serious
     - A launch carries its line count and is held while its range overlaps
       any open upload.
     - ``+test=review`` (partial re-upload inside a program), ``make model``
   * - R6
     - An upload over cached code sends a cluster one invalidation every two
       cycles, each a probe and a clear, and lookups stop for the whole
       upload.
     - serious
     - A partition takes at most one invalidation every four cycles and
       clears only on a match.
     - ``+test=workload`` (re-upload while another program hits)
   * - R7
     - After a core reset alone, a miss outstanding at the reset returns with
       the tag of a new miss and fills the wrong line, and a half-sent upload
       loses its entry and its launch hold.
     - serious
     - ``l2_rsp_ready`` is low in reset, ``l1i_l2_tags`` keeps the tags sent
       to L2 through the reset, late responses are dropped and their tags are
       not granted until then. A core reset aborts open uploads, which the
       command processor resends.
     - ``+test=resets``
   * - R8
     - With 6 ops a buffer, a 4-op reservation turns over in about 7 cycles,
       so four ports get about 2.7 ops a cycle.
     - serious
     - ``BUFFER_OPS`` is 8, 10 or 12.
     - ``+test=workload`` (``hit_ops_per_cycle``)
   * - R9
     - Two fills to one set in a row pick the same victim way.
     - minor
     - The PLRU is touched when the victim is chosen.
     - ``+test=review`` (back-to-back fills to one set)
   * - R10
     - A lookup just before a fill's tag write allocates a second miss for
       the same line, two ways end up holding it and an invalidation clears
       only one.
     - minor
     - A miss on the line of a live miss entry merges, and on a filling entry
       replays.
     - ``+test=review`` (a lookup of the filling line in each cycle of the
       fill, then an invalidation)
   * - C1
     - More than four outstanding misses in one filter set evict each other,
       and each back-invalidation poisons and discards the next fill, for
       ever.
     - serious
     - A back-invalidated miss delivers its ops once to the waiting ports
       without caching, later requests do not merge with it, and only upload
       invalidations discard the data.
     - ``+test=cases``, ``make model`` (every fetch completes)
   * - C2
     - An invalidation probes between the end of a miss and its tag write,
       finds neither tag nor entry, and old code stays cached.
     - serious
     - The miss entry stays busy and open to poisoning until its tag write,
       and the probe compares the miss entries in its tag-read cycle.
     - ``+test=cases`` (an invalidation in each cycle up to the tag write),
       ``make model``
   * - C3
     - A port accepts a second fetch before the first is known to miss, the
       second hits, and its ops leave first.
     - serious
     - A port is offered ready only when it has no unresolved request.
     - ``+test=cases``, ``+test=random``
   * - C4
     - A fill reaches the SRAMs too late to keep fetches already accepted out
       of its tag and data cycles.
     - serious
     - The fill header leads its data by four cycles, and fetches are
       withheld from the fill's tag and data cycles.
     - ``+test=cases`` and the bench's check on each fill
   * - C5
     - A core reset alone clears the opcode-class table, so code fetched
       afterwards is decoded with the wrong classes.
     - serious
     - The table is kept through a core reset alone, and CLASS writes are
       held off while the core domain is in reset.
     - ``+test=resets``, ``+test=cases``
   * - C6
     - A waiting prefetch cannot be withdrawn, and with demand first it can
       block its own cluster's demand misses without bound.
     - serious, final drop
     - A presented prefetch is promoted to type 0 when a demand miss merges
       with it or queues behind it, and the arbiter takes the type of the
       transfer cycle (specification, section 12.3 and 12.4).
     - prefetch model, variants without the promotion fail; bench cases of
       section 12.8 in the final revision
   * - P1
     - Cluster 0's ports 0 to 3 miss lines A and B1 to B3, so slot 4 holds
       A+1 in REQ behind three demand entries. Port 0 then fetches A+1 and
       merges into slot 4, which is not on the pins and is not promoted.
       Ports 1 to 3 miss again each time they are served, so every choice of
       the miss port finds a demand entry in REQ, and port 0 waits without
       bound.
     - serious, final drop
     - Slot 4 carries a promoted flag, set by any merge into it while in
       REQ. A promoted slot 4 is a demand request for the miss port's round
       robin (section 12.3).
     - bench case of section 12.8 with three ports missing behind a merged
       prefetch; the prefetch model has one port and cannot show it
   * - P2
     - A fill's victim choice in cycle 201 and two hits on the same set in
       cycles 202 and 203 point the tree back at the first fill's way, so a
       second fill chosen in cycle 205 replaces the line written in 204.
     - minor
     - The rule of R9 is stated for victim choices with at most one touch of
       the set between them, in both specifications. No design change.
     - ``+test=review`` R9 case (fill headers two cycles apart)
   * - P3
     - A fetch whose lookup waits for its orphaned slot and later allocates
       in a replay promotes the prefetch long after cycle a+4, which the
       interface specification promised.
     - minor
     - The promotion time is counted from the compare cycle c of the lookup
       or replay that merges or allocates: type 0 from c+2 (both
       specifications).
     - bench case of section 12.8 with a replayed allocation

2 Checked and found sound
=========================

The review also worked the items below and found no fault.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - What was checked
   * - Filter pipeline
     - Read at an even edge, write three edges later, and a one-deep
       same-set bypass cover back-to-back lookups to one set.
   * - Victim buffer and upload lines
     - An upload line waits for a victim of the same line, so no cluster is
       left uninvalidated when the upload closes.
   * - A miss against an upload line
     - Either order of the two filter lookups leaves no old code cached after
       the launch.
   * - Partition outline
     - About 95 x 142 um at 50% utilisation, with the macros and halos.
   * - Top outline and channels
     - About 895 x 200 um at 4.5:1, with channels of at most 12 um.
   * - South-edge pins
     - 5,524 signals, each cluster bus at 58% of the M3 and M5 pin places
       under its partition.
   * - Tag compare in its read cycle
     - About 700 ps left after the derated 240 ps SRAM access.
   * - Fill bus legs
     - Both legs, east column to the slice and slice to cluster 0, close in
       one cycle at SS.
