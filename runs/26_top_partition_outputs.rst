==================================================
Run 26: top with buffered partition outputs
==================================================

Run 24's worst slew pins were the arbiter slices' ``miss_tag[2]`` registers,
each driven straight by a partition's output pin over up to 480 um (1,009 ps
at SS, limit 320 ps). The resizer repairs no net whose driver is a hardened
block's pin, and it leaves the nets that case analysis holds constant as
they are: ``miss_type`` and ``miss_tag[2]`` are constant in the base
revision. The placement hook (``place_repair.tcl``) now puts a buffer beside
each partition output pin whose net spans more than 50 um, lets the resizer
repair those nets, and then gives each constant net still over 250 ps a
chain of repeaters every 100 um::

   [INFO FLW-0939] 159 partition outputs buffered at their pins
   [INFO RSZ-0034] Found 51 slew violations.
   [INFO FLW-0944] 14 repeaters on constant partition outputs

At placement no pin was then over the slew limit (``slice_tag[1][2]``: 966
to 92 ps). Run 26 took run 24's global placement through detailed
placement, the tree, global route (0 overflow after 7 extra iterations),
detailed route (no marker after 8 iterations, 84 minutes beside other runs)
and the slew swap, on 8 threads::

   iteration   0      1      2      3    4   5   6   7
   markers     19316  4207   4015   305  39  8   8   0

   [INFO FLW-0971] 434 of 435 drivers swapped to SLVT; hold -53.0 to -53.0 ps; 338 pins over the slew limit

The partition outputs no longer appear among the slow pins, but the count
hardly moved (346 to 338). The worst are now scan hops into ``SI`` pins and
gate inputs of the strip (441.7 ps at ``u_fill_bus.east_ops[77]``, then
``u_filter.inv_queue_line``). These nets were under the limit at placement,
with the resizer's 20% slew margin, and routed they read up to 40% slower.
A larger slew margin at placement, or a repair on the global route's
parasitics, is the next step; neither was run.

Sign-off's slack, clocks and electrical checks were run alone on run 26's
final database, with their own output folder. The table below compares
them with run 24's whole run.

=======================  ===================  ===================
Item                     Run 24               Run 26
=======================  ===================  ===================
setup, SS                -268.1 ps, 547       -242.1 ps, 550
hold, FF                 -41.2 ps, 260        -56.5 ps, 215
slew, SS                 346 pins, 1,009 ps   338 pins, 441.7 ps
=======================  ===================  ===================

The worst setup path is still the miss arbiter's ``ready_late[1]`` into
``queue_line[3][*]``, and the worst hold paths are still the fill bus's
delay registers between the east column's tree and the register tree. Both
are repaired only on the placement estimate in this flow.

A read of run 26's global route, with the global route's own parasitics and
no repair, shows where a repair there would start::

   GRT_SLEW_VIOLATIONS 505
   u_miss_arbiter.queue_line[3][21]$_DFF_P_/D  ...  -147.6 (VIOLATED)
   u_filter.inv_slice_valid[1]$_SDFF_PN0_/D    ...  -171.2 (VIOLATED)
   u_cluster6/fetch_addr[0] (l1i_partition)    ...   -60.5 (VIOLATED, hold)

The global route sees the slew pins and the arbiter's setup paths that the
placement estimate hid, while its hold misses at the partitions' inputs are
the trunk's estimate, which run 14 found false on the routed layout. A repair
at global route of slew and setup only, with hold left to the tree's repair,
follows from this; it was not run.
