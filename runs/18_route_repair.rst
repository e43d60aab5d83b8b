==================================================
Run 18: repair after detailed route (failed)
==================================================

Run 17 left seven slew pins that only the extracted wires show. Run 18 tried
a repair inside the detailed-route stage (POST_DETAIL_ROUTE_TCL): extract,
``repair_design`` and ``repair_timing``, legalise the new and resized cells
with the others locked, destroy the wires of every net on a changed cell,
``global_route -end_incremental`` and ``detailed_route`` once more. It was
tried on run 17's routed partition in a session of its own and in the flow,
and taken out again. Three faults were seen.

* The hook is sourced inside a procedure, so the stage's router arguments
  are ``$::all_args``. The first run stopped after 38 minutes of routing::

     Error: detail_route.tcl, 73 can't read "all_args": no such variable

* ``extract_parasitics`` alone does not annotate the timer. The repair read
  no wire capacitance (``Wire capacitance: 0.000`` on the failing nets) and
  saw no slew pin, and a hold of -26.7 ps that sign-off does not have.
  Written as SPEF and read back, the extraction gave exactly sign-off's
  333.9 ps at the worst pin.
* In a session loaded from the routed database, the incremental global
  route ended with ``GRT-0116`` (congestion), and with ``-allow_congestion``
  the detailed router took up every net again, ran its first pass over the
  whole block (15 minutes, 12 GB), reported 170 broken nets and crashed::

     Error: checkConnectivity break, net data_write_data\[101\]
     ...
     Segmentation fault

A repair that adds or moves cells on the routed database was therefore
dropped. The flow instead swaps the drivers of slow pins to their SLVT twins
(``flow/scripts/slew_eco.tcl``), which keep footprint and pins, so that no
wire changes. On run 17's routed database, with the extraction read back as
SPEF and a threshold of 300 ps, it swapped four drivers and left no pin over
the limit:

========================================  ==========  ==========
Pin                                       Run 17      After swap
========================================  ==========  ==========
u_miss_unit/ready_seen$_SDFF_PN0_/SI      333.9 ps    293.0 ps
g_buffer[2].u_op_buffer/_4226_/A2         327.0 ps    299.2 ps
place4841/A                               326.8 ps    292.6 ps
hold, flow extraction, both corners       +5.2 ps     +5.2 ps
========================================  ==========  ==========

That database, finished and judged, is run 19. No hold or setup repair
follows the detailed route.
