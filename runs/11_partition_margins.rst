==================================================
Run 11: partition with a 30% slew margin
==================================================

The partition was rebuilt from synthesis with the two fixes that run 09 had
called for, a slew margin of 30% in every repair and the chains' port
buffers marked as not to be touched (commit 7e40da3), in a build folder of
its own so that the top of run 12 kept the views of run 09. It was taken to
GDS and through a whole ``signoff run`` with a copy of the partition's
sign-off configuration that pointed at that folder.

The table below compares the items that run 09 failed with this run.

==============================  ==========================  ==========================
Item                            Run 09                      Run 11
==============================  ==========================  ==========================
setup, func, SS                 +3.9 ps                     +9.0 ps
hold, func, FF                  +7.1 ps                     +8.6 ps
slew, SS                        4 pins, worst 324 ps        28 pins, worst 362 ps
clock-pin slew, TT              55.4 ps                     63.2 ps on 2 pins
port skew, SS                   55.7 ps on 32 registers     47.6 ps
port buffers                    ``scan_out[0:2]``           ``scan_in[2]``, ``scan_out[0:2]``
hold cells (tree, route)        653, 1                      685, 718
static drop                     1.45%                       1.85%
router markers, DRC             0, 0                        0, 0
==============================  ==========================  ==========================

The wider slew margin made the slew worse. The pins over the limit are
still the A2 inputs of the op buffers' head selects, whose select nets fan
out to 31 to 36 flops, and the global-route stage put in 718 hold cells
against one in run 09. The margin went back to 20%. A fanout limit on these
nets is the next thing to try.

Marking the port buffers did not keep them, because they never existed:
``buffer_ports`` leaves out ports that are tied or unread in the RTL, which
the chain ports are until stitching, so a chain end went straight to its
port unless timing repair happened to buffer it. Scan stitching now adds a
buffer beside every chain port that has none (``flow/scripts/port_buffer.tcl``,
at both levels). After global placement of the partition, all four
``scan_in`` and ``scan_out`` pairs were seen on their own buffers; no routed
run has been made with it yet.

Port skew met its limit here by chance of the tree, with no change aimed at
it.
