==================================================
Run 14: top clock tree and routing resources
==================================================

Run 14 took the top from synthesis to global route again, on the
partition views of run 09, to cure the faults that run 12 showed at its
tree and global route. Its placement already had the chains' port buffers.
It was judged at the tree and at global route, in three passes (a, b, c),
each with the flow's own figures at 4 threads.

Causes
======

The south-east leaves. In run 12 the L2 response register and the east end
of the fill bus were clocked up to 206 ps after the mean. Their leaf buffers
hang from a branch buffer in the middle of the strip, 350 um away, through
two buffers that the tree's net repair put in the south channel:

.. code-block:: text

   clkbuf_6_20__f_clk_regs     511.5  155.5  BUFx24_ASAP7_75t_L
   wire20553                   641.4  155.5  BUFx16f_ASAP7_75t_SL
   wire20552                   757.8    6.2  BUFx16f_ASAP7_75t_SL
   clkbuf_leaf_511_clk_regs    864.3   93.2  BUFx8_ASAP7_75t_L

The partitions block the south of the die west of the east column, so the
builder's branch points for the column fell in the strip. Buffers every
100 um along the branches (``-distance_between_buffers``, pass a) did not
move them: the column's latest register stayed at 934 ps against a mean of
495 ps (fast corner, placement estimate). A probe that moved the column's
1,354 clock pins behind a root buffer of their own, so that the builder gave
them a tree of their own, brought the spread of every unit inside 310 to
393 ps straight after the builder. This is now ``flow/l1i_top/pre_cts.tcl``.

The class table. Global route's overflow in run 12 sat on the opcode-class
table, whose 1,024 flops and 128 clock gates were packed at 49% in about
45 x 34 um. Each gate had a BUFx24 below it and a double-spacing rule on
its net, with clock nets held to M4 and above. The table is now padded by
two sites a side before global placement, the leaves are BUFx8, and clock
nets spanning less than 40 um lose the rule before global route (273 nets).
After that the only overflow during global route's extra iterations was one
net that a placement repair buffer had taken across partition 7 into the
south channel.

M2. The detailed router's first pass in run 13 left 24,343 of its 31,466
markers on M2 and M3, where the strip's east-west wires ran among the
cells' pins. Global route now keeps 55% of M2 and 35% of M3 in reserve,
against 15% elsewhere.

The bank feed. With the east tree, the banks' feed buffers were hung on a
leaf of the other tree 400 um away, whose load rose to 105 fF: the banks
were clocked 300 ps late and the tree stage began with -227 ps of hold at
their inputs. The feed now weighs 0.5 ps a micron of distance against the
offset from its target arrival, and takes nets of the east tree.

Results
=======

The table below gives the flow's figures after the tree (placement
parasitics, clock wire at M5) and after global route.

=====================================  ==============  ==============  ==============
Quantity                               Run 12          Run 14b         Run 14c
=====================================  ==============  ==============  ==============
Latest top register, fast              898 ps          598 ps          .
Tree stage: setup, hold (flow)         -34.1, -92.5    -40.6, -56.0    -40.6, -56.0
Tree stage: worst hold before repair   .               -227 (banks)    -102 (upload)
Global route overflow, extra passes    0, 16           0, 21           0, 17
Global route runtime                   4.5 min         11.7 min        6.7 min
Global route M2 demand                 497,140         289,027         285,298
Global route setup after repair        -197.9          -98.7           -118.6
Global route hold before repair        -287.8          -215 (banks)    -116.9
=====================================  ==============  ==============  ==============

The worst setup after the tree is a scan input (``SI``) of the filter's
invalidation queue, which the flow times at 1 GHz because it leaves
``scan_en`` free; sign-off holds ``scan_en`` low in mode ``func``. After
global route the worst setup is in the miss arbiter (``blocked``,
``ready_grant``), whose requests come from partitions up to 400 um away.
The worst hold after the tree is on the upload table's inputs, whose
registers are clocked about 30 ps after the mean, and after global route on
the partitions' cluster-bus inputs (``u_cluster6/fetch_addr``), where hold
repair stayed at -94.7 ps for 760 iterations and was stopped. Pass b's
global route was stopped in its hold repair likewise, at -110 ps on the
banks, then still on the far leaf. Neither pass wrote a global-route
database with repair, and neither has been routed in detail with it.

To judge the router on this placement, pass c was routed globally once more
without repair (``SKIP_INCREMENTAL_REPAIR=1``) and handed to the detailed
router at 8 threads. The table below compares its first pass with run 13's.

==============================  ==============  ==============
Router                          Run 13          Run 14c
==============================  ==============  ==============
Pass 0 markers                  31,466          19,157
Pass 0 markers on M2 and M3     24,343          12,374
Pass 0 minutes                  43              20
Pass 1 markers                  13,692          4,615
Pass 1 minutes                  60              21
Peak memory                     30.9 GB         20.8 GB
==============================  ==============  ==============

Of the 4,615 markers after pass 1, 3,899 still lie in the class table's
block, so the table remains the router's hot spot, at a third of run 13's
count there. The router was still running its third pass when the session
ended, and this database has no hold repair.
