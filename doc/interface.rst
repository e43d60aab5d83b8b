==================================
Dentil-L1I interface specification
==================================

1 Conventions
=============

Dentil-L1I is seen from outside through the ports of ``l1i_top``. The eight
partitions (``l1i_partition``, instances ``u_cluster0`` to ``u_cluster7`` from
west to east) are hardened blocks whose cluster-bus pins are wired straight to
the top's ``clusterN_`` ports. The ports of the partition are therefore
specified here too. The design behind the ports is given in the Dentil-L1I
specification.

1.1 Cycles and transfers
------------------------

Core-domain ports are sampled at the rising edge of ``clk`` and the control
ports at the rising edge of ``clk_ctl``. Cycle n ends with edge e(n). A
transfer on a valid/ready pair is a cycle in which both are high at the pins.
Unless a protocol below says otherwise, a valid is not withdrawn before its
transfer and its fields are stable until then, and a ready may be high while
its valid is low, which transfers nothing. Latencies are counted from the
cycle of the transfer, which is cycle 0.

1.2 Addresses
-------------

Code is addressed by a 36-bit word address W. The fields used at the ports are
listed below.

=====================  ========  ===============================================
Field                  Bits      Use
=====================  ========  ===============================================
line address L         W[35:3]   ``miss_addr``, ``inv_addr``, ``l2_req_addr``,
                                 ``up_addr``, ``up_launch_addr``
fetch address          W[35:2]   ``fetch_addr``, four ops
half h                 W[2]      ops 4h to 4h+3 of the line
op k                   W[2:0]    the op decoded from word k of the line
partition set          W[8:3]    lines with equal W[8:3] share a partition set
filter set             W[11:3]   lines with equal W[11:3] share a filter set
=====================  ========  ===============================================

1.3 Ops and beats
-----------------

An op is the 64-bit pre-decode of a 32-bit word x, made with the 128-entry
opcode-class table T (registers CLASS, section 5). Its fields are listed
below.

=========  ============================================================
Bits       Content
=========  ============================================================
op[31:0]   the word x
op[55:32]  x[15:0] sign-extended to 24 bits, {{8{x[15]}}, x[15:0]}
op[63:56]  T[x[31:25]], the class of the word's opcode
=========  ============================================================

An L2 response beat b carries words 4b to 4b+3 of the line, word i of the beat
in ``l2_rsp_data[32i+31:32i]``. A fill beat b carries ops 4b to 4b+3, op i of
the beat in ``fill_data[64i+63:64i]``. The op pair of port p is in
``op_data[128p+127:128p]``, with the older op in the low 64 bits. A request
for half h returns the pair (4h, 4h+1) and then the pair (4h+2, 4h+3).

2 Ports of l1i_top
==================

Budgets are the external delays of mode ``func``, input and output alike,
counted from the mean clock arrival at the registers (Dentil-L1I
specification, section 9.2).

2.1 Cluster buses
-----------------

The eight cluster buses (N = 0 to 7) are on the south edge, west to east, each
in the order below. Each port is wired to the same port of ``u_clusterN``
(section 3.1) through a port buffer.

==========================  =====  ===  =======  ======  =======================
Port                        Width  Dir  Clock    Budget  Meaning
==========================  =====  ===  =======  ======  =======================
``clusterN_fetch_valid``    4      in   clk      350 ps  port p requests
``clusterN_fetch_ready``    4      out  clk      350 ps  port p may transfer
``clusterN_fetch_addr``     136    in   clk      350 ps  port p's W[35:2] in
                                                         bits [34p+33:34p]
``clusterN_fetch_flush``    4      in   clk      350 ps  flush port p
``clusterN_op_valid``       4      out  clk      350 ps  port p has a pair at
                                                         its head
``clusterN_op_ready``       4      in   clk      350 ps  port p takes its pair
``clusterN_op_data``        512    out  clk      350 ps  pair of port p in bits
                                                         [128p+127:128p]
==========================  =====  ===  =======  ======  =======================

2.2 L2 port
-----------

The L2 port is on the south edge at the east end.

==========================  =====  ===  =======  ======  =======================
Port                        Width  Dir  Clock    Budget  Meaning
==========================  =====  ===  =======  ======  =======================
``l2_req_valid``            1      out  clk      450 ps  a line request
``l2_req_ready``            1      in   clk      450 ps  L2 takes the request
``l2_req_addr``             33     out  clk      450 ps  line address
``l2_req_type``             2      out  clk      450 ps  request type
``l2_req_tag``              6      out  clk      450 ps  {cluster[2:0],
                                                         slot[2:0]}
``l2_rsp_valid``            1      in   clk      450 ps  a response beat
``l2_rsp_ready``            1      out  clk      450 ps  the top takes the beat
``l2_rsp_beat``             1      in   clk      450 ps  beat number, 0 or 1
``l2_rsp_tag``              6      in   clk      450 ps  tag of the request
``l2_rsp_data``             128    in   clk      450 ps  four words
==========================  =====  ===  =======  ======  =======================

2.3 Upload stream and launches
------------------------------

The upload and launch ports are on the north edge.

==========================  =====  ===  =======  ======  =======================
Port                        Width  Dir  Clock    Budget  Meaning
==========================  =====  ===  =======  ======  =======================
``up_valid``                1      in   clk      550 ps  an upload line
``up_ready``                1      out  clk      550 ps  the top takes the line
``up_addr``                 33     in   clk      550 ps  line address
``up_first``                1      in   clk      550 ps  first line of an upload
``up_count``                12     in   clk      550 ps  line count (1 to 4095),
                                                         with ``up_first``
``up_launch_valid``         1      in   clk      550 ps  a wave launch
``up_launch_ready``         1      out  clk      550 ps  the launch may go
``up_launch_addr``          33     in   clk      550 ps  program's first line
``up_launch_count``         12     in   clk      550 ps  program's line count
                                                         (1 to 4095)
==========================  =====  ===  =======  ======  =======================

2.4 Control port
----------------

The control port is an AXI4-Lite slave on the north edge, without ``prot``
signals.

==========================  =====  ===  =======  ======  =======================
Port                        Width  Dir  Clock    Budget  Meaning
==========================  =====  ===  =======  ======  =======================
``ctl_awvalid``             1      in   clk_ctl  1.0 ns  write address valid
``ctl_awready``             1      out  clk_ctl  1.0 ns  write address ready
``ctl_awaddr``              12     in   clk_ctl  1.0 ns  byte address
``ctl_wvalid``              1      in   clk_ctl  1.0 ns  write data valid
``ctl_wready``              1      out  clk_ctl  1.0 ns  write data ready
``ctl_wdata``               32     in   clk_ctl  1.0 ns  write data
``ctl_wstrb``               4      in   clk_ctl  1.0 ns  byte strobes
``ctl_bvalid``              1      out  clk_ctl  1.0 ns  write response valid
``ctl_bready``              1      in   clk_ctl  1.0 ns  write response ready
``ctl_bresp``               2      out  clk_ctl  1.0 ns  always OKAY (0)
``ctl_arvalid``             1      in   clk_ctl  1.0 ns  read address valid
``ctl_arready``             1      out  clk_ctl  1.0 ns  read address ready
``ctl_araddr``              12     in   clk_ctl  1.0 ns  byte address
``ctl_rvalid``              1      out  clk_ctl  1.0 ns  read data valid
``ctl_rready``              1      in   clk_ctl  1.0 ns  read data ready
``ctl_rdata``               32     out  clk_ctl  1.0 ns  read data
``ctl_rresp``               2      out  clk_ctl  1.0 ns  always OKAY (0)
==========================  =====  ===  =======  ======  =======================

2.5 Clock, reset and test
-------------------------

The clock, reset and test ports are on the north edge.

==========================  =====  ===  =======  ======  =======================
Port                        Width  Dir  Clock    Budget  Meaning
==========================  =====  ===  =======  ======  =======================
``clk``                     1      in   clk      none    core clock
``clk_ctl``                 1      in   clk_ctl  none    control clock
``rst_core_n``              1      in   async    none    core reset, active low
``rst_ctl_n``               1      in   async    none    control reset, active
                                                         low
``scan_en``                 1      in   static   none    shift enable, constant
                                                         in each mode
``test_mode``               1      in   static   none    holds the resets
                                                         released, constant in
                                                         each mode
``scan_in``                 36     in   clk      3.0 ns  chain inputs, in mode
                                                         ``shift``
``scan_out``                36     out  clk      3.0 ns  chain outputs, in mode
                                                         ``shift``
==========================  =====  ===  =======  ======  =======================

``scan_in[4N+3:4N]`` and ``scan_out[4N+3:4N]`` are the chains of
``u_clusterN``. Bits 35 to 32 are the top's own chains, and chain 35 is timed
against ``clk_ctl``.

3 Ports of l1i_partition
========================

3.1 South edge
--------------

The south edge carries the cluster bus in the order below. Its meaning is as
in section 2.1 without the prefix.

==========================  =====  ===  =======  ======  =======================
Port                        Width  Dir  Clock    Budget  Meaning
==========================  =====  ===  =======  ======  =======================
``fetch_valid``             4      in   clk      400 ps  port p requests
``fetch_ready``             4      out  clk      400 ps  from a flop, at most
                                                         one bit high a cycle
``fetch_addr``              136    in   clk      400 ps  W[35:2] of port p in
                                                         bits [34p+33:34p]
``fetch_flush``             4      in   clk      400 ps  flush port p
``op_valid``                4      out  clk      400 ps  from a flop
``op_ready``                4      in   clk      400 ps  not registered, goes
                                                         to the head select
``op_data``                 512    out  clk      400 ps  from the head flops
==========================  =====  ===  =======  ======  =======================

3.2 North edge
--------------

The north edge carries the fill, miss, invalidation, test, clock and reset
ports.

==========================  =====  ===  =======  ======  =======================
Port                        Width  Dir  Clock    Budget  Meaning
==========================  =====  ===  =======  ======  =======================
``fill_valid``              1      in   clk      550 ps  a fill header for this
                                                         partition
``fill_beat``               1      in   clk      550 ps  header's beat, 0 or 1
``fill_tag``                3      in   clk      550 ps  miss slot of the fill
``fill_data``               256    in   clk      550 ps  four ops, four cycles
                                                         after the header
``miss_valid``              1      out  clk      550 ps  a miss request
``miss_ready``              1      in   clk      550 ps  grant, single cycles
``miss_addr``               33     out  clk      550 ps  line address
``miss_type``               2      out  clk      550 ps  request type
``miss_tag``                3      out  clk      550 ps  slot of the miss entry
``inv_valid``               1      in   clk      550 ps  an invalidation
``inv_ready``               1      out  clk      550 ps  single cycles
``inv_addr``                33     in   clk      550 ps  line address
``inv_id``                  5      in   clk      550 ps  id, returned with the
                                                         acknowledge
``inv_ack_valid``           1      out  clk      550 ps  single-cycle
                                                         acknowledge
``inv_ack_id``              5      out  clk      550 ps  id of the completed
                                                         invalidation
``scan_en``                 1      in   static   none    shift enable
``scan_in``                 4      in   clk      550 ps  chain inputs, mode
                                                         ``shift``
``scan_out``                4      out  clk      550 ps  chain outputs, mode
                                                         ``shift``
``clk``                     1      in   clk      none    core clock
``rst_n``                   1      in   clk      550 ps  reset, active low,
                                                         synchronous
==========================  =====  ===  =======  ======  =======================

All partition inputs except ``op_ready`` are registered at the partition edge,
and all outputs are driven from flops.

4 Protocols
===========

4.1 Fetch
---------

A fetch transfer on port p is a cycle with ``fetch_valid[p]`` and
``fetch_ready[p]`` high. ``fetch_ready`` has at most one bit high a cycle. The
partition offers ready only to a port whose ``fetch_valid`` it saw high in an
earlier cycle, so a scheduler may drop ``fetch_valid`` before its transfer and
the offered cycle then goes unused.

Each request returns exactly four ops, 4h to 4h+3 of its line, as two pairs
(section 1.3). Each op is the pre-decode of its word as L2 returned it for the
fill that brought the line into the partition, with the class table of that
beat's pre-decode (section 6). The ops of one port leave in request order. A
port holds at most one request that is not yet resolved, as follows.

* After a transfer on port p in cycle a, ``fetch_ready[p]`` is low in cycles
  a+1 to a+3, unless a flush of port p in cycle f lets it rise from cycle f+1
  (section 4.3).
* If the request hits, port p may transfer again from cycle a+4.
* If it misses, ``fetch_ready[p]`` stays low until the cycle whose end edge
  writes the request's ops into the port's buffer, or until a flush of the
  port.

When no older pair of the port is left in its buffer, the first pair of a
request that hits is at the head, with ``op_valid[p]`` high and its data on
``op_data``, in cycle 5 at the latest. A request hits when its line is held in
the partition's tags at its lookup. With ``op_ready`` high on all ports and
all requests hitting, the partition takes one request a cycle over its four
ports, which delivers four ops a cycle.

``fetch_ready`` is also low while the partition is in reset or sweeping its
tags (section 4.7), and for the cycles that a fill takes (section 4.5).

4.2 Op drain
------------

A pair leaves port p in a cycle with ``op_valid[p]`` and ``op_ready[p]`` high,
and the next pair, if any, is at the head in the following cycle. A port can
thus drain a pair each cycle. While ``op_valid[p]`` is high and
``op_ready[p]`` low, the head pair and ``op_data`` stay as they are, except
after a flush (section 4.3). ``op_ready`` may be high while ``op_valid`` is
low.

4.3 Flush
---------

``fetch_flush[p]`` high in cycle f discards all requests of port p transferred
in cycle f or earlier. That includes a transfer in cycle f itself, hits in
flight, pairs in the buffer and the port's wait on a miss. ``op_valid[p]`` may
still be high in cycle f+1 with an old pair, which the scheduler ignores even
if it takes it. From cycle f+2 each pair at port p's head belongs to a request
transferred after cycle f. ``fetch_ready[p]`` may be high in cycle f+1, and a
request transferred then is served.

The flushed port is removed from any miss it waits on. A miss entry that the
port allocated stays busy as an orphan until its fill has been written, and
its fill still serves the other ports that merged with it. A new miss of the
flushed port while its orphan is outstanding waits for the orphan's fill and
then replays. Whether a discarded request that had not yet been looked up
still sends a miss is free, and the testbench must accept both.

4.4 Miss port
-------------

The partition raises ``miss_valid`` with ``miss_addr`` (the line),
``miss_type`` and ``miss_tag``. A transfer is a cycle with ``miss_valid`` and
``miss_ready`` high. ``miss_valid`` is never withdrawn before its transfer,
even by a flush, and its fields are stable until then.

The top raises ``miss_ready`` for single cycles only and never in two
consecutive cycles to one partition. After a transfer in cycle m the pins may
still show the same request in cycle m+1, which is not a second request. The
next request may be presented from cycle m+2.

In the base design ``miss_type`` is always 0 (demand), and ``l2_req_type``
carries it to L2. ``miss_tag`` is the slot of the miss entry, 0 to 3, equal to
the port that allocated it. A partition has at most one unpoisoned miss
outstanding for a line, and its waiting requests are presented in a free
order.

The final revision adds the prefetch request of the Dentil-L1I specification,
section 12. The fields then have the values below. Types 2 and 3 and tags 5
to 7 stay unused in both revisions.

==============  ==================  ============================================
Field           Base                Final revision
==============  ==================  ============================================
``miss_type``   0                   0 demand, 1 prefetch
``miss_tag``    slot 0 to 3         slot 0 to 3, or 4 for the prefetch
==============  ==================  ============================================

In the final revision a partition presents a waiting demand request before
its prefetch, and it has at most one prefetch outstanding. A prefetch that a
demand miss of the partition has merged with counts as a demand request, and
a presented prefetch is promoted to one when a demand miss merges with it or
queues behind it. A lookup or replay that does either and compares in cycle c
shows ``miss_type`` 0 at the pins from cycle c+2 (a+4 for a fetch transferred
in cycle a that merges or allocates at its first lookup), unless the prefetch
has left the pins by then. This change from 1 to 0 is the only
change of a miss field before its transfer, and the type never returns to 1.
The top takes ``miss_type`` from the pins in the transfer cycle m, like the
other fields, and a change first shown in cycle m+1 does not reach it.
``l2_req_type`` carries that type and ``l2_req_tag`` is {cluster, 4}. The top
grants demand requests before prefetches, and after a promotion reaches it,
it grants each other partition at most once before the promoted request. L2
returns a type-1 request as it returns a type-0 request. It may serve it
after type-0 requests taken later, but not without bound.

4.5 Fill
--------

A line arrives as two headers in consecutive cycles t and t+1, with
``fill_valid`` high, ``fill_beat`` 0 then 1, and the same ``fill_tag``, which
is the slot of the miss. The data of each beat follows four cycles after its
header, on ``fill_data`` in cycles t+4 and t+5. ``fill_beat``, ``fill_tag``
and ``fill_data`` are shared between partitions, and ``fill_data`` is
meaningful to a partition only four cycles after its own header. A header
comes only for a slot whose miss has been transferred. The next line to the
same partition may start in cycle t+2.

A fill has these effects at the partition's pins:

* No fetch of that partition is transferred in cycles t+2 and t+3.
* A waiting port whose request has half h has its first pair at the head in
  cycle t+6+h when no older pair is in its buffer.
* Unless the miss was poisoned by an invalidation (section 4.6), the line is
  cached from the tag write in cycle t+4, and a fetch transferred in cycle t+4
  or later hits it.

4.6 Invalidation and acknowledge
--------------------------------

The top presents ``inv_valid`` with ``inv_addr`` (the line) and ``inv_id``. A
transfer is a cycle with ``inv_valid`` and ``inv_ready`` high. The top holds
the fields until it has seen the transfer, and after a transfer in cycle i it
shows the next invalidation, or ``inv_valid`` low, no later than cycle i+3.

The ids have the meanings below.

=========  ====================================================================
inv_id     Meaning
=========  ====================================================================
0 to 15    upload invalidation, for upload table entry ``inv_id``
16 to 19   back-invalidation, for victim-buffer entry ``inv_id`` minus 16
20 to 31   unused
=========  ====================================================================

The partition raises ``inv_ready`` for single cycles, with at least three low
cycles between two high ones, and takes a second invalidation no earlier than
the cycle after the first's acknowledge. Each transfer gets one acknowledge,
a single-cycle ``inv_ack_valid`` pulse with ``inv_ack_id`` equal to the id, no
earlier than cycle i+5. Only fills to that partition can delay it. The top
always takes the acknowledge.

When the acknowledge is given, the line is no longer cached in the partition.
From then on a fetch of that partition hits the line only after a fill of the
line whose miss was presented after the invalidation's transfer. An
invalidation that meets a miss of the same line poisons that miss, with the
outcome given in section 6.

The invalidation clears only the ways that still hold its line when the clear
is made. A line of another address that a fill writes into the same set while
the invalidation is in progress stays cached, and a later fetch hits it as
given in section 4.5.

4.7 Partition reset
-------------------

``rst_n`` is synchronous to ``clk`` and is registered at the edge. While it is
low, all state is cleared, and from the third cycle of ``rst_n`` low until it
rises ``fetch_ready``, ``op_valid``, ``miss_valid``, ``inv_ready`` and
``inv_ack_valid`` are low. After ``rst_n`` rises the partition clears its 64
tag entries, one set a cycle in all four tag banks, and ``fetch_ready`` and
``inv_ready`` stay low for those 64 cycles at least. The minimum length of
``rst_n`` is given in the Dentil-L1I specification, section 6.2.

4.8 L2 port
-----------

``l2_req_valid`` presents one line request with ``l2_req_addr``,
``l2_req_type`` (section 4.4) and ``l2_req_tag``. A transfer is a cycle with
``l2_req_valid`` and ``l2_req_ready`` high. The request is not withdrawn and
its fields are stable until its transfer, except that a core reset withdraws
it. A tag is used by at most one outstanding request, and is not used again
until beat 1 of its response has been taken.

L2 returns each line as two beats with ``l2_rsp_valid``, ``l2_rsp_beat``,
``l2_rsp_tag`` and ``l2_rsp_data``, beat 0 first and beat 1 in the next cycle,
with the same tag. Responses for different tags may come in any order, and
only for requests that L2 has taken. ``l2_rsp_ready`` is low only while the
core domain is in reset, and high otherwise, during the sweeps too. When a
core reset falls between the two beats, beat 1 follows once ``l2_rsp_ready``
is high again.

A response to a request sent before a core reset is taken and dropped, both
beats, and its tag is used again only after that. A line whose beat 0 is taken
in cycle r shows its beat-0 header at clusters 4 to 7 in cycle r+3 and at
clusters 0 to 3 in cycle r+4.

L2 returns the words of the line as it holds them. The command processor sends
an upload line only after the line's new code is visible in L2 to all requests
that L2 takes afterwards.

4.9 Upload stream and launches
------------------------------

An upload transfer is a cycle with ``up_valid`` and ``up_ready`` high, and
carries one line. The first line of an upload has ``up_first`` high and gives
the upload's line count in ``up_count`` (1 to 4095). The transfer with
``up_first`` is also the upload's first line. The other lines follow in
ascending order, ``up_addr`` one higher each time, with ``up_first`` low and
no other upload interleaved, until the count is reached. ``up_count`` is
meaningful only with ``up_first``.

The top holds ``up_ready`` low while 16 uploads are open, while the core
domain is in reset or sweeping, and in the cycle in which ``up_launch_ready``
is high and the cycle before. It may also hold it low while the filter is
busy. An upload is open from its ``up_first`` transfer until all its lines
have been looked up and all invalidations that it sent have been acknowledged.

A launch transfer is a cycle with ``up_launch_valid`` and ``up_launch_ready``
high. It names the program's first line (``up_launch_addr``) and line count
(``up_launch_count``, 1 to 4095). The range of an upload or a launch must not
pass line 0x1_FFFF_FFFF. The top raises ``up_launch_ready`` only when the
range [addr, addr+count-1] overlaps no open upload whose ``up_first``
transfer came before the launch's transfer, and only while the core domain is
out of reset and its sweeps are done. A launch that overlaps no open upload is
accepted 25 cycles after ``up_launch_valid`` is first high: three cycles form
its range, the sixteen entries are compared one a cycle through a four-stage
compare, and two more cycles stop the upload stream and release the launch.
An upload that opens during the wait delays the release by up to three
cycles, and one that overlaps the range holds the launch until it closes.

A fetch transferred after a launch transfer, to a line in the launch's range,
returns the code of that line as uploaded before the launch, or newer.

A core reset alone aborts all open uploads. From the start of a core reset
until ``up_ready``, or ``up_launch_ready``, is next high, the command
processor may withdraw ``up_valid`` or ``up_launch_valid`` or change their
fields. It resends each aborted upload from its first line and does not
present a launch of that program until the upload has been resent.

4.10 Control port
-----------------

The control port follows AXI4-Lite on ``clk_ctl``, with these limits:

* ``ctl_awready`` and ``ctl_wready`` rise together, for one cycle, only after
  both ``ctl_awvalid`` and ``ctl_wvalid`` have been seen high. The slave takes
  no new write until the B response has been taken.
* A CLASS write is not accepted while the core domain is in reset. Writes to
  other addresses are taken as usual.
* ``ctl_arready`` rises for one cycle after ``ctl_arvalid`` has been seen
  high. The slave takes no new read until the R response has been taken.
* ``ctl_bresp`` and ``ctl_rresp`` are always OKAY (0).
* Address bits [1:0] are ignored. A read of an unmapped address returns 0, and
  a write to an unmapped or read-only address is ignored.
* ``ctl_wstrb`` selects the bytes written into CLASS.

A CLASS write is written into the table at the first ``clk`` edge after the
``clk_ctl`` edge that ends its transfer, or after a core reset in progress
ends, and its B response follows. While the control domain is in reset,
``ctl_awready``, ``ctl_wready``, ``ctl_arready``, ``ctl_bvalid`` and
``ctl_rvalid`` are low.

4.11 Clocks and resets of the top
---------------------------------

``clk`` runs at 1.0 GHz. ``clk_ctl`` runs at 500 MHz, divided outside from
``clk``, and rises with every second rising edge of ``clk``. Both keep running
through all resets. In mode ``shift`` both pins carry 100 MHz, ``scan_en`` and
``test_mode`` are high, and in mode ``func`` both are low.

``rst_core_n`` resets the core domain and ``rst_ctl_n`` the control domain.
Both are active low and asynchronous at the pins. Both low together make a
power-on reset. The minimum lengths, the spacing of resets that act alone and
what each reset does are given in the Dentil-L1I specification, sections 6.2
to 6.5.

After a core reset, ``up_ready``, ``up_launch_ready`` and ``l2_req_valid``
stay low until the filter has cleared its banks (Dentil-L1I specification,
section 4.5), and ``clusterN_fetch_ready`` stays low until partition N has
cleared its tags (section 4.7). Misses taken by a partition during the
filter's sweep wait for it. STATUS shows ``core_ready`` once the core domain
is out of reset and all sweeps are done.

5 Register map
==============

The registers are 32-bit words at the byte addresses below.

=============  ============  ======  ===========================================
Address        Name          Access  Content
=============  ============  ======  ===========================================
0x000..0x07C   CLASS[0..31]  RW      CLASS[i] holds entries 4i to 4i+3 of the
                                     opcode-class table, entry 4i+j in bits
                                     [8j+7:8j]
0x080          STATUS        RO      see below
0x084          OPEN_UPLOADS  RO      bit e is 1 while upload table entry e is
                                     open
=============  ============  ======  ===========================================

The STATUS fields are given below.

======  ================  ======================================================
Bits    Field             Meaning
======  ================  ======================================================
0       core_ready        the core domain is out of reset and its sweeps are done
1       upload_full       16 uploads are open
12:8    open_uploads      number of open uploads, 0 to 16
18:16   victims           victim-buffer entries in use, 0 to 4
======  ================  ======================================================

The other bits read as 0. The opcode-class table is cleared to zero only by a
power-on reset, and it keeps its contents through a core reset or a control
reset alone.

6 Requests that meet
====================

The table below gives the outcome wherever two requests can meet on one
address or resource. The cycle t is the beat-0 header of a fill at the
partition's pins, and i is the cycle of an invalidation transfer.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - A hit and a fill into the same set and way
     - A fetch transferred in cycle t+1 or earlier whose lookup hits the
       victim way's old line returns the old line's ops, and later fetches
       see the new line in that way (section 4.5).
   * - A lookup and a fill in progress for the same line
     - A request whose lookup compares by cycle t+1 (a fetch transferred by
       cycle t-1) joins the miss if it is not poisoned, and its ops come with
       the fill. From cycle t+2 on the request is replayed and hits after the
       tag write. Either way the port gets the line's ops, and the line ends
       up in one way only.
   * - Two ports of one partition missing one line
     - One miss request is sent. Both ports get their ops from its fill, each
       its own half, with the timing of section 4.5.
   * - Two partitions missing one line
     - Each sends its own miss and gets its own fill. The order of their
       filter lookups and L2 requests is free.
   * - A second request on one port behind a miss (C3)
     - It cannot be transferred. ``fetch_ready[p]`` stays low until the first
       request's ops are in the buffer, so ops leave in request order.
   * - A fill header and accepted fetches (C4)
     - Fetches transferred up to cycle t+1 complete normally, and the
       partition holds back further transfers for the fill's tag and data
       cycles as given in section 4.5.
   * - A flush and a fetch transfer in the same cycle
     - The request is discarded and returns no ops.
   * - A flush and a miss outstanding
     - The port stops waiting and none of that request's ops reach it after
       cycle f+1. The miss stays outstanding as an orphan, its fill is still
       cached unless poisoned and still serves other ports merged with it. A
       new miss of the port waits for the orphan's fill.
   * - An upload invalidation and a miss of the same line
     - The miss is poisoned. Its fill writes no tag and delivers nothing, and
       the waiting ports replay, miss again and receive the code that L2 holds
       then. The acknowledge comes as usual.
   * - A back-invalidation and an outstanding miss (C1)
     - The miss is poisoned. Its fill delivers the ops once to the ports
       waiting then but writes no tag, and later requests do not merge with
       it but send a miss of their own. All waiting ports are served.
   * - An invalidation between a fill's last beat and its tag write (C2)
     - The miss entry stays open to poisoning until its tag write in cycle
       t+4. A probe before then poisons it and the tag is not written, and a
       probe after it finds and clears the tag. In both cases the line is not
       cached once the acknowledge is given.
   * - A demand miss and a prefetch of the same line in one partition
       (final revision)
     - One request goes out for the line. A demand miss looked up before the
       prefetch's probe makes the partition drop the prefetch. A demand miss
       whose lookup compares later, but by cycle t+1 of the prefetch's fill
       (a fetch transferred by cycle t-1), joins the prefetch, which is
       promoted if it is still presented with type 1, and the port gets its
       ops from that fill with the timing of section 4.5. From cycle t+2 on
       the request is replayed and hits after the tag write. If the prefetch
       was poisoned, the demand miss sends a request of its own.
   * - A demand miss of another line while a prefetch is presented (C6,
       final revision)
     - The prefetch is promoted and granted as a demand request. The demand
       request is presented from cycle m+2 after the prefetch's transfer in
       cycle m.
   * - A prefetch and demand requests of other partitions at the top
       (final revision)
     - Demand requests are granted first. A prefetch that no demand miss of
       its partition has promoted may wait for as long as other partitions
       present demand requests.
   * - A prefetch of a line that the partition caches or already misses
       (final revision)
     - No request is sent.
   * - A flush and a prefetch (final revision)
     - The prefetch goes on. A flushed port that had joined it gets none of
       its ops after cycle f+1, and a promotion stays.
   * - An invalidation and a prefetch of the same line (final revision)
     - The prefetch is poisoned as a miss is. After an upload invalidation
       its fill writes no tag and delivers nothing, and the ports that joined
       it replay. After a back-invalidation its fill writes no tag and
       delivers once to the ports that joined it.
   * - A core reset and a prefetch sent to L2 (final revision)
     - Its response is dropped as stale, and tag {N, 4} is not granted again
       until then.
   * - A prefetch of one partition and a request of another partition for
       the same line (final revision)
     - Each partition sends its own request and gets its own fill. The order
       of their filter lookups and L2 requests is free.
   * - An invalidation and a hit in flight on the same line
     - A fetch transferred before the acknowledge may return the old ops. A
       fetch transferred after it does not hit the line.
   * - Two invalidations to one partition
     - They are taken one at a time. The second is transferred no earlier
       than the cycle after the first's acknowledge.
   * - Two fills to one set in a row
     - They replace different ways, and both lines hit afterwards, when at
       most one hit or victim choice touches the set between their two victim
       choices (as for fill headers two cycles apart). With more touches
       between them the replacement bits may point at the first fill's way
       again, and the second fill may replace it.
   * - A hit and a victim choice on one set in one cycle
     - The victim is chosen from the replacement bits as they stood before
       that cycle. The hit's update is applied first, then the victim's.
   * - An upload line and a miss of the same line in the filter
     - Their filter lookups are ordered. If the miss is looked up first, the
       upload line invalidates that cluster, which poisons the miss or clears
       the filled line. If the upload line is looked up first, the miss reads
       the new code from L2. A fetch transferred after the launch gets the new
       code either way.
   * - An upload line and a victim-buffer entry of the same line
     - The upload line is not looked up until the victim entry has left the
       buffer, after all its back-invalidations are acknowledged.
   * - Two filter lookups to one set back to back
     - The second sees the first's update, as if they were done one after the
       other.
   * - A miss lookup and a full victim buffer
     - The miss waits in the top until a victim entry is free.
   * - A miss and an upload line ready for the filter at once
     - They are taken in round-robin order. Which goes first is free.
   * - An opcode-class table write and fills in flight
     - Each beat is decoded with the table as it stands in one cycle, its
       pre-decode cycle, t+3+b for beat b (t taken at clusters 4 to 7). A
       line in flight may carry old classes in one beat and new ones in the
       other, but the four ops of one beat always agree. Firmware loads the
       table before launching programs that use it.
   * - A CLASS write and a core reset (C5)
     - The table keeps its contents through the core reset. A CLASS write is
       not accepted during it. A write accepted before the core reset started
       takes effect after it ends, and its B response follows.
   * - A CLASS write and a control reset
     - The write is lost without a response unless it has already taken
       effect. The table keeps its contents.
   * - A launch and an upload that opens in the same cycle
     - They are never accepted in the same cycle, since ``up_ready`` is low in
       the launch's cycle and the one before. The launch is checked against
       each upload whose first line was taken before it. An upload that
       opens after the launch does not hold it.
   * - A launch and an open upload with overlapping ranges
     - The launch is held until the upload has closed.
   * - A stale L2 response and a new miss with the same tag
     - The new miss is not granted until the stale response has been taken
       and dropped.
   * - Acknowledges from several partitions in one cycle
     - All are taken in that cycle.
