==================================================
Run 25: final partition, slow clock leaf
==================================================

Run 22's final partition failed the clock-pin slew limit on one pin at TT::

   slew/func/TT: 64.048 ps (at most 60), g_buffer[2].u_op_buffer/g_entry[2].pair[73]$_DFF_P_/CLK; 1 of 3694 pins over

The pin hangs on a leaf of the op-buffer entry's gated tree, a BUFx8 that
drives five flops spread over 36 um in y. At the tree's placement estimate,
which counts clock wires at M5's resistance, its slew was 25.2 ps at SS, so
the leaf check after the tree (45 ps) passed it. On the extracted routed
wires it read 73.0 ps at SS, the only register clock pin of the block over
60 ps there. The leaf is routed on the lower layers, so the estimate is
about three times short for it.

The slew swap after routing (``slew_eco.tcl``) now also takes the drivers of
register clock pins above ``SLEW_ECO_CLOCK_PS`` at SS, set to 60 ps for the
final revision (``make final-partition``) and the top. Run 25 applied it to
run 22's routed database in place, then finished it and wrote the GDS again::

   [INFO FLW-0970] clkbuf_4_14__f_g_buffer[2].u_op_buffer/g_entry[2].gated_clk BUFx8_ASAP7_75t_L to BUFx8_ASAP7_75t_SL
   [INFO FLW-0971] 1 of 1 drivers swapped to SLVT; hold 2.4 to 2.4 ps; 0 pins over the slew limit

The clocks check alone (``signoff run --only clocks``, own output folder)
then read::

   fail slew/func/TT: 62.039 ps (at most 60), g_buffer[2].u_op_buffer/g_entry[2].pair[73]$_DFF_P_/CLK; 1 of 3694 pins over

The table below gives the pin's slew before and after.

=====================  =========  =========
Figure                 Run 22     Run 25
=====================  =========  =========
estimate after tree    25.2 ps    25.2 ps
routed, SS, flow       73.0 ps    .
sign-off, TT           64.0 ps    62.0 ps
=====================  =========  =========

The swap is not enough, because the slew is mostly the wire's.

A second attempt rebuilt the final partition from the tree with register
leaves clustered within 25 um (``-sink_clustering_max_diameter 25``, against
the 50 um that the builder chose), on 4 threads in a folder of its own. No
register clock pin was then over 60 ps at SS on the routed wires, and the
clocks and slack checks alone (own output folder) passed the clock-pin slew,
but the tree lost its balance at the port registers and some slack::

   fail port_skew/func/SS/clk: 0.067202 ns (at most 0.05), u_fill_unit/header_valid$_SDFF_PN0_/CLK at 0.3615, mean 0.2943; 141 of 1047 port registers over
   fail setup/func/SS: -0.002353 ns (at least 0), op_ready[2] to g_buffer[2].u_op_buffer/op_data[95]$_DFFE_PP_/D; 1 of 8101 endpoints miss
   fail hold/func/FF: -0.001755 ns (at least 0), u_fill_unit/item2_set[2]$_DFFE_PN_/QN to u_fill_unit/item4_set[2]$_DFF_P_/SI; 2 of 8101 endpoints miss

That build was set aside, and the final revision stays at run 25's
database. The clustering diameter is not in the flow. Routing the gated
leaves on M4 and above was not run. The other checks of the final revision
were not run again.
