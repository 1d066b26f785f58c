=================
MRE specification
=================

1 Design
--------

The multicast replication engine (``mre``) is the ingress replication stage of
a multicast VPN provider-edge router. The router has eight 800 Gb/s packet
pipelines with one engine in each. The engine is one hardened level, built
flat on ASAP7 at 1.0 GHz with about 48,000 placed instances and 14 SRAM
macros.

The parser sends one 128-bit multicast descriptor per cycle. The engine
hashes its (VRF, S, G) key into four indexes and reads all four ways of the
C-multicast route table at once. A hit gives a provider tunnel, whose entry
holds the head of a linked replication list and an upstream-assigned label.
The engine walks the list one node per cycle. Every node gives one 192-bit
copy descriptor to header edit, with a two-label MPLS stack pushed and the TTL
decremented. A miss, an invalid tunnel or an expiring TTL gives one copy
flagged for the CPU, on the same output. The copy scheduler holds the egress
credits of 32 ports and chooses among 24 walk contexts (``WALK_CONTEXTS``),
so one list streams while others wait for credit. Software writes the tables
through APB on its own clock, and each access takes one lookup or walk
cycle.

The pipeline's 512-bit unicast metadata bus and its valid cross the block
from west to east through exactly two flop stages.

The ports, registers and the outcome of every meeting of requests are given
in the MRE ports and registers document.

2 Clocks, resets and modes
--------------------------

The block has two clocks, which are asynchronous to each other. They are
listed below with their periods in each mode.

=============  ===========  ==========  =============
Clock          ``func``     ``shift``   Reset
=============  ===========  ==========  =============
``clk``        1.0 ns       10 ns       ``rst_n``
``apb_clk``    10 ns        10 ns       ``apb_rst_n``
=============  ===========  ==========  =============

Timing holds at SS, 0.63 V, 100 C with 5% on-chip variation, and hold is also
checked at FF. The SRAM macros have a typical-only timing model, which is
derated by a further 10%. The clock uncertainty is 30 ps for setup and 10 ps
for hold.

In ``shift`` the tester drives both clocks at 100 MHz, ``scan_en`` is 1 and
both resets are held high. In ``func`` ``scan_en`` is 0.

2.1 Reset structure
~~~~~~~~~~~~~~~~~~~

Both resets are active low and synchronous to their own clock, because the
chip's reset controller supplies them retimed and ASAP7 has no scan flop with
an asynchronous reset. Each domain registers its reset port once
(``core_reset``, which is high during reset, and ``apb_rst_q``) and resets its
logic from that register one edge later. The raw port reaches only that
register and the port's ready (``desc_ready``, ``apb_pready``), which it
clears at the first edge that samples it low. The ready stays low until the
internal reset has ended, so no port accepts a transfer while the logic
behind it is in reset. Every clock gate is forced open while its domain's
internal reset is asserted.

Registers that hold only data take no reset. Their contents are used only
while a valid bit, count or state that is reset marks them as loaded. The
table below lists them with the reset bits that qualify them, with bit counts
at 24 walk contexts.

==========================================  =====  ==========================
Registers                                   Bits   Qualified by
==========================================  =====  ==========================
Skid buffer entries                         256    head and spare valid bits
Compare stage (section 5, edge 1)           400    compare stage valid
Tunnel stage (section 5, edge 2)            60     tunnel stage valid
Context descriptor fields                   1,752  context active bit
Context list pointer and port               384    context active bit
Context walk-limit counts                   288    context active bit
Flow-order and age-order bits of contexts   1,152  context active bit
Switch and standby register fields          42     switch and standby valid
List read stage (section 5, edge 4)         16     read stage valid
Node register fields                        63     node register valid
Next-hop stage (section 5, edge 6)          32     next-hop stage valid
Copy register                               175    copy register valid
CPU queue entries                           180    queue counts
Output FIFO entries                         1,050  FIFO count
Table access command registers              15     table request
Table read-data register, ``clk`` side      128    table acknowledge
==========================================  =====  ==========================

The following registers also take no reset, although no reset bit qualifies
them:

* the two metadata stages, valid included, which pass the bus at every edge
* the credit input registers, valid included (section 7)
* the staging register and the APB read-data register, which hold what
  software last wrote or read (MRE ports and registers document, section 6)
* the FENCE busy register (``fence_busy_q``), which is loaded in the transfer
  that returns it
* the APB response data and error registers, whose outputs are masked while
  ``apb_pready`` is low
* the two reset registers and the three two-flop synchronizers (core reset and
  acknowledge on ``apb_clk``, request on ``clk``)

At 24 walk contexts 7,327 of the 7,758 flops take no reset. The tables keep
their contents through either reset.

2.2 Reset of one domain
~~~~~~~~~~~~~~~~~~~~~~~

A reset of ``clk`` alone clears the walk contexts, the fence marks, the CPU
queue, the output FIFO, the skid buffer and the clk side of the table access,
and sets the 32 credit counters to 0. It also clears the valid bits of the
pipeline stages, except those of the two metadata stages and the credit input
registers, which go on sampling their inputs. Work in flight is discarded.
The APB side goes on working, shows the reset in ``STATUS`` bit 0,
and ends table and fence accesses at once with an error while that bit is set.
Header edit is in the ``clk`` reset domain and advertises its credits again
after ``rst_n`` is released.

A reset of ``apb_clk`` alone clears the APB slave's state and its request.
Lookups and walks go on. After the reset the APB side raises a new request
only once its synchronized acknowledge is low, because the acknowledge
synchronizer takes no reset.

When both resets are asserted together, both sets of rules apply and they may
be released in either order. The behaviour at each port, edge by edge, is
given in the MRE ports and registers document, section 7.

2.3 Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~~~~~

Each reset must stay low for at least the length below. The lengths are
derived in section 16.4.

==============  ================================================
Reset           Minimum time low
==============  ================================================
``rst_n``       64 ``clk`` cycles and at least 6 ``apb_clk`` cycles
``apb_rst_n``   4 ``apb_clk`` cycles
==============  ================================================

The lengths hold for ``clk`` at 1.0 GHz with ``apb_clk`` at 100 MHz or slower.

3 Formats
---------

Bit 0 is the least significant bit of every format.

3.1 Descriptor
~~~~~~~~~~~~~~

The descriptor on ``desc_data`` has the fields below.

=======  =========================
Bits     Field
=======  =========================
31:0     buffer handle
39:32    IP TTL
42:40    traffic class (TC)
47:43    reserved, ignored
63:48    VRF
95:64    source address S
127:96   group address G
=======  =========================

The 80-bit key is ``desc_data[127:48]``, so key bits 79:48 hold G, 47:16 hold
S and 15:0 hold the VRF.

3.2 Hash
~~~~~~~~

The index of way *w* is the CRC-8 of the key with the polynomial of that way:
0x07 for way 0, 0x1D for way 1, 0x2F for way 2 and 0x9B for way 3. The CRC
starts at 0x00, takes key bit 79 first, and has no reflection and no final
XOR::

    crc = 0
    for i = 79 downto 0:
        feedback = crc[7] xor key[i]
        crc = (crc << 1) and 0xFF
        if feedback: crc = crc xor P

Two check values are listed below.

==========================  ============================
Key                         Indexes of ways 0 to 3
==========================  ============================
0x0000_0000_0000_0000_0001  0x07, 0x1D, 0x2F, 0x9B
0xE000_0001_0A00_0001_0007  0x55, 0x1F, 0xA3, 0x47
==========================  ============================

3.3 Table entries
~~~~~~~~~~~~~~~~~

A route entry is one 128-bit word. The entry of key *K* lives in way *w* at
index *index_w(K)*. The key field has the layout of section 3.1.

========  ===================================
Bits      Field
========  ===================================
79:0      key
87:80     tunnel index
88        valid
127:89    reserved
========  ===================================

A tunnel entry is one 64-bit word.

========  ===================================
Bits      Field
========  ===================================
10:0      list head (node pointer)
30:11     upstream-assigned label
31        valid
63:32     reserved
========  ===================================

A node is one 64-bit word. A node pointer is 11 bits, of which bits 10:8
select the list bank and bits 7:0 the address in the bank. The next pointer
and the last flag are placed on the read-data bits nearest the macro's address
pins.

========  ===================================
Bits      Field
========  ===================================
18:0      reserved
23:19     egress port
31:24     next-hop index
51:32     branch label
52        last
63:53     next pointer
========  ===================================

A next-hop entry is one 64-bit word.

========  ===================================
Bits      Field
========  ===================================
47:0      destination MAC
59:48     VLAN
63:60     reserved
========  ===================================

Reserved bits are stored and ignored.

3.4 Copy descriptor
~~~~~~~~~~~~~~~~~~~

The copy on ``copy_data`` has the fields below. TTL − 1 is the descriptor's
IP TTL minus one.

=========  ================================================================
Bits       Field
=========  ================================================================
31:0       buffer handle
39:32      outer label stack entry, TTL (TTL − 1)
40         outer label stack entry, bottom of stack (0)
43:41      outer label stack entry, TC
63:44      outer label stack entry, label
71:64      inner label stack entry, TTL (TTL − 1)
72         inner label stack entry, bottom of stack (1)
75:73      inner label stack entry, TC
95:76      inner label stack entry, label
143:96     destination MAC
155:144    VLAN
160:156    egress port
161        CPU flag
163:162    CPU reason (0 route miss, 1 invalid tunnel, 2 TTL expired,
           3 walk limit)
171:164    IP TTL (TTL − 1, or the received TTL in a CPU copy)
174:172    traffic class
191:175    zero
=========  ================================================================

A walked copy carries the node's branch label in the outer entry and the
tunnel's upstream-assigned label in the inner entry, both with the
descriptor's TC. Its port comes from the node and its MAC and VLAN from the
next-hop entry at the node's next-hop index. Its CPU flag and reason are 0. A
CPU copy carries the buffer handle, the CPU flag, the reason, the received TTL
and the TC, and every other field is zero.

4 Outcome of a descriptor
-------------------------

Every descriptor has exactly one of the outcomes below. The first rule that
applies decides.

=====  ==========================================  ==============================
Rule   Condition                                   Outcome
=====  ==========================================  ==============================
1      IP TTL is 0 or 1                            one CPU copy, reason 2
2      no way hits                                 one CPU copy, reason 0
3      the tunnel entry at the winning entry's     one CPU copy, reason 1
       tunnel index has valid = 0
4      otherwise                                   the list is walked
=====  ==========================================  ==============================

Way *w* hits when its entry is valid and its key equals the descriptor's key,
and the lowest hitting way wins. A walk starts at the tunnel's list head and
gives one copy per node, in list order, up to and including the node whose
last flag is set.

A walk ends at 2,048 copies. A context that has sent 2,048 copies and reads a
further node sends no copy for that node. One CPU copy with reason 3 takes its
place, and the context ends. This copy goes through the walker's own copy path
with an output slot and takes no credit. A looping list therefore cannot hold
the walker.

The flow identity of a walked descriptor is its winning route entry, given as
the way (2 bits) and the index (8 bits). Copies of one flow leave in
descriptor order on every egress port. Copies of different flows interleave
freely, also on one tunnel. The order among CPU copies, and between CPU copies
and other copies, is free. No copy is ever dropped or repeated.

5 Pipeline and latency
----------------------

The table below gives the pipeline of a descriptor with no contention, by
``clk`` edge from its transfer.

====  =======================================================================
Edge  Event
====  =======================================================================
0     descriptor transferred into the skid buffer
1     route ways sample the four indexes hashed from the skid buffer's
      output register, and the descriptor leaves the skid buffer with one
      walk context and one CPU-queue entry reserved
2     tunnel table samples the winning tunnel index straight from the
      compare, and hit, flow identity and reason are registered
3     the context is written for a route hit with a TTL above 1. If the
      tunnel is valid, the list head can load the switch register
      (section 6.4) and the CPU-queue entry is released. Otherwise the CPU
      copy enters the CPU queue and the context is released unused.
4     list bank samples the head
5     node register holds the node, and its park is decided in the
      following cycle
6     next-hop table samples the node's next-hop index
7     copy register holds the assembled copy
8     ``copy_valid`` rises from the output FIFO
9     copy transferred
====  =======================================================================

The latency figure ``FIGURE first_copy_cycles N`` is the number of edges from
the edge at which ``desc_valid`` and ``desc_ready`` meet for the first
descriptor to the edge at which ``copy_valid`` and ``copy_ready`` first meet.
It is 9 by design against a limit of 10. A descriptor that gives a CPU copy,
with no contention, has its copy transferred at edge 9 too.

Only the skid buffer ever holds a descriptor back. Every stage behind a macro
moves at every edge, because a macro's read data is valid only in the cycle
after its read edge.

The context registers are written at edge 3 for every walk candidate, before
the tunnel's valid bit has been checked. That bit arrives late from the
tunnel table, so it is kept out of the enables of the context clock gates. A
candidate whose tunnel proves invalid gives its context back without using
it.

6 Walk loop and scheduling
--------------------------

6.1 Walk loop
~~~~~~~~~~~~~

The walk loop is the one-cycle path from a list bank's clock through its read
data, the eight-bank select and the address select, back to the address and
chip-enable pins of all eight banks. In this section R is the node on the
banks' read data (read at the last edge) and N the node in the node register
(read one edge earlier). The address for the next edge comes from one of the
sources below, in this order of priority.

=====================================  ==========================================
Source                                 Used when
=====================================  ==========================================
none, or the APB address               a gap is made (section 6.3)
next pointer of N                      the last edge was a gap, and N is valid,
                                       not last and not parked
switch register                        N parks
next pointer of R                      R is valid and not last
switch register                        in every other case (R is last, or no
                                       walk read is in flight)
=====================================  ==========================================

The chip enable of bank *b* is set when bits 10:8 of the selected address
equal *b*. When a last flag is read, the switch register addresses the next
list in the same cycle, so a list end costs no cycle.

6.2 Parks
~~~~~~~~~

N parks when its port's counter is 0 (for a node that is not a CPU copy) or
when no output slot is free for it (section 6.3). Both conditions are read
from registers that are already updated for the node before N, so the decision
reaches the address select through a 32-to-1 select and an OR. The copy of a
parked node is not made. Its context keeps N's address and port and stops
walking. R is discarded if it belongs to N's walk or to the context that N's
last flag started from the switch register. A discarded read leaves its own
context unchanged and eligible, and a resumed context reads its parked node
again.

6.3 Gaps
~~~~~~~~

A gap is an edge at which the walk reads nothing. Gaps are made for a queued
CPU copy when it can have an output slot (see below), and for a waiting
list-bank or next-hop access from APB. A gap needs no park and costs exactly
one copy slot. The empty slot travels down the pipeline and carries the CPU
copy, which reserves an output slot, or gives the next-hop table a free edge
two edges later. A list-bank access takes the banks at the gap edge itself.
The switch register is not replaced at a gap edge, and after the gap the walk
resumes from the source that the gap displaced.

A waiting CPU copy and a waiting APB access share one gap, so neither waits
for the other. An APB access needs no output slot and gets its gap even while
the output FIFO is full.

No gap is made at the edge after a gap while the node register holds a valid
node that is not a last node, because the walk position would then be lost.
The edge after a refused one always allows a gap. A waiting APB access
therefore loses at most one edge, whatever the lookups, walks and CPU copies
do. The table access asks for its gap one edge after the synchronized request
rises, so the list bank is accessed at the second or third edge after that
rise and the next-hop table two edges after its gap. The resulting bound at
the APB port is given in the MRE ports and registers document, section 6.1.

A gap for a CPU copy needs one free output slot. A node in the node register
at the same edge then needs a second free slot, or it parks. After a node has
parked for want of an output slot, a gap for a CPU copy needs two free slots
until a node is committed. A register (``slot_wait``) holds this state, so the
park and gap decisions read registers only. While a node waits for a slot,
the CPU queue therefore never takes the last free slot. The walks get the
slots that ``copy_ready`` frees, at least one in turn with the CPU queue while
both want them, and a stream of CPU copies cannot stop a walk whose context is
eligible. The CPU queue keeps its turn as well, because once a node is
committed the next slot that both want goes to the CPU copy.

6.4 Switch and standby registers and scheduler
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The switch register holds the next context to walk. The scheduler fills it
with the oldest eligible context, where age is the order of descriptors. A
context is eligible when all of the following hold:

* it holds a walk that has not ended,
* it is neither the context of R or N nor already in the switch or standby
  register,
* every older context of its flow has ended,
* if it has a parked node, that node's port has credit or the context has
  reached the walk limit (section 4), because its walk-limit copy takes no
  credit.

A context may also wait in the switch register as the follower of an older
context of its flow that is still walking. Two cases are allowed:

* every unfinished older context of its flow is the context of N,
* its only unfinished older contexts of its flow are the context of R and the
  context of N, and N is a last node.

In the second case the follower is dropped if that last node parks. A
follower is used when its leader's last node is on the read data or in the
node register and no park or walk-limit stop occurs. It is dropped, and the
switch register is filled again, at any park or walk-limit stop, or when its
leader is no longer walking. A dropped follower returns to the waiting
contexts unchanged.

The standby register holds one more context behind the switch register. It
is loaded at every edge at which the switch register may change (listed
below). It then takes the direct successor of the youngest context in the two
registers, which is the next context of that context's flow, but only when no
eligible context is older than that successor. The context that it follows is
its leader. At the next such edge the standby context moves into the switch
register and is a follower of its leader under the rules above. If its
leader ends at that edge, it enters as a free context instead, as a context
chosen by the scheduler does. When the
switch register's follower is dropped, the standby context is dropped with it
and returns to the waiting contexts unchanged. The standby register feeds only
the switch register, never the bank address. With both registers a stream of
one-node lists of one flow is read at one node per cycle.

The switch register changes only at an edge at which it is used (a last flag,
a park, a resume after a gap or an idle walker), at an edge at which its
follower is dropped, or while it is empty. It then loads the standby context
if the standby register holds one that is not dropped at that edge, and
otherwise the scheduler's choice. A new context from edge 3 loads it directly
only when all of the following hold at that edge:

* the switch register is empty, or is used or dropped at that edge,
* the standby register is empty, or is dropped at that edge,
* no existing context is eligible,
* the new context has no unfinished older context of its flow.

Otherwise the scheduler picks the new context one cycle later. The first copy
of a descriptor on an idle engine still leaves at edge 9. The choice of the
next context, the choice of the successor and ``copy_ready`` stay out of the
walk loop.

6.5 Walk fence
~~~~~~~~~~~~~~

Every context has a fence mark. A write to ``FENCE`` sets the mark of every
context that holds a descriptor at that edge, and a context's mark clears
when it ends. The fence reads busy while any mark is set. A parked or waiting
context can hold a pointer into an old list for as long as credit is
withheld, so software reuses an unlinked node, list or tunnel entry only after
the fence has cleared.

7 Credits, output FIFO and CPU queue
------------------------------------

The scheduler keeps 32 credit counters of 8 bits. The credit link, its valid
included, is captured in input registers without reset and added to the
counter one edge later. A credit presented at the first edge that samples
``rst_n`` high is therefore counted. A credit captured while the reset is
asserted is added at an edge at which the counters are still held in reset,
so the raw ``rst_n`` need not gate the valid. A counter saturates at 255,
which a peer that keeps to the credit limit of the MRE ports and registers
document, section 4, never reaches. A committed copy that is not a CPU copy
takes one credit of its port, and a return and a take on one port in one
cycle both apply. The registered vector of ports with
credit (counter above 0 after the updates of this edge) feeds the park
decision. The rules seen at the port are in the MRE ports and registers
document, section 4.

The output FIFO holds 6 copies. It is a shift register, so that
``copy_data`` comes straight from flops. Every copy in flight reserves a slot
when it is committed at the park check, when a CPU copy is given a gap, or
when a walk-limit copy is made. ``copy_ready`` only pops the FIFO. A
registered slot free flag feeds the park and gap decisions.

The CPU queue holds 4 copies. A descriptor leaves the skid buffer only with
one queue entry reserved, and the entry is released at edge 3 unless the
descriptor gives a CPU copy. A queued CPU copy leaves in the next gap. Its
entry is removed when the gap reaches the copy register, three edges after
the gap, and a count of granted gaps keeps a second gap from being made for
the same entry. The walk-limit copy does not use the queue.

8 Table access
--------------

The APB slave on ``apb_clk`` stages the words of an entry and raises a level
request for a commit, a table read or a fence access. The request reaches
``clk`` through a two-flop synchronizer, and the table access unit performs
the access and raises a level acknowledge back through a second synchronizer.
The handshake has four phases. The command (table, index, write flag and 128
bits of data) and the read data are stable from the rise of the request to
the acknowledge and from the acknowledge to the fall of the request. While
the ``clk`` domain is in reset, no access is made and the acknowledge stays
low.

Each access takes one cycle from the lookup or the walk, as listed below.
The macro is accessed at the edge given, counted from the edge at which the
skid buffer is held or the walker gap is made.

==================  ===========================  ==========================
Access              Cycle taken                  Macro accessed at
==================  ===========================  ==========================
route way           skid buffer held one edge    the hold edge
tunnel              skid buffer held one edge    the hold edge + 1
list node           walker gap                   the gap edge
next hop            walker gap                   the gap edge + 2
fence               none                         none
==================  ===========================  ==========================

The read data of a table read is captured at the edge after the access, and a
fence read returns the busy flag in bit 0. The clk-side read-data register
keeps its value through ``rst_n``. A lookup that reads a way after the commit
edge sees the new entry, and a walk reads each node wholly old or wholly new.

The APB side has two clock gates, one for the staging register and one for
its read-data register. The rules that software sees, including errors, wait
states and the read-data register, are in the MRE ports and registers
document, section 6.

9 Memories
----------

All fourteen macros are the kit's ``fakeram_256x128`` (16.72 x 84.0 um) and
``fakeram_256x64`` (16.72 x 42.0 um). Each is single-ported, has every pin on
one vertical edge on M4 and its supply stripes on M4, and gives read data only
in the cycle after a read. The instances are listed below. Each is reached
through a wrapper (``mre_sram_256x128`` or ``mre_sram_256x64``) that holds the
macro as ``u_macro``.

================================  ====================  =====  =====================
Instance                          Macro                 Count  Contents
================================  ====================  =====  =====================
``u_route_way0`` to ``3``         ``fakeram_256x128``   4      route entries
``u_tunnel``                      ``fakeram_256x64``    1      tunnel entries
``u_list_bank0`` to ``7``         ``fakeram_256x64``    8      nodes, 256 per bank
``u_next_hop``                    ``fakeram_256x64``    1      next-hop entries
================================  ====================  =====  =====================

10 Floorplan
------------

The outline has an aspect ratio of 1.4 to 1 with the long edge east-west. The
core is sized so that the synthesized standard cells and the macros fill 52%
of it, with padding excluded. The die's width and height are each 0.032 um
plus a multiple of 0.256 um, the nearest such size to the outline, and the
core is inset so that whole rows fit. The chip places its eight engines on a
0.256 um grid, so the reserved tracks of section 13 stay on the chip's tracks
also when the block is mirrored. The outline is fixed at RTL freeze.

RTL freeze was first declared at the netlist with one key copy for each route
way (section 16.8), and the outline derived from that netlist is fixed, as
below. It is declared again at the RTL with the standby register (section
6.4), which was added for the one-copy-per-cycle requirement on one-node lists
of one flow. The outline stays as it was fixed. Later RTL changes need a
reason from a report, a review or a failing test.

==========================  ==========================================
Item                        At RTL freeze
==========================  ==========================================
die                         217.888 x 156.448 um (34,088 um2), 1.39:1
core                        215.676 x 154.170 um (33,251 um2)
starting utilization        52.04% (4,665 um2 of cells, 12,640 um2 of
                            macros)
==========================  ==========================================

The macros form one wall along the south edge, 84 um deep, ordered west to
east as the data flows. Macros face each other in pairs across a channel of
about 12 um, and the logic that reads them sits in that channel. A facing
pair is one macro in R0 and one in MY. The groups are listed below.

=================  ================  =============================================
Group              Macros            Arrangement
=================  ================  =============================================
route pair A       way 0, way 1      facing, read data toward the logic band
route pair B       way 2, way 3      facing, read data toward the logic band
tunnel             tunnel table      two rows above way 3, pins toward
                                     channel B
list cluster C     banks 0 to 3      two facing columns of two, address pins
                                     meeting at mid-height
list cluster D     banks 4 to 7      as cluster C, east of it
next hop           next-hop table    on top of cluster D, pins toward the
                                     rewrite logic
=================  ================  =============================================

The logic band above the wall holds, from west to east, the descriptor input
and hash, the compare merge, the contexts and scheduler, and the rewrite and
output FIFO. The APB slave is placed under the APB pins. The metadata pins
stand on the west and east edges just above the wall, bit i of ``meta_in``
on the same M4 track as bit i of ``meta_out``, and the descriptor and copy
pins stand above them. The metadata nets cross the logic band, or the wall
on M6 where the band is full. With the pins on the wall's own edges and every
metadata net over the wall, as first planned, global routing overflowed
(design review, row R27). The placer places both metadata stages; they are
not fenced.

The pins are placed by interface as below, off the reserved tracks.

=======  =====================================================  ========
Edge     Interfaces                                             Layers
=======  =====================================================  ========
west     descriptor, metadata in                                M4, M6
east     copy, metadata out                                     M4, M6
north    APB, credit, clocks and resets (``clk`` at the         M5, M7
         middle), scan
south    none
=======  =====================================================  ========

11 Clock plan
-------------

The ``clk`` pin is at the middle of the north edge. Its trunk, and every clock
net from the root down to the last buffer level before the flops, route on M6
and M7 only, apart from pin-access vias and stubs. The SRAM clock pins are
balanced with the registers rather than fed by a tree of their own, and the
eight list banks are held within 20 ps of each other. The skew of each clock
is at most 80 ps over all its registers and macro clock pins at every corner.
The ``apb_clk`` tree follows the same layer rule.

Clock gates are the kit's ``ICGx2_ASAP7_75t_L``, reached only through
``mre_clock_gate``. Their test enable takes ``scan_en``, so every register
shifts, and their enable is forced on during the internal reset.

12 Power grid
-------------

The grid has follow-pin rails on M1 and M2 and a mesh on M8 and M9, with via
stacks from M2 to M9 and from the macros' M4 stripes to M9. No supply strap
lies on M3 to M7. A via stack lands its M6 and M7 shapes off the reserved
tracks. The grid is fed at the block's M9 pins.

The static drop is at most 3% of the supply on each rail at the workload's
power. Each ``fakeram_256x128`` is taken as 5 mW and each ``fakeram_256x64``
as 3 mW at full rate, 50 mW for the fourteen macros. These SRAM powers are
estimates. The drop of the chip's own grid adds to this block's.

13 Manufacturability rules
--------------------------

Three rules from the product's failure analysis and route plan apply on top
of the kit. They only restrict, so the kit's DRC and LVS decks stand.

1. Clock nets from the root down to the last buffer level before the flops
   route on M6 and M7 only, apart from pin-access vias and stubs.
2. Every cell with five or more signal pins, and every clock gate, has one
   site of padding on each side, beyond the utilization figure. The cells are
   found by a query over the library before each legalization.
3. One M6 track and one M7 track in four are reserved for chip nets and carry
   no block shape. On the kit's grid of pitch 0.064 um and offset 0.016 um
   from the die's lower-left corner, they are the tracks whose index is a
   multiple of four, at 0.016 + 0.256 *m* um. The M6 and M7 track grids are
   built without them, and routing obstructions cover them.

The rules report reads the routed database and lists every exception to the
three rules. It must list none.

14 Scan and threshold voltage mix
---------------------------------

The design has full scan in 20 chains of at most 600 flops, stitched in
placement order and shifted at 100 MHz. The ``apb_clk`` flops are in chains of
their own, so no chain mixes the clocks and no lockup latch is needed. The
``clk`` flops must number at most 11,400. In the RTL ``scan_out`` is tied to 0
and the flow stitches the chains.

In the stitched netlist ``scan_out`` is defined only in ``shift``. In ``func``
most chains end on flops without reset, so after reset 16 of the 20 outputs
are unknown until those flops are loaded.

The cells are LVT. SLVT cells are at most 25% of the standard cells by count,
with fill, tap and decap cells excepted.

15 Targets and names
--------------------

The design targets are listed below with the figure that measures each.

==================  =================================  =====================================
Target              Value                              Measured by
==================  =================================  =====================================
throughput          1.0 G copies/s                     ``FIGURE copies_per_kcycle`` >= 990
first-copy latency  within 10 cycles                   ``FIGURE first_copy_cycles`` <= 10
clock               1.0 GHz at SS, 0.63 V, 100 C       sign-off timing
scan                20 chains of at most 600 flops     scan chain report
SLVT share          at most 25% of standard cells      cell report
IR drop             3% per rail                        sign-off power grid analysis
==================  =================================  =====================================

``FIGURE copies_per_kcycle N`` is the number of copies transferred in 1,000
cycles of the workload's steady state, with many flows, lists of 2 to 16
nodes, ample credit and ``copy_ready`` high. One list emits one copy per
cycle, so the engine keeps the rate while any list in flight has credit. A
list has credit when its context is walking or eligible (section 6.4) and the
port of its next node has credit.

The names below are fixed, because the locked limits use them.

==================  ================================================
Item                Name
==================  ================================================
level, top module   ``mre``
modes               ``func``, ``shift``
clocks              ``clk``, ``apb_clk``
size parameter      ``WALK_CONTEXTS`` (24, legal 8 to 24)
==================  ================================================

16 Main sizes and margins
-------------------------

16.1 Core area
~~~~~~~~~~~~~~

The macros take 4 x 16.72 x 84.0 + 10 x 16.72 x 42.0 = 12,640 um2. The
standard-cell area was estimated at about 4,400 um2, and trial synthesis at
24 contexts gave 4,380 um2 in a trial mapping (section 16.7). At 52% the
core is then (12,640 + 4,400) / 0.52 = 32,770 um2, or 214.2 x 153.0 um at
1.4 to 1. The nearest quantized die to that core is
214.304 um (837 x 0.256 + 0.032) by 153.120 um (598 x 0.256 + 0.032) before the
row inset. The floorplan derived the outline from the synthesized netlist
until RTL freeze. The frozen outline is given in section 10.

Across the wall, the four groups of two facing macros take
4 x (2 x 16.72 + 12) = 181.8 um, and the two metadata columns 16 um. That
leaves about 16 um of the 214 um for the spaces between groups. The tunnel and
next-hop columns stand 84 + 42 = 126 um tall, which leaves about 27 um of the
logic band above them and about 69 um elsewhere.

16.2 Walk loop budget
~~~~~~~~~~~~~~~~~~~~~

The walk loop is budgeted at SS below. The bank figures are the typical
model's 218 ps clock to data and 50 ps setup, each derated by 1.10, so the
result is an estimate.

=========================================  ========
Item                                       ps
=========================================  ========
period                                     1,000
bank clock to read data (218 x 1.10)       240
bank address setup (50 x 1.10)             55
setup uncertainty                          30
bank-to-bank clock skew                    20
left for selects, decode and wire          655
=========================================  ========

The 655 ps cover the eight-bank select, the next-pointer select, the address
select and decode, and about 110 um of wire. The park decision starts at a
register rather than at the read data, so it reaches the address select about
190 ps ahead of the next pointer. The banks need 50 ps of hold at every
corner. The hold delay is placed on the register branches (switch register,
node register, APB address) ahead of the address select, where the loop does
not pass.

The standby register adds no source to the address select. The loop reaches
it only through the release of the switch register, which sets the load
enables of both registers. The choice between the standby context and the
scheduler's choice is made from registers alone, so the loop ends at those
enables and reaches no data select.

16.3 Scan chains
~~~~~~~~~~~~~~~~

Twenty chains of 600 hold 12,000 flops. The ``apb_clk`` flops (about 300, an
estimate) take at least one chain of their own, so the ``clk`` flops are
limited to 19 x 600 = 11,400. Trial synthesis gave 5,922 flops at 16
contexts and 7,409 at 24, both clocks together, so each context adds about
185 flops and the 24 contexts stay well inside the bound.

16.4 Reset lengths
~~~~~~~~~~~~~~~~~~

A reset of ``apb_clk`` needs one edge to reach ``apb_rst_q`` and one to reset
the logic with every clock gate open. It must also last until the ``clk`` side
has ended any access that the reset cut off and lowered its acknowledge,
because the acknowledge synchronizer takes no reset and the first request
after the reset must not meet the old acknowledge. Counted in ``apb_clk``
edges from the first edge that samples ``apb_rst_n`` low (edge 0), the request
of a cut-off access rises at edge 0 at the latest and is cleared at edge 1.
The ``clk`` side raises the acknowledge at most 9 ``clk`` cycles after the
request rises (MRE ports and registers document, section 6.1), which is before
edge 1 at the clocks of section 2.3. It sees the request fall within 3 ``clk``
cycles of edge 1 and lowers the acknowledge at the next ``clk`` edge, 4 ns
after edge 1 at most. The synchronized acknowledge is then low from edge 3.
The first request after a reset of 4 ``apb_clk`` cycles rises at edge 5 at
the earliest, which leaves one edge of margin.

A ``clk`` reset must also last until the APB side has seen it. The reset
reaches ``STATUS`` in up to three ``apb_clk`` edges, a pending request is then
aborted and dropped at the next, and the drop crosses back to ``clk`` in two
``clk`` edges. With one cycle of margin this gives 6 ``apb_clk`` cycles, so
both handshake sides are idle when ``rst_n`` is released. The 64 ``clk``
cycles cover the ``clk`` side alone (reset register, gates, request
synchronizer) with room to spare, and exceed 6 ``apb_clk`` cycles at the
nominal clocks.

16.5 Pin density
~~~~~~~~~~~~~~~~

The west edge carries 643 pins (130 descriptor and 513 metadata), the east
edge 707 (194 copy and 513 metadata) and the north edge 140 (85 APB, 10 credit,
4 clock and reset, 41 scan). On a 153 um edge there are 3,190 M4 tracks and
1,794 free M6 tracks, so the east edge uses 14% of the horizontal tracks with
a mean pin pitch of 0.22 um. Over the 84 um wall, three M6 tracks in four give
984 tracks, and the 513 metadata nets take about half of them.

16.6 Output FIFO and CPU queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``copy_ready`` high a copy holds its slot from its commit to its pop
three edges later, so four copies are in flight from commit to pop. The slot
free flag is one edge old, which counts one more. Six slots therefore cover
the 4 to 5 copies in flight, so a stream does not park on the slot flag while
``copy_ready`` is high. The FIFO entry is 192 bits, so every further slot
costs about 190 flops.

A descriptor holds its CPU-queue entry from edge 1 to edge 3, so at one
descriptor per cycle two entries are reserved at any time. A queued CPU copy
waits at least one edge for its gap, and its entry is freed three edges after
the gap, so an entry is held for about six edges. A stream of misses
therefore runs at about 0.6 descriptors per cycle (287 CPU copies in 500
cycles on the bench), not at one per cycle. A nearly full queue holds
descriptors in the skid buffer rather than losing a copy.

16.7 Walk contexts
~~~~~~~~~~~~~~~~~~

The number of walk contexts sets most of the standard-cell area. Fewer
contexts lower the copy rate under egress backpressure but not the peak rate,
and any number from 8 to 24 is acceptable. Trial synthesis was run at three
sizes with Yosys, mapped to ASAP7 LVT cells at SS. Its results are listed
below, with the 14 macros counted among the cells.

========  ========  ========
Contexts  Cells     Flops
========  ========  ========
8         17,911    4,691
16        21,629    5,922
24        28,110    7,409
========  ========  ========

``WALK_CONTEXTS`` is set to 24, the size that comes nearest to the planned
48,000 placed instances. The design stays below that figure, and it is
neither padded nor cut to reach it. The placed count is recorded with the
placement run.

16.8 Route key copies
~~~~~~~~~~~~~~~~~~~~~

The compare stage holds four copies of the 80-bit route key, one beside
each way's comparator. With a single copy, one register drove the four
comparators, which stand about 80 um apart along the macro wall, and the
first routed layout missed setup on that path by 178.8 ps at SS: 386 ps of
the path went from the key register's clock pin through two buffers to the
comparator input. The copies add 240 flops and no edge of latency.

17 Known limitations
--------------------

The built design has one known limitation. A stream in which every
descriptor misses runs at about 0.6 descriptors per cycle, because each
CPU-queue entry is held for about six edges (section 16.6). The copy-rate
target is set on lists and is not affected.
