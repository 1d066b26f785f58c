=================
MRE design review
=================

1 Findings
----------

The architecture of the engine was reviewed by working concrete cases through
it: ordinary operation, limits and mode changes, and budgets. Every fault
below was shown with a failing case. The fixes of rows R1 to R18 are part of
the MRE specification. Rows R19 to R23 were found by a second reading of the
plan, and all five were fixed in the design before the RTL was written. Rows
R24 to R26 are weaknesses of the built design. R26 is accepted with a reason,
and a later change fixes R25. Rows R27 and R28 were found in the layout runs,
and their fixes change the floorplan and power grid of the plan. Rows R29 to
R34 come from a review of two later changes, the bound on the wait of an APB
list-bank or next-hop access and the standby register behind the switch
register, and the second change fixes row R24. Rows R35 to R42 come from a
review of the clock rules that release 1.1 moves into the clock-tree and route
stages, worked from the clocking and floorplan sections of the specification
and the changed scripts alone. Row R43 was found by the skew check of run
34. Row R44 was found by a directed bench case after RTL freeze.

Bench runs are named by their plusarg (``+test=NAME``). The findings are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Two descriptors of one flow on a four-branch list with ample credit.
       The second context started only after the first had sent its last
       copy, so the banks idled for two to six edges per list.
     - serious
     - A follower of the same flow waits in the switch register and starts
       at the older context's last flag, so a list end costs no cycle within
       one flow either.
     - ``+test=workload``, single-flow phase
   * - R2
     - A flow parked on port 3 is moved to another tunnel whose list also
       holds port 3. Its next descriptor walks freely and its port-3 copy
       overtakes, because order was kept per list.
     - serious
     - Order is kept per flow. A context waits for every older unfinished
       context of its flow.
     - ``+test=flow_order``
   * - R3
     - A context reads its last node while a one-branch list is in the
       switch register. The scheduler reloads that list, and its node is
       read and sent twice.
     - serious
     - The scheduler never picks the walking context or the one in the
       switch register, and the register changes only at an edge that uses
       it.
     - ``+test=workload``, one-branch lists back to back
   * - R4
     - ``copy_ready`` is low at the start of a 16-branch list, or a next-hop
       write or a CPU copy arrives mid-list. Nothing after the credit check
       could hold a copy, so one was lost.
     - serious
     - Every reason for a copy to wait is decided before the copy is made,
       as a park or a gap, and every copy reserves an output slot first.
     - ``+test=backpressure``, ``+test=table_access``, ``+test=cpu_copies``
   * - R5
     - A context parks its last node while the next list's head, started by
       that last flag, is being read. The head read was lost, and the parked
       context later resumed from an unused next pointer.
     - serious
     - A parked context keeps its node's address and port and reads the node
       again. A discarded read leaves its own context unchanged and eligible.
     - ``+test=backpressure``, lists whose last node has no credit
   * - R6
     - An APB tunnel commit holds the hit register for a cycle, and the next
       descriptor's way read data, valid for one cycle only, is lost.
     - serious
     - Only the skid buffer holds descriptors. A route or tunnel access takes
       its table in a gap made by holding the skid buffer.
     - ``+test=table_access``
   * - R7
     - ``rst_n`` falls while ``desc_valid`` and ``desc_ready`` are high. The
       descriptor is accepted at the edge that clears the skid buffer, and
       the raw reset reaches every flop, which makes each one a port
       register.
     - serious
     - Each domain registers its reset once. The raw reset clears only the
       port's ready at once, and the logic resets one edge later. The
       metadata stages have no reset.
     - ``+test=reset_core``
   * - R8
     - A parked context holds a pointer into a list that software unlinks and
       reuses, so a packet leaves on the wrong ports or loops.
     - serious
     - The walk fence. Software reuses unlinked entries only after the fence
       has cleared.
     - ``+test=fence``
   * - R9
     - ``rst_n`` is held low for 1 ms during a route commit, and
       ``apb_pready`` stays low for 100,000 ``apb_clk`` cycles.
     - serious
     - The ``clk`` reset is synchronized into ``STATUS``, and a table access
       then completes at once with ``apb_pslverr``.
     - ``+test=reset_core``
   * - R10
     - One descriptor on an idle engine with a one-node list. The switch
       register added an edge, so the first copy left at edge 10 or 11.
     - serious
     - The tunnel table takes its index straight from the compare, and its
       read data loads the switch register directly. The first copy leaves at
       edge 9.
     - ``+test=workload``, ``FIGURE first_copy_cycles`` at most 10
   * - R11
     - A list that loops without a last flag holds the walker for ever while
       credit flows.
     - minor
     - A walk ends after 2,048 copies with one CPU copy.
     - ``+test=loop``
   * - R12
     - A context register behind a clock gate that no event opens during a
       synchronous reset keeps its power-up value.
     - minor
     - Every clock gate is forced open during its domain's internal reset.
     - four-state simulation after reset, ``+test=reset_both``
   * - R13
     - ``rst_n`` clears the read data after the acknowledge was raised, or
       ``apb_rst_n`` clears the staging while the ``clk`` side still sees the
       request.
     - minor
     - The staging, command and read-data registers take no reset and hold
       from request to acknowledge.
     - ``+test=reset_apb``
   * - R14
     - The 50 ps hold of the bank pins needs delay cells, which hold repair
       could place inside the walk loop.
     - minor
     - Hold delay goes on the register branches ahead of the address select.
     - placed timing of the walk loop
   * - R15
     - The scan bound of 12,000 flops counted the ``apb_clk`` chain twice.
     - minor
     - The ``clk`` flops are limited to 11,400.
     - scan chain report
   * - R16
     - A die of 214 um mirrored at the chip moves the reserved tracks off the
       chip's own.
     - minor
     - Die width and height are 0.032 um plus a multiple of 0.256 um.
     - floorplan check in CI
   * - R17
     - The park decision drives the bank address select in the same cycle,
       although the loop was said to hold no credit check.
     - minor
     - The path is stated and budgeted, starting from a registered vector of
       ports with credit.
     - placed timing of the walk loop
   * - R18
     - An APB list-bank access parked a node that had credit and cost three
       copy slots.
     - minor
     - The access takes one gap edge, at which the walk reads nothing.
     - ``+test=table_access``
   * - R19
     - A descriptor's CPU-queue entry was released at the compare, before the
       tunnel's valid bit was known. An invalid tunnel behind a run of misses
       then found the queue full, and the walk-limit copy had no path.
     - serious
     - Fixed in the design. The entry is released at edge 3, after the
       tunnel check. The walk-limit copy uses the walker's own copy path with
       an output slot.
     - ``+test=cpu_copies``, ``+test=loop``
   * - R20
     - Flows were told apart by the 8-bit way-0 index, so two unrelated flows
       that share it waited for each other, and one without credit held back
       one with credit.
     - serious
     - Fixed in the design. The flow identity is the winning route entry
       (way and index), which two installed keys never share.
     - ``+test=flow_order``
   * - R21
     - An APB list-bank access meets a parked node or a last node, and the
       walk resumes from the node register, so a copy is lost or repeated.
     - serious
     - Fixed in the design. After the gap the walk resumes from the source
       that the gap displaced, and the switch register is kept.
     - ``+test=table_access``
   * - R22
     - A credit returned at the first edge after ``rst_n`` met counters still
       in reset and was lost, so the port kept one credit less.
     - serious
     - Fixed in the design. The credit link is captured in registers
       without reset and added one edge later, when the counters have left
       reset.
     - ``+test=reset_core``
   * - R23
     - A CPU copy made its slot by parking the walking node, which discarded
       the read in flight and cost two to four copy slots, so misses pulled
       the rate below target.
     - minor
     - Fixed in the design. A CPU copy takes a gap, which costs exactly one
       copy slot.
     - ``+test=cpu_copies``
   * - R24
     - A stream of one-node lists of one flow. Only one follower can wait in
       the switch register, so the walk reads a node about every second
       cycle (60 copies in 119 cycles).
     - minor
     - Fixed in the design. A standby register behind the switch register
       holds the next context of the flow and feeds only the switch
       register, so the stream is read at one node per cycle with no new
       source at the address select (rows R31 to R34).
     - ``+test=workload``, one-branch lists back to back, before the fix.
       The rate with the standby register is not covered.
   * - R25
     - The node that meets the walk limit parks for lack of an output slot
       while its port has no credit. The context resumes only when that port
       gets credit, although the walk-limit copy takes none, so the copy and
       the later descriptors of the flow wait.
     - minor
     - Fixed in the design. A context parked at the walk limit is eligible
       whatever the credit of its port (MRE specification, section 6.4).
     - ``+test=loop`` covers the walk limit under credit stalls, and ends
       with a walk-limit copy that must leave within 12 cycles while its
       port's counter is 0.
   * - R26
     - ``apb_rst_n`` falls at the edge at which a clk-domain request rises.
       The request reaches ``clk`` and the entry is written, but the APB
       transfer never completes.
     - minor
     - Accepted. An access that meets the start of either reset may have
       taken effect, and software repeats it.
     - ``+test=reset_apb``
   * - R27
     - Global route of the placed design with the metadata pins on the west
       and east edges of the macro wall, as the plan has them. Over the wall
       M6 is the only east-west layer, and the metadata nets, the clock trunks
       and the logic nets that cross the wall all met there: 43,553 overflow
       after two congestion iterations (record ``global_route``).
     - serious
     - Fixed in the floorplan. The metadata pins stand on the west and east
       edges above the wall, bit for bit on the same M4 track at both edges,
       with the descriptor and copy pins above them. The metadata nets then
       cross the logic band, and overflow after two iterations fell to 7,266.
     - ``make check-floorplan``; the global-route figures of the routed run
   * - R28
     - The macros' M4 supply stripes joined the M9 mesh by a via stack at
       every crossing, and each stack's M6 landing blocked M6 tracks over
       the wall.
     - minor
     - Fixed in the power grid. One stack in four is kept on each stripe of
       each net (5,236 removed, 18,683 left); overflow after two iterations
       fell from 43,553 to 40,186 with the plan's pins.
     - ``signoff`` grid and ir checks of the routed run
   * - R29
     - An APB next-hop read while a CPU copy is queued at every edge and
       walks of multi-node lists are in flight. The synchronized request
       rises at edge s, and the table access asks for its gap from s + 1. A
       CPU gap at s + 1 makes s + 2 refuse the gap, because the node
       register holds a node that is not last. Edge s + 2 then makes no gap,
       so s + 3 allows one, and the CPU copy and the APB access share it.
       With the output FIFO full no CPU gap is made, and the access takes
       s + 2 alone. The next-hop table is read at s + 5 at the latest and
       the acknowledge rises by s + 6, within the 3 + 6 ``clk`` cycles of
       the stated bound. Held.
     - none
     - No change. The walker refuses a gap only at the edge after a gap and
       never for want of an output slot. The edges inside the table access
       unit (gap request one edge after the synchronized request,
       acknowledge at the capture edge) are taken from the MRE
       specification, sections 6.3 and 8, and were not checked against its
       RTL.
     - not covered
   * - R30
     - ``rst_n`` falls while a list-bank write waits for its gap. The
       acknowledge stays low, so S never comes, and the transfer ends with
       ``apb_pslverr`` once ``STATUS`` bit 0 is set, as in row R9.
       ``apb_rst_n`` falls while the acknowledge is high. The request
       clears at the second ``apb_clk`` edge of the reset, the ``clk`` side
       lowers the acknowledge a few ``clk`` cycles later, and the
       synchronized acknowledge is low before the minimum reset of 4
       ``apb_clk`` cycles ends, so the first access after the reset does
       not wait for it. Held.
     - none
     - No change. The bound is stated through S and applies outside a
       reset, as the paragraph that defines S says.
     - not covered
   * - R31
     - A stream of one-node lists of one flow, with contexts c0 to c3
       waiting and ample credit. Edge 1 reads c0 and loads c1 into the
       standby register with leader c0, and the switch register stays
       empty. Edge 2 reads nothing, moves c1 into the switch register as
       the follower of c0 and loads c2 behind it. From edge 3 on, c1, c2
       and c3 are read at one per edge, c1 while the last node of c0 is in
       the node register and the others while their leader's last node is
       on the read data, and each copy is committed once in descriptor
       order. With descriptors arriving one per cycle the walk settles at
       one read per edge after two empty edges. Held.
     - none
     - No change.
     - not covered
   * - R32
     - The same stream with c1 on the read data, c0 in the node register,
       c2 in the switch register (leader c1) and c3 in the standby
       register. If c0 parks, c1 is discarded, nothing is read, and c2 and
       c3 are dropped together and return unchanged. A walk-limit stop of
       c0 gives the same discard and drop with its walk-limit copy. A gap
       at that edge keeps both registers, and c2 is read at the next edge
       from c1's last flag in the node register. After two gaps in a row c1
       has ended, the follower flag of c2 is cleared, and c2 is read as a
       free context. A park that discards the leader of the standby context
       while the switch register holds no follower leaves the standby
       context, which is dropped one edge after it moves up because its
       leader is no longer walking. A ``clk`` reset clears the standby valid
       flag, and the standby data is used only under it. No context started
       ahead of an unfinished older context of its flow except as a
       permitted follower, and no copy was lost or repeated. Held.
     - none
     - No change.
     - not covered
   * - R33
     - Contexts a and b of one flow and c of another, one node each, in the
       age order a, b, c. Edge 1 reads a, loads c into the switch register
       as the oldest eligible context and b into the standby register with
       leader a. Edge 2 is a gap for a CPU copy. Edge 3 commits the last
       node of a and reads c, and b moves into the switch register marked
       as a follower of a, which ends at that same edge. At edge 4 a is no
       longer walking, so b is dropped and nothing is read. Edge 5 loads b
       into the switch register again and edge 6 reads it. Before the change b was read at edge 4,
       because a scheduler choice whose leader ends at the load edge is
       loaded as a free context. Two copy slots are lost after such a gap
       in mixed traffic. No copy is lost or repeated.
     - minor
     - Fixed in the design. When the standby context moves into the switch
       register, the follower flag is set only if its leader does not end at
       that edge, as for the scheduler's choice (MRE specification, section
       6.4). The end flag comes from registers, so the walk loop is not
       lengthened.
     - not covered
   * - R34
     - The walk loop with the standby register. The walker's address
       select keeps its four sources (APB address, next pointer of N,
       switch register, next pointer of R). The standby register feeds only
       the data select of the switch register, and the choice among the
       standby context, the scheduler's choice and a new context uses the
       registered drop flag and other register outputs. The loop reaches
       only the release of the switch register, which enables both
       registers, so no source and no logic level are added between the
       read data and the bank pins. The release now enables about 45 flops
       instead of about 23. Held.
     - none
     - No change. The release branch ends at register enables outside the
       budget of the MRE specification, section 16.2, and the placed timing
       of the walk loop should report it with the added load.
     - not covered
   * - R35
     - The eight list banks. The tree stage's leaf rules run while the
       macro clock pins are off the tree, so they never reach a bank's
       clock net. The timing ECO's clock-leaf repair can copy or move a
       register leaf driver whose input net also feeds the banks' clock
       buffers, which adds a load there and routes that net again. The
       shift is common to all eight banks.
     - minor
     - No change to the stages. The list-bank spread is measured on the
       final layout against its 20 ps limit.
     - ``make check-skew`` on run 29: list-bank spread 3.1 ps at SS
   * - R36
     - A driver copy or move in the timing ECO takes the wire off the
       driver's input net, a clock trunk, which is routed again with the
       other clock nets held but without the trunk step's blockages, so it
       can step down to M5 as the repair ECO's trunks did in run 20.
     - serious
     - The ECO counts the trunk shapes below M6 outside pin access after
       its route, and the rules report fails on any. Routing changed trunks
       through the route stage's trunk step is the fix if one appears.
     - ECO log of run 35, whose macro clock driver move took the wire off
       its trunk: 0 trunk shapes below M6 after the ECO's route;
       ``make rules-report`` on runs 35 and 36
   * - R37
     - A context's gated counter field, twelve registers 34 um long in two
       groups, gets a copy of its clock gate on the same CLK, ENA and SE
       nets. Both latches see the same enable, reset force and scan enable,
       and each copy keeps its own enable setup and hold checks against its
       own clock. Held.
     - none
     - No change.
     - sign-off setup and hold (clock-gating checks) on run 29
   * - R38
     - The metadata edge columns, 1,026 registers in two columns about
       12 um apart. Grouping at 20 um keeps each column whole and the span
       rule halves a leaf that crosses both along x, one half per column.
       Port budgets are read after the rules, and the feedthrough delays
       leave hundreds of ps of hold at the port registers. Held.
     - none
     - No change.
     - sign-off port budgets and skew at port registers on run 29
   * - R39
     - The tree stage's slew budget read register clock pins only, and
       never the SRAM clock pins or the clock pins of gate copies on far
       branches.
     - minor
     - Fixed before run 29. The check reads every register, macro and
       clock gate clock pin on the tree.
     - tree stage report ``tree_rules.txt`` on runs 29 and 30
   * - R40
     - The trunk step's blockages left M1 to M5 open over the union of all
       trunks' windows of pin access. A delay buffer's output pin lies 0.10
       to 0.64 um from its gate's clock pin and within 1 um of the buffer's
       input on the parent trunk, so the router could join output and gate
       below M6 inside the parent's window. The trial on release 1.0's
       global-route database (run 28) left 74 trunk shapes below M6.
     - minor
     - Fixed in part before run 29. Each window is also limited to half the
       gap to the nearest pin of any other trunk. Run 29's trunk step still
       left 34 shapes on 12 trunks. Fixed before run 34: the route stage
       runs up to four trunk passes, each after the first taking up only
       the trunks still below M6, with M1 to M5 blocked outside their own
       windows and the other trunks held.
     - droute log line "trunk shapes below M6" on run 29 (34 shapes) and
       on run 34's passes (50, 14, 0); rules report on run 34's route-stage database (0 trunk exceptions)
   * - R41
     - The timing ECO grouped a slow leaf's registers within the slew
       repair's 10 um, so a leaf that the tree stage kept whole was split
       into two or three groups after routing.
     - minor
     - Fixed before run 29. The ECO groups within ``CTS_LEAF_REACH``, as
       the tree stage does.
     - ECO log of run 29, in which no clock leaf was over 58 ps
   * - R42
     - Every clock net held as fixed wiring while the signals route. The
       blockages are on M1 to M5 only and are removed after the trunk step,
       so the reserved M6 and M7 tracks and the padding are not affected. A
       signal that cannot reach a pin beside a held via stack shows as a
       routing violation. Held.
     - none
     - No change.
     - droute log line "Route signals end" and sign-off DRC on run 29
   * - R43
     - An SRAM clock pin on a leaf of its own. The tree stage reads its
       slew on placement estimates, while the router may take the leaf
       over M2 to M5 around the macro's corner. Run 34's way 3 pin read
       55 ps on the estimate and 65.1 ps extracted, behind a BUFx12f
       25 um away, in a wire of 1.0 kohm that a larger driver does not
       shorten.
     - serious
     - Fixed in the timing ECO. A macro clock pin over 58 ps at SS on the
       extraction gets its driver moved beside the pin, outside the macro
       edge that the pin lies on, and the driver's trunk is routed again
       on M6 and M7. The moved arrival is timed by the ECO's own hold
       repair and swaps, and by sign-off.
     - ``make check-skew`` on runs 35 and 36 (way 3: 28.1 ps at SS in run
       35)
   * - R44
     - Every free output slot goes to a queued CPU copy, and a node parks
       when the CPU gap takes the last one. With the output FIFO full,
       ``copy_ready`` high one edge in three and a miss offered at every
       edge, 3,326 CPU copies and 5 of 16 walked copies left in 10,000
       cycles, and three walks whose ports held credit never ended.
     - serious
     - Fixed in the design. After a node parks for want of an output slot,
       a CPU copy takes a slot only while two are free, until a node is
       committed (MRE specification, section 6.3).
     - ``+test=cpu_copies`` ends with four walks behind a miss at every edge,
       which must send their 16 copies within 250 cycles.
