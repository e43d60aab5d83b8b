==================================================
Run 23: committed top flow to global route
==================================================

Run 23 built the top from synthesis on the committed sources of commit
47fb764 (single class table, invalidation push and miss grant registered
before the strip), with run 21's partition views and the committed flow, as
far as global route, in one pass on 8 threads.

After the tree, on the placement estimate, the eight partition clock pins lay
within 1.8 ps of each other at both corners, the top's register mean 12 to 23
ps from the partitions', and ``clk_ctl`` within 18 ps of ``clk``. Setup
repair ended at +16.1 ps (worst ``l2_rsp_ready``), where run 20's tree with
the copies had ended at -101.8 ps on the pre-decoder, and the strip paths of
runs 13 and 14 (-148.8 and -118.6 ps) no longer appear. Hold repair stopped at
-37.0 ps on the upload table's input registers::

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Global route did not converge in its 30 extra iterations and stopped the
flow::

   Total          9621974       1767888           18.37%            11 /  0 / 826
   Error: global_route.tcl, 121 GRT-0116

The overflowing gcells fell from 235 after 5 iterations to 3 after 15 and
ended at 23, all of them in x = 650 to 675 um, y = 150 to 200 um: the
opcode-class table's block. The same flow on the RTL before the strip
registers had converged after 12 iterations (run 20's reference), so the
added registers tip the table's block over. The detailed route, the slew
swap and sign-off were not reached.
