==================================================
Run 09: partition with the fixes of run 08
==================================================

The partition was rebuilt from synthesis with the fixes that run 08 called
for: the tag rows 0.288 um apart, repairs with 20 ps of setup and 20% of slew
and load in hand, and stronger clock leaves after the tree (commit 14ceb20,
RTL of be906c8). It was taken to GDS and through a whole ``signoff run``. The
top of run 12 is built on this partition's views.

Flow
====

After the tree, twelve buffers were taken one drive step up: four leaves of
port 1's gated entries (48.9 to 53.1 ps at the slow corner, placement
estimate) and the eight bank buffers (65.0 to 65.4 ps). The tree stage put
in 653 hold cells and the global-route stage one more. The router cleared
its last seven markers (spacing to the supply straps on M3 and M4) at its
ninth iteration and ended with none.

Sign-off
========

The table below compares the items that failed in run 08 with this run.

==============================  ==========================  ==========================
Item                            Run 08                      Run 09
==============================  ==========================  ==========================
setup, func, SS                 -17.0 ps, 29 endpoints      +3.9 ps
hold, func, FF                  +3.9 ps                     +7.1 ps
slew, SS                        18 pins, worst 338 ps       4 pins, worst 324 ps
clock-pin slew, TT              62.0 ps on 4 pins           55.4 ps
routing markers                 2 (M4, tag rows)            0
constant outputs                3, not listed               listed under ``[[allow]]``
port skew, SS                   39.4 ps                     55.7 ps on 32 of 1,045
port buffers                    passed                      ``scan_out[0:2]`` unbuffered
static drop                     1.64%                       1.45%
power (workload)                58.5 mW                     58.5 mW
==============================  ==========================  ==========================

Three items remain. Four select pins of op buffers 2 and 3 read 324 ps, 1.3%
over the slew limit, so the margin of the repairs is now 30%. Timing repair
removed the port buffers of three chains, whose last flops also feed logic,
so scan stitching now marks each chain's port buffer as not to be touched.
The op_data registers of op buffer 2 are clocked 55.7 ps after the mean
(limit 50 ps). The stronger leaves shortened other branches of the same
tree, and no fix has been tried for it yet.

Run 11 rebuilds the partition with the first two fixes, in a build folder
of its own, so that the top of run 12 keeps this partition's views.
