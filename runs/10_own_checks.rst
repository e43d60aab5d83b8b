==================================================
Run 10: the own checks of the routed levels
==================================================

Two scripts were added for what the sign-off command leaves out: flat timing
across the hierarchy (``make flat-timing``) and the specification targets
that it does not measure (``make targets``). Each was run on good data and
on bad inputs that it must fail. The four-state reset check (``make
xcheck``) and the scan shift simulation (``make scan-shift``) of run 04 now
also run on the routed databases, from ``make signoff``.

Targets
=======

``scripts/check_targets.tcl`` holds its limits in one table: utilisation
45 to 55% as the plan defines it (filler and decap cells left out), SLVT at
most 25% of the cells, the outlines within 10% of 2:3 and 4.5:1, channels at
most 12 um, the eight partition clock pins within 15 ps of each other, each
partition's register mean and the ``clk_ctl`` mean within 30 ps of the top's
``clk`` registers at each corner, and clock-path slew where an SDC limits it.
On the routed partition of run 09:

.. code-block:: text

   PASS utilisation     53.4% (26259 cells, 3296.0 um2 over 6173.2 um2 free of macros and halos; 30567 filler and decap cells left out), target 45.0-55.0%
   PASS vt_mix          0.1% SLVT (19 of 24053 cells), at most 25%
   PASS outline         die 97.200 x 144.720 um, width/height 0.672, target 2:3 (0.600 to 0.733)
   PASS sdc             no set_max_transition -clock_path in l1i_partition_func.sdc, l1i_partition_shift.sdc, so no clock-path slew to measure

The bad inputs are built by the scripts in ``tests/cases/targets``. Each
made the check fail:

.. code-block:: text

   FAIL outline         die 97.200 x 173.664 um, width/height 0.560, target 2:3 (0.600 to 0.733)
   FAIL channels        u_cluster3 to u_cluster4 14.752 um out of range; west 1.728 um, south 8.640 to 8.640 um, between partitions 4.752 to 14.752 um, at most 12 um
   FAIL clock_slew      func slow: 4848 pins of clk, worst 100.6 ps at clkbuf_leaf_80_clk_regs/A, limit 20 ps (rise/fall); 2615 over
   FAIL sdc             cannot read build/targets/no_such_dir/l1i_partition_func.sdc

On the placed top without a tree, the clock-pin checks fail as they must
(the largest clock net drives 5,629 pins). Without SPEF they fail too.

Flat timing
===========

``scripts/flat_timing.tcl`` links the top's netlist with the partition's,
reads each level's extraction with the partitions' parasitics under each
instance path, reads the top's SDC with the clock tree built and times one
mode and corner a session. It fails on negative slack and on any missing
input, unannotated net, link error, crash or time-out. On the netlists of
the partition of run 08 and the top after its tree (placement parasitics),
it failed as follows:

.. code-block:: text

   FAIL func slow setup -221.0 ps hold -93.2 ps (setup slack -221.0 ps at 880 endpoints; hold slack -93.2 ps at 108 endpoints)
   FAIL func fast setup +62.7 ps hold -247.4 ps (hold slack -247.4 ps at 1099 endpoints)

and each of these bad inputs failed it: the functional SDC with clk at
300 ps (``tests/cases/flat_timing``), a missing SPEF, a partition SPEF with
three nets removed, an unknown cell in the partition netlist, the SDC
without the filter banks' derates, a crash of the session and a time-out.
A session takes 95 to 136 s and 3.2 GB at full size.

The port budgets in flat timing count from the mean arrival over every
register, the partitions' included, while sign-off counts them from the
top's own registers; on the top after its tree, the flat mean lay about
31 ps later.
