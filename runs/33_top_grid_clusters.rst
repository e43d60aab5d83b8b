==================================================
Run 33: top grid with strap clusters
==================================================

Run 31's only grid that met the top's static drop used M7 plates, and the
kit's rule deck limits M7 to 640 nm (M7.W.2), so none of its passing grids
can be built. Run 33 keeps every M7 shape at the grid's 0.544 um and tries
new grids on copies of run 30's routed database, each judged by sign-off's
``ir`` check alone with its own output folder (10.5 to 17 minutes each).
Run 30 routes no M7 signal or clock wire over any partition (4292 route
lines with M7, VIA67 or VIA78 read from its DEF), so the new shapes there
meet no wire of its own.

Feed model
----------

The feed points now stand for a chip M8 mesh at a 21.6 um pitch that drops a
via stack on every M7 strap of its own net that it crosses, which is what
pdngen builds between two such layers. The old list fed only every fourth
strap. Under the new model the grid as built still reads 1.65% (run 31's
variant 4), because no strap lies over the partitions' pin midpoints and the
current runs up to 2.7 um along the 0.288 um pins.

Grid
----

Over each partition, ``flow/l1i_top/pdn_straps.tcl`` places six VDD and six
VSS straps, 0.544 um wide on a 0.64 um pitch and centred on M7 tracks around
the pin midpoint, so that the nearest strap of each net is 0.32 um from it.
It cuts the 25 straps of the 5.4 um pattern that would cross a cluster, with
0.3 um end gaps, keeps both pieces where a via reaches them, rebuilds the M7
pins to match, and joins each new strap to every pin of its net with
pdngen's own V6 array (cut pitch 0.34 by 0.08 um). The script finds the
partitions by their master and runs after pdngen (``POST_PDN_TCL``).

With the clusters the worst node moved to two abutted clock buffers in the
first row of the north strip (8.2 mV), between M5 straps 5.4 um apart, where
5 mV of the drop lay on the M1 and M2 rails. The top's M5 straps now have a
2.7 um pitch.

The variants and their drops are listed below. Every variant uses the new
feed model (1753 VDD and 1739 VSS points).

=====  =================================================  ====================================  ==================================
#      Grid                                               VDD                                   VSS
=====  =================================================  ====================================  ==================================
30     as built                                           1.65%, 11.6 mV ``u_cluster7``         1.67%, 11.7 mV ``u_cluster3``
v6     clusters                                           1.17%, 8.22 mV ``clkbuf_5_17_0``      0.76%, 5.33 mV bank 1
v6d    clusters, V6 arrays at 80 nm on them               1.17%, 8.20 mV ``clkbuf_5_17_0``      0.76%, 5.33 mV bank 1
v6m5   clusters, top M5 at 2.7 um                         **0.745%**, 5.22 mV ``u_cluster6``    **0.756%**, 5.29 mV bank 1
=====  =================================================  ====================================  ==================================

The check printed the following lines for v6m5.

::

    drop/VDD pass 0.74543 % (at most 1), 5.22 mV at u_cluster6 (662.04, 80.817)
    drop/VSS pass 0.75571 % (at most 1), 5.29 mV at u_filter.g_bank[1].u_bank.u_macro (893.29, 181.776)

The filter banks reach at most 5.3 mV, so run 31's bank changes are not
needed. The clusters block 32.3% of the M7 tracks over the partitions
(26.7% before), and the M5 straps 13.1% of the north strip's M5 tracks
(6.2% before).

Checks and gaps
---------------

Every new M7 shape is 0.544 um wide, every M7 gap at least 0.072 um, and the
96 new straps sit on tracks. The kit's deck, run unchanged on one window at
``u_cluster3`` (x 346 to 366 um), flagged planted M7.W.2 and M7.S.1 faults,
and on the real shapes only V6.M7.AUX.2, which it raises on every V6 cut of
pdngen's unchanged arrays as well. The deck was not run on the whole die or
on the M5 straps, and current density was not judged. In the copies the new
supply shapes overlap run 30's signal wires, which the drop check does not
read. Routing, DRC, LVS and timing of a top built with this grid are those
of run 36.
