============================
Dentil-L1I integration notes
============================

1 Design
========

Dentil-L1I supplies decoded instructions to the eight clusters of one GPU
shader engine in ASAP7 at 1.0 GHz. It is delivered as two hardened levels.
The cluster partition (``l1i_partition``) is hardened once and placed eight
times in the top (``l1i_top``) as ``u_cluster0`` to ``u_cluster7``, from west
to east along the south edge. The top holds the L2 port, the pre-decoder, the
fill bus, the miss arbiter, the snoop filter with its eight banks, the upload
table, the AXI4-Lite control registers and the reset synchronisers. Chip
integration sees only the ports of the top. The partition's views are handed
over as well, because the top's netlist instantiates the partition as a block
and its layout contains it. The design behind the ports is given in the
Dentil-L1I specification, and the pin protocols in the Dentil-L1I interface
specification.

These notes cover the base revision. The final revision adds a next-line
prefetcher inside the same outline and pins (section 11), whose views are
gathered by ``make final-handoff-views``.

1.1 Status
----------

Every figure in these notes names the run that produced it. The partition
figures come from run 21, a whole sign-off run of the routed partition in
both modes at every corner (RTL frozen as of commit be906c8), and from run
49, which is run 21 with 24 threshold swaps (section 12). Most top figures
come from run 13, a top built on an older flow with the partition of run
09 inside it. Runs 24 and 30, routed tops of the committed flow with run
21's partition, give the top's state below and its static drop (run 24);
the other top figures of these notes have not yet been taken from them, and
the open items of section 12 name their runs. Run 36 is the committed flow
with the top grid of section 7.2 and the partition views' input slew limit
(section 2.2). Run 46, eight routed ECO rounds on run 37 and the trim of
``clk_ctl``'s delay chain, is the top that run 49 takes with four threshold
swaps. Runs 48 and 49 are the databases whose views are handed over, and
the status below and section 12 take their figures; the other sections name
the older runs that theirs come from. Threshold swaps keep every footprint,
pin and wire, so the floorplan, pin, clock and grid figures of runs 21, 28,
46 and 47c hold for runs 48 and 49.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Level
     - Layout
     - Sign-off
   * - ``l1i_partition``
     - run 49
     - SIGNOFF PASS in both modes at every corner, in a whole run with
       ``--record`` (28 checks) and in a ``--release`` run (29 checks):
       setup +20.1 ps at SS, hold +8.7 ps at FF.
   * - ``l1i_top``
     - run 49
     - SIGNOFF PASS in a whole run with ``--record`` (29 checks): setup
       +2.2 ps at SS, hold +0.8 ps at SS and +3.2 ps at FF, as run 46,
       and in a ``--release`` run (30 checks).
   * - ``l1i_partition`` final revision
     - run 48
     - SIGNOFF PASS in a whole run with ``--record`` (29 checks) and in a
       ``--release`` run (30 checks), section 11.
   * - ``l1i_top`` final revision
     - run 48
     - SIGNOFF PASS in a whole run with ``--record`` (30 checks): setup
       +1.2 ps at SS, hold +0.3 ps at SS and +3.5 ps at FF. Its
       ``--release`` run was stopped after 28 passed checks, none failed,
       and has not been repeated (section 12).

The project's own flat timing across the hierarchy passes on both
revisions in both modes at both corners (base: setup +1.8 ps, hold +1.7 ps;
final: +1.2 ps and +1.5 ps), and so does the targets check but for the
final partition's utilisation (section 12).
The pin positions and the outline of both levels are fixed (Dentil-L1I
specification, section 13).

2 View set
==========

2.1 Contents
------------

``make handoff`` gathers the views of each level into
``build/handoff/base/<level>/``, where the level is ``l1i_partition`` or
``l1i_top``. The files of one level are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``6_final.gds``
     - Layout. The top's GDS contains the partition. Neither level contains
       layout for the SRAM macros (section 10).
   * - ``6_final.v``
     - Final netlist. In the top's netlist the partitions and the filter
       banks are instances of blocks.
   * - ``<level>.lef``
     - Abstract with the outline, the signal pins, the supply pins and
       obstructions on every routing layer of the level.
   * - ``<level>_slow.lib``, ``<level>_fast.lib``, ``<level>_typical.lib``
     - Timing models at SS, FF and TT, each written in a session of its own.
       The clock insertion delay of the level is folded into the arcs, with a
       source latency of zero.
   * - ``<level>.SS.spef``, ``<level>.FF.spef``, ``<level>.TT.spef``
     - Parasitics from the level's last sign-off run. One set of RC rules
       serves all corners, so the three files carry the same extraction.
   * - ``<level>_func.sdc``, ``<level>_shift.sdc``
     - Constraints of the functional and the scan shift mode (section 4.1).

2.2 Building
------------

``make handoff`` first brings both levels to GDS with their abstracts
(``partition-final``, ``partition-abstract``, ``top-final``,
``top-abstract``). Each flow stage is redone only when the content of its
inputs has changed. The target then copies the views. The parasitics are
taken from the level's sign-off folder and are not extracted by the target,
so a whole sign-off run of each level must be made on the same databases
before the views are gathered. The target does not check that the SPEF
belongs to the netlist beside it. ``make handoff-views`` gathers alone,
from the folders that ``PARTITION_DIR`` and ``TOP_WORK`` name. When a file
is absent, the target copies the others, reports ``FAIL handoff: a view is
missing`` and fails. Otherwise it writes ``MANIFEST.sha256`` beside the
two level folders.

Note the following points about the views:

* The Liberty views of both levels are written without a driving cell on
  their inputs, because the parent's buffers drive those pins.
* The views' timing arcs are scalars, so they do not show how a slow edge at
  a partition input slows the partition's input hold cells. Every input pin
  of the views therefore carries ``max_transition : 150`` (ps), which the
  top's repair and sign-off then meet. Views written before this limit let
  the top drive some fill-bus inputs at up to 853 ps (run 30).
* The SDC files source the sign-off tool's SDC library (``sdc.tcl``), whose
  ``at_mean_arrival`` names the register clock pin nearest the mean clock
  arrival as the reference pin of every port delay. A chip flow without that
  library must give the port delays another reference. In run 21 the pins
  chosen were ``u_lookup/plru[15][0]$_DFFE_PP_/CLK`` at SS and
  ``g_buffer[3].u_op_buffer/g_entry[1].pair[123]$_DFF_P_/CLK`` at FF.
* The base revision's views were gathered by ``make handoff-views`` from
  the signed-off databases: the partition of run 21 (its views with the
  input slew limit) and the top of run 46, whose LEF and Liberty views
  ``top-abstract`` wrote one corner a session. The SPEF files come from the
  whole sign-off runs of the same databases. ``make handoff`` itself, which
  would first rebuild both levels from the committed flow, has not been run
  whole.

3 Floorplan and pin map
=======================

3.1 Partition outline
---------------------

The partition's main dimensions are listed below (run 21).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Quantity
     - Value
   * - Outline
     - 97.2 x 144.72 um, 14,066.8 um2
   * - Core
     - 1.08 to 96.12 um by 1.08 to 143.64 um
   * - Routing layers
     - M2 to M6 (none above M6)
   * - Obstructions in the abstract
     - M1 to M6 from x = 1.08 to 97.091 um over the full height
   * - Signal pins
     - 1,026, on M3 and M5, 668 on the south edge and 358 on the north edge
   * - Supply pins
     - 27 VDD and 27 VSS straps on M6 (section 7.1)
   * - Macros
     - 4 ``fakeram_256x128``, 4 ``fakeram7_64x28``
   * - Cells
     - 21,929 after synthesis, 3,611 registers, 3,252.8 um2 of cells placed

The top may route over the partition on M7 only. Signal pins are 0.018 x
0.144 um on M3 and 0.024 x 0.192 um on M5, at the die edge. The pin positions
of run 21 are those of run 09, on which the top of run 13 was built.

3.2 Partition south edge
------------------------

The south edge (y = 0) carries the cluster bus, the four scheduler ports in
order from the west. Within a port the pins run in the order of the table
below, and consecutive pins alternate between M3 and M5, so that each layer
carries every second pin at about 0.29 um.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Port p
     - Order within the port
     - x span (um)
   * - 0
     - ``fetch_valid[p]``, ``fetch_ready[p]``, ``fetch_flush[p]``,
       ``op_valid[p]``, ``op_ready[p]``, ``fetch_addr[34p]`` to
       ``fetch_addr[34p+33]``, ``op_data[128p]`` to ``op_data[128p+127]``
     - 2.025 to 25.245 (address 2.796 to 7.353, data 7.548 to 25.245)
   * - 1
     - as port 0
     - 25.452 to 48.636
   * - 2
     - as port 0
     - 48.753 to 71.937
   * - 3
     - as port 0
     - 72.156 to 95.340

Counted from 0 at the west end of the whole sequence of 668 pins, pins at
even places are on M3 and pins at odd places on M5. The first pin of port 0
is therefore on M3 and the first pin of port 1 on M5.

3.3 Partition north edge
------------------------

The north edge (y = 144.72 um) carries the fill bus on M3 across its whole
width and the other ports on M5, in groups from west to east as listed below.

.. list-table::
   :header-rows: 1
   :widths: 34 10 56

   * - Group, in order
     - Layer
     - x span (um)
   * - ``fill_data[0]`` to ``fill_data[255]``
     - M3
     - 2.025 to 95.157, about 0.36 um apart, ops 0 and 1 of the beat (bits 0
       to 127) in the west half
   * - ``miss_valid``, ``miss_ready``, ``miss_type[1:0]``,
       ``miss_tag[2:0]``, ``miss_addr[0]`` to ``miss_addr[32]``
     - M5
     - 2.988 to 33.372
   * - ``scan_in[0]``, ``scan_out[0]``
     - M5
     - 12.492 and 13.452, among the miss pins
   * - ``scan_in[1]``, ``scan_out[1]``
     - M5
     - 36.252 and 37.212
   * - ``fill_valid``, ``fill_beat``, ``fill_tag[2:0]``
     - M5
     - 39.084 to 44.796
   * - ``scan_en``, ``clk``, ``rst_n``
     - M5
     - 47.628, 48.588, 49.548
   * - ``inv_valid``, ``inv_ready``, ``inv_id[4:0]``, ``inv_addr[0]`` to
       ``inv_addr[32]``, ``inv_ack_valid``, ``inv_ack_id[4:0]``
     - M5
     - 54.300 to 94.236
   * - ``scan_in[2]``, ``scan_out[2]``
     - M5
     - 60.012 and 60.972, among the invalidation pins
   * - ``scan_in[3]``, ``scan_out[3]``
     - M5
     - 83.772 and 84.732, among the invalidation pins

Bus bits run from bit 0 upwards, west to east. Positions are pin centres.

3.4 Top outline
---------------

The top's dimensions are listed below (run 13). The committed flow derives the
same outline from the partition abstract, and its placed database places
every one of the 5,803 signal pins where run 13 has them.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Quantity
     - Value
   * - Outline
     - 898.56 x 204.12 um, 183,414 um2
   * - Partition ``u_clusterN``
     - origin (1.728 + 101.952 N, 8.64) um, orientation N
   * - Channels
     - 4.752 um between partitions, 8.64 um south channel
   * - East column
     - x = 817.344 um to the east edge (81.2 um)
   * - North strip
     - y = 153.36 um to the north edge (50.76 um)
   * - Routing layers
     - M2 to M7 (clock nets on M5 to M7 in the committed flow)
   * - Signal pins
     - 5,803, on M3 and M5, 5,524 south and 279 north
   * - Supply pins
     - M7 straps over the whole die (section 7.2)

The partition pitch of 101.952 um is the partition width plus the narrowest
channel (4.32 um), rounded up to the 1.728 um grid that the M2 to M7 track
pitches and the row height share. This keeps the partitions' pins on the
top's tracks.

3.5 Top south edge
------------------

Each cluster bus lies directly below its partition. Pin
``clusterN_<port>`` stands at x = 1.728 + 101.952 N plus the partition pin's
x, on the same layer and with the same shape, so the bus drops straight
through the south channel to the partition pin. The L2 port follows at the
east end. The south edge is summarised below.

.. list-table::
   :header-rows: 1
   :widths: 28 12 60

   * - Group
     - Pins
     - x span (um) and order
   * - Cluster bus N (N = 0 to 7)
     - 668 each
     - 3.753 + 101.952 N to 97.068 + 101.952 N, in the partition's order
       (section 3.2)
   * - L2 port
     - 180
     - 819.564 to 896.337, alternating M5 and M3 about 0.43 um apart, in
       the order ``l2_req_addr``, ``l2_req_ready``, ``l2_req_tag``,
       ``l2_req_type``, ``l2_req_valid``, ``l2_rsp_beat``, ``l2_rsp_data``,
       ``l2_rsp_ready``, ``l2_rsp_tag``, ``l2_rsp_valid``, each bus from
       bit 0

3.6 Top north edge
------------------

The north edge carries the scan ports of each partition above that partition,
the clock, reset and test pins above the middle of the row, and the control
and upload ports towards the east, as listed below. Within a group the pins
alternate between M5 and M3, starting with M5, and bus bits run from bit 0
upwards.

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - Group, in order
     - x span (um)
   * - ``scan_in[4N]`` to ``scan_in[4N+3]``, ``scan_out[4N]`` to
       ``scan_out[4N+3]``
     - 41.820 + 101.952 N to 58.833 + 101.952 N (above partition N)
   * - ``test_mode``, ``rst_core_n``, ``clk``, ``scan_en``
     - 406.524, 408.537, 410.556, 412.533
   * - ``rst_ctl_n``, ``clk_ctl``, ``scan_in[35]``, ``scan_out[35]``, then
       ``ctl_araddr``, ``ctl_arready``, ``ctl_arvalid``, ``ctl_awaddr``,
       ``ctl_awready``, ``ctl_awvalid``, ``ctl_bready``, ``ctl_bresp``,
       ``ctl_bvalid``, ``ctl_rdata``, ``ctl_rready``, ``ctl_rresp``,
       ``ctl_rvalid``, ``ctl_wdata``, ``ctl_wready``, ``ctl_wstrb``,
       ``ctl_wvalid``
     - 531.660 to 690.489, about 1.43 um apart, interleaved with the scan
       pins of partition 5
   * - ``scan_in[32]`` to ``scan_in[34]``, ``scan_out[32]`` to
       ``scan_out[34]``, then ``up_addr``,
       ``up_count``, ``up_first``, ``up_launch_addr``, ``up_launch_count``,
       ``up_launch_ready``, ``up_launch_valid``, ``up_ready``, ``up_valid``
     - 735.612 to 895.740, interleaved with the scan pins of partition 7

Signal pins of the north edge and the L2 port are 0.018 x 0.192 um on M3 and
0.024 x 0.192 um on M5.

4 Port timing
=============

4.1 Constraints
---------------

Both levels are constrained in two modes. Mode ``func`` runs ``clk`` at
1.0 GHz and ``clk_ctl`` at 500 MHz, and mode ``shift`` runs both at the
100 MHz shift clock. Timing is signed off at SS (0.63 V, 100 C) for setup and
hold and at FF (0.77 V, 0 C) for hold, with the constraints given below.

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - Constraint
     - ``l1i_partition``
     - ``l1i_top``
   * - Clock uncertainty
     - 30 ps setup, 8 ps hold
     - 30 ps setup, 8 ps hold
   * - Derate, cells and nets
     - 5% early and late
     - 5% early and late
   * - Derate, SRAM macros
     - 10% early and late
     - 10% early and late (filter banks)
   * - Input driver, output load
     - ``BUFx4_ASAP7_75t_L``, 4 fF
     - ``BUFx2_ASAP7_75t_R``, 2 fF
   * - Fanout limit
     - 32
     - none
   * - Port delay reference
     - mean register clock arrival
     - mean register clock arrival of the port's clock

Every port budget is an external delay, input and output alike, counted from
the mean clock arrival at the level's registers, with a minimum delay of zero.

4.2 Partition budgets and slack
-------------------------------

The budgets of the partition are derived from those of the top. On the south
edge the top adds a port buffer (about 25 ps at SS) and at most 12 um of
channel wire (about 25 ps) to its own 350 ps, which gives 400 ps. From a
cluster-bus pin to its edge register the partition then has the cycle less
400 ps and the 30 ps of uncertainty, 570 ps before the register's setup. On
the north edge the top's strip registers drive up to about 400 um of repeated
wire, and 550 ps is taken outside. That leaves 420 ps before setup for the
short path from a north pin to its register in the north band.

The table below gives each group's budget and the worst slack that run 21
reports for it, setup at SS and hold at FF in mode ``func``. Each figure is
the worst among the endpoints whose critical path starts or ends at the
group's pins.

.. list-table::
   :header-rows: 1
   :widths: 42 8 12 19 19

   * - Ports
     - Dir
     - Budget
     - Setup, SS (ps)
     - Hold, FF (ps)
   * - ``fetch_valid``, ``fetch_addr``, ``fetch_flush``
     - in
     - 400 ps
     - +238.1
     - +29.4
   * - ``op_ready`` (not registered at the edge)
     - in
     - 400 ps
     - +6.2
     - +32.1
   * - ``fetch_ready``, ``op_valid``, ``op_data``
     - out
     - 400 ps
     - +182.0
     - +46.9
   * - ``fill_valid``, ``fill_beat``, ``fill_tag``, ``fill_data``
     - in
     - 550 ps
     - +105.0
     - +19.1
   * - ``miss_ready``
     - in
     - 550 ps
     - +190.9
     - +35.1
   * - ``inv_valid``, ``inv_addr``, ``inv_id``
     - in
     - 550 ps
     - +111.3
     - +22.1
   * - ``rst_n``
     - in
     - 550 ps
     - +113.1
     - +56.6
   * - ``miss_valid``, ``miss_addr``, ``miss_tag[1:0]``
     - out
     - 550 ps
     - +168.2
     - +51.2
   * - ``inv_ready``, ``inv_ack_valid``, ``inv_ack_id``
     - out
     - 550 ps
     - +167.0
     - +66.7
   * - ``scan_in``
     - in
     - 550 ps
     - +165.6
     - +28.7
   * - ``scan_out``
     - out
     - 550 ps
     - +195.6
     - +44.6

``miss_type[1:0]`` and ``miss_tag[2]`` are driven low in the base revision
and have no timing arc. ``scan_en`` is held at 0 by case analysis in mode
``func`` and at 1 in mode ``shift``. In mode ``shift`` the scan ports keep
their 550 ps at a 10 ns period, and run 21 reports more than 9.1 ns of setup
slack and 28.7 ps (``scan_in``) and 44.6 ps (``scan_out``) of hold at FF.

The worst setup path of the partition is an ``op_ready`` path, from
``op_ready[2]`` to ``g_buffer[2].u_op_buffer/op_data[13]`` with +6.2 ps
(run 21). Any delay that the top adds to ``op_ready`` beyond its budget falls
on this path.

4.3 Top budgets and slack
-------------------------

The budgets of the top are those of the requirements. The table below gives
them with the worst slack that run 13 reports, setup at SS and hold at FF in
mode ``func``, and the number of failing endpoints where there are any. In
run 13 the partitions are timed by their Liberty views of run 09, so the
cluster-bus inputs end at the partition pins.

.. list-table::
   :header-rows: 1
   :widths: 40 8 12 20 20

   * - Ports
     - Dir
     - Budget
     - Setup, SS (ps)
     - Hold, FF (ps)
   * - ``clusterN_fetch_valid``, ``_fetch_addr``, ``_fetch_flush``
     - in
     - 350 ps
     - +228.5
     - +23.3
   * - ``clusterN_op_ready``
     - in
     - 350 ps
     - -1.5 (1 endpoint)
     - +35.7
   * - ``clusterN_fetch_ready``, ``_op_valid``, ``_op_data``
     - out
     - 350 ps
     - +205.4
     - +35.9
   * - ``l2_req_valid``, ``l2_req_addr``, ``l2_req_type``, ``l2_req_tag``
     - out
     - 450 ps
     - +246.5
     - +83.9
   * - ``l2_req_ready``
     - in
     - 450 ps
     - +78.8
     - -22.5 (6 endpoints)
   * - ``l2_rsp_valid``, ``l2_rsp_beat``, ``l2_rsp_tag``, ``l2_rsp_data``
     - in
     - 450 ps
     - -19.8 (18 endpoints)
     - -176.9 (129 endpoints)
   * - ``l2_rsp_ready``
     - out
     - 450 ps
     - +78.7
     - +223.4
   * - ``up_valid``, ``up_addr``, ``up_first``, ``up_count``,
       ``up_launch_valid``, ``up_launch_addr``, ``up_launch_count``
     - in
     - 550 ps
     - -30.3 (8 endpoints)
     - -69.8 (26 endpoints)
   * - ``up_ready``, ``up_launch_ready``
     - out
     - 550 ps
     - +187.1
     - +69.2
   * - ``ctl_*`` inputs (``clk_ctl``)
     - in
     - 1.0 ns
     - +55.7
     - +13.5
   * - ``ctl_*`` outputs (``clk_ctl``)
     - out
     - 1.0 ns
     - +705.0
     - +39.9
   * - ``scan_in`` (``scan_in[35]`` on ``clk_ctl``)
     - in
     - 500 ps
     - -30.7 (1 endpoint)
     - +10.0
   * - ``scan_out`` (``scan_out[35]`` on ``clk_ctl``)
     - out
     - 500 ps
     - +206.2
     - +39.4
   * - ``rst_core_n``, ``rst_ctl_n``
     - in
     - 300 ps maximum delay
     - +230.6
     - not checked

In mode ``shift`` every data, control and scan port of the top has 3.0 ns,
a third of the 10 ns period, against the tester. ``scan_en`` and
``test_mode`` have 500 ps in the SDC of mode ``func``, but sign-off holds
both by case analysis in each mode, so only the flow times them (section
9.2). Chain 35 and the ``ctl_`` ports are timed against ``clk_ctl``, the
other ports against ``clk``.

4.4 Port skew
-------------

Port budgets are counted from the mean arrival, so the registers behind the
ports must stay close to that mean. Sign-off measures the latest port
register against the mean of the level, as below.

.. list-table::
   :header-rows: 1
   :widths: 26 14 14 14 14 18

   * - Level and clock
     - SS
     - TT
     - FF
     - Limit
     - Run
   * - ``l1i_partition``, ``clk``
     - 27.1 ps
     - 26.3 ps
     - 24.8 ps
     - 50 ps
     - 21 (1,046 port registers, none over)
   * - ``l1i_top``, ``clk``
     - 293.8 ps
     - 275.6 ps
     - 267.1 ps
     - 50 ps
     - 13 (131 of 420 over at SS)
   * - ``l1i_top``, ``clk_ctl``
     - 5.9 ps
     - 5.5 ps
     - 5.5 ps
     - 100 ps
     - 13 (92 port registers, none over)

The top's late port registers in run 13 are the L2 response registers on the
south-east leaves of the tree.

5 Clocks
========

5.1 Partition clock
-------------------

The partition has one clock pin, ``clk``, on M5 at the middle of the north
edge (x = 48.588 um). Every register, 3,611 in all, is clocked from it, and
the SRAM banks are clocked about 50 ps ahead of the registers at the fast
corner for their hold. The top's trunk has a tap beside this pin of each
partition (x = 50.316 + 101.952 N um) and balances the eight taps.

The registers are clocked the partition's insertion delay after the pin. The
flow measures it when it writes the views of each corner, and the top's
tree is balanced with the fast and the slow figure. The figures of run 21 are
listed below, with the register mean that sign-off measures on its own
extraction, midway between early and late arrival with the derates of
section 4.1.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Corner
     - Insertion delay, mean (ps)
     - Range over registers (ps)
     - Sign-off register mean (ps)
   * - SS (slow)
     - 265.6
     - 231.7 to 293.0
     - 291.9
   * - TT (typical)
     - 201.5
     - 174.8 to 227.8
     - 216.3
   * - FF (fast)
     - 164.0
     - 141.4 to 188.8
     - 173.3

The Liberty views carry the insertion delay in their arcs, so a chip timer
that reads them needs no clock latency for the partition. The partition's
clock-pin slew is 46.8 ps at TT against a limit of 60 ps (run 21).

5.2 Top clocks
--------------

``clk`` runs at 1.0 GHz. ``clk_ctl`` runs at 500 MHz and enters on its own
pin. It is divided from ``clk`` outside the block by the chip's clock
controller, and it rises with every second rising edge of ``clk``. Both keep
running through all resets. The SDC declares both clocks on their pins, with
``clk_ctl`` aligned to ``clk`` (rising at 0 ns, falling at 1.0 ns), and
times them together. Every crossing between the two domains is a timed
synchronous path of 1.0 ns from a ``clk`` edge to the next ``clk_ctl`` edge or
back, and no crossing has a synchroniser. The SDC assumes no offset between
the two pins, so any skew between them at the chip level comes out of the
30 ps and 8 ps of clock uncertainty. In mode ``shift`` both pins carry the
same 100 MHz shift clock.

The top's tree drives the eight partition taps from a trunk along the south
edge of the strip, a separate tree for the east column and a tree for
``clk_ctl``. From run 37 on, the register tree's branch buffers stand at the
centre of their loads, and the class table's and the east column's trees
are delayed at their roots to its mean. The top's register trees, or else
the trunk, are delayed at the root until the top's register mean meets the
partitions' register mean (pin arrival plus insertion delay), and the
``clk_ctl`` tree is delayed to the ``clk`` mean in the same way, both as
they will read once routed (Dentil-L1I specification, section 5). After
each routed ECO round, the trunk's buffers, the leaves of late port
registers and the ``clk_ctl`` delay chain are trimmed by threshold swaps,
the chain with RVT buffers at its start and SLVT buffers after them. The
targets of the Dentil-L1I specification, section 5, and the figures of
runs 13 and 46 are listed below.

.. list-table::
   :header-rows: 1
   :widths: 34 12 27 27

   * - Quantity
     - Limit
     - Run 13
     - Run 46
   * - Spread of the eight partition ``clk`` pin arrivals
     - 15 ps
     - 45.0 ps at SS, 37.7 ps at FF
     - 11.9 ps at SS, 11.7 ps at FF
   * - Partition register mean against the top's ``clk`` mean
     - +/- 30 ps
     - 47.8 ps early at FF
     - within 7.1 ps at SS, 12.8 ps at FF
   * - ``clk_ctl`` register mean against the ``clk`` mean
     - +/- 30 ps
     - 21.0 ps early at SS, 61.7 ps early at FF
     - 25.5 ps late at SS, 28.8 ps early at FF
   * - Clock-pin slew at TT
     - 60 ps
     - 75.7 ps on 2 of 6,610 pins
     - 52.7 ps, no pin over

The figures in the first three rows come from the project's own check on the
routed top, with the partition of run 09 (run 13) and of run 21 (run 46). Sign-off measured the top's register
means in run 13 as 616.3 ps (``clk``) and 595.3 ps (``clk_ctl``) at SS,
487.0 and 442.2 ps at TT, and 414.1 and 352.4 ps at FF.

6 Resets
========

Each level resets all its flops synchronously, because the kit has no scan
flop with an asynchronous reset, and the clock gates are opened while their
domain is in reset. Both clocks must run during every reset. The minimum
lengths at the pins, from the Dentil-L1I specification, section 6.2, are
given below.

.. list-table::
   :header-rows: 1
   :widths: 22 12 26 40

   * - Reset
     - Level
     - Minimum length
     - Behaviour
   * - ``rst_n``
     - partition
     - 4 ``clk`` cycles
     - Synchronous, active low, registered at the edge and timed as a north
       input (550 ps). The top drives it from its synchronised core reset.
   * - ``rst_core_n``
     - top
     - 16 ``clk`` cycles
     - Asynchronous, active low, into a two-flop synchroniser on ``clk``
   * - ``rst_ctl_n``
     - top
     - 8 ``clk_ctl`` cycles (16 ``clk`` cycles)
     - Asynchronous, active low, into a two-flop synchroniser on ``clk_ctl``
   * - Power-on reset
     - top
     - both pins low together for 16 ``clk`` cycles
     - Also clears the opcode-class table and the L2 tag table

Sixteen cycles of ``rst_core_n`` cover more than twice the six cycles that
the synchroniser (two edges) and the partitions' ``rst_n`` (four cycles) need
together, and the two cycles in which the control domain must see the core
reset to hold off CLASS writes. Two resets meant to act alone must not
overlap at the pins, and one must not begin within 8 ``clk`` cycles of the
other's end. Resets that overlap make a power-on reset and must meet its
length.

After the release of a core reset, each partition clears its 64 tag sets and
the filter clears its banks in 256 cycles. ``fetch_ready`` and ``inv_ready``
stay low for at least 64 cycles, and ``up_ready``, ``up_launch_ready`` and
``l2_req_valid`` stay low until the filter has finished. ``l2_rsp_ready`` is
low only while the core domain is in reset. The STATUS register shows
``core_ready`` once the sweeps are done.

The reset pins are bounded by a maximum delay of 300 ps into the first stage
of their synchronisers, without a hold check. Run 13 reports +230.6 ps
(``rst_core_n``) and +233.8 ps (``rst_ctl_n``) at SS. While ``test_mode`` is
high, the synchronised resets are held released.

7 Power grid and IR drop
========================

7.1 Partition grid
------------------

The partition has M1 and M2 rails (0.018 um wide at a 0.54 um pitch), M5
straps (0.12 um wide) and M6 straps (0.288 um wide), both at a 5.4 um pitch
a net. Each bank has M5 straps of its own at a 2.7 um pitch,
joined to its M4 supply pins. The partition's supply pins are its M6 straps,
listed below (run 21).

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Net
     - Layer
     - Shapes
   * - VDD
     - M6
     - 27 horizontal straps, 0.288 um wide, x = 1.08 to 96.12 um, lower edges
       at y = 1.833 + 5.4 k um (k = 0 to 26)
   * - VSS
     - M6
     - 27 horizontal straps, 0.288 um wide, x = 1.08 to 96.12 um, lower edges
       at y = 1.449 + 5.4 k um (k = 0 to 26)

7.2 Top grid
------------

The top has rails and M5 and M6 straps like the partition's in the channels,
the strip and the east column, with the M5 straps at a 2.7 um pitch a net,
and M7 straps over the whole die that join the partitions' M6 pins through
V6 vias (cut pitch 0.34 x 0.08 um). The M7 straps are 0.544 um wide at a
5.4 um pitch a net, and they are the top's supply pins. Over each partition
the M7 straps of that pitch are cut, and six VDD and six VSS straps of the
same width alternate on a 0.64 um pitch around the partition's pin midpoint
(its origin + 48.6 um), so that the nearest strap of each net lies 0.32 um
from it. The filter banks connect through M5 straps of their own, at a
2.7 um pitch, to the top's M6 straps.

The chip grid is represented by feed points on the M7 straps. It is taken
as an M8 mesh with lines 21.6 um apart that drops a via stack on every M7
strap of its own net that it crosses, at rows y = 11.871 + 21.6 k um. The
top's sign-off uses 1753 VDD and 1739 VSS feed points as ideal supplies. The
chip grid must land via stacks on every M7 strap at least this densely for
the figures of section 7.3 to hold.

7.3 IR drop
-----------

The static drop limit is 3% a rail. A cell inside a partition sees the top's
drop to the partition pins plus the partition's own, so the limit is shared
out as 2.0% inside a partition and 1.0% in the top. At the 0.70 V of the
typical corner at which the analysis runs, that is 14 mV inside a partition,
7 mV in the top and 21 mV in all. The measured figures are given below.

.. list-table::
   :header-rows: 1
   :widths: 16 12 18 18 36

   * - Level
     - Limit
     - VDD
     - VSS
     - Worst point and run
   * - ``l1i_partition``
     - 2.0%
     - 1.45% (10.2 mV)
     - 1.45% (10.1 mV)
     - tag bank 1 at (58.9, 35.9) um, run 21, pass
   * - ``l1i_top``
     - 1.0%
     - 0.75% (5.22 mV)
     - 0.76% (5.29 mV)
     - run 36, pass (run 24 on the old grid and feed points: 3.97% and
       4.02% at the partitions' supply nodes)

Both analyses are static, with the supplies ideal at the level's pins (the
partition's 27 M6 straps of each net) or feed points (the top). The top's
analysis counts each partition with the 58.4 mW of its own run. Run 13 had
counted the partitions with no power and read 2.62%, at filter bank 1. Run
24 was judged with feed points on every fourth M7 strap of each net only.
With feed points at 10.8 um on every second M7 strap, four times as many,
its grid read 2.06% on VDD and 2.07% on VSS (drop check alone), and with one
on every strap at the 21.6 um rows 1.65% (run 31).

The analysis ties each partition's current to the midpoints of its M6 pin
straps. Of run 24's worst 27.8 mV, 20.4 mV built up along those straps
between the nearest fed M7 strap and the midpoint, 5.6 mV on M7 and 1.7 mV
in the V6 cuts (run 31). M7 plates that met the limit on copies are wider
than the kit allows (M7.W.2, 640 nm). The grid of section 7.2 instead packs
legal straps around each pin midpoint, and with the feed points of section
7.2 it gave 0.745% on VDD (5.22 mV at ``u_cluster6``) and 0.756% on VSS
(5.29 mV at filter bank 1) on copies of run 30 (run 33). The same grid under
the old feed points, which fed every fourth M7 strap, was not analysed.

8 Power
=======

The macro powers assumed for the power grid are given below (Dentil-L1I
specification, section 8).

.. list-table::
   :header-rows: 1
   :widths: 30 16 12 14 28

   * - Macro
     - Power
     - Count
     - Total
     - Level
   * - ``fakeram_256x128``
     - 6.0 mW
     - 32
     - 192 mW
     - partition (4 a partition)
   * - ``fakeram7_64x28``
     - 1.5 mW
     - 32
     - 48 mW
     - partition (4 a partition)
   * - ``fakeram7_256x32``
     - 2.5 mW
     - 8
     - 20 mW
     - top

Power is computed at TT in mode ``func`` with the activity of the bench's
workload run (``+test=workload``), which runs without cell delays, so glitch
power is left out. Sign-off adds the assumed macro power to the power that
the macros' typical Liberty views give for the workload, about 2.8 mW a
macro. The results are given below.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Quantity
     - ``l1i_partition``, run 21
     - ``l1i_top``, run 13
     - Note
   * - Total
     - 58.4 mW
     - 62.8 mW
     - the top's figure has no partition power
   * - Macros, assumed
     - 30.0 mW
     - 20.0 mW
     - from the table above
   * - Macros, from their views
     - 22.6 mW
     - 22.6 mW
     - 8 macros at about 2.8 mW
   * - Clock network
     - 1.9 mW
     - 9.5 mW
     -
   * - Registers
     - 2.0 mW
     - 7.4 mW
     -
   * - Other logic
     - 1.9 mW
     - 3.3 mW
     -
   * - Leakage, included above
     - 1.1 mW
     - 1.1 mW
     -

By addition, eight partitions and the top's own logic come to about 530 mW.
That sum has not been analysed as one design. The top's RTL has also grown
since run 13 (four copies of the opcode-class table, 3,072 flops and 384
clock gates more), so its figure is low for the current RTL.

9 Scan and test
===============

9.1 Chains
----------

All flops are scan flops, stitched by location after global placement, with
a port buffer (``BUFx2_ASAP7_75t_L``) beside every chain port (in run 13
``scan_out[33]`` had none, section 12). The design has 36 chains, as listed
below. The reset synchroniser flops sit inside a chain,
never at its end.

.. list-table::
   :header-rows: 1
   :widths: 30 28 20 22

   * - Top ports
     - Chains
     - Clock
     - Length
   * - ``scan_in[4N+3:4N]``, ``scan_out[4N+3:4N]``
     - ``scan_in[3:0]``, ``scan_out[3:0]`` of ``u_clusterN``
     - ``clk``
     - 902, 903, 903, 903 (3,611 flops a partition, run 21)
   * - ``scan_in[34:32]``, ``scan_out[34:32]``
     - the top's own
     - ``clk``
     - 2,172 each (run 13)
   * - ``scan_in[35]``, ``scan_out[35]``
     - the top's own
     - ``clk_ctl``
     - 94 (run 13)

The top's chain lengths are those of run 13. The flops of the
opcode-class table copies added since (3,072, in the ``clk`` domain) will
lengthen chains 32 to 34.

9.2 Test controls
-----------------

``scan_en`` enables the shift in every flop and is the test enable of every
clock gate. ``test_mode`` holds the synchronised resets of the top released,
so that the chains can shift through a reset. The partition has ``scan_en``
but no ``test_mode``, because its reset comes from the top's synchroniser.
Both are static. In mode ``shift`` both are high and both clock pins carry
the 100 MHz shift clock, and in mode ``func`` both are low.

``scan_en`` and ``test_mode`` may change only at least 10 ns before the next
rising edge of ``clk`` or ``clk_ctl`` and at least 1 ns after the previous
one. At the 100 MHz shift clock this leaves out one clock pulse around each
change. The flow times the paths from these pins with this rule, as
multicycle paths of ten ``clk`` cycles (five ``clk_ctl`` cycles) for setup
with the hold check on the launch edge. Sign-off holds both pins constant in
each mode. The scan shift simulation checks the rule.

9.3 Checks
----------

The scan shift simulation passed through every chain of the routed partition
of run 09 and through all 36 chains of the routed top of run 13, where each
partition chain is represented by a one-stage stand-in. It has not been run
on the partition of run 21, whose four chains were traced on the database
for the lengths above. Sign-off's equivalence check compares the layout with
the synthesised netlist only with ``scan_en`` at 0 and does not compare
``scan_out`` (run 21).

10 Estimates from the typical-only SRAM views
=============================================

The SRAM macros are the kit's FakeRAM macros, which have a typical Liberty
view only and no layout. The following results rest on those views and are
estimates:

* Timing of every path through a macro at SS and FF, which sign-off derates
  by 10% instead of 5% to cover the missing corners. In the partition these
  are the tag compare (tag read, compares and the hit register), the data
  read into the op buffers and the fill writes, and in the top the filter
  read and update. The banks' 50 ps clock advance for hold was set with the
  same views.
* Power of the macros, which is the assumed figure of section 8 plus the
  typical view's power (runs 21 and 13).
* IR drop, which takes its currents from that power (runs 21 and 13).
* DRC and LVS around the macros, which see the macros only as their LEF pins
  and obstructions.

The GDS of both levels references ``fakeram_256x128``, ``fakeram7_64x28``
and (in the top) ``fakeram7_256x32`` by name without defining them. The chip
must merge the real macro layout and views, and redo the timing, power and
IR analyses of the macros with them.

11 Final revision
=================

The final revision adds a next-line prefetcher to the partition and a
demand-first miss arbiter to the top (Dentil-L1I specification, section 12).
Its views are gathered apart from the base's (``make final-handoff-views``,
``build/handoff/final``), and for integration it changes the following:

* No port, pin position or outline changes. The partition must close in the
  same outline at about 54% utilisation.
* ``miss_type[0]`` and ``miss_tag[2]`` of the partition carry the prefetch.
  The top's case analysis on them and the partition's allowance for them as
  constant outputs fall away, and only ``miss_type[1]`` stays low. The
  partition's Liberty views gain arcs to these pins.
* ``l2_req_type`` carries 1 for a prefetch and ``l2_req_tag`` carries
  {cluster, 4}. L2 must return every request of either type. It may serve a
  type-1 request after type-0 requests taken later, but not without bound.
* Power, timing and IR figures of the partition change with the added logic
  and must be measured again.

The final partition is signed off. Its whole sign-off run on the database of
run 28 passed with ``--record`` (29 checks, frozen pins, pin order and
outline among them). Run 48 is run 28 with seven threshold swaps for flat
timing (section 12), which change no figure below; its whole run with
``--record`` and its ``--release`` run pass. The figures that change against
the base are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Base (run 21)
     - Final (runs 28 and 48)
   * - Standard-cell area
     - 3,253 um2
     - 3,385 um2
   * - Power, workload at TT
     - 58.4 mW
     - 58.7 mW
   * - Setup, SS
     - +6.2 ps
     - +6.8 ps
   * - Hold, FF
     - +8.7 ps
     - +2.0 ps

The final top is an ECO on the signed-off base top (Dentil-L1I
specification, section 12.9, run 47): the base top's routed database with
the drop's netlist patch in the miss arbiter (12 new registers, 23 changed,
609 gates), the final partition's view, one round of the routed ECO stage
and SLVT twins on two paths. It keeps the base top's outline, pins, pin
order, macros, grid and clock tree, and every cell and wire that the patch
does not touch. Run
47c's whole sign-off run passed slack at every corner, electrical,
frozen (pins, pin order and outline of run 46), equiv and rtl (the layout
proved equal to the final synthesis and to the RTL), gatesim, lvs,
routing, macros, clocks, ir, DRC and the mutants: SIGNOFF PASS. Its pins
equal run 46's shape for shape. Run 48 is run 47c with four RVT swaps on
the upload table's hold paths, on run 48's partition; frozen holds it to
run 46's pins, pin order and outline too.

The final partition's LEF carries its obstructions layer by layer
(``abstract_obs.py``): the blanket obstruction that the abstract writer
gives every layer reached 0.59 um further west than the base's, because
of four M2 to M4 wires west of the partition's core, and met the top's M6
grid at the partitions' west edge in sign-off's routing check (run 47). M5
and M6 are obstructed from 1.08 um as in the base, M2 to M4 from 0.493 um.

12 Open items
=============

Every level of both revisions gives SIGNOFF PASS in a whole run with
``--record`` (runs 48 and 49), and no sign-off item stands in the pending
list. Three levels also pass their ``--release`` runs. The final top's was
stopped after 28 passed checks, none failed, when the machine that held the
build folder was shut down, and the databases of runs 48 and 49 were lost
with it. Run 50 rebuilt both partitions by make from a clean checkout, equal
to runs 49 and 48 (same swaps, same insertion delays, sign-off figures equal
to the record). Its machine was replaced in turn, and run 51 rebuilt both
partitions again with the same figures; both pass their ``--release``
runs there. The tops are rebuilt after them. The items below
are the state of the views handed over and what stays open.

.. list-table::
   :header-rows: 1
   :widths: 20 60 20

   * - Item
     - State
     - Run
   * - Verdicts
     - SIGNOFF PASS at every level of both revisions in whole runs with
       ``--record`` (``runs/signoff.csv``); the ``--release`` runs of both
       partitions and the base top pass, and the rebuilt partitions' too
       (run 51). The final top's was stopped after 28 passed checks and
       waits for the tops' rebuild by make.
     - 48, 49, 50, 51
   * - Top IR drop
     - Closed by the grid of section 7.2: 0.75% and 0.76% on runs 36 to
       46. The figures hold only if the chip grid lands a via stack on
       every M7 strap at the rows of section 7.2.
     - 33, 36, 46
   * - Top slack and electrical
     - Pass on both tops: setup +2.2 ps (base) and +1.2 ps (final) at SS,
       hold +0.8 and +0.3 ps at SS and +3.2 and +3.5 ps at FF, no pin over
       its slew limit (worst 139.4 ps at a partition fill data input
       against the views' 150 ps). The hold margin is thin.
     - 48, 49
   * - Top clocks
     - Pass: port skew at most 48.2 ps (base) and 48.1 ps (final) at FF at
       ``u_predecode.beat_tag[3]`` (limit 50 ps), clock pins at most
       52.7 and 53.5 ps at TT (limit 60 ps).
     - 48, 49
   * - Flat timing
     - Pass on both revisions in both modes at both corners: base setup
       +1.8 ps, hold +1.7 ps at FF; final +1.2 ps and +1.5 ps (runs 46 and
       47c read -12.3 and -3.8 ps, -8.2 and -2.5 ps). The partition's
       threshold swaps of the Dentil-L1I specification, section 9.3, took
       its input paths behind hold cells and ``op_ready`` into margin; the
       top's RVT swaps took the upload table's hold. Paths across a
       partition edge keep the margins of section 9.3.
     - 48, 49
   * - Clock balance
     - Pass on both tops: the partition clock pins' spread (11.9 and
       9.5 ps at SS, 11.7 and 11.4 ps at FF), the partitions' register
       mean (within 12.9 ps), and ``clk_ctl`` 25.5 and 25.0 ps late at SS
       and 28.8 and 29.2 ps early at FF (limits 30 ps).
     - 48, 49
   * - Final partition utilisation
     - 55.9% of the rows in the targets check, against the band of 45 to
       55% that the check applies to both revisions (the base reads 53.7%).
       The Dentil-L1I specification, section 7.1, estimated about 54%. Not
       widened; open.
     - 48
   * - Top cell count
     - 28,997 cells after synthesis against 16,000 planned for the top's own
       logic, 81% over, before the class table copies were added
     - 13
   * - Top mutants
     - Six mutants of the base top and seven of the final top
       survive the bench of run 51. Six are argued equivalent or
       unreachable from the RTL, without a formal proof; the final
       arbiter's one has not been analysed. Sign-off's mutant bars pass at
       both levels of both revisions.
     - 06, 48, 49, 51
   * - Launch acceptance
     - A launch that meets no open upload is accepted 25 cycles after
       ``up_launch_valid`` rises (Dentil-L1I interface specification,
       section 4.9), as the bench measures on every launch. Earlier issues
       of that section gave eight cycles, which the RTL never met. The
       command processor must allow for the 25.
     - 51
   * - Partition DRC windows
     - The DRC deck ran on 36 of the partition's 150 windows, as sign-off
       chose them.
     - 21
   * - Handoff
     - The base views are gathered from run 49 by ``make handoff-views``
       and the final revision's from run 48 by ``make
       final-handoff-views`` (``build/handoff/base`` and
       ``build/handoff/final``, each with its manifest). ``make handoff``,
       ``make final-handoff`` and ``make signoff`` have not been run whole
       from a clean checkout: the whole flow of both revisions takes about
       16 hours on this machine.
     - 48, 49
   * - SRAM views
     - Typical views only and no layout. Timing, power and IR drop of the
       macros are estimates (section 10).
     - 21, 13
