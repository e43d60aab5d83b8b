==================================================
Run 13: first routed top and its sign-off
==================================================

Run 13 took the global route of run 12 through detailed routing, fill, the
final stage and GDS, and then through a whole ``signoff run`` in both modes
at every corner, with 8 cores. It is the first routed top. It carries the
two deviations of run 12 (placement before the chains' port buffers, global
route without its repair), and the router was given three iterations
(``-droute_end_iter 2``) so that the run could end in the session. The
partition inside it is that of run 09. The flow has moved on since (run 14),
so ``make`` would rebuild this database; it is kept as the first real report
of the top.

Detailed route
==============

The table below gives the router's passes at 8 threads.

===========  ============  ========  ===========
Iteration    Markers       Minutes   Memory
===========  ============  ========  ===========
0            31,466        43        23 GB
1            13,692        60        29 GB
2            12,345        48        31 GB
===========  ============  ========  ===========

Of the 12,345 markers left, 11,711 lie in the strip between x = 600 and
700 um, the block of the opcode-class table. The first iteration's markers
were 24,343 on M2 and M3. Both findings went into run 14 (table padding,
local clock nets without double spacing, M2 and M3 held in reserve).

Sign-off
========

Sign-off gave SIGNOFF FAIL after 49 minutes, with these results:

* pass: lock, size, design, bench, coverage, mutants, goals.
* every check met, failed only on a pending row written before the top had
  a final database: gatesim, equiv, rtl, placement, macros, grid, antenna,
  power (62.8 mW at TT), corners, parasitics, sdc, constrained, exceptions.
  Those rows were removed.
* structure: four constant outputs (``ctl_bresp``, ``ctl_rresp``) and four
  unread address bits (``ctl_araddr[1:0]``, ``ctl_awaddr[1:0]``), both as
  the interface specification states; allowed in the configuration since.
* crossings: the shift-mode entry for the reset pins matched no crossing;
  removed since. A run of ``structure`` and ``crossings`` alone then passed.
* routing, drc, lvs: the router's leftovers, 2,180 shorts, 962 deck markers
  of classes that a stock block does not have (922 of them in the table's
  block) and 173 LVS shorts.
* ir: 2.62% on VDD and 2.08% on VSS at filter bank 1 in the north-east
  corner, against the top's 1.0%.
* slack: setup -148.8 ps on 559 endpoints, hold -176.9 ps at FF on 374
  endpoints, worst on the L2 response inputs.
* clocks: port skew 293.8 ps on 131 of 420 port registers (the L2 response
  registers on the late south-east leaves), clock-pin slew 75.7 ps at TT on
  two pins.
* electrical: 590 slew misses at SS, worst 946 ps on a miss-arbiter slice
  register; ``scan_out[33]`` without a port buffer.
* levels, record: the partition's GDS had no whole run of its own in the
  partition's sign-off folder, and the top has no recorded row.

.. code-block:: text

   setup/func/SS fail -0.1488 ns (at least 0), u_filter.compare_upload$_DFF_P_/QN
       to u_filter.inv_push[0]$_SDFF_PN0_/D; 559 of 17304 endpoints miss
   hold/func/FF fail -0.17685 ns (at least 0), l2_rsp_data[66] to
       u_predecode.beat_words[66]$_DFF_P_/D; 374 of 17302 endpoints miss
   port_skew/func/SS/clk fail 0.29375 ns (at most 0.05),
       u_predecode.beat_words[71]$_DFF_P_/CLK at 0.91, mean 0.6163
   drop/VDD fail 2.6176 % (at most 1), 18.3 mV at u_filter.g_bank[1].u_bank.u_macro

Own checks
==========

The project's own checks ran on this layout and the partition of run 09.

* Flat timing (``make flat-timing``): FAIL. Setup -233.3 ps on 889
  endpoints and hold -72.2 ps at the slow corner, hold -192.1 ps on 446
  endpoints at the fast corner in mode ``func``; hold -61.7 and -179.2 ps in
  mode ``shift``.
* Targets (``make targets``): the partition passes; the top passes outline
  (4.40:1), channels (4.75 um, south 8.64 um), utilisation (11.8%, reported)
  and SLVT (0.9%), and fails clock balance. The eight partition pins spread
  over 45.0 ps at the slow corner, against the 2 ps that the placement
  estimate gave, and ``clk_ctl`` is 61.7 ps early at the fast corner. The
  trunk's equal wires were not routed equal.
* Scan shift on the routed top: 36 of 36 chains pass.

What was not done: the top's sign-off run was not made with ``--record``,
and no fix was tried on this layout, since the flow that built it has been
superseded.
