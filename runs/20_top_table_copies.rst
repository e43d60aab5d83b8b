==================================================
Run 20: top with four class table copies (failed)
==================================================

Run 20 built the top from synthesis with the RTL of commits e4dc080 (four
copies of the opcode-class table, one read each) and 976bd34 (invalidation
push and miss grant registered before the strip), on run 21's partition
views, with the flow of this session: clock nets on M5 to M7 with M6
corridors for the trunk's legs, the tree balanced on the M6 wire estimate,
M5 straps of their own over the filter banks, no stock repair at global
route. The same flow on the RTL before e4dc080 (run 14's placement, floorplan
and tree redone) had gone through global route with no overflow::

   Total          9642564       1691572           17.54%             0 /  0 /  0

With the copies, global route did not converge in any of three placements,
and each was stopped. The table below gives the overflowing gcells of the
router's congestion reports.

===  ==========================================  ==================  ================================
Try  Placement of the copies                     Overflowing gcells  Where
===  ==========================================  ==================  ================================
a    free, padded (all four in x = 553 to 710)   1,383 after 20      table block, strip x = 550 to 700
b    a region each, side by side in the strip    615 after 15        strip x = 450 to 475, all heights
c    a region each, stacked in the east column   11,914 after 5      east column south, x = 750 to 900
===  ==========================================  ==================  ================================

In (a) the copies overlapped, so the read wiring of one block became that of
four. In (b) the copies sat on the strip's east-west buses (invalidation
addresses and fill data make up most of the nets named at the overflowing
gcells besides the copies' gated clocks), and the west end of the regions met
the mid-strip slice. In (c) the south of the east column, almost empty after
placement (under 60 um2 of cells in 500 um2 bins), could not carry the
copies' wiring. Regions also failed twice in detailed placement (DPL-0036):
after the tree, whose buffers joined no group, and after global placement,
where the copies' unnamed read logic did not. The regions were therefore
ended right after global placement in (c).

The copies add 3,072 flops and share their 128 write enables across the four
blocks, so they add wiring wherever they are placed. The single table is
restored (commit e7eef5f); its block stays the top's routing hot spot, as in
runs 13 and 14.

The clock tree of (b) and (c) was judged on the placement estimate only. The
eight partition clock pins were within 2 ps of each other at both corners,
the top's register mean 16 to 18 ps later than the partitions', and
``clk_ctl`` within 15 ps of ``clk``. Post-tree repair left setup at -21.7 ps
(``u_l2_tags.issue_seen``) and hold at -14.8 ps on the upload table's input
registers in (c), with the warning ``RSZ-0064 Unable to repair all hold
checks within margin``. The trunk corridors, the detailed route and the
slew swap were not reached.
