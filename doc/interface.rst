==========================
MRE ports and registers
==========================

1 Interfaces
------------

The multicast replication engine (``mre``) takes one multicast descriptor per
``clk`` cycle from the parser and sends copy descriptors to header edit. Header
edit returns egress credits on a separate ten-wire link. The pipeline's
unicast metadata bus passes through the block in two flop stages. Software
reaches the tables and a few registers through an APB slave on its own clock,
``apb_clk``.

Every signal is sampled and launched on the rising edge of its clock. Bit 0 of
every bus is the least significant. The layouts of the descriptor, the copy and
the table entries are given in the MRE specification, section 3, and the
outcome of a descriptor in its section 4.

2 Ports
-------

The ports are listed in the table below. The budget is the part of the clock
period taken outside the block, as an input or output delay from the clock
edge at the boundary, in the ``func`` mode. Every budget has a minimum of 0.
In the ``shift`` mode every port other than the clocks has 40% of the 10 ns
period. Every input is driven as by a ``BUFx4_ASAP7_75t_L`` and every output
drives 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 8 6 9 47

   * - Name
     - Width
     - Dir.
     - Clock
     - Edge
     - Budget
     - Meaning
   * - ``desc_valid``
     - 1
     - in
     - ``clk``
     - west
     - 450 ps
     - descriptor offered
   * - ``desc_ready``
     - 1
     - out
     - ``clk``
     - west
     - 450 ps
     - descriptor accepted (registered)
   * - ``desc_data``
     - 128
     - in
     - ``clk``
     - west
     - 450 ps
     - multicast descriptor
   * - ``copy_valid``
     - 1
     - out
     - ``clk``
     - east
     - 500 ps
     - copy offered (registered)
   * - ``copy_ready``
     - 1
     - in
     - ``clk``
     - east
     - 500 ps
     - copy accepted by header edit
   * - ``copy_data``
     - 192
     - out
     - ``clk``
     - east
     - 500 ps
     - copy descriptor (registered)
   * - ``crd_valid``
     - 1
     - in
     - ``clk``
     - north
     - 400 ps
     - credit return present
   * - ``crd_port``
     - 5
     - in
     - ``clk``
     - north
     - 400 ps
     - egress port of the returned credits (0 to 31)
   * - ``crd_count``
     - 4
     - in
     - ``clk``
     - north
     - 400 ps
     - number of credits returned (0 to 15)
   * - ``meta_in_valid``
     - 1
     - in
     - ``clk``
     - west
     - 550 ps
     - metadata valid from the parser
   * - ``meta_in_data``
     - 512
     - in
     - ``clk``
     - west
     - 550 ps
     - unicast metadata from the parser
   * - ``meta_out_valid``
     - 1
     - out
     - ``clk``
     - east
     - 550 ps
     - ``meta_in_valid`` two cycles later
   * - ``meta_out_data``
     - 512
     - out
     - ``clk``
     - east
     - 550 ps
     - ``meta_in_data`` two cycles later
   * - ``apb_psel``
     - 1
     - in
     - ``apb_clk``
     - north
     - 4 ns
     - APB select
   * - ``apb_penable``
     - 1
     - in
     - ``apb_clk``
     - north
     - 4 ns
     - APB access phase
   * - ``apb_pwrite``
     - 1
     - in
     - ``apb_clk``
     - north
     - 4 ns
     - APB write (1) or read (0)
   * - ``apb_paddr``
     - 16
     - in
     - ``apb_clk``
     - north
     - 4 ns
     - APB byte address
   * - ``apb_pwdata``
     - 32
     - in
     - ``apb_clk``
     - north
     - 4 ns
     - APB write data
   * - ``apb_prdata``
     - 32
     - out
     - ``apb_clk``
     - north
     - 4 ns
     - APB read data
   * - ``apb_pready``
     - 1
     - out
     - ``apb_clk``
     - north
     - 4 ns
     - APB transfer complete
   * - ``apb_pslverr``
     - 1
     - out
     - ``apb_clk``
     - north
     - 4 ns
     - APB transfer error
   * - ``clk``
     - 1
     - in
     - own
     - north
     -
     - core clock, 1.0 GHz, at the middle of the edge
   * - ``rst_n``
     - 1
     - in
     - ``clk``
     - north
     - 500 ps
     - core reset, active low, synchronous
   * - ``apb_clk``
     - 1
     - in
     - own
     - north
     -
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``apb_rst_n``
     - 1
     - in
     - ``apb_clk``
     - north
     - 4 ns
     - APB reset, active low, synchronous
   * - ``scan_en``
     - 1
     - in
     - both
     - north
     - 40%
     - scan shift enable, 0 in ``func``
   * - ``scan_in``
     - 20
     - in
     - chain
     - north
     - 40%
     - scan chain inputs
   * - ``scan_out``
     - 20
     - out
     - chain
     - north
     - 40%
     - scan chain outputs, defined only in ``shift`` (0 in the RTL, stitched by the flow)

3 Descriptor and copy transfers
-------------------------------

Both interfaces use valid and ready. A transfer takes place at every edge at
which valid and ready are both high, and at no other edge.

``desc_ready`` is a register and does not depend on ``desc_valid`` in the same
cycle. The parser may raise or drop ``desc_valid`` at any edge. The engine
accepts one descriptor per cycle into a two-entry skid buffer. A descriptor
waits in that buffer while no walk context or no CPU-queue entry is free, and
for one edge whenever an APB route or tunnel access takes its table.
``desc_ready`` is low while the buffer is full. Contexts are taken in
descriptor order, so the descriptors of one flow that waits for credit can
hold every context, and later descriptors of every flow then wait.

``copy_valid`` and ``copy_data`` come from registers. Once ``copy_valid`` is
high it stays high, with ``copy_data`` unchanged, until the copy is
transferred. ``copy_ready`` may stay low for any number of cycles. No copy is
lost or repeated while it is low, because every copy has an output slot before
it is made.

4 Credit link
-------------

Header edit holds the egress buffers and grants the engine credits per egress
port. The link has no ready. At every edge at which ``crd_valid`` is high,
``crd_count`` credits are returned for port ``crd_port``. A count of 0 adds
nothing.

The engine keeps one 8-bit counter per port. A returned credit is added to its
counter at the edge after it was sampled. A copy that is not flagged for the
CPU takes one credit of its own egress port when it is committed, and a port
whose counter is 0 gets no copy. A CPU copy takes no credit. The counter
update is the following, limited to 255::

    new count = count + returned credits − credits taken in that cycle

The peer must never have more than 255 credits outstanding on one port,
because returns beyond 255 are lost. Every counter is 0 after ``rst_n``, and
the peer advertises its credits again after ``rst_n`` is released.

5 Metadata feedthrough
----------------------

``meta_out_valid`` and ``meta_out_data`` sampled at any edge equal
``meta_in_valid`` and ``meta_in_data`` sampled two edges earlier. This holds
in every cycle, during either reset too, because the two stages have no reset
and no enable. Their value in the first two cycles after power-up is unknown.

6 APB slave
-----------

6.1 Transfers and wait states
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slave follows AMBA 3 APB (``apb_psel``, ``apb_penable``, ``apb_pready``,
``apb_pslverr``) with 32-bit data. ``apb_paddr[1:0]`` is ignored. The kinds of
transfer and their timing are listed in the table below. A clk-domain access
crosses to ``clk`` through a four-phase request and acknowledge, so it takes
several ``apb_clk`` cycles.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Transfer
     - Completion
   * - read of ``ID`` or ``STATUS``
     - first access cycle
   * - write of ``ID`` or ``STATUS`` (ignored)
     - first access cycle
   * - write of a table word that is not the entry's last word
     - first access cycle, staged only
   * - read of table word 1, 2 or 3
     - first access cycle, from the read-data register
   * - write of an entry's last word (commit)
     - clk-domain access
   * - read of table word 0
     - clk-domain access
   * - read or write of ``FENCE``
     - clk-domain access
   * - commit, word-0 read or ``FENCE`` access while ``STATUS`` bit 0 is 1
     - first access cycle, with ``apb_pslverr``
   * - any access to an unmapped address
     - first access cycle, with ``apb_pslverr``

Outside a reset, a clk-domain access raises its request at the edge that
samples the setup phase, so its first access cycle is always a wait state. If S is the
``apb_clk`` edge at which the output of the acknowledge synchronizer rises,
the request falls at S + 1, ``apb_pready`` is high from S + 2 and the
transfer completes at S + 3. A further clk-domain access raises its request
only once the synchronized acknowledge is low again.

The wait before S is bounded for every clk-domain access and under any
traffic, including a sustained stream of CPU copies, walks in flight and a
full output FIFO. The acknowledge rises at most 9 ``clk`` cycles after the
``apb_clk`` edge that raises the request. Up to 3 of them pass in the request
synchronizer and up to 6 in the access itself, of which one is a gap refused
while a walk holds its position (MRE specification, section 6.3). S is at the
latest the third ``apb_clk`` edge after the acknowledge rises. At the nominal
clocks the synchronized acknowledge of a previous access is low again before
the next setup phase, so a clk-domain access completes at most 9 ``clk``
cycles plus 6 ``apb_clk`` cycles after the edge that samples its setup phase.
For a setup phase sampled at an edge from F to R of a reset of ``apb_rst_n``
(section 7), the bound counts from R + 1.

While ``STATUS`` bit 0 is 1, a commit, a word-0 read or a ``FENCE`` access
ends with an error and has no effect, and a failed commit does not stage its
last word either. Staging writes of the other words and reads of words 1 to
3 always complete without error. Writes to ``ID`` and ``STATUS`` are ignored
without error.

``apb_pslverr`` is high only in a cycle in which ``apb_pready`` is high.
``apb_prdata`` is 0 unless ``apb_psel``, ``apb_penable`` and ``apb_pready``
are all high and ``apb_pslverr`` is low, and it is 0 in the completion cycle
of a write.

6.2 Address map
~~~~~~~~~~~~~~~

The map below is in bytes. Every word is 32 bits.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Address
     - Name
     - Contents
   * - 0x0000
     - ``ID``
     - identification, read only
   * - 0x0004
     - ``STATUS``
     - status, read only
   * - 0x0008
     - ``FENCE``
     - walk fence
   * - 0x1000 to 0x4FFF
     - route ways
     - way ``paddr[15:12] − 1``, index ``paddr[11:4]``, word ``paddr[3:2]``
   * - 0x5000 to 0x57FF
     - tunnel table
     - index ``paddr[10:3]``, word ``paddr[2]``
   * - 0x6000 to 0x67FF
     - next-hop table
     - index ``paddr[10:3]``, word ``paddr[2]``
   * - 0x8000 to 0xBFFF
     - list nodes
     - node pointer ``paddr[13:3]`` (11 bits), word ``paddr[2]``
   * - any other address
     - unmapped
     - ``apb_pslverr``, reads 0, writes have no effect

6.3 Registers
~~~~~~~~~~~~~

The ``ID`` register holds a fixed value.

======  =====  ======  ==========================
Bits    Field  Access  Value
======  =====  ======  ==========================
31:0    ID     RO      0x4D524501
======  =====  ======  ==========================

``STATUS`` shows the state of the ``clk`` reset domain. Bit 0 follows
``core_reset``, the register that samples ``rst_n`` and is high during reset
(section 7), through a two-flop synchronizer, so it changes at the second or
third ``apb_clk`` edge after ``core_reset`` does. ``apb_rst_n`` does not reset
the synchronizer, so ``STATUS`` is valid in every transfer.

======  ============  ======  ============================================
Bits    Field         Access  Meaning
======  ============  ======  ============================================
0       CORE_RESET    RO      1 while the ``clk`` domain is in reset
31:1    reserved      RO      0
======  ============  ======  ============================================

``FENCE`` starts and reports a walk fence. A write of any data marks every
walk context that holds a descriptor at the ``clk`` edge at which the write is
performed. A read returns BUSY as it stands at the ``clk`` edge of the read.
A marked context stays marked until it ends, and a further write adds the
contexts then in use to those already marked.

======  ============  ======  ============================================
Bits    Field         Access  Meaning
======  ============  ======  ============================================
0       BUSY          R       1 while any marked context has not ended
31:1    reserved      R       0
31:0    START         W       any value starts a fence
======  ============  ======  ============================================

A context holds a descriptor from the edge at which the descriptor leaves the
skid buffer. It ends when the copy of its last node is committed, when its
walk-limit CPU copy is made, or two edges after it left the skid buffer when
the descriptor gives a CPU copy instead of a walk. BUSY can stay high as
long as credit is withheld from a port on which a marked context is parked.

6.4 Table windows
~~~~~~~~~~~~~~~~~

Each table entry is reached as a group of 32-bit words. Word *n* holds bits
32\ *n* + 31 to 32\ *n* of the entry, so word 0 holds the least significant
bits. The windows are summarized below.

=============  ==========  ==========  =====  =========
Table          Entry bits  Index bits  Words  Last word
=============  ==========  ==========  =====  =========
route way *w*  128         8           4      3
tunnel         64          8           2      1
next hop       64          8           2      1
list node      64          11          2      1
=============  ==========  ==========  =====  =========

A write goes to a four-word staging register, which is shared by all tables
and selected only by the word number. A write of an entry's last word loads
that word and commits all staged words of the entry's size to the table,
entry and way that the last word's address names. The transfer completes when
the entry has been written. Reserved bits are stored and read back as written.

A read of word 0 reads the addressed entry from its table into a 128-bit
read-data register and returns word 0. One read-data register serves every
table. A read of word 1, 2 or 3 returns that word of the register without a
table access, so it gives the entry of the last word-0 read, whatever table
and entry its own address names. A ``FENCE`` read and a commit leave the
register unchanged. After a read of a 64-bit table, words 2 and 3 of the
register are not specified.

6.5 Table initialisation and programming
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No table is initialised by the hardware, and an entry that was never written
holds a random value in silicon. After power-up, software must clear the
valid bit of every route entry in the four ways and of every tunnel entry
before the first descriptor is sent. List nodes and next-hop entries need no
clearing, because they are read only through valid tunnels and lists.

A flow on a new tunnel is installed by writing the tunnel entry, then the
list nodes, then the route entry. No descriptor reaches the tunnel before the
route entry is written, so its list is complete by then. A tunnel that a
valid route entry already names is given a new list by writing the new nodes
first and the tunnel entry last. An unlinked node, list or tunnel entry is
reused only after a fence, that is, after a ``FENCE`` write followed by reads
of ``FENCE`` until BUSY is 0.

7 Resets at the ports
---------------------

Each reset input is registered once in its own domain, and the logic resets
from that register one edge later. In the table below, *F* is the first edge
that samples the reset low and *R* the first edge that samples it high again.
The minimum length of each reset is given in the MRE specification, section 2.
When both resets are asserted together, both columns apply.

.. list-table::
   :header-rows: 1
   :widths: 16 50 34

   * - Interface
     - ``rst_n`` alone
     - ``apb_rst_n`` alone
   * - descriptor
     - ``desc_ready`` is low at every edge from F + 1 to R + 1 and high after
       R + 1. A descriptor transferred at F is discarded with the rest of the
       work in flight.
     - not affected
   * - copy
     - Copies transferred up to and including F + 1 stand. ``copy_valid`` is
       low after F + 1 until new copies are made, and no further copy of a
       descriptor accepted before the reset is sent.
     - not affected
   * - credit
     - Credits sampled at edges from F to R − 1 are ignored. Every counter is
       0 after the reset. A credit sampled at R is counted.
     - not affected
   * - metadata
     - not affected
     - not affected
   * - APB
     - Register accesses and staging writes complete normally. While
       ``STATUS`` bit 0 is 1, clk-domain accesses end with an error as in
       section 6.1. A clk-domain access that is under way when the ``clk``
       domain enters reset either completes normally or ends with
       ``apb_pslverr``. It may have taken effect in both cases, so software
       repeats it.
     - ``apb_pready`` is low after F and rises at R + 1 at the earliest, so no
       transfer completes before R + 2. A clk-domain access under way at F,
       including one whose request rises at F, may take effect although its
       transfer never completes. A register access or staging write whose
       setup phase is sampled at an edge from F to R completes at R + 2. A
       clk-domain access whose setup phase is sampled at an edge from F + 1 to
       R raises its request at R + 1 at the earliest, once the synchronized
       acknowledge is low. The staging and read-data registers keep their
       contents but are not defined for software.

The tables keep their contents through both resets. After ``rst_n`` every walk
context, the CPU queue, the output FIFO, the skid buffer and every fence mark
are cleared, so ``FENCE`` reads 0.

8 Requests that meet
--------------------

The table below gives the outcome wherever two requests can meet on one
address or resource. Where it says that the order is free, the testbench must
accept either order.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - APB route write and a lookup of the same route entry
     - The commit writes the way at an edge at which no descriptor leaves the
       skid buffer. A descriptor that left the skid buffer before that edge
       sees the old entry, and one that leaves after it sees the new entry.
   * - APB tunnel write and a lookup that reads the same tunnel entry
     - As for a route write. The commit takes the tunnel table one edge after
       its skid-buffer hold.
   * - APB list-node write and a walk that reads the same node
     - The write takes one edge at which the walk reads nothing. A walk reads
       the node wholly old or wholly new, and a read after the write's edge
       sees the new node. No copy is lost or repeated, also when the write
       meets a parked node or a last node.
   * - APB next-hop write and a copy that reads the same entry
     - The write takes the table at one edge at which no copy reads it. Each
       copy carries the MAC and VLAN of one entry version, old or new.
   * - One key valid in two route ways
     - The lowest hitting way wins, and its entry is the flow identity.
   * - Route entry rewritten with another tunnel index while copies of its
       flow are parked
     - The entry is the same flow, so the later descriptors' copies still
       follow the earlier ones on every egress port.
   * - Key moved to another way or index
     - The new entry is another flow, and the order between copies made
       through the old and the new entry is free.
   * - Two descriptors of one flow
     - Their copies leave in descriptor order on every egress port.
   * - Descriptors of different flows, including flows on one tunnel
     - The order between their copies is free.
   * - A CPU copy and any other copy
     - The order is free. Every CPU copy is made exactly once. A CPU copy and
       a node copy can both take an output slot at one edge while two are
       free. When they meet on the last free slot, the CPU copy takes it and
       the node parks. After a node has parked for want of an output slot, a
       CPU copy takes a slot only while two are free, until a node is
       committed. While a node waits for a slot, the CPU queue therefore never
       takes the last free slot, and once a node is committed the next slot
       that both want goes to the CPU copy (MRE specification, section 6.3).
       APB gaps take no output slot.
   * - Credit return and consumption on one port in one cycle
     - Both apply, as in section 4.
   * - Walk fence
     - BUSY reads 1 while any context marked by a ``FENCE`` write has not
       ended and clears when the last of them ends. Software reuses an
       unlinked node, list or tunnel entry only after BUSY reads 0. Contexts
       that start after the write are not marked.
   * - Table read while a write to the same entry is staged
     - The read returns the entry as stored in the table. It leaves the
       staging register unchanged, and a staging write leaves the read-data
       register unchanged.
   * - Staging words written in any order
     - Only the word number selects the staging word. Words other than the
       last may be written in any order and at any entry address, and the
       last word's write commits. A staged word that was not written since
       the previous commit keeps its earlier value and is committed with it.
   * - Access to an unmapped address
     - Completes in its first access cycle with ``apb_pslverr``, reads 0 and
       has no effect.
   * - Write to ``ID`` or ``STATUS``
     - Completes in its first access cycle without error and has no effect.
   * - APB access during a reset
     - As in section 7.
