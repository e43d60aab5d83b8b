==================================================
Run 08: first routed partition and its sign-off
==================================================

The partition was rebuilt from synthesis at commit be906c8 (clock gates at x4
drive, detailed route capped at 20 iterations) and taken to GDS, then through
a whole ``signoff run`` in both modes at all three corners. Every figure below
is sign-off's, from its own extraction, unless it names the flow.

Flow
====

With ICGx4 gates the tree stage inserted 737 hold cells, against 882 with
ICGx1 in run 07. Global route had no overflow (M3 49.6%, M5 29.6%) and its
repair added 311 more hold cells. The router fell from 11,472 violations to
two at its sixth iteration and kept them to the end:

.. code-block:: text

   violation type: Metal Spacing
       srcs: net:tag_read_data\[0\] inst:u_lookup/g_tag\[2\].u_tag/u_ram
       bbox = (45.5900, 32.4960) - (45.6260, 32.5440) on Layer M4

The two tag rows touched at y = 32.496 um. The lowest read-data pin of a bank
in the north row lies 48 nm above its edge, and its access wire came within
spacing of the M4 obstruction of the bank below. The KLayout deck passes the
GDS, since the obstruction is not drawn, but sign-off's ``routing`` check holds
the technology LEF's rules and counts both markers.

Sign-off
========

The table below gives the items that failed on their own merit. Every other
check passed, and its row in ``signoff/pending`` was removed.

==============================  =====================================================
Item                            Result
==============================  =====================================================
structure constant_output       ``miss_type[1:0]`` and ``miss_tag[2]`` tied low
slack setup/func/SS             -17.0 ps, 29 of 7,935 endpoints, 278 ps in all
electrical slew (SS)            18 pins over 320 ps, worst 338 ps, op-buffer selects
clocks slew (TT)                4 register clock pins at 62.0 ps, limit 60
routing Metal_Spacing/M4        the two markers above
==============================  =====================================================

The worst setup path starts at ``op_ready[1]``, whose 400 ps input budget
leaves 600 ps for the head select of the op buffer. Global-route repair had
put an HB4xp67 hold cell (130 ps at SS) on the pin, which the estimate then
allowed and the extracted wires did not. The slew misses are nets of the
same select logic, fanned out to 31 and 36 flops. The clock pins belong to
one leaf of the gated tree of port 1's second buffer entry.

Other figures of this run: hold +3.9 ps (FF), static drop 1.64% (limit
2.0%), power 58.5 mW on the workload, of which 52.6 mW in the banks, DRC 0,
LVS clean, coverage 96.5% of lines and 94.1% of branches.

Fixes
=====

* The tag rows now stand 0.288 um apart (six M4 pitches, so the pins stay on
  track), set by ``TAG_ROW_GAP`` in the partition's configuration.
* The repairs of the tree and global-route stages keep 20 ps of setup
  (``SETUP_SLACK_MARGIN``) and 20% of slew and load (``SLEW_MARGIN``,
  ``CAP_MARGIN``) in hand for the routed parasitics.
* After the tree, every buffer that drives register or bank clock pins with
  more than 45 ps at the slow corner (placement estimate) is taken one drive
  step up (``flow/scripts/clock_leaves.tcl``, also used at the top).
* The reserved outputs are listed under ``[[allow]]`` in the partition's
  sign-off configuration.

A repair stage on the routed database was tried first: RCX parasitics,
clock-leaf upsizing, ``repair_design`` and ``repair_timing``, incremental
global route and ``detailed_route``. It read -12.1 ps of setup and -1.2 ps of
hold before the repairs and found ten buffers over 60 ps at the slow corner
(the eight bank buffers at 64.5 to 67.3 ps and two leaves at 63.5 and
68.9 ps), and its global route touched 168 nets. The router then reported
421,992 violations half-way through its first iteration, so the stage was
stopped and the margins above were put into the flow instead.
