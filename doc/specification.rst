========================
Dentil-L1I specification
========================

1 Design
========

Dentil-L1I supplies decoded instructions to the eight clusters of one GPU
shader engine. Each cluster has its own cache partition (``l1i_partition``),
which serves the four wave schedulers of that cluster through four fetch
ports. A fetch names a group of four instruction words. On a hit the partition
writes the four decoded 64-bit ops into the requesting scheduler's op buffer,
and the scheduler drains the buffer two ops a cycle. On a miss the partition
sends the line address up to the top (``l1i_top``), where a round-robin
arbiter passes it through the snoop filter to L2. L2 returns the line as eight
32-bit words, four a cycle. The pre-decoder expands each word into a 64-bit op
with a firmware-loaded opcode-class table, and the fill bus carries the line
to the partition that asked for it.

The snoop filter is inclusive. It holds a tag and an eight-bit cluster
presence vector for each line that a partition may cache. The command
processor streams code uploads through the top. Each uploaded line is looked
up in the filter, and each cluster whose presence bit is set receives an
invalidation. A table of open uploads holds back any wave launch whose program
overlaps an upload until all the invalidations of that upload have been
acknowledged. When the filter has to evict an entry to make room for a miss,
the victim moves into a small victim buffer and is back-invalidated in the
clusters that may hold it.

The block has two levels. The partition is hardened once and placed eight
times as ``u_cluster0`` to ``u_cluster7``, from west to east. The top holds
the partitions, the L2 port, the pre-decoder, the fill bus, the miss arbiter,
the filter, the upload table, the control registers and the reset
synchronisers. The planned size is 22,000 cells a partition and 16,000 cells
of the top's own, 192,000 cells in all, with 72 SRAM macros. The ports, pin
protocols and register map are given in the Dentil-L1I interface
specification, which also gives the outcome wherever two requests meet.

The data flow, from the cluster side, passes these blocks:

* the fetch port registers, tag lookup, data banks and op buffers of each
  partition, on its south side next to the cluster bus
* the miss and invalidation ports of each partition, on its north edge, facing
  the strip of the top
* the miss arbiter, snoop filter, victim buffer, L2 request queue and L2 port
  in the east column of the top
* the L2 response register, pre-decoder and fill bus in the east column, with
  the fill bus running west along the strip to all partitions
* the upload stream, launches and control port on the north edge of the top

2 Addressing and memories
=========================

Code is addressed by a 36-bit word address W, a line holds eight words, and a
fetch names half a line (W[35:2], half h = W[2]). The address fields are
defined in the Dentil-L1I interface specification, section 1.2. The memories
are the kit's FakeRAM macros, each behind a wrapper of its own with a
behavioural model of the project in ``macros/``.

The memories are organised as in the table below.

=================  ===============  =====  ======================================
Use                Macro            Count  Organisation
=================  ===============  =====  ======================================
Data bank          fakeram_256x128  4 x 8  bank b holds ops 2b (bits 63:0) and
                                           2b+1 (bits 127:64) of a line,
                                           address {set[5:0], way[1:0]}
Tag bank           fakeram7_64x28   4 x 8  bank w is way w, address set[5:0],
                                           entry {valid (bit 27), tag[26:0]}
Filter bank        fakeram7_256x32  8      way w of filter set s in bank
                                           2w+s[8] at address s[7:0], entry
                                           {tag[23:0] (bits 31:8),
                                           presence[7:0] (bits 7:0)}
=================  ===============  =====  ======================================

The partition cache is 4-way with 64 sets (set W[8:3], tag W[35:9]). Its 256
lines fill the data banks exactly. A half line lies in banks 2h and 2h+1, so a
hit reads one bank pair and each fill beat writes one pair. A filter entry
(set W[11:3], tag W[35:12]) is valid when its presence vector is not zero. The
filter has 2,048 entries, as many as the eight caches have lines.

The behavioural models have the ports ``rd_out``, ``addr_in``, ``we_in``,
``wd_in``, ``clk`` and ``ce_in``. On a rising ``clk`` edge with ``ce_in`` high
the model writes ``wd_in`` when ``we_in`` is high and always returns the old
content of the addressed word on ``rd_out``. With ``ce_in`` low, ``rd_out``
holds its value. Synthesis treats the macros as black boxes.

3 Partition
===========

3.1 Units
---------

The partition contains the units below, one module a file.

======================  ========================================================
Unit                    Function
======================  ========================================================
``l1i_fetch_port``      four port request registers, flush, per-port wait state
``l1i_lookup``          ``fetch_ready`` grant, tag-cycle schedule, tag read and
                        compare, PLRU bits in flops
``l1i_data_array``      four data-bank wrappers, bank-pair mux
``l1i_op_buffer``       one scheduler's buffer, ``BUFFER_OPS`` deep, four ops
                        in and two out a cycle
``l1i_miss_unit``       miss entries (slots 0 to 3), merge, poison, miss port
``l1i_fill_unit``       fill register, victim choice, data and tag writes,
                        delivery to waiting ports
``l1i_inval_unit``      invalidation accept, probe, clear and acknowledge
``l1i_sram_data``       wrapper of ``fakeram_256x128``
``l1i_sram_tag``        wrapper of ``fakeram7_64x28``
``l1i_clock_gate``      wrapper of the ICG cell
======================  ========================================================

All partition inputs except ``op_ready`` are registered at the partition edge,
and all outputs are driven from flops.

3.2 Hit pipeline
----------------

A request is transferred in cycle a, and e(n) is the rising edge that ends
cycle n. The partition decided one cycle earlier, in cycle a-1, to raise
``fetch_ready`` for that port. The stages of a hit are listed below.

=====  ==========================================  =========================
Cycle  Work                                        Registered at its end
=====  ==========================================  =========================
a-1    grant decision, tag cycle a+1 and data      ``fetch_ready[p]``
       cycle a+3 reserved
a      transfer at the pins                        port request register
a+1    tag address from the port register          four tag banks read
a+2    four tag compares, compare of the line      hit, way, miss decision,
       with the four miss entries                  PLRU touch
a+3    data address {set, way} to banks 2h, 2h+1   data bank pair read
a+4    bank-pair mux into the port's buffer        buffer entries
a+5    first pair at the head (``op_valid``)       none
=====  ==========================================  =========================

Each tag compare sits in its SRAM read cycle, because the latency bound leaves
no room for a register between them. The miss-entry compare uses the entries'
state in cycle a+2, in which all allocations and merges registered before it
are visible.

A port is offered ``fetch_ready`` only while it is idle, that is, while it has
no request whose hit or miss is not yet registered, no wait on a miss and no
replay pending. This keeps the ops of a port in request order. A hit is
registered at e(a+2), and the decision in cycle a+3 can offer the port again.
Four ports then take one request a cycle between them. The round robin runs
over the ports that are idle, whose ``fetch_valid`` was registered high and
whose buffer has room for four more ops after its reservations.

3.3 Tag and data cycles
-----------------------

A tag cycle is a cycle whose end edge clocks the tag banks. Each tag cycle has
at most one owner, decided two cycles ahead from registers (the owner of tag
cycle d+2 is chosen in cycle d). A new fetch chosen in cycle d owns tag cycle
d+2 and also needs data cycle d+4 free of fill writes. The owners, in order of
priority, are given below.

=============  ==========================================  =====================
Owner          Tag cycles                                  Data cycles
=============  ==========================================  =====================
Fill           t+3 victim clear, t+4 tag write             writes at e(t+5) and
                                                           e(t+6)
Invalidation   probe P and clear Q (section 3.7)           none
Replay         its tag read, d+2                           its data read, d+4
New fetch      its tag read, d+2                           its data read, d+4
=============  ==========================================  =====================

Here t is the cycle of the fill's beat-0 header at the partition pins. The
fill's own decisions fall in cycles t+1 and t+2, and neither a fetch nor a
replay is chosen then. A fetch chosen in either cycle would own tag cycle t+3
or t+4 and read the data banks at e(t+5) or e(t+6), which are the fill's.

3.4 Fill
--------

A fill arrives as two headers and, four cycles after each header, its data.
The header of beat 0 is registered at e(t) and acts in cycle t+1, which leaves
enough time to reserve the tag and data cycles the fill needs before any
conflicting fetch can be granted.

The fill proceeds in these steps:

* In cycle t+1 the PLRU of the set chooses the victim way and is touched at
  once. A second fill to the same set then chooses another way, provided
  at most one hit or victim choice touches the set between the two choices.
  With more touches between them, the tree can point back at the first
  fill's way (review finding P2).
* In tag cycle t+3 the victim way's valid bit is cleared.
* In tag cycle t+4 ``{1, tag}`` of the new line is written into the victim
  way, unless the miss entry is poisoned.
* At e(t+5) beat 0 (ops 0 to 3) is written into banks 0 and 1.
* At e(t+6) beat 1 (ops 4 to 7) is written into banks 2 and 3.

A lookup that read the old tags in tag cycle t+2 or earlier reads its data at
e(t+4) at the latest, before the overwrite, and no hit in flight needs to be
squashed. A lookup that reads the tags after t+4 sees the new line and reads
its data after e(t+6). The data writes happen even for a poisoned entry, which
is harmless because no tag points at them.

The PLRU holds three bits a set in flops. Bit 0 chooses the half (0 for ways 0
and 1, 1 for ways 2 and 3), bit 1 the way within the lower half and bit 2 the
way within the upper half. The victim follows the bits. Touching a way sets
the bits to point away from it. A hit touches its way in cycle a+2 and a
victim choice touches the victim in cycle t+1. The victim is chosen from the
bits as they stand at the start of cycle t+1, so a hit on the same set in that
cycle does not change the choice. When both fall on one set in one cycle, the
hit's touch is applied first and the victim's second. Invalid ways get no
preference. The bits reset to 0.

3.5 Miss entries
----------------

The partition has four miss entries, and slot s belongs to port s. An entry is
in one of the following states:

* FREE
* REQ, presenting ``miss_valid`` on the miss port
* WAIT, transferred and waiting for the fill
* FILLING, from cycle t+2 until its tag-write cycle t+4 inclusive, and
  freed at e(t+4)

Each entry has two poison flags (``upload_poison`` and ``victim_poison``) and
a four-bit mask of waiting ports. A lookup that misses in cycle a+2 is handled
by the first rule that applies:

1. The line equals a FILLING entry. The request is replayed and will hit
   after the tag write.
2. The line equals a REQ or WAIT entry that is not poisoned. Port p is added
   to that entry's mask (merge).
3. Slot p is FREE. Slot p is allocated in state REQ with the mask {p}.
4. Slot p is still busy as an orphan (see below). Port p waits until slot p
   is FREE and then replays its request.

A poisoned entry takes no merges. A request for its line allocates another
entry. At most one unpoisoned entry of a partition holds a line.

A flush of port p removes p from all waiting masks, including the copy held by
the fill register. The entry itself stays busy as an orphan until its fill has
been written, since L2 still owes that fill under the entry's tag. Its fill
still writes the tag (unless poisoned) and still serves the other ports of its
mask. Entries in state REQ present their requests on the miss port one at a
time.

3.6 Delivery to waiting ports
-----------------------------

When the data of beat h is in the fill register, its four ops are written into
the buffer of each port in the entry's mask whose request has W[2] equal to h,
at e(t+5) for beat 0 and e(t+6) for beat 1. That port is then done and idle
again. The mask and the poison flags are copied into the fill register at
e(t+4), when the entry frees.

Poison changes the delivery in two ways:

* An upload-poisoned entry delivers nothing and writes no tag. Its waiting
  ports replay their requests, which then miss again and fetch the new code.
* A victim-poisoned entry delivers its ops once to the waiting ports but
  writes no tag, so the line is not cached. Later requests do not merge with
  the entry.

Upload poison wins when both flags are set. The buffer reservations made at
the ``fetch_ready`` decision are kept through the miss, and a delivery always
finds room.

3.7 Invalidation
----------------

The invalidation unit holds one invalidation at a time. For an invalidation
transferred in cycle i the unit takes these steps:

* It takes a probe tag cycle P, at least i+3, and reads the four tags of the
  set.
* In cycle P itself it compares the line with all busy miss entries (REQ, WAIT
  and FILLING) and poisons a match (``upload_poison`` for ``inv_id`` below 16,
  ``victim_poison`` for 16 to 19).
* In cycle P+1 it compares the four tags.
* With a match it takes a later tag cycle Q, at least P+4, clears the valid
  bit of each matching way at e(Q), and pulses the acknowledge in cycle Q+1.
* Without a match it pulses the acknowledge in cycle P+2.

The fill's tag write in cycle t+4 reads the poison flag as registered in that
cycle, and tag cycles t+3 and t+4 belong to the fill. A probe therefore either
comes no later than t+2 and poisons the entry, which cancels the tag write, or
comes after t+4 and finds the new tag.

A fill's victim clear or tag write to the same set between cycle P+1 and the
clear removes its way from the clear mask, because that write has already
dropped the old line. When the mask becomes empty, the invalidation is
acknowledged without a clear, in cycle P+2 if it empties in cycle P+1.

3.8 Op buffer
-------------

Each port has a buffer of ``BUFFER_OPS`` ops, kept as ``BUFFER_OPS/2`` pairs.
``BUFFER_OPS`` is a parameter with the values 8, 10 or 12 and the default 10.
The head pair is held in flops that drive ``op_data`` directly, and
``op_ready`` selects the next head pair combinationally. One pair can leave
each cycle. Four ops (two pairs) are written at once. Four entries are
reserved at the ``fetch_ready`` decision and kept through a miss, and they are
released as pairs leave or on a flush. The entry registers sit behind a clock
gate.

A reservation made in cycle d lasts until the request's two pairs leave, in
cycles d+6 and d+7 when ``op_ready`` is high. A port that takes a request
every four cycles therefore holds at most two reservations at once, eight ops,
and a depth of 6 would stall it every other request. ``BUFFER_OPS`` was chosen
after the first synthesis, nearest the planned cell count. The first
synthesis of the partition in the flow gave the counts in the table below.

==========  ======  =====
BUFFER_OPS  Cells   Flops
==========  ======  =====
8           19,536  3,099
10          21,945  3,611
12          24,788  4,131
==========  ======  =====

A depth of 10 comes nearest the planned 22,000 cells and is the default.

4 Top
=====

4.1 Units
---------

The top contains the units below besides the eight partitions.

======================  ========================================================
Unit                    Function
======================  ========================================================
``l1i_predecode``       L2 response register, opcode-class table, four words
                        to four ops a cycle
``l1i_fill_bus``        fill header and data timing, slice for clusters 0 to 3
``l1i_miss_arbiter``    round robin over eight miss ports, slices for clusters
                        0 to 3
``l1i_filter``          filter pipeline, victim buffer, invalidation issue,
                        acknowledge counting
``l1i_upload_table``    16 open uploads, launch hold
``l1i_ctl_regs``        AXI4-Lite slave on ``clk_ctl``
``l1i_l2_tags``         64 outstanding and 64 stale bits, kept through a core
                        reset alone
``l1i_reset_sync``      two-flop reset synchroniser, released by ``test_mode``
``l1i_sram_filter``     wrapper of ``fakeram7_256x32``
======================  ========================================================

The cluster buses are wired straight from the top pins to the partitions, with
a port buffer on each pin and no register.

4.2 Pre-decoder
---------------

A beat taken from L2 in cycle r is held in the L2 response register from e(r).
Its four words then pass the delay of section 4.3. Beat b of a line whose
beat-0 header is at clusters 4 to 7 in cycle t leaves the last delay register
in cycle t+3+b, and in that cycle its words are pre-decoded into four ops,
using the opcode-class table as it stands in that cycle, and registered in the
east fill register. With the two beats back to back this is cycle r+6. The op
format is given in the Dentil-L1I interface specification, section 1.3. The
pre-decoder stores the class byte with each word, and the sign extension of
the low half is wired at the fill bus output.

The opcode-class table has 128 entries of 8 bits in flops of the core domain,
with a clock gate for each entry. It is written from the control registers
(section 4.8) and is cleared only by a power-on reset (section 6.5).

A single table serves the four words of a beat and the control registers,
so every bit of it feeds four reads in one place. That block congests the
router (top runs 13 and 14). Four copies with one read each were tried and
taken out again, because in every placement tried the global route of the
top did not converge (top run 20, section 13.1).

4.3 Fill bus
------------

The fill bus keeps a lead of four cycles between a header and its data at
every partition. The header of a line is issued once the L2 response register
holds its beat 1, and the words pass a delay of four registers and are
pre-decoded on their way into the east fill register, so the data of each beat
reaches clusters 4 to 7 four cycles after its header. A register slice in the
middle of the strip, above clusters 3 and 4, carries header and data to
clusters 0 to 3 one cycle later, with the same lead. ``fill_valid`` is one
wire a partition, while ``fill_beat``, ``fill_tag`` and ``fill_data`` are
shared by the partitions of each leg. The resulting latency from L2 is given
in the Dentil-L1I interface specification, section 4.8.

A response whose tag is stale (section 4.9) gets no header. Its beats still
pass the delay, which is harmless without a header.

A wire along the whole strip, about 800 um, takes 400 to 500 ps at the slow
corner even when buffered. Every bus between the east column and the
partitions therefore runs each leg from a register, and a signal that crosses
the strip ends in a register or at most in the select of one, never in logic
that decides something and sends it on (section 9.4). The fill bus already
does so. It has no ready, its header and data leave the east column from
registers, and the slice takes them straight from those registers, so it
needs no further stage.

4.4 Miss arbiter
----------------

The arbiter grants the eight miss ports in round-robin order, at most one
grant every two cycles, and never a request whose tag still has its
outstanding bit set (section 4.9). A grant is a single-cycle ``miss_ready``
pulse as it reaches the partition pins, and the top captures the request's
fields from the pins in that same cycle. For clusters 0 to 3 both the request
and ``miss_ready`` pass the mid-strip slice.

The arbiter works only on registers of the east column. The valid and tag of
clusters 4 to 7 are registered there from the pins, and those of clusters 0
to 3 from the slice, so the arbiter sees a copy one cycle old for clusters 4
to 7 and two cycles old for clusters 0 to 3. The grant is registered where it
is decided and copied, unchanged, into a second register that drives the pins
of clusters 4 to 7 and the slice. The round robin, the outstanding check and
the queue room thus stay inside the east column, and the wire across the
strip runs from register to register both ways. Before, requests from up to
400 um away fed the grant, which then travelled back to the partitions
(global route of run 14, setup -118.6 ps on ``blocked`` and
``ready_grant``). The two stages make ``miss_ready`` reach the pins two
cycles after the decision for clusters 4 to 7 and three cycles after it for
clusters 0 to 3, two cycles later than before counted from the request at
the pins, and a granted miss reaches the queue four cycles after the
decision.

Because the pins can still show a granted request in the cycle after its
transfer, the arbiter leaves a cluster out of the round robin until its copy
shows a pin cycle at least two after the transfer, which is four cycles after
the grant for clusters 4 to 7 and six for clusters 0 to 3. Granted misses
wait in a queue of four for the filter, and the arbiter grants only while
that queue has room for the grants of the last four cycles, which are still
in flight.

The miss port needs no skid buffer. The partition holds ``miss_valid`` and
its fields until its grant and takes only single-cycle grants, so it is
itself the buffer of its request, and the registered grant is a ready made in
the east column from registers alone. The fields of the transfer cycle enter
only a select, driven by a register of the arbiter, on their way into the
queue. For clusters 0 to 3 that select lies in the slice, driven by the
slice's copy of the grant, and the selected request is registered there
before it travels to the queue, still four cycles after the decision.

4.5 Snoop filter pipeline
-------------------------

The filter banks are single-port. One lookup starts every two cycles, the
banks are read at even edges and written at odd edges. A bank thus never sees
a read and a write in one cycle. The sources are granted misses and upload
lines, taken in round-robin order when both are waiting. The stages of lookup
k, which reads at even edge t, are listed below.

===========  =========================================================
Edge/cycle   Work
===========  =========================================================
before t     start decision from registers, set address to the four
             banks of the set
e(t)         the four banks read
t to t+1     same-set bypass of lookup k-1's write data, four tag
             compares behind the SRAM output
e(t+1)       four entries and compare results registered
t+1 to t+2   hit, way choice, new presence vector, victim
e(t+2)       write data, invalidations and L2 request registered,
             lookup k+1 reads its banks
e(t+3)       the one changed way written, L2 request queued,
             invalidations registered again in the push register
e(t+4)       invalidations written into the cluster queues
===========  =========================================================

Lookup k-1 writes at e(t+1), after lookup k read at e(t). Lookup k therefore
takes that way from the write register of lookup k-1 when their sets are
equal. Lookup k-2 wrote at e(t-1), before the read, and one level of bypass is
enough.

A miss lookup takes these steps:

* On a hit (tag equal and presence not zero) the requesting cluster's bit is
  set.
* On a miss the lowest empty way (presence 0) is allocated, or else the way
  named by a two-bit round-robin pointer, which advances at each eviction. An
  evicted entry moves to the victim buffer (section 4.6).
* After the update the miss is queued for L2 as a request with type 0 and tag
  {cluster, slot}.

An upload lookup that hits writes the entry with presence 0, sends an
invalidation with ``inv_id`` equal to its table entry to each cluster of the
presence vector, and adds their number to the entry's outstanding count. An
upload lookup that misses changes nothing.

A lookup starts only when it cannot overflow anything behind it. These
conditions were settled with the filter pipeline model (section 11.4):

* Each cluster's invalidation queue must have room for one invalidation of
  this lookup and one of each lookup still in flight, the one in the push
  register included (section 4.6). The check is made in the cycle before the
  start, from the queue count, the push register, the lookup in its compare
  cycle and the one in its request cycle.
* A miss lookup needs a free victim-buffer entry that no lookup in flight has
  reserved, and room in the L2 request queue.
* An upload line equal to the line of a victim-buffer entry waits until that
  entry has left.
* An upload line waits for one slot when a miss lookup of the same set is in
  its read cycle, because that miss may be about to evict the upload's line
  into the victim buffer.

After a core reset the filter clears its banks, all eight at once, one address
a cycle for 256 cycles. It starts no lookup, and the arbiter grants no miss,
until the sweep ends.

4.6 Victim buffer and invalidation issue
----------------------------------------

The victim buffer has four entries, each a line and the presence vector still
owed. A victim is back-invalidated in each cluster of its presence vector with
``inv_id`` 16 plus its index, and leaves the buffer when all those
acknowledges are back. Invalidations to each cluster pass a queue of three
entries, and the head of the queue is presented on the invalidation port of
the partition. The acknowledges, up to eight a cycle, are registered (clusters
0 to 3 through the slice) and then decoded. An id below 16 decrements that
upload entry's outstanding count and an id of 16 to 19 clears the cluster's
bit in that victim entry.

The invalidations of a lookup are registered in its update stage and again,
unchanged, in a push register before they enter the queues. The compare
cone thus ends in the east column, and the wire to a queue that the placer
pulls towards the strip runs from register to register. Before, the cone of
``compare_upload`` ran into the queue push of cluster 0 hundreds of microns
away (routed top of run 13, setup -148.8 ps). The stage delays the
invalidations of a lookup at every partition by one cycle, and the lookup
start reserves queue room for it (section 4.5).

No queue takes ``inv_ready`` from across the strip. The queue heads of
clusters 4 to 7 drive their pins from flops, and a transfer is registered in
the east column. Those of clusters 0 to 3 pass the mid-strip slice, whose
register holds the transfer. Either way the queue pops in the cycle after
the transfer, so after a transfer in cycle i the pins show the next
invalidation, or ``inv_valid`` low, in cycle i+2 for clusters 4 to 7 and i+3
for clusters 0 to 3. The partition keeps ``inv_ready`` low for three cycles
after a transfer and takes the next invalidation no earlier than the cycle
after the acknowledge, so the registered transfer costs no throughput. A
two-entry skid buffer would add storage and nothing else: the queue head is
already a register at the sender, the partition paces its readies, and two
more places a cluster would have to be covered by the outstanding count of the
upload table. The acknowledges have no ready, since the top always takes them,
and each leg of theirs already runs from register to register.

4.7 Upload table and launch hold
--------------------------------

The upload table has 16 entries, each holding the first line, the line count,
the number of lines looked up and the outstanding invalidation count. A
transfer with ``up_first`` opens the lowest free entry, and the stream stops
while 16 entries are open. Lines pass a short queue to the filter. An entry
closes when all its lines have been looked up and its outstanding count is
zero.

A launch is checked against all open entries for overlap of the line ranges
[first, first+count-1]. The compare is pipelined, so a launch that looks free
first stops the upload stream for a cycle and is then released only if no
upload has opened since its compare started. This is what keeps an upload and
a launch from being accepted in the same cycle, and why ``up_ready`` is low in
the cycle before a launch is accepted.

4.8 Control registers
---------------------

``l1i_ctl_regs`` is an AXI4-Lite slave on ``clk_ctl`` with one write and one
read in progress at a time. A CLASS write is handed to the core domain by a
request toggle and applied to the table in the core domain when the toggle
differs from its acknowledge. The acknowledge toggle is reset only with the
control domain. While the core domain is in reset the table's write enable is
held off. A write pending at the start of a core reset is applied once it
ends, and the B response follows it. The register map is given in the
Dentil-L1I interface specification, section 5.

4.9 L2 tags
-----------

``l1i_l2_tags`` keeps an outstanding bit for each of the 64 request tags and a
stale bit for each. The outstanding bit is set when the arbiter grants the
request and cleared when beat 1 of its response is taken. A separate bit
records that the request has been transferred on ``l2_req``.

A core reset alone keeps the outstanding bits of requests already sent to L2
and marks them stale. It drops the bits of requests that were granted but not
yet sent, because they are lost in the reset and no response will come for
them. A stale response is taken and dropped, both beats, and its bits are
cleared on beat 1. Only a power-on reset clears the whole table.

5 Clocks
========

The core clock ``clk`` runs at 1.0 GHz. The control clock ``clk_ctl`` runs at
500 MHz and enters on its own pin. The chip's clock controller divides it from
``clk``, so it rises with every second rising edge of ``clk`` and keeps
running through all resets. The SDC declares both clocks on their pins and
times them together. Each crossing between the two domains is a timed
synchronous path with 1.0 ns from a ``clk`` edge to the next ``clk_ctl`` edge
or back, and no crossing has a synchroniser. The ``ctl_`` ports are timed
against ``clk_ctl``.

In mode ``shift`` both clock pins carry the 100 MHz shift clock, the resets
are held released by ``test_mode`` and ``scan_en`` is high.

The clock tree of the top has a trunk along the south edge of the strip,
built as a one-dimensional H-tree (a root above the middle of the row, one
buffer for each half and for each pair of partitions) with a tap beside the
``clk`` pin of each partition, at the middle of its north edge. Equal wire at
every level keeps the eight taps together. A partition's registers are
clocked its own insertion delay after its pin, which is the same in all eight
copies and is written with its timing views. The east column's registers
have a tree of their own below a root buffer at the centre of their clock
pins, fed from the ``clk`` pin beside the strip's register tree. The
partitions block the south of the die west of the column, so a single
register tree put its branch points for the column in the strip, hundreds of
microns from their leaves.

The tree builder draws the register tree over the whole die, and its branch
buffers are legalised onto the strip's south edge, where a level-5 buffer
drove up to 33 leaves through 135 um of wire from one end. Every branch
buffer of the register tree is therefore moved to the centre of its loads,
deepest first, and the long-wire repair buffers inside the tree are removed.
The class table's gated tree and the east column's tree, which the builder
balanced against the register tree before these moves, are then delayed at
their roots to its mean. The top's registers, or else the trunk, are delayed
by a buffer in front of each load of the ``clk`` pin until the mean arrival
at the top's registers meets the partitions' register mean (the pin arrival
plus the insertion delay). The ``clk_ctl`` tree is delayed to the ``clk``
mean in the same way. Buffer chains and trees scale differently from the
fast to the slow corner, so the number of buffers is the one with the
smallest worse difference over both corners. The placement estimate reads
the trunk's 200 um legs faster than their routed wires, so each balance
counts the shift that the extraction of a routed top showed against the
estimate of the same database. The table below gives these shifts.

=========================================================  ========  ========
Shift, routed against estimated                            SS        FF
=========================================================  ========  ========
Partitions' register mean against the top's ``clk``        +34 ps    +22 ps
``clk_ctl`` register mean against the top's ``clk``        -30 ps    -32 ps
=========================================================  ========  ========

The trunk's two legs from the root to its halves are not routed alike.
On run 37 they read 64 and 82 ps at SS after the detailed route, and the
west partitions' pins were early. After each routed ECO round, the half,
pair and tap buffers and the buffers of the ``clk_ctl`` delay chain are
therefore trimmed by threshold swaps (RVT, LVT or SLVT), which keep every
footprint and wire. The swaps are chosen from one table for each corner,
read in a session of that corner alone, as sign-off times it. On run 43's
database, with sign-off's extraction, one chain buffer swapped from LVT to
RVT moved the ``clk_ctl`` mean by +7.4 ps at SS and +2.3 ps at FF, and one
swapped to SLVT by -3.7 ps and -0.8 ps. RVT alone therefore widens the gap
between the corners, and the mean ended +21.8 ps from the ``clk`` mean at
SS and -32.5 ps at FF (limit 30 ps). The trim gives the chain both
flavours, RVT on its first buffers and SLVT on the next, and steps both
counts at once. The swaps do not add up exactly, so the tables are taken
again after each trim. On run 46 nine RVT, eleven SLVT and one LVT buffer
put the ``clk_ctl`` mean +25.5 ps from the ``clk`` mean at SS and -28.8 ps
at FF. Wire in the chain, which scales less between the corners, would
give more room at both corners, and is not built.

The register tree's level-5 branches 18 and 19 read 60 to 70 ps after the
mean once routed, and the L2 response registers on them broke the port skew
limit (run 40: 59.6 ps at FF at ``u_predecode.beat_tag[4]``). A port
register more than 45 ps from the ``clk`` mean at FF is therefore moved in
the routed ECO to a leaf of the register tree within 25 um that brings it
within that figure, when the paths that it launches keep their hold margin
at the earlier clock. A register clock pin whose leaf the ECO routed again
with a detour gets a leaf buffer of its own beside it, and so do the other
clock pins of that leaf, so that the leaf's registers stay alike in delay.

The filter banks hang on the register tree about 50 ps ahead of the
registers, for their hold requirement, as the partition's banks do.

The table below gives the clock balance targets that the top is held to at
each corner, measured on the final layout with its parasitics.

====================================================  ===========
Quantity                                              Limit
====================================================  ===========
Spread of the eight partition ``clk`` pin arrivals    15 ps
Partition register mean against the top's ``clk``     +/- 30 ps
``clk_ctl`` register mean against ``clk``             +/- 30 ps
====================================================  ===========


6 Resets
========

6.1 Synchronisers and distribution
----------------------------------

Each reset pin has a two-flop synchroniser in its own domain, ``rst_core_n``
on ``clk`` and ``rst_ctl_n`` on ``clk_ctl``. The synchronisers are released
while ``test_mode`` is high. All flops of the design reset synchronously,
because the kit has no scan flop with an asynchronous reset. Clock gates are
opened while their domain is in reset, and the gated flops see the reset too.

The synchronised core reset drives the ``rst_n`` of each partition, which the
partition registers at its edge like its other inputs. A power-on reset is
recognised when both synchronised resets are asserted in the same ``clk``
cycle.

6.2 Minimum lengths
-------------------

The minimum lengths below apply at the pins. Both clocks must run during every
reset.

=======================  ===============================================
Reset                    Minimum length
=======================  ===============================================
``rst_n`` (partition)    4 ``clk`` cycles
``rst_core_n``           16 ``clk`` cycles
``rst_ctl_n``            8 ``clk_ctl`` cycles (16 ``clk`` cycles)
Power-on reset           both pins low together for 16 ``clk`` cycles
=======================  ===============================================

For the partition, ``rst_n`` is registered at the edge, and all flops take the
reset on the following edge, those behind a clock gate too, because the gates
are opened during reset. Two cycles are enough, and four give a factor of two.

For ``rst_core_n``, the synchroniser needs the pin low across two ``clk``
edges, and the partitions then need ``rst_n`` for four cycles, six cycles in
all. The control domain must also see the core domain in reset on at least one
``clk_ctl`` edge to hold off CLASS writes, which takes two ``clk`` cycles.
Sixteen cycles cover the longest of these more than twice. Each pipeline and
handshake of the core domain has its valid and state flops reset, and one edge
in reset clears it. The ports that face the outside are held not ready for the
whole reset and the sweeps after it.

For ``rst_ctl_n``, the synchroniser takes two ``clk_ctl`` cycles and the
slave's write and read handshakes are cleared on the next edge. Four
``clk_ctl`` cycles would be enough. Eight give a factor of two and equal the
core reset's sixteen ``clk`` cycles, so that one length serves both in a
power-on reset.

Two resets meant to act alone must not overlap at the pins, and one must not
begin within 8 ``clk`` cycles of the other's end. Otherwise their synchronised
copies can overlap for a few cycles, which would clear the L2 tags while L2
still owes responses. Resets that overlap are a power-on reset and must meet
its length.

6.3 Core reset alone
--------------------

A core reset alone has the following effects:

* The partitions are reset, all misses and invalidations in flight are
  abandoned, and the tags are cleared by the partition sweep.
* The filter, the victim buffer, the invalidation queues, the miss arbiter,
  the fill bus and the L2 request queue are reset, and the filter banks are
  cleared by the filter sweep.
* All open uploads are aborted. The command processor resends an aborted
  upload from its first line before it launches that program.
* ``l1i_l2_tags`` keeps the requests already sent to L2 as stale (section
  4.9), and the arbiter grants no miss on such a tag until its response has
  been dropped.
* The opcode-class table keeps its contents, and a CLASS write already
  accepted takes effect after the reset ends.
* The control domain is not reset, and STATUS shows ``core_ready`` low until
  the sweeps end.

No port accepts a transfer while the logic behind it is in reset or sweeping.
``l2_rsp_ready`` is low only while the core domain is in reset, because stale
responses must still be taken during the sweeps.

6.4 Control reset alone
-----------------------

A control reset alone resets the AXI4-Lite slave. Transfers in flight are lost
and get no response, and a CLASS write still waiting for the end of a core
reset is dropped. The opcode-class table and all core-domain state are kept.

6.5 Power-on reset
------------------

A power-on reset does everything a core reset and a control reset do, and also
clears the opcode-class table to zero and the whole of ``l1i_l2_tags``. It is
given together with the reset of the L2 crossbar stop and of the command
processor, and no response is owed across it.

7 Floorplan
===========

7.1 Partition
-------------

Utilisation is the standard-cell area, taps and scan flops included, over the
core area less the macros and their halos. Each macro has a 1 um halo.

The partition is laid out from south to north along its data flow. The
cluster-bus pins are on the south edge in scheduler order, with the port
registers, op buffers and drain muxes packed against them. The lookup
pipeline, the tag banks and the miss and invalidation units are in the middle.
The four data banks stand in two mirrored pairs whose pin edges face a 12 um
channel. Each channel holds the fill register and write data of its pair and
carries the read data south to the bank-pair mux. Above the banks a band of
about 6 um holds the registers of the north pins. The banks block M1 to M4,
and routes cross them on M5 and M6. The fill, miss, invalidation, scan, clock
and reset pins are on the north edge, on M3 and M5.

The width is set by the banks. A pair with its halos is 1 + 16.72 + 12 + 16.72
+ 1 = 47.44 um wide. Two pairs need 94.88 um, and the partition is 95 um wide.
At 2:3 the height is 142 um. The banks stand from y = 52 um to 136 um, which
leaves the 6 um band above them and 51 um below them for the port-side logic.

The area follows from the cell estimate, as below.

==============  ==========  ===================================================
Item            Area (um2)  Basis
==============  ==========  ===================================================
Outline         13,490      95 x 142 um
Data banks      6,440       4 x 18.72 x 86.0 um with halos
Tag banks       532         4 x 16.63 x 8.0 um with halos
Rows            6,518       outline less the macros and halos
Cells           3,270       about 3,400 scan flops at 0.36 um2 and 18,600
                            other cells at about 0.11 um2
Utilisation     50%         cells over rows
==============  ==========  ===================================================

The final RTL drop adds about 8% of logic, 3,530 um2 in the same 6,518 um2 of
rows, which is about 54%.

7.2 Top
-------

The top is about 895 x 200 um (4.5:1). The eight partitions stand in one row
along the south edge, cluster 0 at the west. Partition N occupies x = 102N to
102N + 95 um, and a 7 um channel follows each partition. A channel holds the
1 um halos on both sides and the rails and straps of the top between them. An
east column of 79 um, from x = 816 um to the east edge, holds the L2 port at
the south-east corner, the pre-decoder, the miss arbiter and the filter. The
filter's eight banks stand in two mirrored columns of four (168 um tall), with
about 58 um of logic between them. A strip along the north edge holds the
upload table, the control registers and the reset synchronisers below their
pins, and the buses between the east column and the partitions, with their
slices above clusters 3 and 4. The top routes east-west buses on M2 to M6 in
the strip and uses M7 over the partitions.

The main sizes are derived as follows:

* The width is 8 x 95 um of partitions, 8 x 7 um of channels and 79 um of east
  column, 895 um in all. The column width follows from the 4.5:1 outline and
  holds the two bank columns (2 x 10.36 um with halos) and their logic.
* The height is a south channel of 10 um, the partitions' 142 um and a strip
  of 48 um, 200 um in all.
* At its east end the strip carries 956 east-west signals (fill bus 268, miss
  ports 8 x 40, invalidation ports 8 x 40, acknowledges 8 x 6). A 48 um strip
  has 1,000 M4 tracks and 750 M6 tracks, so the buses take 55% of them and the
  rest serves the strip's cells.
* The 10 um south channel holds the port buffers (668 a partition, about
  50 um2) spread beside the straight M3 and M5 connections from the top pins
  to the partition pins.

No channel is wider than 12 um.

7.3 South edge
--------------

The south edge carries 5,524 signals, the eight cluster buses of 668 pins each
and the L2 port's 180 pins. Each cluster bus lies under its partition in the
pin order of the partition, with the L2 port under the east column. On M3 and
M5, with a pin on every fourth track (0.144 um and 0.192 um), a 95 um edge has
1,153 pin places. A cluster bus takes 58% of them, both at the south edge of
the partition and at the top. The L2 port needs 180 of the east column's 960
places. The upload, control, clock, reset and test pins, 279 in all, are on
the north edge of the top.

8 Power
=======

The macro powers used for the power grid are given below.

==================  ========  =====  ===========
Macro               Power     Count  Total
==================  ========  =====  ===========
fakeram_256x128     6.0 mW    32     192 mW
fakeram7_64x28      1.5 mW    32     48 mW
fakeram7_256x32     2.5 mW    8      20 mW
==================  ========  =====  ===========

The macros of a partition draw 30 mW. The cell power comes from the activity
of the workload run.

Each partition has M1 and M2 rails, M5 and M6 straps, and M5 straps over each
macro joined to the macro's M4 supply pins. Its supply pins are its M6 straps.
The top has its own rails and straps, and M7 straps over the whole die that
join the partitions' M6 pins. The supplies of the top are fed at points on the
M7 straps that stand for the via stacks of the chip grid.

The static drop limit is 3% a rail. A cell inside a partition sees the top's
drop to the partition pins plus the partition's own, so the limit is shared
out as 2.0% inside a partition and 1.0% in the top.

9 Timing
========

9.1 Corners and derates
-----------------------

Timing is signed off at SS (0.63 V, 100 C) for setup and hold and at FF
(0.77 V, 0 C) for hold, in modes ``func`` and ``shift``. The derates are 5%
OCV, early and late, on cells and nets, and 10% on the SRAM instances, which
have typical views only. Clock uncertainty is 30 ps for setup and 8 ps for
hold. SLVT cells are at most 25% of the cells. The partition routes on M1 to
M6 and the top on M1 to M7.

9.2 Port budgets
----------------

Port budgets are external delays, input and output alike, counted from the
mean clock arrival at the registers. The budgets of the top are those of the
requirements, and the budget of each port is listed in the Dentil-L1I
interface specification, sections 2 and 3. The ``ctl_`` ports are timed
against ``clk_ctl``.

The budgets of the partition are derived from those of the top. On the south
edge the top adds only a port buffer and at most 12 um of wire to the 350 ps
outside it, about 30 ps at SS with derates, which is rounded up to 50 ps. The
cluster-bus pins of the partition therefore get 400 ps. On the north edge the
top's side is a flop and up to about 420 um of buffered wire on M4 and M6 (the
longer fill bus leg, from the east column to the mid-strip slice), about
350 ps at SS, and it is given 550 ps. That leaves the partition 450 ps less
uncertainty for the short path between a north pin and its edge register.
The scan pins of the partition take the same budget in both modes.

``op_ready`` is the one partition input without an edge register. It arrives
at 400 ps and has the rest of the cycle, less uncertainty and setup, to select
the next head pair of its port.

In mode ``shift`` the scan ports have the budgets listed in the Dentil-L1I
interface specification, and ``scan_en`` and ``test_mode`` are constant by
case analysis in each mode. In mode ``func`` the scan ports of the top get a
500 ps budget, against ``clk_ctl`` for chain 35 and ``clk`` for the others.
The reset pins of the top are asynchronous, so they are held to a 300 ps
maximum delay into their synchronisers, without a hold check.

9.3 Margins at the partition edge
---------------------------------

The partition's timing views carry no derate on the paths inside the
partition, while flat timing derates them, so a path across a partition
edge reads about 20 ps worse flat than in the top's sign-off on the views.
On run 41 flat timing read setup 20.4 ps short into the fill unit's data
registers, through the partition's input hold cells, and hold 17.5 ps short
from a ``miss_addr`` output into the miss arbiter. The top's routed ECO
therefore holds the margins below. The flow's own timing session read hold
on paths from the top's input ports 5.5 ps better than sign-off, whose port
budgets count from the tree, and those paths get the margin as well.

====================================  ======================
Paths                                 Margin held in the ECO
====================================  ======================
From a partition output, hold         25 ps
Into a partition input, setup         30 ps
From a top input port, hold           13 ps
Others, hold                          5 ps
====================================  ======================

The margins do not cover every path. On run 44 flat timing read setup
-12.3 ps on 110 endpoints of the east fill bus into two partitions' fill
unit data registers, where a BUFx2 drove 23 fF at a 117 ps slew ahead of
the partition's two HB4 input hold cells, and hold -3.8 ps from
``u_cluster6``'s ``miss_addr[13]`` into the miss arbiter. After the ECO
rounds the flow therefore times the routed top flat, with the partition's
netlist and extraction, in one more round. Weak buffers and inverters on
the flat setup misses are sized up, and the flat hold misses get delay
cells, in a routed round. The top's cells on the misses that remain then
take SLVT for setup, or the next slower flavour for hold where their setup
keeps 30 ps, which needs no routing. The round aims at 5 ps of flat setup
and 3 ps of flat hold.

The flat setup misses that remain lie inside the partition, on inputs
without an edge register: ``op_ready`` into the op buffers' data registers,
and north inputs into the fill unit and the reset register behind one or two
HB4 hold cells. The partition itself therefore takes a short list of
threshold swaps after its routing (runs 48 and 49): SLVT logic on those paths
after their hold cells, and an LVT hold cell where two stand in series or
where the partition alone keeps more than 30 ps of hold at FF. Hold misses
from a partition output take a slower output buffer and register in the
partition, and hold misses at the top take RVT cells that no near-critical
setup path shares. Each list is chosen on the sign-off extraction of the
databases it names, and a swap between flavours keeps footprint, pins and
wires.

9.4 Long paths
--------------

The paths below are expected to set the clock. Each fits the 1.0 ns cycle by
design, and sign-off timing decides.

=============================  ================================================
Path                           Budget within the 1.0 ns cycle
=============================  ================================================
Tag compare                    tag read, four compares, miss-entry compare and
                               the hit and way register, with about 700 ps
                               left after the derated 240 ps SRAM access
Data read                      data bank pair read (240 ps), then about 100 um
                               of wire from the channels south, the bank-pair
                               mux and the write into the port's buffer
Filter read                    240 ps access, bypass mux and 24-bit compares
Filter update                  way choice and presence update, a full cycle
                               from registers
Strip crossings                each leg of the fill, miss, invalidation and
                               acknowledge buses, east column to the slice
                               and slice to cluster 0, from a register into a
                               register or its select in one cycle (section
                               4.3)
Invalidation push              the compare cone into the update registers of
                               the east column, then register to register
                               into the push register (section 4.6)
Miss grant                     the east column's copies of the requests,
                               outstanding check and round robin into the
                               grant register, then register to register
                               into its copy (section 4.4)
Head select                    ``op_ready`` to the head pair flops, the cycle
                               less the 400 ps budget
Class table read               a 1,024-bit table into ``ctl_rdata``, on the
                               1.0 ns crossing to ``clk_ctl``
=============================  ================================================

10 Scan and clock gating
========================

All flops are scan flops. A partition has four chains and the top four, 36 in
all, stitched by location after synthesis. The chains of partition N use
``scan_in[4N+3:4N]`` and ``scan_out[4N+3:4N]``. ``scan_in[35:32]`` and
``scan_out[35:32]`` are the chains of the top itself, of which chain 35 holds
the flops of the ``clk_ctl`` domain. In the RTL these four ``scan_out`` bits
are tied low. The reset synchroniser flops sit inside a chain, never at its
end. ``test_mode`` holds the synchronised resets released during scan.

``scan_en`` and ``test_mode`` may change only at least 10 ns before the next
rising edge of ``clk`` or ``clk_ctl`` and at least 1 ns after the previous one,
which is what the flow's multicycle paths from these pins assume (ten core
cycles for setup, hold on the launch edge). At the 100 MHz shift clock this
leaves out one clock pulse around each change, and the scan shift simulation
checks the rule.

Clock gates are instances of ``l1i_clock_gate``, which wraps the kit's
``ICGx4_ASAP7_75t_R`` with the ports ``clk``, ``enable``, ``test_enable`` and
``gated_clk``. The x4 drive keeps the slew at the root of a gated tree of up
to 256 flops low enough that its flops need no hold cells. They are used on the op-buffer entries, the
opcode-class table and the fill register, with ``scan_en`` as the test enable.

11 Verification
===============

11.1 Reference model and testbench
----------------------------------

The reference model and the self-checking top-level testbench are written from
this specification and the Dentil-L1I interface specification, by someone
other than the RTL's author. The model sits in the bench package. It keeps an
image of L2 and the opcode-class table, follows uploads and launches, and
checks each op that leaves a cluster port against the pre-decode of the code
that the interface allows at that point. It also checks op order, the pin
protocols and the outcomes that the interface specification gives where
requests meet.

11.2 Bench runs
---------------

The bench has the runs below, selected by a plusarg.

====================  ==========================================================
Run                   Content
====================  ==========================================================
``+test=review``      one directed case for each finding R1 to R10 of the
                      Dentil-L1I design review
``+test=cases``       one directed case for each later case C1 to C5 of the
                      design review, and the counterexample of every failing
                      model variant
``+test=resets``      each reset alone and both together at the minimum
                      length, in mid-traffic, from a random start state, in
                      each cycle of a transfer between the clocks, an
                      access in the first cycle after each reset ends, and,
                      after a core reset, a miss in every cluster on lines
                      whose tag field is all zeros and all ones
``+test=workload``    the sustained workload of section 11.3, which also gives
                      the activity for power
``+test=random``      random fetches, flushes, ``op_ready`` stalls, uploads,
                      launches and CLASS writes over all clusters
====================  ==========================================================

Besides the bench, short scripts simulate a scan shift through all chains and
run a four-state simulation in which no control output is unknown after reset.

11.3 Workload figures
---------------------

The workload run prints the three figures below. ``op_ready`` is held high
throughout the run.

=====================================  ======  ============================================
Figure                                 Goal    Measured as
=====================================  ======  ============================================
``FIGURE hit_ops_per_cycle``           >= 4.0  ops delivered per cluster per cycle (two a
                                               pair transfer) in a phase of sustained hits
                                               on all four ports of every cluster, the
                                               smallest over the eight clusters, in a
                                               window of at least 2,000 cycles made of
                                               whole four-cycle rounds
``FIGURE hit_latency_cycles``          <= 5    largest number of cycles from a fetch
                                               transfer to the cycle its first pair is at
                                               the head, over every request that the bench
                                               classes as a hit, over the whole run with
                                               fills and invalidations mixed in
``FIGURE filter_lookups_per_cycle``    >= 0.5  upload-line transfers plus ``l2_req``
                                               transfers per cycle, in a window of at
                                               least 2,000 cycles in which uploads and
                                               misses keep the filter busy,
                                               ``l2_req_ready`` is high and no invalidation
                                               is refused
=====================================  ======  ============================================

The bench classes a request as a hit when its line is resident, that is,
filled, at least 16 cycles past its last L2 beat, not invalidated since and
with no possible eviction in its set. The workload also holds a phase that
re-uploads cached code while another program hits, in which hits must go on at
two ops a cycle or more and all acknowledges must return.

11.4 Protocol models
--------------------

The message protocol of the filter, the uploads and the clusters, and the
filter pipeline, are written as Murphi models and checked with Rumur by ``make
model``, outside CI. Each fix that a model covers has a switch that builds the
variant without it, and that variant must fail.

The models are described below. The prefetch model belongs to the final
revision (section 12) and is run by ``make -C model final``.

=====================  ==============================================  ==============================
Model                  Size and checks                                 Leaves out
=====================  ==============================================  ==============================
message model          two clusters with one port and one miss entry   the partition's cycle timing,
                       each, one filter set with one way and two       more ways and ports, the
                       lines, one victim entry, one upload. Checks     L2 latency and more than one
                       that presence covers every cached line, that    upload
                       no old code is cached after a launch, that
                       counts match the invalidations in flight,
                       that a fetch sends at most two misses, and
                       that every fetch completes, the victim buffer
                       drains and the upload closes
filter pipeline model  two clusters, two sets of two ways, one         the partitions (acknowledges
                       victim entry, queues of two, one rule a cycle   arrive in any odd cycle), the
                       with reads at even and writes at odd edges.     miss arbiter and the upload
                       Checks that the banks equal a sequential        table beyond its count
                       filter, one entry a line, presence covers
                       every held line, counts match, and each
                       lookup and victim completes
prefetch model         one partition with one port, its demand entry   the cycle timing of the probe,
                       and the prefetch entry, the probe register,     the promotion and the capture,
                       the miss port with promotion, the demand-first  more ports and demand entries,
                       arbiter against one source that stands for      ways and PLRU, the presence of
                       the other clusters, a granted-miss queue of     other clusters, the slice's
                       one, L2 back-pressure and answers in any        older view, the type at L2,
                       order, one filter set of one way with two       power-on and control resets,
                       lines, one victim entry, one upload, one        and more than one flush or
                       flush and one core reset. Checks that           core reset
                       presence covers every cached line, no old
                       code is cached after a launch, one
                       unpoisoned miss a line, no line in two ways,
                       ops reach only a waiting port and only of
                       its line, a fetch waits on at most two
                       misses, a waiting demand miss is passed by
                       at most one other grant, and that every
                       fetch completes and the prefetch entry frees
=====================  ==============================================  ==============================

The filter pipeline model settled two rules that were open before it was
written. A lookup reserves queue and victim room for the lookups still in
flight, and an upload line does not start right behind a miss lookup of the
same set (section 4.5). Each model run is recorded under ``runs/`` with its
size and result.

12 Final RTL drop: next-line prefetcher
=======================================

The final revision adds a next-line prefetcher to the partition and
demand-first priority to the miss arbiter. It is built only in the final
revision, as a change to a copy of the frozen RTL, and none of it is part of
the base design. The drop adds about 8% of logic and must close in the base
outline with every pin in place, at about 54% utilisation (section 7.1). No
port changes, because the base already carries ``miss_type`` and the third
bit of ``miss_tag``.

On a demand miss the partition probes its tags for the next line in a tag
cycle that no other owner takes. When that line is neither cached nor
outstanding, the partition requests it in miss slot 4 with ``miss_type`` 1
(prefetch). A partition has at most one prefetch outstanding. The filter and
L2 handle a prefetch as they handle a demand miss, and its fill is cached
like a demand fill. A demand miss of the same line merges with the prefetch.
When a demand miss merges with a waiting prefetch or queues behind it, the
partition promotes the prefetch to type 0, so that it cannot hold back its
own partition's demand misses (design review case C6).

12.1 Prefetch start
-------------------

A prefetch is started by a demand lookup that allocates a miss entry (rule 3
of section 3.5) in its compare cycle a+2. A replay that allocates starts one
in the same way. Lookups that replay, merge or wait for their slot (rules 1,
2 and 4) start none. A request discarded by a flush starts a prefetch only if
its lookup still allocates an entry, which the Dentil-L1I interface
specification, section 4.3, leaves free.

The candidate is the next line, L+1 modulo 2^33. The adder drops its carry,
so the next line of 0x1_FFFF_FFFF is line 0, which is probed and requested
like any other line. The candidate is loaded into the probe register at
e(a+2) when the register is empty and slot 4 is FREE in cycle a+2, and it is
dropped otherwise. The register keeps its line until the end of the probe's
compare cycle, whether or not the probe sends a request. Only the probe
allocates slot 4, so one probe at most is in flight and slot 4 is still FREE
when it compares.

12.2 Probe
----------

The probe is the lowest-priority owner of a tag cycle. The owner table of
section 3.3 gains the row below.

=============  ==========================================  =====================
Owner          Tag cycles                                  Data cycles
=============  ==========================================  =====================
Probe          its tag read, d+2                           none
=============  ==========================================  =====================

The probe is chosen in cycle d, from registers, when the probe register is
valid, no probe is in flight, the tag sweep has ended and no fill,
invalidation, replay or new fetch takes tag cycle d+2. Its stages are listed
below.

=====  ==========================================  ============================
Cycle  Work                                        Registered at its end
=====  ==========================================  ============================
d      owner decision                              probe owns tag cycle d+2
d+1    none, in step with a fetch's transfer       none
d+2    tag address, set of L+1, from the probe     four tag banks read
       register
d+3    four tag compares, compare of L+1 with      slot 4 in REQ with L+1, or
       the busy miss entries                       the candidate dropped, and
                                                   the probe register cleared
=====  ==========================================  ============================

The candidate is dropped when a valid tag of the set equals L+1, or when a
miss entry in state REQ, WAIT or FILLING holds L+1, poisoned or not.
Otherwise slot 4 is allocated with the line, an empty waiting mask and clear
poison flags. The probe reads no data bank and touches no PLRU bits.

The compare in cycle d+3 sees every allocation and merge registered before it,
as the compare of a lookup in cycle a+2 does. No lookup compares in cycle d+3,
because tag cycle d+2 is the probe's, so the miss entries take at most one
lookup or probe result a cycle. A lookup that compares in cycle d+4 or later
sees slot 4. A fill of L+1 already under way is always caught. Its entry is
FILLING up to its tag write in tag cycle t+4, and tag cycles t+3 and t+4 are
the fill's, so a probe that reads at t+2 or earlier finds the entry and one
that reads at t+5 or later finds the tag. A fill whose entry was poisoned
writes no tag, and a later probe may then request the line again.

The probe takes only tag cycles that no request owns and reads no data bank,
so the hit latency of section 3.2 holds and no fetch grant is delayed. A
probe can wait any number of cycles for a free tag cycle, and misses in that
time start no prefetch. With the candidate loaded at e(a+2), the earliest
probe has d = a+3 and allocates slot 4 at e(a+6).

12.3 Prefetch entry and miss port
---------------------------------

Slot 4 is a fifth miss entry with the states, poison flags and four-bit
waiting mask of section 3.5. It belongs to no port and is never an orphan.
Demand lookups compare it as they compare slots 0 to 3. Rule 1 replays a
request for a line that slot 4 is filling, and rule 2 merges a request into
slot 4 while it holds the line in state REQ or WAIT without poison. Rules 3
and 4 concern the port's own slot and are unchanged. At most one unpoisoned
entry of a partition holds a line, slot 4 included. The compare with slot 4
runs beside the other four in cycle a+2 and adds one input to the merge and
replay terms of the tag-compare path (section 9.4). The invalidation probe
compares slot 4 with the other busy entries in its cycle P (section 3.7).

Slot 4 carries a promoted flag, cleared when the slot is allocated. The flag
is set at e(c) by a lookup or replay that compares in cycle c and merges into
slot 4 while it is in REQ, whether or not slot 4 is on the pins, and by the
promotion rule below. It is never cleared before the slot is freed, even when
the merged port is flushed.

The miss port presents one request at a time and never withdraws it, as in
the base. When it chooses its next request it takes, in round-robin order,
a demand entry in state REQ (slots 0 to 3) or slot 4 in REQ with its promoted
flag set, and an unpromoted slot 4 only when none of those is waiting. A
promoted slot 4 is thus a demand request for the miss port. Slot 4 is shown
with ``miss_tag`` 4 and ``miss_type`` 0 when promoted, else 1. The round
robin takes the slots in the order 0 to 4 and starts after the slot presented
last, an unpromoted slot 4 included.

A presented prefetch is promoted by the rule below.

* In every cycle x in which the pins show slot 4 with type 1, the partition
  checks whether a demand entry is in state REQ or slot 4's mask is not
  empty, both as registered at e(x-1).
* If either holds, ``miss_type`` is 0 from cycle x+1 until the request leaves
  the pins.
* A merge into slot 4, or an allocation of a demand entry, by a lookup or
  replay that compares in cycle c is therefore shown as type 0 from cycle
  c+2. For a fetch that merges or allocates at its first lookup, c is a+2.

A merge into a slot 4 that waits in REQ behind other demand entries needs the
flag. Without it the other ports of the partition, each missing again as soon
as it is served, can keep a demand entry in REQ at every choice of the miss
port, and the merged port waits without bound (review finding P1).

Promotion is the one change of a miss field before its transfer that the
interface allows. Only ``miss_type`` of slot 4 changes, and only from 1 to 0.
The transfer is unchanged. After a transfer in cycle m, slot 4 is in WAIT from
e(m+1), the pins may still show it in cycle m+1, possibly with type 0, and the
next request is presented from cycle m+2.

12.4 Miss arbiter
-----------------

The arbiter keeps eligibility as in section 4.4. A request is eligible when
it is presented, its cluster is not left out after its last grant and the
outstanding bit of its tag is clear. The grant goes to the first eligible
request of type 0 after the last granted cluster in round-robin order, and to
the first eligible request of type 1 only when no request of type 0 is
eligible. One pointer serves both classes and moves on every grant.

The decision reads the type from the same view of the pins as the valid and
tag it already uses (section 4.4), which for clusters 0 to 3 passes the
mid-strip slice and is older. The type that goes into the granted-miss queue,
and on to the filter and L2, is taken from the pins in the transfer cycle m
with the address and tag, for clusters 0 to 3 through the slice. A type can
only fall from 1 to 0, so a request granted as a demand request always goes on
as type 0. A request granted as a prefetch goes on as type 0 when its
promotion reached the pins by cycle m and as type 1 otherwise. A promotion
first shown in cycle m+1 is not seen by the top, which is harmless because a
merged port is served by the fill whatever its type and a demand entry behind
it is presented from cycle m+2.

A promoted request is a demand request for the arbiter from the first decision
whose view shows type 0. In the decisions from then on, each other cluster is
granted at most once before it. A demand miss therefore waits behind a
prefetch of its own partition for the promotion, for the grants already
decided when the view first shows type 0 and for at most seven further grants,
together with the cycles in which the granted-miss queue has no room or the
tag is outstanding. Without the promotion it would wait for as long as other
clusters present demand misses.

The arbiter of the final revision differs from the base in two points:

* the type of each request enters the decision, from the same view as its
  valid and tag
* the round robin grants type 0 before type 1, with one pointer

Everything else stays. The arbiter still grants at most once every two
cycles, leaves a cluster out after its grant for the same cycles, grants only
while the granted-miss queue has room for the grants in flight, checks the
outstanding bits of all 64 tags (tag {cluster, 4} among them), captures the
fields in the same cycles and keeps the queue in grant order. The slices
already carry ``miss_type``.

The base partition drives ``miss_type`` and ``miss_tag[2]`` low. The top's
timing constraints of the base set both constant by case analysis, and the
partition's sign-off configuration allows them as constant outputs. Both fall
away in the final revision, where these pins carry the prefetch. Only
``miss_type[1]`` stays low, because types 2 and 3 are unused, so it keeps its
case analysis and its allowance.

12.5 Filter and L2
------------------

The filter looks up a type-1 request as it looks up a demand miss (section
4.5).
A hit sets the cluster's presence bit, and a miss allocates a way, evicting a
victim when the set is full, and sets the bit. The bit is needed because the
prefetched line is cached, and the filter must cover it for uploads and
victims. A prefetch can therefore evict a filter entry and back-invalidate
another cluster's line, as a demand miss can. A prefetch takes a filter slot
like any miss, and the filter still starts at most one lookup every two
cycles.

The L2 request of a prefetch has ``l2_req_type`` 1, or 0 when it was promoted
by its transfer, and ``l2_req_tag`` {cluster, 4}. ``l1i_l2_tags`` keeps tag
{cluster, 4} like the demand tags, through a core reset as well. L2 must
return every request it takes, of either type. It may serve a type-1 request
after type-0 requests taken later, but never hold it without bound, because a
demand miss can merge with a prefetch after its transfer.

12.6 Fill of a prefetched line
------------------------------

A fill with ``fill_tag`` 4 follows section 3.4. In cycle t+1 the PLRU of the
set chooses the victim way and is touched at once, as for a demand fill, so
the prefetched line becomes the most recently used of its set. The
touch is kept because a second fill to the same set must choose another way
(review finding R9). The victim way's valid bit is cleared in tag cycle t+3,
``{1, tag}`` is written in tag cycle t+4 unless slot 4 is poisoned, and the
beats are written at e(t+5) and e(t+6). Fetches are held off the fill's tag
and data cycles as for any fill (section 3.3).

The mask and poison flags of slot 4 go into the fill register at e(t+4), when
slot 4 frees. The beats are delivered to the ports of the mask as in section
3.6. A fill with an empty mask delivers nothing.

12.7 Prefetch against other requests
------------------------------------

The outcomes where a prefetch meets another request or a reset are given
below. Those seen at the pins are also listed in the Dentil-L1I interface
specification, section 6.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Demand miss on the line of slot 4
     - While slot 4 is in REQ or WAIT without poison the port merges with it,
       which promotes it if it is still presented with type 1, and the port's
       ops come from the prefetch fill as in section 3.6. While slot 4 is
       FILLING the request is replayed and hits after the tag write. A
       demand miss looked up before the probe's compare makes the probe drop
       the candidate. One request goes out for the line in every case.
   * - Demand miss on another line while slot 4 is presented with type 1
     - The demand entry in REQ promotes slot 4, and the demand request is
       presented from cycle m+2 after slot 4's transfer in cycle m.
   * - Flush of a port merged with slot 4 (``fetch_flush``)
     - The port leaves slot 4's mask and the copy in the fill register, and
       none of its request's ops reach it after cycle f+1. The probe
       register, slot 4 and a promoted type stay as they are.
   * - Upload invalidation of the line in slot 4, before its fill returns
     - The invalidation's probe compares slot 4 with the other busy entries
       in its probe cycle P and sets ``upload_poison``. A poisoned slot 4 in
       REQ still sends its request, as a poisoned demand entry does. Its fill
       writes no tag and delivers nothing, and merged ports replay and miss
       again.
   * - Upload invalidation while the fill of slot 4 returns
     - A probe at t+2 or earlier poisons slot 4 as above. A probe after t+4
       finds the new tag and clears it. The line is not cached once the
       acknowledge is given.
   * - Upload invalidation of the line in the probe register
     - The probe register is not compared. A slot 4 allocated at e(P-1) or
       earlier is found and poisoned. One allocated at e(P) or later is
       presented after the invalidation's transfer, so its filter lookup
       follows the upload line's and L2 returns the new code.
   * - Back-invalidation (victim of the filter) of the line in slot 4
     - The probe sets ``victim_poison``. The fill writes no tag, delivers its
       ops once to the ports merged by then, and later lookups allocate an
       entry of their own instead of merging.
   * - Core reset alone, slot 4 outstanding
     - The partition clears slot 4, the probe register and the miss port. A
       prefetch already sent to L2 stays outstanding as stale in
       ``l1i_l2_tags`` and its response is dropped, and one granted but not
       sent is forgotten (section 4.9). The arbiter grants no request on tag
       {cluster, 4} until the stale response has been dropped, so the
       partition's next prefetch, and any demand request behind it, wait for
       that response.
   * - Control reset alone
     - The prefetcher is in the core domain and is not affected.
   * - Power-on reset
     - Everything is cleared, ``l1i_l2_tags`` included, and no response is
       owed across it.

12.8 Verification
-----------------

The prefetch model of section 11.4 checks the rules of this section at the
level of messages, and each of its counterexamples is a directed case. The
bench of the final revision adds the run ``+test=prefetch`` with the cases
below. Line A is 0x0_0000_0100 unless a case says otherwise, so A+1 lies in
the next partition set and the next filter set. "Clusters 1 to 7 busy" means
that every port of clusters 1 to 7 fetches a new line whenever it is idle,
``l2_req_ready`` is high and L2 answers each request after 30 cycles, which
keeps a demand request presented at every other cluster.

.. list-table::
   :header-rows: 1
   :widths: 14 48 38

   * - Case
     - Stimulus
     - Checks
   * - next line
     - Cluster 0 port 0 fetches A, cold. After its ops, port 1 fetches A+1.
     - ``l2_req`` shows {0, 0} type 0 for A, then {0, 4} type 1 for A+1.
       Port 1 hits within 5 cycles.
   * - wrap
     - Port 0 fetches line 0x1_FFFF_FFFF, cold.
     - {0, 4} type 1 for line 0.
   * - next line cached (``PROBE_READS_TAGS``)
     - Port 1 fetches A+1 and is served, and 16 cycles later port 0 fetches
       A.
     - No request for A+1.
   * - next line outstanding (``PROBE_SEES_ENTRIES``)
     - Port 0 fetches A in cycle a, and port 1 fetches A+1 in cycle a+1,
       a+2 or a+3, one run each.
     - One request for A+1, on tag {0, 1} with type 0, none on {0, 4}. Both
       ports get their ops.
   * - merge and replay (``LOOKUP_SEES_PREFETCH``)
     - Port 0 fetches A. L2 holds {0, 4} for 100 cycles. Port 1 fetches A+1
       while {0, 4} waits for L2, in another run while {0, 4} is still
       presented (``l2_req_ready`` low), and in further runs with its lookup
       in each cycle from the header t of {0, 4} to t+4.
     - One request for A+1. Port 1 gets A+1's ops from the {0, 4} fill, or
       hits after t+4.
   * - one prefetch
     - Port 0 fetches A and port 1 fetches C (0x0_0000_0300) in the next
       grant. After {0, 4} has filled, port 2 fetches D (0x0_0000_0500).
     - A+1 and D+1 are prefetched, C+1 is not.
   * - back-invalidated prefetch (``INV_SEES_PREFETCH``)
     - Port 0 fetches A. L2 holds {0, 4} for 300 cycles. Once {0, 4} has
       been looked up, clusters 1 to 7 in turn fetch one line each of A+1's
       filter set (A+1 plus k x 0x200, k = 1 to 7) until the filter evicts
       A+1. After the acknowledge, L2 returns A+1. A+1 is then uploaded with
       new code and launched, and port 0 fetches A+1.
     - Cluster 0 gets the new code of A+1. The fill of {0, 4} wrote no tag.
   * - upload against a prefetch
     - Port 0 fetches A. An upload of A+1 is timed, one run each, so that
       its invalidation probes cluster 0 while {0, 4} is presented, while it
       waits for L2, in each cycle from t to t+4 and after t+4. Launch, then
       port 0 fetches A+1.
     - New code of A+1. Every acknowledge returns and the upload closes.
   * - flush of a merged port (``FLUSH_CLEARS_PREFETCH``)
     - Port 0 fetches A. L2 holds {0, 4} for 100 cycles. After A's ops,
       port 0 fetches A+1, which merges, and is flushed in cycle f. Port 0
       fetches E (0x0_0000_0700) in cycle f+1.
     - No pair of A+1 at port 0 after cycle f+1. E's ops arrive. A+1 hits
       afterwards.
   * - promotion on merge (``PROMOTE_ON_MERGE``)
     - Clusters 1 to 7 busy. Port 0 fetches A and is flushed before its
       request's transfer, then fetches A+1, which merges with slot 4 behind
       the orphan. In a second run port 0 is not flushed and fetches A+1
       after A's ops, while {0, 4} is presented with type 1.
     - Cluster 0's ``miss_type`` is 0 from the cycle given in section 12.3.
       No other cluster has more than two transfers between that cycle and
       the transfer of {0, 4}. Port 0 gets A+1's ops.
   * - merged prefetch behind demand misses (review finding P1)
     - Clusters 1 to 7 busy. Cluster 0's ports 0 to 3 fetch A and B1 to B3
       (0x0_0000_1000 plus k x 0x40, k = 0 to 2), cold, in consecutive
       cycles. After A's ops port 0 fetches A+1, which merges with slot 4
       while it waits in REQ. Ports 1 to 3 fetch a new cold line each time
       they are served.
     - {0, 4} is transferred with type 0 within two choices of cluster 0's
       miss port after the merge. Port 0 gets A+1's ops.
   * - promotion after a replay (review finding P3)
     - Port 1 is flushed with its miss outstanding and fetches C while {0, 4}
       is presented with type 1, so its lookup waits for its orphaned slot
       and allocates in a replay that compares in cycle c.
     - ``miss_type`` 0 from cycle c+2.
   * - promotion on queue (``PROMOTE_ON_QUEUE``)
     - Clusters 1 to 7 busy. Port 0 fetches A. After A's ops, with {0, 4}
       presented with type 1, port 0 fetches C (0x0_0000_0300), cold.
     - {0, 4} is promoted and transferred, then {0, 0} for C. No other
       cluster has more than two miss transfers between C's fetch transfer
       and the transfer of {0, 4}, nor between that and the transfer of C's
       miss. Every op matches the reference model.
   * - core reset with a prefetch at L2 (``PREFETCH_TAG_HELD``)
     - Port 0 fetches A. L2 takes {0, 0} and {0, 4} and holds both
       responses. ``rst_core_n`` is low for 16 cycles. After the sweeps port
       0 fetches C (0x0_0000_0300), and after C's ops port 1 fetches C+1. L2
       returns A's stale response 100 cycles after the sweeps, the stale
       response of A+1 300 cycles after them, and other requests after 30
       cycles.
     - No ``l2_req`` on {0, 0} before A's stale response and none on {0, 4}
       before A+1's stale response has been taken. C and C+1 reach the ports
       with their own code.
   * - type at the transfer
     - Clusters 1 to 7 busy. Port 1 of cluster 0 fetches C while {0, 4} is
       presented with type 1, with its transfer swept over the cycles around
       the transfer of {0, 4}.
     - On every transfer, in every run, ``l2_req_type`` equals cluster 0's
       ``miss_type`` at its pins in the transfer cycle.
   * - victim choice
     - Four lines of A+1's partition set (A+1 plus k x 0x40, k = 1 to 4) are
       cached in cluster 0. Port 0 fetches A, and port 1 fetches A+1 plus
       0x140, timed by L2 so that its header follows the {0, 4} header at
       t+2. Then each of the six lines is fetched once.
     - A+1 and A+1 plus 0x140 hit. Of the four older lines, the two in the
       ways that the PLRU named miss and the other two hit.
   * - other resets
     - A control reset alone, and in another run a power-on reset, while
       {0, 4} waits for L2.
     - After the control reset the prefetch completes and A+1 hits. After
       the power-on reset the bench's L2 drops what it owed and every later
       op matches.
   * - flush at the trigger
     - Port 0 fetches A and is flushed in each cycle from its transfer to its
       miss decision, one run each.
     - A request for A+1 is sent exactly when one for A is sent.

The bench classes a request as a hit only when no fill can have evicted its
line, and it counts prefetch fills among these. The figures of section 11.3
are measured again with the prefetcher, and the hit latency and the filter
rate must still meet their goals.

The partition's own bench of the final revision runs ``+test=workload``,
``+test=prefetch`` and ``+test=partition``. The last holds four cases: a
replacement check of every set against the tree PLRU, with prefetches held
at L2 and the sets taken one at a time, an upload of each of the four ways of
one set, an upload that poisons a miss on which two ports wait, and hits on
every port while ``op_ready`` is mostly low.

12.9 Implementation of the final revision
-----------------------------------------

The final partition is built by the partition's flow from the patched
sources, with the base's outline, pins, pin order, macros and grid (run 28).
The final top is an ECO on the base top's routed database
(``make final-top``), with the final partition's views, and keeps the
outline, the pins, the macros, the grid, the clock tree and every untouched
cell and wire:

* The patched sources are synthesised as the base's are. The top's only
  functional change is the arbiter's (section 12.4).
* ``flow/l1i_top/final_patch.py`` cuts the netlist patch from that
  synthesis. Register names match between the two syntheses and the routed
  database. A register is changed when it is new, or when the logic in front
  of its D input reads a new register. Every other register keeps the base's
  next-state function, since the final arbiter with every new register at
  zero is the base arbiter, and a function that does not read the new
  registers equals its value there. The patch holds these registers' input
  cones, gate for gate, from register outputs, ports, partition pins and
  constants. On the base top of run 46 it holds 12 new registers (the type
  bit of the four slices and the prefetch bit of the eight views), 23
  changed ones (``last_grant``, ``ready_grant`` and 12 bits of ``blocked``)
  and 609 gates. No clock gate, macro input, partition input or output port
  reads a new register.
* ``flow/l1i_top/final_eco.tcl`` makes the patch in the routed database:
  each new register is the scan twin of its sibling (the register of the
  same cluster's tag bit 0), on the sibling's clock leaf and scan enable,
  and is stitched into the sibling's chain after it. Each changed register's
  D input, or the first hold cell in front of it, moves to the new cone. The
  old gates that then drive nothing are removed (136 on run 46). The
  partitions take the final partition's LEF master. Its obstructions are
  written layer by layer (``abstract_obs.py``): four M2 to M4 wires of the
  final partition run 0.59 um west of its core, where the base's had none,
  and M5 and M6 stay obstructed from the core's edge, clear of the top's
  M6 grid at the partitions' west edge. The top nets that the base routed
  on the newly obstructed ground (``final_strips.py``) are routed again.
* The new gates are spread to 5 um bins with room (at most 30% of a bin's
  area in cells) and padded by 4 sites before the legalisation, since at
  their pins' mean most of them fell into one 20 um stretch beside the
  arbiter's old logic, where the router did not converge (run 47).
* The apply session of the routed ECO (section 9.3) places the new cells
  with every other cell fixed and routes what changed. ``FINAL_ECO_ROUNDS``
  rounds of the routed ECO follow on the final partition's views, then the
  SLVT twins listed in ``flow/l1i_top/final_twins.txt`` (chosen on run 47's
  sign-off extraction) and the finish.

The routed SDC of the base loses the case analysis on ``miss_tag[2]`` and
``miss_type[0]`` (section 12.4) and keeps the rest. Sign-off's ``equiv``
proves the final netlist equal to the final synthesis register by register,
and its ``frozen`` check holds the pins, pin order and outline to the base.

13 Status
=========

The RTL is frozen as of commit be906c8, with ``BUFFER_OPS`` at 10 (section
3.8). Any later change to a file under ``rtl/`` or ``macros/`` needs a reason
from a report, a review finding or a failing test, named in its commit. A
change to the architecture is reviewed as the plan was. The partition outline
(97.2 x 144.72 um) and its pin positions are fixed from the freeze on, so that
the top and the final RTL drop build on the same abstract.

13.1 Changes after the freeze
-----------------------------

Each change to the frozen RTL is listed below with the report, review case or
failing test that called for it.

=======  =========================  ============================================
Commit   Unit                       Reason and change
=======  =========================  ============================================
e4dc080  ``l1i_predecode``          top run 14 router pass 2: 3,899 of 4,615
                                    markers in the class table's block. The
                                    opcode-class table is split into four
                                    copies, one for each word of the beat, each
                                    with its own read (section 4.2).
976bd34  ``l1i_filter``             routed top run 13, setup -148.8 ps compare
                                    to invalidation push. The invalidations are
                                    registered once more before the queues, the
                                    lookup start reserves room for that stage,
                                    and the transfers of clusters 4 to 7 are
                                    registered before the queues pop (sections
                                    4.5, 4.6).
976bd34  ``l1i_miss_arbiter``       top run 14 global route, setup -118.6 ps on
                                    ``blocked`` and ``ready_grant``. The
                                    requests are registered in the east column
                                    before the grant, and the grant is
                                    registered again before it travels, with
                                    hold-off and in-flight counts to match
                                    (section 4.4).
e7eef5f  ``l1i_predecode``          top run 20 global route: with the four copies
                                    of e4dc080 over one another, along the strip
                                    or in the east column, 1,383, 615 and 11,914
                                    gcells still overflowed, where the single
                                    table had routed globally with none on the
                                    same flow. The single table is restored
                                    (section 4.2).
7204c4e  ``l1i_miss_arbiter``       routed top run 26, setup -242.1 ps from
                                    ``ready_late[1]`` to ``queue_line[3][13]``:
                                    the request of clusters 0 to 3 was selected
                                    in the slice and travelled to the queue in
                                    the same cycle. It is now selected from the
                                    pins by the slice's grant copy and
                                    registered in the slice, which gives the
                                    queue the same request in the same cycle
                                    (section 4.4).
=======  =========================  ============================================
