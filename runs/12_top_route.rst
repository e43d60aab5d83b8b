==================================================
Run 12: top clock tree and route
==================================================

The top was synthesised, placed and given its clock tree on the views of the
partition of run 09 (flow of commit 7e40da3), then globally and detailed
routed. Two settings of this run differ from the committed flow. Its
placement ran before scan stitching marked the chains' port buffers, and its
global-route stage ran with ``SKIP_INCREMENTAL_REPAIR=1`` and 8 threads,
because the hold repair of that stage was still inserting cells after 15
minutes (1,042 cells, worst hold -287.8 ps unchanged). The detailed route
had not ended when the session stopped, so there is no GDS and no sign-off
run of the top yet. Every figure below is the flow's.

Clock tree
==========

The trunk met its own targets. The table below gives the clock arrivals
after the tree's repair, from the flow's placement estimate.

=====================================  ===============  ===============
Quantity                               Fast             Slow
=====================================  ===============  ===============
Partition clock pins                   210.8 to 212.4   330.6 to 332.4
Partition register mean (pin + view)   378.7            606.8
Top ``clk`` register mean              400.8            618.1
Top ``clk_ctl`` register mean          373.9            635.0
=====================================  ===============  ===============

The roots were delayed by one buffer on the register tree, one on the trunk
and 18 on ``clk_ctl``.

The top's own register tree did not. Its arrivals at the fast corner, by
unit, spread as follows.

====================  ========  ========  ========  ========
Unit                  Flops     Min       Mean      Max
====================  ========  ========  ========  ========
``u_fill_bus``        981       456.1     597.0     898.3
``u_predecode``       1,161     426.6     481.4     898.3
``u_filter``          2,017     445.4     497.2     596.2
``u_upload_table``    1,699     444.5     492.4     560.9
``u_miss_arbiter``    455       458.2     495.2     595.8
``u_l2_tags``         199       463.8     494.9     517.6
====================  ========  ========  ========  ========

The late registers are the L2 response register and the east end of the
fill bus, in the south-east corner below the filter banks. Their leaves hang
from level-5 branch buffers far from them, through three buffers that the
tree's own net repair put on the long wire:

.. code-block:: text

   2   18.1   18.0   43.4  673.6 ^ clkbuf_5_9_0_clk_regs/Y (BUFx24_ASAP7_75t_L)
   1   12.2   16.0   48.7  722.2 ^ wire20559/Y (BUFx12f_ASAP7_75t_SL)
   1   39.4   23.1   51.5  773.8 ^ wire20558/Y (BUFx16f_ASAP7_75t_SL)
   5   32.6   48.8  251.0 1024.8 ^ wire20557/Y (BUFx16f_ASAP7_75t_SL)
  26   17.5   35.8  193.8 1218.6 ^ clkbuf_leaf_240_clk_regs/Y (BUFx24_ASAP7_75t_L)

So the L2 inputs need 300 ps of hold delay at the fast corner, and paths out
of these registers (to ``u_l2_tags``) miss setup by about 200 ps at the slow
corner. After the tree the flow read setup -34.1 ps and hold -92.5 ps, and
global route with its repair -197.9 ps of setup on 656 endpoints. The
``-obstruction_aware`` option of the tree builder is already the default and
changed nothing. The fix planned is to hang the late leaves on register-tree
nets near them whose arrival lies at the mean, as the banks are fed, before
timing repair.

Route
=====

Global route converged with no overflow after 16 extra iterations, on 1,022 mm
of wire (M2 22.5%, M3 15.3%, M4 20.2%, M5 4.8%, M6 15.2%, M7 0.4% of their
resources). The only congested spot during those iterations was the
opcode-class table, whose 128 gated nets of eight flops each meet in a block
of about 20 x 16 um. The router's first iteration ended with 31,466 violations
after about 40 minutes and its second with 13,692 after about 55 more. It was
in its third iteration, 95 minutes in, when the session stopped.

A trial of the planned leaf fix on this run's tree database (placement
estimate) moved 20 leaves onto feeds 60 to 160 um away. The worst arrival in
the corner fell from 606 to 544 ps and hold from -92.5 to -50.4 ps, but setup
fell from -34.1 to -80.6 ps, because the new feed wires are long. The fix
needs feeds chosen for their wire too, and is not in the flow.
