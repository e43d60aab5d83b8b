==================================================
Run 27: final revision's mutant survivors
==================================================

Run 22's mutant check of the final partition caught 25 of 30 mutants
(83.3%, bar 85%) and 14 of 20 in control logic. The main cause was the bench
configuration: the partition's own bench ran only ``+test=workload``, and
the prefetch cases had been added to the top's runs only, so the prefetch
start (``u_miss_unit.prefetch_allocate``) was never exercised at partition
level. The prefetch cases alone catch two of the survivors, so the final
revision's bench patch (``eco/30``) now gives the partition's bench three
runs, ``+test=workload``, ``+test=prefetch`` and a new ``+test=partition``
of about 7,400 cycles (specification section 12.8). The new run sits in an
``initial`` block of its own, because Verilator inlines every task into its
caller and the main sequence then compiled very slowly.

The table below gives each survivor, why the bench missed it and what
catches it now.

=====================  =====================================  ============================================
Mutant                 Why it survived                        Caught by
=====================  =====================================  ============================================
102 prefetch_allocate  prefetch cases not run at partition    replacement case (prefetches not held) and
                       level                                  the next-line case of ``+test=prefetch``
19, 105, 108           no replacement model in the workload,  replacement case: a second line misses
(PLRU update lost)     and fills of other sets repeat ways    where the tree PLRU predicts a hit
29, 99 (PLRU update    same                                   replacement case, second pass
of the wrong set)
23 live_ways bit 1     uploads only hit lines in way 0        upload of every way of one set
5 copy_upload          no port waited on an upload-poisoned   poisoned fill with two waiting ports
                       fill
31 deliver[2]          prefetch cases not run                 stray pair on port 2, both new runs
96 op buffer entry 0   ``op_ready`` never low long enough to  hits on every port with ``op_ready`` mostly
                       fill a buffer                          low
=====================  =====================================  ============================================

Mutant 100 reloads ``sent_slot``, ``prefetch_type`` and ``miss_addr``
whenever the miss port chooses with nothing pending. It is taken as
equivalent at the top's pins by argument, not by proof: the new values show
on ``miss_tag``, ``miss_addr`` and ``miss_type`` only while ``miss_valid``
is low, ``pending`` and ``promote`` are both gated by ``miss_valid``, and at
most one entry enters REQ a cycle, so every cycle with ``miss_valid`` high
shows the same request. The interface specification (section 4.4) asks the
fields to be stable only until the transfer, and the arbiter reads them only
with ``miss_valid``. Sign-off's prover cannot show it, since the
partition's own pins differ, so the mutant stays counted as not caught.

The bench alone and then the mutants alone were run against the patched
copy, each with its own output folder::

   all      pass 100 % (at least 85), 30 of 30 caught (2 others proved equivalent)
   control  pass 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

A whole sign-off run of the final revision followed (``make
final-signoff``, on run 25's database, 6 cores). It passed 28 checks, the
frozen check, bench, coverage, mutants and the gate-level simulation of the
three runs among them, and left two open::

   fail slew/func/TT: 62.039 ps (at most 60), g_buffer[2].u_op_buffer/g_entry[2].pair[73]$_DFF_P_/CLK; 1 of 3694 pins over
   SIGNOFF OPEN l1i_partition-final (not signed off): 28 passed; open: clocks, record; not applicable: antenna, rebuilt, levels, faults

Setup is +6.8 ps and hold +2.0 ps, as in run 22.
