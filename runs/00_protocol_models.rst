===============================
Run 00: protocol models
===============================

``make model`` ran both Murphi models with rumur 2025.02.02 on two threads,
the C compiled with ``cc -O2 -mcx16``. All three passed in 3 min 01 s::

  PASS messages: 275884 states, 1226628 rules fired in 5s
  PASS filter_pipeline: 1195532 states, 11850856 rules fired in 141s        (1 set x 2 ways)
  PASS filter_pipeline_sets: 229931 states, 2324856 rules fired in 24s     (2 sets x 1 way)

``make -C model variants`` switched each fix off in turn, on one thread, and
every variant failed with the expected property, as the table below shows.

========================  ====================================================  =====
Fix switched off          Property that failed                                  Steps
========================  ====================================================  =====
VICTIM_DELIVERS_ONCE      a fetch sends at most two misses                      20
PROBE_SEES_FILLING        presence covers every cached line                     11
UPLOAD_WAITS_VICTIM       no old code cached after the launch                   12
SAME_SET_BYPASS           compare input differs from the sequential filter      11
RESERVE_FOR_COMPARE       victim buffer overflow                                11
UPLOAD_BEHIND_MISS        upload line completes while a cluster holds it        15
========================  ====================================================  =====

Cause and outcome
=================

The pipeline model found three rules that the plan did not state, and each
went into the specification (section 4.5) and the filter RTL: a miss lookup
starts only while the victim buffer has more free entries than miss lookups
in their compare cycle; every cluster's invalidation queue must have room for
the lookups in flight; and an upload line does not start in the slot right
after a miss lookup of its set. Each counterexample is a directed case of the
bench (``+test=cases`` and ``+test=review``).

What was cut
============

A pipeline of 2 sets x 2 ways with a fourth line had not finished after ten
minutes (6.8 million states), so the pipeline model runs in two shapes, 1 set
x 2 ways and 2 sets x 1 way, with a one-entry victim buffer; a two-entry
buffer ran past five minutes. The message model has one port and one miss
entry a cluster (no merge, flush or orphan), one upload of one line, and the
tag write and delivery in one step. Liveness is checked only as the goal
staying reachable and the bound of two misses a fetch.

Prefetch model of the final revision
====================================

``make -C model final final-variants`` ran the prefetch model of the final
revision (``model/prefetch.m``) with the same rumur, the same compile flags
and two threads. The model passed and every variant failed with its expected
property, in 2 min 47 s for the whole run::

  PASS prefetch: 6921972 states, 36192238 rules fired in 116s, 116 s wall

========================  ====================================================  =====
Fix switched off          Property that failed                                  Steps
========================  ====================================================  =====
PROBE_READS_TAGS          a line cached in two ways                             21
PROBE_SEES_ENTRIES        one unpoisoned miss a line                            8
LOOKUP_SEES_PREFETCH      one unpoisoned miss a line                            8
INV_SEES_PREFETCH         presence covers every cached line                     19
FLUSH_CLEARS_PREFETCH     ops delivered to a port with no request waiting       14
PROMOTE_ON_MERGE          a demand miss is passed by at most one other grant    12
PROMOTE_ON_QUEUE          a demand miss is passed by at most one other grant    14
PREFETCH_TAG_HELD         fill header for another line                          20
========================  ====================================================  =====

The first form of the model, with a granted-miss queue of two entries and
any number of flushes and core resets, explored 16.9 million states in 106 s
and had not finished its liveness pass at 300 s. The queue was cut to one
entry and a run was given one flush and one core reset, which gives the
figures above. Without the core reset, a queue of two entries passed with
6,351,657 states in 124 s, a run made by hand and not one of the targets.

The two promotion variants show the starvation of review case C6 as a safety
property. The other clusters pass the waiting demand miss a second time.
The partition's request stays at type 1 in those variants, so each further
demand miss of the other clusters would pass it again. The cycle timing of the probe, the
promotion and the type capture is not in the model and is left to the bench
cases of the Dentil-L1I specification, section 12.8.

``make -C model all variants final final-variants`` was run again after the
Makefile gained the final targets, in 6 min 36 s. The base models gave the
same state counts (275,884, 1,195,532 and 229,931) and the same
counterexamples as above, and the prefetch model the same figures in 124 s.
