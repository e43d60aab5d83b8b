==================================================
Run 17: partition hold delay off the op_ready pins
==================================================

Run 16 missed setup on the 66 paths from ``op_ready``, the one partition input
without an edge register, because post-tree hold repair had put an HB4 of
154 ps at SS on the pin net and so delayed every branch of the input, and the
select net's second stage was a BUFx2 with 19 loads.

Run 17 was built from run 16's placement (commit 241071f's post-tree hook):
the four ``op_ready`` pin nets are ``dont_touch`` during the post-tree
repair, and every buffer of x2 or x3 drive with more than eight loads on an
``op_ready`` path becomes a BUFx6f. It was judged by a whole ``signoff run``
(``-D build=``, 4 cores).

The post-tree repair put 156 hold cells and resized 30 select buffers::

   [INFO RSZ-0032] Inserted 156 hold buffers.
   Head select buffers resized: 30

The table below compares the sign-off items with run 16.

==============================  ======================  ======================
Item                            Run 16                  Run 17
==============================  ======================  ======================
setup, func, SS                 -21.1 ps, 66 endpoints  +6.2 ps
hold, func, FF                  +8.1 ps                 +8.7 ps
slew, SS                        pass                    7 pins, 333.9 ps
power, TT                       58.5 mW                 58.4 mW
cell area                       3,247 um2               3,253 um2
router markers, DRC, LVS        0, pass, pass           0, pass, pass
==============================  ======================  ======================

Setup passes, but the worst path is still an ``op_ready`` path. Hold repair
now put its HB4 (142 ps at SS) one stage later, after the pin's input buffer,
where it still feeds the select logic of the head pair::

   0.0319    0.7578 v input455/Y (BUFx2_ASAP7_75t_L)
   0.1420    0.8999 v g_buffer[2].u_op_buffer/hold6591/Y (HB4xp67_ASAP7_75t_R)
   0.0519    0.9518 ^ g_buffer[2].u_op_buffer/_5531_/Y (NOR2x1_ASAP7_75t_R)
   ...
   0.1078    1.1208 v g_buffer[2].u_op_buffer/place5248/Y (BUFx6f_ASAP7_75t_L)
   -------
   +0.0062   slack (MET)

The sized select buffer (place5248, now BUFx6f with 28 loads) takes 108 ps
against 121 ps before. Keeping the input buffer's net free of hold cells as
well would move the delay onto the branches of the few head and count flops
that need it; that was not tried.

Seven pins miss the 320 ps slew limit at SS in both modes, the worst the scan
input of ``u_miss_unit/ready_seen`` at 333.9 ps. They were within the flow's
20% slew margin on the global route's estimate and over it on the extracted
wires. Run 18 repairs once more after the detailed route.

The record check fails on its stale pending row only, and the slack row was
stale as well: the partition's verdict was SIGNOFF FAIL for the slew item
alone.
