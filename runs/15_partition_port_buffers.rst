==================================================
Run 15: partition with chain port buffers
==================================================

The partition was rebuilt in a build folder of its own with two changes:
scan stitching adds a port buffer beside every chain port that has none
(commit 4218c67), and the post-tree step that takes slow clock buffers one
drive step up now judges buffers inside the tree too, not only those at the
leaves (commit 8ccbb21). Synthesis, floorplan and placement ran from the
Makefile. A setting tried at the tree stage (a maximum wire length of 70 um
in a design repair) stopped that stage with ``EST-0104`` and was dropped, as
the resizer warned that it lay below the buffers' best spacing of 151 um:

.. code-block:: text

   [WARNING RSZ-0065] max wire length less than 151u increases wire delays.
   [ERROR EST-0104] inconsistent parasitics state

The tree stage and everything after it were then run by direct calls of the
flow's stages on the same placed database, with the committed settings, and
the views were written one corner a session. The whole ``signoff run`` was
made with ``-D build=`` pointing at the folder, 4 cores, in 890 s.

The table below compares the items with run 09.

==============================  ==========================  ==========================
Item                            Run 09                      Run 15
==============================  ==========================  ==========================
setup, func, SS                 +3.9 ps                     -5.4 ps on 1 endpoint
hold, func, FF                  +7.1 ps                     +4.6 ps
slew, SS                        4 pins, worst 324.2 ps      16 pins, worst 332.6 ps
clock-pin slew, TT              55.4 ps                     57.7 ps
port skew, SS                   55.7 ps on 32 registers     31.6 ps
port buffers                    ``scan_out[0:2]``           all present
static drop                     1.45%                       1.45%
power, TT                       58.5 mW                     58.5 mW
router markers, DRC, LVS        0, 0, pass                  0, 0, pass
insertion delay (fast, slow)    167.0, 275.0 ps             163.4, 265.7 ps
==============================  ==========================  ==========================

Port skew and the port buffers now pass. The late port registers of run 09
hung below a branch buffer whose input edge was 48 ps slow, which the leaf
rule did not see; 23 tree buffers were taken a step up, and the latest port
register is now 31.6 ps after the mean.

Sign-off gave SIGNOFF FAIL with two items, both by small margins:

.. code-block:: text

   setup/func/SS fail -0.005391 ns (at least 0), u_fetch_port/half[2]$_DFFE_PP_/QN
       to g_buffer[2].u_op_buffer/g_entry[0].u_gate/u_icg/ENA; 1 of 7935 endpoints miss
   slew/func/SS fail 16 pins over; worst g_buffer[3].u_op_buffer/_5172_/A2 0.3326 ns (at most 0.32)

Fifteen of the sixteen slew pins are loads of one net, a BUFx10 in op buffer
3 that drives 72 select inputs with 55 to 72 fF. The sixteenth is a chain
hop of 90 um from ``u_inval_unit/inv_ack_id[3]`` to ``inv_line[30]`` on a
scan flop's QN. The partition has 408 signal nets with more than 24 loads,
up to 98, since nothing limited the fanout. The next run (16) sets a fanout
limit of 32 in both modes' SDC. The setup miss on the clock gate's enable
was not looked into further; it changes with the fanout limit.

The ``clocks`` item failed only because its pending row had nothing left to
excuse, and the row was removed.
