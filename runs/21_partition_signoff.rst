==================================================
Run 21: partition signed off
==================================================

Run 21 is run 17's routed partition with the slew swap of the committed flow
(``flow/scripts/slew_eco.tcl``, commit 7b72882): the analysis session read the
extraction back as SPEF and chose four drivers over 300 ps, and a second
session swapped them to SLVT on the untouched database::

   [INFO FLW-0971] 4 of 4 drivers swapped to SLVT; hold 5.2 to 5.2 ps; 0 pins over the slew limit
   [INFO FLW-0974] 4 cells swapped to SLVT

It was then finished, streamed to GDS, given its LEF and Liberty views one
corner a session, and judged by two whole ``signoff run`` in both modes at
every corner (4 cores). The first ended SIGNOFF FAIL on two pending rows under
which nothing failed any more (``slack`` and ``record``); with the rows
removed, the second, with ``--record``, wrote ``runs/signoff.csv`` anew.

Run 19 had applied the same swaps in the extraction session and written that
database. Its wires had been reordered by the extraction (the encoded wire
length fell from 3.02M to 1.36M units), two M2 pieces were missing from the
GDS, and the router check found 3,581 spacing markers. Run 19 is not used.

The table below compares the sign-off items with runs 16 and 17.

==============================  ======================  ======================  ======================
Item                            Run 16                  Run 17                  Run 21
==============================  ======================  ======================  ======================
setup, func, SS                 -21.1 ps, 66 endpoints  +6.2 ps                 +6.2 ps
hold, func, FF                  +8.1 ps                 +8.7 ps                 +8.7 ps
slew, SS                        pass                    7 pins, 333.9 ps        pass
static IR drop                  1.45%                   1.45%                   1.45%
power, TT                       58.5 mW                 58.4 mW                 58.4 mW
cell area                       3,247 um2               3,253 um2               3,253 um2
router markers, DRC, LVS        0, pass, pass           0, pass, pass           0, pass, pass
==============================  ======================  ======================  ======================

Every item passes. The worst setup path is still an ``op_ready`` path with a
hold cell after the pin's input buffer (run 17), 6.2 ps inside the limit. The
SRAM paths, power and IR drop rest on the macros' typical views and are
estimates, as sign-off notes. This partition is the one in
``build/l1i_partition``, whose views the top of run 20 uses.
