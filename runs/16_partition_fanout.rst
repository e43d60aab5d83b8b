==================================================
Run 16: partition with a fanout limit
==================================================

The partition was rebuilt from synthesis by ``make partition-final`` in a
build folder of its own, with a fanout limit of 32 in the SDC of both modes
(commit 56ec08d), and judged by a whole ``signoff run`` (``-D build=``, 4
cores). Everything else is as in run 15.

The table below compares the items with runs 09 and 15.

==============================  ======================  ======================  ======================
Item                            Run 09                  Run 15                  Run 16
==============================  ======================  ======================  ======================
setup, func, SS                 +3.9 ps                 -5.4 ps, 1 endpoint     -21.1 ps, 66 endpoints
hold, func, FF                  +7.1 ps                 +4.6 ps                 +8.1 ps
slew, every corner              4 pins, 324.2 ps        16 pins, 332.6 ps       pass
port skew, SS                   55.7 ps                 31.6 ps                 pass
port buffers                    3 missing               pass                    pass
power, TT                       58.5 mW                 58.5 mW                 58.5 mW
cell area                       3,232 um2               3,229 um2               3,247 um2
router markers, DRC, LVS        0, pass, pass           0, pass, pass           0, pass, pass
==============================  ======================  ======================  ======================

The fanout limit cleared every slew miss and the electrical item passes in
both modes at all three corners. The clocks item passes too, so both pending
rows were removed. Setup now misses on the paths from ``op_ready``, the one
unregistered input:

.. code-block:: text

   setup/func/SS fail -0.021075 ns (at least 0), op_ready[2] to
       g_buffer[2].u_op_buffer/op_data[78]$_DFFE_PP_/D; 66 of 7935 endpoints miss

   0.4000    0.7135 v input external delay
   0.0097    0.7232 v op_ready[2] (in)
   0.1538    0.8770 v hold6590/Y (HB4xp67_ASAP7_75t_R)
   0.0549    0.9319 v input455/Y (BUFx2_ASAP7_75t_L)
   ...
   0.0322    1.0271 v g_buffer[2].u_op_buffer/place5249/Y (BUFx6f_ASAP7_75t_L)
   0.1210    1.1481 v g_buffer[2].u_op_buffer/place5246/Y (BUFx2_ASAP7_75t_L)

Two cells cost the time. A hold cell of 154 ps at SS sits on the port
itself, where it delays every path of the input, and the select net's new
second stage is a BUFx2 with 19 loads (121 ps). The hold cell is there
because the port's minimum delay is zero against the mean clock arrival,
while some of its capturing registers are clocked after the mean. The next
step is to fix that hold at the capturing registers rather than at the port,
and to size the split select buffers for delay; neither was tried in this
session. The partition's verdict is SIGNOFF OPEN once the row for this miss
stands in ``signoff/pending``.
