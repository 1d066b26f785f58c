==========================================================================
Output-slot arbitration, walk-limit resume and derated SRAM checks (run 39)
==========================================================================

1 Why
-----

Two faults of the RTL and one constraint weaker than the specification
were mended together, and the block was laid out again from an empty build
folder and signed off once.

* Every free output slot went to a queued CPU copy, and a node parked
  whenever the CPU gap took the last one. With the output FIFO full,
  ``copy_ready`` high one edge in three and a miss offered at every edge,
  3,326 CPU copies and 5 of 16 walked copies left in 10,000 cycles, and
  three walks whose ports held credit never ended (review table, R44).
* A context parked at the walk limit was eligible only when its port had
  credit, although its walk-limit copy takes none (review table, R25).
* Both SDCs derated the fakeram delay arcs only. In OpenSTA
  ``-cell_delay`` does not scale timing checks, so the SRAM setup and hold
  checks read the Liberty's 50 ps against the 55 ps that the walk-loop
  budget counts (specification, section 16.2).

2 Changes
---------

* ``mre_walker.sv``: after a node parks for want of an output slot, a CPU
  copy takes a slot only while two are free, until a node commits (register
  ``slot_wait``). The park and gap decisions still read registers only.
  APB list-bank and next-hop gaps take no output slot and are unchanged.
* ``mre_scheduler.sv``: a context parked at the walk limit is a candidate
  whatever its port's credit.
* Both SDCs: ``set_timing_derate -late 1.10 -cell_check`` and ``-early 1.10
  -cell_check`` on the fakeram cells. On the floorplan database a list
  bank's address pin read 55 ps of setup and 55 ps of hold against 50 ps
  each before.
* Bench: ``+test=cpu_copies`` ends with four walks behind a miss at every
  edge (16 copies within 250 cycles), ``+test=loop`` with a walk-limit copy
  while its port's counter is 0 (within 12 cycles of ``copy_ready``'s
  return), and ``+test=flow_order`` with 48 descriptors of one flow that
  resume one credit at a time. The first two fail on the RTL before the
  change::

      BENCH FAIL 4 of 16 walked copies sent in 250 cycles among 78 CPU copies (test cpu_copies, ...)
      BENCH FAIL no walk-limit copy 12 cycles after copy_ready returned, 2048 walked copies sent, FENCE BUSY 1 (test loop, ...)

  The third catches a wait-matrix mutant that the new RTL's mutant sample
  left alive.
* Flow: the global route repairs hold to 10 ps instead of 30 ps, and the
  global-route stage balances the list bank clocks (section 3).

3 List bank spread
------------------

The first attempt stopped at the end of the tree stage (5,014 s)::

    Bank spread clk      8 banks    19.6 ps (budget 15)
    Macro and gate clock-pin slew    54.8 ps at u_walker.u_list_bank4.u_macro/clk (budget 55)
    Error: tree.tcl, 725 Tree rules missed: list bank spread 19.6 ps

Banks 4 and 6 had BUFx12f for their pin slew, so the tree's bank rounds
could not make them smaller, and the stage's last slew upsizing gave banks
5 and 7 BUFx12f as well. Those four arrived at 338 to 347 ps, banks 0 to 3
at about 360 ps. The lateness of banks 0 to 3 comes from their parent leaf:
a trial that made their buffers larger, up to BUFx24, moved them only from
359.9 to 357.8 ps, because the larger inputs load that leaf.

The global-route stage now gives each bank that is more than
``CTS_BANK_TOLERANCE`` ahead of the latest a delay cell ahead of its
buffer, the one of BUFx2, BUFx3 and BUFx4 that brings it nearest the
latest, and fails over ``CTS_BANK_BUDGET``. On run 39's tree database:

===========  ============  ============  ===========
Bank         Before (ps)   After (ps)    Delay cell
===========  ============  ============  ===========
4            346.7         368.0         BUFx3
5            344.6         365.9         BUFx3
6            340.3         361.8         BUFx3
7            338.5         359.8         BUFx3
spread       19.6          7.3           --
===========  ============  ============  ===========

The tree stage writes its database before its checks, and the change
takes the bank rule out of those checks only. Its database was therefore
kept, and its stamp was written from the new inputs by the stamp's own
digest without running the stage again. The tree stage was then run again
at ``9474cc8`` in a scratch folder from run 39's placement, beside the
route stage at a lower priority, and wrote the same database (SHA-256
``659f7d20...``) and the same rules report.

4 Run 39
--------

Run 39 started with ``make eco-timing`` at ``c8007c7`` in an empty build
folder and stopped in the tree stage (section 3). At ``9474cc8`` the same
command went on from the tree database, and ``make signoff
SIGNOFF_FLAGS=--record`` then ran the sign-off run beside the own checks.
Every stage ran at the default thread counts (6, and 12 in the global and
detailed routes), and nothing else shared the machine but the bench
additions of section 2 during the first hour and the tree rerun of section
3. Stage times, from the stamps' lines:

==========================================  ==========  ============
Stage                                       Run 39 (s)  Run 36 (s)
==========================================  ==========  ============
synthesis                                   46          39
floorplan                                   16          13
power grid                                  137         129
global placement, scan                      241         293
placement                                   190         289
clock tree                                  5,014       4,780
global route                                1,741       4,833
route stage                                 6,539       6,589
finish of the route stage                   112         161
timing ECO                                  2,277       2,220
flavour swaps                               244         --
finish of the ECO                           130         160
sign-off run (second, section 4)            2,139       4,030
==========================================  ==========  ============

The global route is 3,092 s shorter. Its hold repair now works to 10 ps:
it found 221 endpoints below that margin and added 161 buffers, where run
38's 30 ps margin found 4,356 endpoints and took 4,020 s for 5 buffers.
The tree's hold repair added 1,229 buffers (run 36: 2,607) on a placement
whose worst setup was -0.7 ps.

Timing through the stages (SS, ``func``):

==============================  ============  ============
Point                           Setup (ps)    Hold (ps)
==============================  ============  ============
tree, end (placement est.)      -0.8          +13.5
global route, end               -39.6         +0.4
route stage, extracted          -71.0         -5.2
ECO, hold buffers taken out     -8.2          -14.7
ECO, hold repaired (4 buffers)  -8.2          +5.0
ECO, after its route            -8.5          +5.0
flavour swaps (93)              +15.8         +5.0
==============================  ============  ============

The five hold buffers that the ECO took out sat on the five worst setup
paths (-71.0 to -33.5 ps), each worth about 34 ps at FF, and the ECO's
hold repair put 4 buffers elsewhere. The ECO's route left one violation
from its fifth iteration to its twenty-first and none after the last
(123, 10, 9, 5, 5, 1, ..., 1, 0).

``make signoff SIGNOFF_FLAGS=--record`` at ``9474cc8`` passed every own
check: skew of clk 57.9 ps at SS, 51.2 at TT and 47.9 at FF, list-bank
spread 12.0 ps at SS (13.5 ps at most), worst clock pin 52.2 ps (list bank
6) at SS, SLVT 3.9% of 45,127 standard cells, the rules report with no
exception (0 trunk, 0 padding, 0 track, ``runs/rules_report_run39.txt``),
four-state simulation of RTL and netlist, scan shift of all 20 chains, the
views and their check, and every self-test. Its sign-off run failed in
gate-level simulation alone, on the final netlist in two runs::

    fail final/test=flow_order: fails from seed1, seed2, seed3, ones: BENCH FAIL desc_ready high between F + 1 and R + 1 of rst_n
    fail final/test=loop: fails from seed1, seed2, seed3, ones: BENCH FAIL desc_ready high between F + 1 and R + 1 of rst_n

The two new reset phases of the bench lowered ``rst_n`` in the time step
of a clk edge, which the RTL takes at the next edge and the final netlist's
clock tree at that edge. ``659bf41`` drives it 0.1 period after the edge,
as the other reset callers do. That sign-off run was stopped after the
failure, before its last groups ran, and
the sign-off run was made again at ``659bf41`` with ``--record``, beside a
``--release`` run, each about 35 minutes on a machine shared with a CI
run:

* ``--record``: **SIGNOFF FAIL** mre: 27 passed; failed: routing; not
  applicable: frozen, antenna, rebuilt, levels, faults, record.
  Gate-level simulation passed 24 of 24. The routing check::

      fail rules/Lef58EolKeepOut/M2: 3 ... clknet_leaf_16_clk and net5877 at 144.999 112.806 um, ...
      fail rules/Lef58SpacingEndOfLine/M2: 1 ... clknet_leaf_16_clk and net5877 at 144.999 112.815 um
      fail rules/Metal_Spacing/M2: 1 ... clknet_leaf_16_clk and net5877 at 144.999 112.815 um

* ``--release``: **SIGNOFF FAIL** on the same routing items, and on the
  record check (``cell_area_um2: 6848.3, recorded as 7225``), since it
  compared against run 37's figures before the first run renewed
  ``runs/signoff.csv``.

Sign-off's figures: setup +15.8 ps at SS in ``func`` (+167.9 ps in
``shift``), hold +4.95 ps at FF, +12.3 ps at TT and +15.7 ps at SS; 45,127
placed cells, 6,848 um2; 102.97 mW at TT; IR drop 2.0% (14.0 mV); port
skew 19.8 ps; register clock-pin slew 31.5 ps at TT; DRC and LVS pass.

Run 36 (release 1.1) against run 39:

=====================================  ============  ============
Figure                                 1.1 (run 36)  run 39
=====================================  ============  ============
Setup at SS, func                      +6.4 ps       +15.8 ps
Hold at FF                             +9.7 ps       +4.95 ps
Standard cells                         48,827        45,127
Cell area (sign-off)                   7,225 um2     6,848 um2
Skew of clk at SS                      45.3 ps       57.9 ps
List-bank spread at SS                 5.2 ps        12.0 ps
SLVT share                             4.1%          3.9%
Power at the workload, TT              103.4 mW      103.0 mW
Router violations (sign-off)           0             5
=====================================  ============  ============

5 Weaknesses and what was not run
---------------------------------

* The block is not signed off: the routing miss stands in
  ``signoff/pending``. The ECO's detailed route reported 0 violations
  before the flavour swaps (93 cells), and whether the swaps or the finish
  stage brought the spot was not traced. An ECO stage that takes up
  ``net5877`` near (145.0, 112.8) um and routes it again was not run.
* No single ``make signoff`` ran from an empty folder to its end at one
  commit: the tree database comes from the first attempt (section 3), and
  the sign-off run was repeated after the bench fix.
* The list-bank delay cells are chosen on placement estimates: 7.3 ps
  there, 12.0 ps extracted at SS.
* Hold at FF (+4.95 ps) is half of run 36's; the ECO's hold repair works to
  5 ps.
* The SRAM checks are derated, and setup closed with them, so no miss is
  listed for them.
