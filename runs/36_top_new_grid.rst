==================================================
Run 36: top on the new grid and limited views
==================================================

Run 36 is the committed top flow from the floorplan, on run 21's partition
and on its views as the committed ``partition_abstract.tcl`` now writes
them, with every input limited to a 150 ps slew. Synthesis was taken from
run 30's work folder, since neither the RTL nor the synthesis settings had
changed. It carries the grid of run 33 (strap clusters over the partitions,
top M5 at 2.7 um) and the routed ECO stage as changed since run 30. The
stages ran at 8 threads up to the detailed route, 6 threads for the slew ECO
and the ECO stage's choice, and 14 threads from the ECO stage's apply on.
The apply stopped once and was run again (see below). The route recipe
ran the ECO stage twice for a while. Run 36 was stopped after the first
round, to leave time for a whole sign-off run, and the recipe runs it once,
as run 36 did.

Stages
------

The figures of the flow's own reports at each stage are listed below.

=============================  ==============================================================
Stage                          Result
=============================  ==============================================================
global route, before repair    no overflow, 201 slew pins, setup -99.6 ps, hold -54.4 ps
global route, after repair     683 delay cells, 8 slew pins, setup -39.7 ps, hold -54.4 ps
detailed route                 4 router markers after 20 passes (91 minutes, 8 threads)
slew ECO                       26 drivers to SLVT, 10 slew pins, hold -31.7 ps on the routed wires
first ECO round, choice        215 delay cells, 770 SLVT twins, 238 buffers sized up,
                               4 nets with markers, 6 cells beside supply markers
=============================  ==============================================================

The 201 slew pins before repair at global route, against 12 in run 30,
are the partitions' inputs, which the views now limit to 150 ps. After
repair 8 remain. The router's four markers lie in the class table's block
(x 640 to 642 um, y 188 to 190 um), three of them M3 spacing against VSS
and VDD shapes.

The first ECO round's router stopped in its third pass::

    [ERROR DRT-1231] Pin u_predecode.g_class\[29\].entry_class\[1\]$_DFF_P_/SE does not have access point

The pin belongs to a net that the round had not changed. The stage then
also routed again the nets of every cell that shares a row with a changed
cell within 0.5 um (459 changed cells and 579 neighbours), and the apply
stopped at the same pin in its second pass. No cell within 2 um of that
flop had changed, so the pin had lost its access only to the wires around
it, as seen before on other blocks. Its net (``net19284``, a branch of the
scan enable) was added by hand to the round's choice file as a net to route
again, and the apply was run a third time. The stage now does this itself:
a stop at a pin without access point records the pin, and the next try
routes its net again.

The third try of the apply added 215 cells, swapped or sized 1008, and its
router ended with no marker after 20 passes.

Results
-------

A whole sign-off run (``--record``, 14 cores, output folder of its own) was
made on run 36's GDS and database, with run 21's partition views as
limited. It took 32 minutes and passed 24 checks. Run 30's column gives its
four checks after its routed ECO, and run 24's drop.

======================  =======================================  ===============================================
Check                   Run 30 (24 for the drop)                 Run 36
======================  =======================================  ===============================================
ir                      3.97% VDD, 4.02% VSS (run 24)            0.75% VDD (5.22 mV), 0.76% VSS (5.29 mV), pass
routing                 one M3 marker                            pass
clocks                  pass                                     pass
lvs, equiv, structure   pass                                     pass
drc                     pass (run 24)                            pass, 378 of 1890 windows
setup, SS               -15.6 ps, 38 endpoints                   -43.8 ps, 25 endpoints
hold, FF                -45.8 ps, 40 endpoints                   -19.2 ps, 204 endpoints
slew                    10 pins                                  95 pins at SS, worst 485.5 ps
======================  =======================================  ===============================================

The run failed three more checks for reasons outside the layout. The
pending rows of the drop and of routing matched nothing, and were removed.
The record row is pending until a layout passes. The levels check read::

    fail l1i_partition: build/signoff/l1i_partition/report.json says PASS, but changed since: rtl/l1i_miss_arbiter.sv

so the partition's whole run was made again on the current RTL, on run
21's layout. It gave SIGNOFF PASS with 29 checks, equivalence and the
record among them. A second whole run of run 36 (10 cores, 41 minutes)
then gave the verdict below, open only on rows of the pending list::

    SIGNOFF OPEN l1i_top (not signed off): 27 passed; open: slack, electrical, record

The drop check's lines were these::

    Worstcase IR drop: 5.22e-03 V    Percentage drop  : 0.75 %    (VDD)
    Worstcase IR drop: 5.29e-03 V    Percentage drop  : 0.76 %    (VSS)

The worst setup path runs from ``u_fill_bus.delay[3][126]`` through the
pre-decoder's class lookup into ``u_fill_bus.east_ops[159]``, and ends in an
HB2xp67 that the ECO round put at the endpoint for hold. The round chose
that cell while the pin had the slow corner's setup slack for it, each
change on its own, so the round's changes need a check together. The new
slew misses are mostly gate inputs on nets whose loads the round sized up
to BUFx6f. The own checks on run 36 give flat timing setup -51.3 ps on 256
endpoints (-143.7 ps on run 30, behind partition inputs that the views'
limit now keeps fast), hold -19.2 ps, and the targets pass the partition
clock pins' spread (10.8 ps at SS, 17.9 ps on run 30) and fail the
partitions' register mean (+45.4 to +56.2 ps at SS) and ``clk_ctl`` at FF
(50.9 ps early).
