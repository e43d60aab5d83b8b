==================================================
Run 41: top with a fifth ECO round
==================================================

Run 41 continues run 40's routed database with a fifth round of the routed
ECO stage, with the stage of commit d5f54e2. That commit answers run 40's
misses at their causes:

- Slew misses are held to each pin's own limit. A partition input has its
  view's 150 ps, less 10 ps. Before, every pin was held to 300 ps, and the
  fill bus inputs of the partitions were never chosen.
- Some drivers have no size that brings their loads under the limit. Run
  40 routed those nets again, and they came back just as long
  (``_15107_``, ``net15929`` and ``net16097``, with 185 to 335 vias on 64
  to 70 um). Their loads over the limit now get a buffer of their own,
  placed at the loads' centre. A lone partition input gets a repeater
  chain from its driver. A register, which is never resized, gets the
  buffer at once.
- A register clock pin over 100 ps at SS gets a leaf buffer beside it.
- A port register more than 35 ps from the ``clk`` register mean at FF
  moves to a nearby leaf of the register tree. The leaf must lie within
  25 um, and the move must bring the register within 35 ps of the mean. The
  paths that the register launches must keep their hold margin once its
  clock comes earlier.

Stages
------

=============================  ==============================================================
Stage                          Result
=============================  ==============================================================
hold misses, FF alone          8 endpoints within 5 ps, worst -28.5 ps; five port registers
                               (+48.2 to +59.6 ps at FF) moved to leaves 102, 243, 251
                               and 255, which bring them to +21.9 to +29.0 ps;
                               ``beat_tag[3]`` (+49.5 ps) had no such leaf
choice, SS alone               7 delay cells, 5 loads split (one clock pin), 9 partition
                               inputs chained
apply                          repair_design resized 1 cell; 19 cells changed and the nets
                               of 26 neighbours routed again; the router reached 0
                               markers in its 8th iteration (47 minutes, 25.0 GB peak)
trunk trim                     ``clk_trunk_pair1`` to SLVT and ``clk_tap4`` to LVT
twins                          1 of 2 cells; setup +1.0 ps, hold -0.2 ps, 1 slew pin
=============================  ==============================================================

Results
-------

The whole sign-off run on run 41 (``build/signoff/l1i_top_r41``) passes
setup at every corner, port skew at every corner, routing, LVS, parasitics,
the static drop and the other checks that run 40 passed. It leaves three
misses:

- Hold: -5.0 ps at FF on 9 endpoints, all from input ports
  (``up_launch_count[7]`` into ``u_upload_table.launch_span_1[9]``, and L2
  response bits). The flow's session, on its own extraction, read the worst
  of them at -0.3 ps and four of them above its 5 ps margin.
- Slew: 1 pin over the limit, ``u_cluster5/fill_data[42]`` at 162.5 ps
  against 150 ps. In run 40 there were 39, worst 462.4 ps.
- Clock-pin slew: 4 pins over 60 ps at TT, worst 87.4 ps. Three of them are
  the registers of ``u_predecode.g_class[64]`` that stayed on their leaf.
  The round routed that leaf again, since the far register moved to a
  buffer of its own, and it came back with 173 um of wire and 166 vias. The
  fourth pin is ``g_class[56].entry_class[4]`` at 61.2 ps.

The table below compares run 41 with run 40.

=============================  ====================================  ====================================
Check                          run 40                                run 41
=============================  ====================================  ====================================
setup, SS                      +2.3 ps                               passes
hold, FF                       -28.5 ps on 12 endpoints              -5.0 ps on 9 endpoints
slew, SS                       39 pins, worst 462.4 ps               1 pin, 162.5 ps (limit 150 ps)
clock-pin slew, TT             198.4 ps on 5 pins                    87.4 ps on 4 pins
port skew, SS / TT / FF        51.9 / 56.7 / 59.6 ps, 1 register     passes
=============================  ====================================  ====================================

The targets check passes the pins' spread (12.2 ps at FF), the
partitions' register mean and ``clk_ctl`` at SS, and fails ``clk_ctl`` at
FF (-32.5 ps). Flat timing fails in mode ``func``: setup -20.4 ps on 115
endpoints at SS and hold -17.5 ps on 52 at FF. It also fails hold in mode
``shift`` at FF, -17.5 ps on 4 endpoints, and passes ``shift`` at SS.

- The setup misses run from the fill bus into the fill_unit
  ``data_write_data`` registers of ``u_cluster0`` and ``u_cluster4``, through
  the partition's input hold cells (two HB4xp67, 228 ps).
- The worst hold miss is ``u_cluster3``'s ``miss_addr[13]`` into
  ``u_miss_arbiter.west_line[13]``.

In both, the partition's view carries no derate on the paths inside the
partition, and flat timing does.
