=====================================
Closure run on the final RTL (run 14)
=====================================

1 Run
-----

Run 14 is ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` from a clean
checkout of the closing RTL, with the standby register, the power-grid
landings on free M6 tracks, the clock tree's new leaf structure, the
route-stage margins and the flavour-swap ECO. The checkout was made at
``b8949bd`` and moved forward to ``0507ac7`` before its sign-off step. The
later commits change only the testbench, its cases and documents, none of
which is an input of a flow stage. The run was started at 03:05 UTC.

2 Stages
--------

The stage times and figures that the run had reached when this record was
written are listed below. Slack is at SS in ``func`` on the stage's own
parasitics.

================  ========  ==========================================================
Stage             Time (s)  Figures
================  ========  ==========================================================
synthesis         70        34,811 cells, 17,216 um2 with macros
floorplan         17        the frozen outline
power grid        195       18,769 via stacks, 15,012 moved onto free M6 tracks
global placement  351
placement         387       37,593 standard cells, 5,839 um2, SLVT 0.7%, WNS -0.5 ps
clock tree        3,737     setup -1.1 ps, hold +13.4 ps; 57 delay buffers at gates
global route      --        no overflow; setup -149.3 ps, hold -9.9 ps before repair
route repair      --        setup -94.2 ps after slew repair, -59.2 ps after the LVT
                            pass (492 endpoints below the 40 ps margin), -21.1 ps
                            after the SLVT pass (1,423 flavour swaps), 72 hold
                            buffers; after legalization setup -25.0 ps (TNS -228 ps),
                            hold -1.5 ps, no overflow
detailed route    about     started at 06:06 UTC; 21,095 violations after the first
                  3,900     iteration, 3,965 after the second, 0 at the end
================  ========  ==========================================================

The tree, read on placement estimates at SS with the statistics script of
the clock-tree trials (run record "Clock-tree leaves from the slew budget"),
spreads the clk registers and macros over 43.7 ps (run 10's tree: 54.8 ps),
the eight list banks over 1.1 ps (27.8 ps), and leaves one net over 60 ps of
clock-pin slew (``clknet_3_2_0_u_walker.node_clk``, 106 ps on six registers).

3 New worst path
----------------

The worst path at global route ends at the standby register. It starts at
the node register's context (``u_walker.node_context``), goes through the
eligibility of all 24 contexts and the 24-way successor pick into
``u_scheduler.standby_pointer``, about 900 ps of logic at SS, and its
capture clock arrives 49 ps before its launch clock. The report at the
clock tree is below.

::

  Startpoint: u_walker.node_context[4]
  Endpoint: u_scheduler.standby_pointer[0]
     0.0    0.0   clock clk (rise edge)
   295.0  295.0   clock network delay (propagated)
    68.4  363.4 ^ u_walker.node_context[4]/QN (SDFHx1_ASAP7_75t_L)
    ...
    11.8 1194.9 v _54552_/Y (AOI22x1_ASAP7_75t_SL)
  1000.0 1000.0   clock clk (rise edge)
   245.8 1245.8   clock network delay (propagated)

The LVT pass could not close it on global-route parasitics. The SLVT pass,
which ran for 75 minutes, brought the design to -21.1 ps with the worst
endpoint then on the switch register's leader field, so the standby pick
stays the critical region. The path is not in the walk loop. A fix needs the successor pick to start from registers one
edge earlier (a registered pick, as the scheduler's own choice is fed), or
useful skew on the standby register. Neither was made in this run.

4 Routed figures
----------------

The own skew script (func) and the rules report were run by hand on the
routed database and on the final database before the ECO. Their lines are
below.

::

  clk      slow        7372    5004      14     247.0     339.8    92.8     80
  clk      fast        7372    5004      14     147.8     224.3    76.5     80
  clk      typical     7372    5004      14     184.3     264.3    80.0     80
  clk      slow           8     285.6     294.2     8.5     20     (list banks)
  u_walker.node_port[0]/CLK      155.3    60.0  clock pin (slow)
  Clock trunk on M6 and M7 only   373  1065  -  32428  2517

About 29 clock pins miss 60 ps at each corner (42 of the 86 lines are context
fields, 18 ``copy_stage_data``, 15 ``node_port``), against 328 at TT in run 10.
The trunk exceptions fell from 2,923 to 2,517 only, mostly M5 (1,047) and V5
(483), so the one-track landings were not the main cause of the stepping.

5 Sign-off with the flavour-swap ECO
------------------------------------

The make process was stopped by the end of a session after the ECO and the
finish of its views, during ``signoff run``. ``make signoff`` was run again
from the same checkout (moved to ``96934e5``, documents only), skipped every
stage by its stamps and ran sign-off on the ECO's views. The ECO (flavour
swaps only) took setup at SS from -46.2 ps to -1.7 ps with 415 swaps in
eight rounds; hold at FF stayed at -7.4 ps.

Sign-off (``signoff 1.6d``, recorded) left three classes open. Every other
class passed: placement, size, design, structure, grid, bench, macros,
crossings, coverage, equivalence, parasitics, corners, LVS, power, gate
simulation, IR drop, routing, mutants, exceptions, constraints, DRC and the
SDC.

==========  ===================================================================
Class       Result
==========  ===================================================================
slack       setup -1.7 ps at SS in func, one endpoint
            (``u_walker.node_context[4]`` to ``u_scheduler.switch_follow``);
            hold -7.4 ps at FF, one endpoint
            (``u_meta_pipe.stage1_data[129]`` to ``meta_out_data[129]``,
            its capture leaf buffer 63 ps slower than the launch leaf's)
electrical  slew over 320 ps at 64 pins at SS, 50 at TT, 82 at FF; 47 of them
            scan enable pins (worst 504 ps, on a chain of BUFx24 buffers with
            40 to 69 loads each)
clocks      clock-pin slew over 60 ps at 21 of 7,671 pins at TT (worst 151 ps
            on ``u_walker.node_port``)
==========  ===================================================================

Causes, read from the reports and the database:

- Scan enable slew: the functional constraints hold ``scan_en`` at 0 by case
  analysis, and the route stage's slew repair passes no slew through a
  constant net, so the scan enable tree was never judged after the first
  repair. Its far pins read 0.5 ns once extracted.
- Clock-pin slew: twelve leaf nets drive registers in two groups 20 to 80 um
  apart, or from a buffer far from its only group (``u_walker.node_clk``:
  buffer at x = 126 um, its six registers at x = 42 um). Routed on M2 to M5,
  such a leaf gives 56 to 155 ps at the slow corner. Eleven are buffer
  leaves of the tree builder; one is the clock gate of context 0's counter
  (ICGx4 on twelve registers, 77 ps).
- clk skew (own check, 92.8 ps at SS): the latest registers are context 0's
  counter (328 to 340 ps, behind four balancing buffers, a delay buffer and
  the overloaded gate) and the walker's node port (334 ps, the long leaf
  above); the earliest are the rewrite copy stage's (247 ps).
- Hold: the one miss is a short path whose capture leaf is slower than its
  launch leaf.

The next record ("ECO of clock leaves, slew and hold", run 15) takes these
at their causes on this database.

6 Trunk wiring below M6
-----------------------

The guides that the global router wrote for the trunk nets already hold the
M4 and M5 runs that the rules report lists: ``clknet_0_clk`` runs 17 um on M4
between its driver and ``clkbuf_1_1__f_clk``. A global route of the tree
database from scratch with the route stage's settings (probe, not adopted)
gave 34 of 303 trunk nets guides longer than 1 um on M4 or M5 (179 guides);
the route stage's own guides, after repair, 42 nets (279 guides). In the
global router's source (read, not traced net by net here) the clock layer
range of ``set_routing_layers -clock`` lets a net go below it where the
range has no room; signals share M6 and M7 (less the reserved quarter),
most of all across the macro wall. The gcell capacities along the runs were
not read. The supply landings were not the main cause. Keeping trunks
on M6 and M7 needs room held for them there (trunks routed before the
signals, or signals kept off the trunk cells), which means a new route
stage. None was run.
