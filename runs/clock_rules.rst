===========================================
Clock rules in their stages (runs 28 to 34)
===========================================

1 Cause
-------

Release 1.0 met its clock rules only after the route stage, in six ECO
stages on run 14's routed database, four of them detailed routes of the
whole block (run records "Leaf ECO with trunk guides, and the repair ECO",
"Trunk ECO trials" and "Closing ECO"). Most of their work undid what the
clock-tree and route stages had left: long clock leaves and far leaf
drivers, trunk wiring below M6, and the slew and hold damage of routing the
trunks again. Release 1.1 moves each rule into the stage where it arises
and keeps one ECO after the route. The new stages stand beside the 1.0
path and build under ``build/mre/next`` (``make tree``, ``make groute``,
``make droute``, ``make eco-timing``), with the shared procedures in
``flow/clock_rules.tcl``.

2 Margins
---------

The margins come from release 1.0's own databases: the clock-tree stage's
placement estimate (``4_cts.odb``), the global route after its repair
(``5_1_grt.odb``) and the route stage's extraction (``6_final.spef``). The
three hold the same clock tree, 7,671 register clock pins on the same nets
and drivers. The figures were read by OpenSTA sessions with the flow's
corners and SDC, and are given in the following table.

.. list-table::
   :header-rows: 1

   * - Figure
     - Median
     - 90th percentile
     - 99th percentile
     - Worst
   * - Register leaf clock-pin slew at SS, extracted / tree estimate (680 leaves)
     - 1.06
     - 1.18
     - 1.55
     - 3.62
   * - Macro and gate clock-pin slew at SS, extracted / tree estimate (105 pins)
     - 0.99
     -
     -
     - 1.08
   * - Setup of the 200 worst endpoints, extracted minus global route (ps)
     - -13.9
     -
     -
     - -57.9
   * - Hold of the 200 worst endpoints at FF, extracted minus global route (ps)
     - -3.5
     -
     -
     - -27.7
   * - Slew of the 200 worst data pins, extracted / global route
     - 1.17
     - 1.45
     -
     - 1.57

The estimate ranks the leaves well (Spearman 0.96) but misses the long
ones: the walker's node leaf, whose BUFx12f stood 105 um from its six
registers (106 ps estimated, 155 ps extracted), the copy leaf 4_14 with its
driver 34 um away (22 ps estimated, 81 ps extracted), and the contexts'
position leaves, whose seven registers spanned 104 to 119 um (40 to 49 ps
estimated, up to 81 ps extracted). The half-perimeter of a leaf's registers
predicts its extracted slew better than the distance from driver to the
registers' centre (Spearman 0.41 against 0.08). Estimates with M3 wire
values in place of M6 moved no leaf of the worst fourteen by more than
2 ps, so the wire model is not the cause.

The tree stage (``flow/tree.tcl``) therefore applies three rules to every
register leaf: registers within 20 um form a group, and each group but the
largest gets a copy of the driver; a driver more than 15 um from its
group's centre moves there; a leaf over 40 um of half-perimeter or over
37 ps on its estimate (58 ps over the 99th-percentile ratio of 1.55) is
halved along its longer side, in up to three rounds. Macro and gate clock
pins are held to 55 ps (60 ps over 1.08). The stage fails when its own
estimates break those budgets, a skew of 70 ps or a list-bank spread of
15 ps.

The global route repairs slew with a margin of 30% (a ratio of 1.43, near
the 90th percentile, where 1.0 used 15%), with scan enable freed, since 42
of release 1.0's 45 slew misses at global route were scan enable pins left
alone under case analysis. The setup and hold margins of 40 and 30 ps stay,
as they lie between the median and the worst gap.

3 Route trials (run 28)
-----------------------

The detailed route in steps was tried on release 1.0's global-route
database, its trunk guides routed again on M6 and M7, one step a session
with 8 threads (scripts of ``6047422``). The results are given in the
following table.

=========  ======  =================  ==========  ============================================
Step       Nets    Held, set aside    Time        Violations after each iteration
=========  ======  =================  ==========  ============================================
trunks     373     0, 50,019          20 min      98, 3, 2, 0
leaves     694     373, 49,325        18 min      1,613, 10, 3, 0
signals    49,325  1,067, 0           stopped     22,528, 2,962, 1,856, 249, 56, 32, 32, 27, 27
=========  ======  =================  ==========  ============================================

The trunk step left 74 trunk shapes below M6 outside pin access on 15 nets.
Its 128,690 blockages covered M1 to M5 outside the union of every trunk's
windows of pin access, and each of the 74 shapes lay inside the window of
another trunk's pin, such as the 1.5 um of M5 of ``delaynet_33_clk``. The
windows are now limited by the nearest pin of any trunk (review row R40),
and the blockages are merged into 2,966 rectangles a layer.

The signal step, with every clock net held as fixed wiring, still had 27
violations at its ninth iteration after 110 minutes, while release 1.0's
route of the whole block had reached none at its sixth. It was stopped.
The clock leaves lie among the register pins, so a held leaf can close a
signal's only way to a pin. In the signal step only the trunks are now
held; the leaves keep their wires from the leaf step but the router may
move them.

4 Clock-tree stage (runs 29 and 30)
-----------------------------------

Run 29 is ``make signoff`` from a clean checkout with an empty build
folder at the default thread counts, on a branch on which the sign-off
path is the new stages. Its stages up to placement ran at ``bcbb208``,
whose inputs to them are the same, and their placement equals release
1.0's DEF line for line. The tree stage (``5d438c5``) took 62 minutes, most
of it in setup repair (1,782 iterations from -77.9 ps on clock-gate enable
paths to -31.8 ps with LVT cells, then -0.01 ps with SLVT) and hold repair
(2,607 buffers). The leaf rules made 54 driver copies, moved 110 drivers
and halved 9 leaves. The stage's own figures at SS were as follows.

=============================  ================  ========  ========
Figure                         Run 29            Budget    Run 30
=============================  ================  ========  ========
Register clock-pin slew        35.7 ps           37 ps     35.7 ps 
Macro and gate clock-pin slew  62.3 ps (way 3)   55 ps     54.1 ps 
Skew, clk                      46.1 ps           70 ps     48.8 ps 
Skew, apb_clk                  10.3 ps           70 ps     10.3 ps 
List-bank spread               4.0 ps            15 ps     6.6 ps  
=============================  ================  ========  ========

In release 1.0's tree the register clock pins read up to 106 ps on the
same estimate (43.7 ps at the 99th percentile). Run 29 failed its own check
on the clock pin of route-lookup way 3, driven by a BUFx8 24 um away. The
macro buffers had been sized for arrival only, and the pin was within the
budget when the macros were hung on the tree. The stage now upsizes a
macro buffer whose pin is over budget after legalization and repair. On run
29's tree database that step alone gave 54.1 ps at worst (list bank 4),
with skew 48.8 ps and a bank spread of 6.6 ps. Run 30 is the tree stage of
``bcafad7`` with that step, on run 29's placement in a folder of its own.
It gave the same figures, met every budget, and took 4,613 s with 6
threads. The step upsized the buffers of way 3 (to BUFx12f) and list bank
4 (to BUFx16f).

Run 29 went on from its tree database, with ``make -o tree``, so that the
route stage could be judged in the same session. The branch's commits
(``5d438c5`` to ``8d152ca``) switch the sign-off path and leave out the 1.0
stages; they did not land. The scripts that run 29 ran are main's: the tree
stage, the global route and ``flow/clock_rules.tcl`` of ``6047422``, the
detailed route of ``f59b6b7`` and the timing ECO of ``d94a4a8``. Main's
``f16c72e`` later merged repeated procedures into ``flow/clock_rules.tcl``;
that version has not run a stage.

5 Route stage (run 29)
----------------------

The global route (``make groute``) took 5,072 s. Its slew repair, with
scan enable freed and a 30% margin, inserted 585 buffers on 334 nets. Setup
at global route stood at -155.0 ps before repair and -51.8 ps after it (TNS
-2,129 ps), against -25.0 ps (TNS -228 ps) in release 1.0's route stage.
Hold reached +10.6 ps with 84 hold buffers. No trunk guide was left below
M6 after the trunks were routed again on M6 and M7 alone.

The worst path at global route runs from the walker's node registers to
the scheduler's standby context, a walk-loop path. Its launch clock arrives
at 396 ps and its capture clock at 298 ps:

::

    clkbuf_1_1_0_u_walker.node_clk/Y (BUFx12f)   50.1 fF   63.1 ps slew   36.8 ps
    clkbuf_3_7_0_u_walker.node_clk/Y (BUFx12f)    8.6 fF   19.4 ps slew   73.5 ps
    u_walker.node_context[4]/CLK                                         396.4 ps
    ...
    -45.1 slack (VIOLATED)

In release 1.0's tree the first level of the node tree drove four
BUFx12f. In run 29 it also drives two copies of a leaf driver
(``clkleaf_copy_17`` and ``_18``), placed at the centres of far register
groups, and its 50 fF slow the whole node tree. The tree stage's own
estimate had put that branch within its skew budget, and setup repair at
the tree stage had closed the walk loop on those arrivals. A copy of the
same size as its original, fed from the original's parent net, is
therefore not neutral: a copy should be sized for its group and its
parent's load checked. This is left for the next attempt at the tree
stage.

The detailed route of run 29 (``5d438c5`` with the signal step of
``8d152ca``, 12 threads) is given in the following table.

=========  ======  =================  ==========  ============================================
Step       Nets    Held, set aside    Time        Violations after each iteration
=========  ======  =================  ==========  ============================================
trunks     382     0, 50,467          12 min      71, 9, 5, 1, 1, 0
leaves     757     382, 49,710        10 min      1,621, 12, 0
signals    49,710  382, 0             46 min      21,083, 2,669, 1,752, 149, 1, 1, 0
=========  ======  =================  ==========  ============================================

With the windows limited by every trunk's pins, the trunk step needed
15,905 blockages and took 12 minutes (20 in run 28), and left 34 trunk
shapes below M6 outside pin access on 12 trunks, 74 in run 28. Of them, 25
are short M4 and M5 jogs with their vias on the first-level nets of three
context clocks (descriptor clocks of contexts 7 and 23, position clock of
context 16), and 9 are single M2 to M4 segments of 1.0 to 1.6 um on nine
other trunks. Where each lies against the windows was not traced. The
rules report counts each of them: ``checks/rules_report.tcl`` on the
database after the leaf step gave 34 clock-trunk exceptions on 382 trunk
nets, and none for padding (12,258 cells) or the 1,464 reserved tracks. The
trunks are held from then on, so the later steps neither add to them nor
remove them.

The signal step, with only the trunks held, reached no violation at its
seventh iteration, as release 1.0's single route had at its sixth (21,095,
3,965, 3,280, 147, 15, 0). The three sessions took 71 minutes and the
finish stage 100 s.

On the route stage's extraction at SS, the worst register clock pin read
38.9 ps (35.0 ps at TT), and none was over 58 ps, where release 1.0's route
stage had 53 pins over 58 ps and up to 155 ps. The clock pin of way 3 read
69.4 ps, the miss that run 29's tree stage had reported and run 30's step
removes. Setup read -56.5 ps and hold +11.5 ps at the worst corner (1.0's route stage:
-46.2 and -7.5 ps).

The picture below is run 29's routed block after the route stage, drawn by
``flow/route_image.py`` from its final DEF (macros in grey, wires coloured
by layer from M2 in blue to M7 in yellow).

.. image:: run29_routed.png

The timing ECO then found two nets over 280 ps of slew and no clock leaf
over 58 ps, so it made no driver copy or move and no trunk lost its wire.
Its detailed route of the two changed nets, with the 1,139 clock nets held,
took 18 minutes (43, 1 and 0 violations) and changed no held net. Flavour
swaps on its extraction then took 368 cells from LVT to SLVT in five rounds
and brought setup from -56.5 ps to +7.9 ps, with hold at +7.3 ps, on the
ECO's own extraction (``flow/eco_swaps.tcl``). The ECO stage took 1,601 s
and its final views 92 s. The 34 trunk shapes stay, since the trunks were
held.

Sign-off on the ECO's final views (``signoff run signoff/mre.toml -D
final=build/mre/eco -j 8`` at ``8d152ca``, in run 29's folder) ended
SIGNOFF PASS mre: 28 passed; not applicable: lock, frozen, antenna,
rebuilt, levels, faults. Setup was +7.9 ps at SS in ``func`` and hold +7.3
ps at FF, +11.1 ps at TT and +17.9 ps at SS. Two own checks failed on the
same views:

* ``make check-skew``: skew 50.2 ps at SS, 42.8 at TT and 39.8 at FF for
  clk, 9.5 ps at most for apb_clk, list-bank spread 3.1 ps; the worst
  register clock pin 38.9 ps at SS; and ``SKEW-FAIL slow: slew 69.4 ps at
  u_route_lookup.u_route_way3.u_macro/clk over the clock pin limit of 60
  ps``, in both modes. Sign-off, which judges clock pins at TT, passed it.
* ``make rules-report``: 34 clock-trunk exceptions, none for padding or the
  reserved tracks (``runs/rules_report_run29.txt``).

The other own checks were not run on these views.

6 Release 1.0 against the new stages so far
-------------------------------------------

The table compares release 1.0's release run with the furthest point that
runs 29 and 30 reached. Figures of 1.0 are run 27's sign-off unless marked.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - New stages
   * - Stages after the route
     - six ECO stages, four of them full detailed routes
     - one timing ECO (run 29)
   * - Wall time from an empty folder
     - not recorded for the release (its stages ran at several commits)
     - 16 min to placement, 62 to 77 for the tree, 85 for the global
       route, 73 for the detailed route and its views, 28 for the ECO and
       its views, 20 for sign-off (run 29)
   * - Setup at SS
     - +8.9 ps (route stage's extraction -46.2 ps)
     - +7.9 ps (route stage's extraction -56.5 ps)
   * - Hold
     - +6.3 ps at FF, +15.4 at TT, +24.2 at SS
     - +7.3 ps at FF, +11.1 at TT, +17.9 at SS
   * - Register clock-pin slew
     - 53.8 ps at TT, 57.1 ps at SS (route stage's extraction 155 ps at SS)
     - 38.9 ps at SS (route stage's extraction 35.0 ps at TT, 38.9 ps at SS)
   * - Macro clock-pin slew at SS
     - within 60 ps
     - 69.4 ps at way 3 in run 29 (passes sign-off at TT, fails the own
       check at SS); 54.1 ps on run 30's estimate
   * - Skew and list-bank spread
     - 56.6 ps at SS, 2.7 ps
     - 50.2 ps at SS, 3.1 ps (run 29)
   * - Router violations after the route stage and the ECO
     - 0
     - 0
   * - Rules-report exceptions
     - 0 after the closing ECO (2,517 trunk shapes after the route stage,
       run 14)
     - 34 trunk shapes after the route stage and the ECO
   * - Cells and cell area
     - 48,685 cells, 7,189 um2
     - 48,991 cells, 7,240 um2 (run 29)

7 What was not run
------------------

Run 29 is not a release run: its tree stage failed its own check, and the
run went on from that database with ``make -o tree``, at three commits of
the branch. Only sign-off, the skew check and the rules report were run on
its final views; the scan-shift, four-state, Vt-mix, view and self-test
checks were not, and nor was ``signoff run --release``. Sign-off's power
figure was not printed by this run and is not compared. Run 30's tree
database was not routed. The two known faults, the copies
that load their original's parent net and the 34 trunk shapes, have no fix
yet. A copy sized for its group and fed so that its parent's load stays
within the tree's budget, and a second pass over the failing trunks with
only their own windows open, are the next attempts.

8 Runs 31 to 34
---------------

Runs 31 to 34 start from run 29's placement, which equals release 1.0's,
and each runs in a build folder of its own with the stamps of the stages
to placement copied from run 29. Runs 31 and 34 take run 30's tree
database with ``make -o tree``. Their figures are
given in the following table.

.. list-table::
   :header-rows: 1

   * - Run
     - What ran
     - Result
   * - 31
     - The global route (``2500fdd``) on run 30's tree, the route stage with
       two trunk passes, the timing ECO, then the ECO again with the hold
       buffer step (``bb12e2a``)
     - Global route 4,180 s: setup -74.8 ps (TNS -251 ps), hold +10.2 ps, no
       overflow. Route stage 5,107 s, 0 violations, 14 trunk shapes left.
       Extraction: setup -54.5 ps, hold +12.0 ps. First ECO (1,472 s): 159
       swaps, setup -17.9 ps. Second ECO (2,154 s): 4 hold buffers out, 121
       swaps, setup +5.9 ps, hold +9.5 ps. Sign-off: SIGNOFF PASS; own
       checks: skew check and rules report fail (below)
   * - 32
     - The global route with its hold repair on placement parasitics
       (scratch change), on run 30's tree
     - Stopped by a segmentation fault in the legalization after the hold
       repair (2,516 s); not adopted
   * - 33
     - The tree stage without its setup repair, with the parent nets'
       buffers upsized, then run 32's global route (scratch changes)
     - Tree 738 s (run 30: 4,613 s) with the same clock figures; setup at
       global route after its setup repair -48.0 ps (TNS -728 ps) against
       run 31's -16.6 ps (TNS -135 ps); stopped by the same fault as run
       32; not adopted
   * - 34
     - The route stage with up to four trunk passes (``1b47a00``) on run
       31's global-route database, the timing ECO with the hold buffer
       step (``bb12e2a``), sign-off and the own checks
     - Route stage 6,863 s: trunk passes 50, 14, then 0 shapes below M6;
       clock leaves and signals with no violation; the rules report on its
       database has no exception.
       Extraction: setup -54.4 ps, hold +12.0 ps. Timing ECO (1,499 s): the
       same 4 hold buffers out, 0 router violations, no trunk shape below
       M6, 129 swaps, setup +6.4 ps, hold +9.7 ps. Rules report on the ECO's views: no
       exception (``runs/rules_report_run34.txt``); skew check: way 3's
       SRAM clock pin 65.1 ps at SS, as in run 31.
       Sign-off: SIGNOFF PASS (28 passed), setup +6.4 ps, hold +9.7 ps,
       48,841 cells, 7,225 um2, 103.36 mW. Own checks: four-state, scan
       shift (20 chains), views, Vt, rules report and every self-test
       pass; the skew check fails on way 3 (65.1 ps at SS; skew 45.3 ps
       at SS, list-bank spread 5.5 ps)

The picture below is run 31's routed block after its second ECO, drawn by
``flow/route_image.py`` from that ECO's final DEF (macros in grey, wires
coloured by layer from M2 in blue to M7 in yellow).

.. image:: run31_routed.png

Tree stage of main. The tree stage of ``f16c72e``, the version in which
repeated procedures moved to ``flow/clock_rules.tcl``, ran on run 29's
placement beside run 31's global route (3,440 s with 6 threads). Its
database is the same file as run 30's, byte for byte (SHA-256), and so are
its clock figures. Runs 31 to 34 therefore stand for main's tree stage.

Trunk passes. The first trunk pass of run 31 left 50 shapes below M6
outside pin access on 15 trunks, all of them inside the window of another
trunk's pin. A second pass on the database of the first took up only those
15 trunks, with M1 to M5 blocked outside their own windows and every other
trunk held as fixed wiring, and left 14 shapes on 2 trunks (the first-level
nets of the descriptor clocks of contexts 16 and 23, each shape in the
window of another of the 15). A third pass on those 2 left none, with no
violation. On run 29's trunk database one such pass took 34 shapes on 12
trunks to none. Each pass takes about 10 minutes with 12 threads, since the
router visits the whole block however few nets it routes. A variant that
took up in one pass only trunks whose pins lay 4 um or more from those of
the others took 7, then 2 of the 15 trunks, and would have needed five or
more passes; it was dropped. The route stage now runs up to four passes;
one that finds nothing to take up only reads and writes the database.

Setup after global route. In run 31 the global route's setup repair
reached -16.6 ps (TNS -135 ps), and the hold repair, the slew repair after
it and the legalization left -74.8 ps. On the route stage's extraction
the worst path ran from route-lookup way 0's SRAM to the tunnel's
``stage_flow[7]`` (-54.5 ps). It held an HB4xp67 hold buffer of 73 ps at
SS, while the paths through that buffer had 73.1 ps of hold slack at FF.
The flavour swaps of the first ECO took the other paths above 5 ps but
left this one at -17.9 ps. The timing ECO now takes out a hold buffer that
lies on a path below the ECO's setup margin when the paths through it keep
the ECO's hold margin (5 ps) without its delay at FF, the worst buffer
first, with timing updated after each. On run 31's route stage it took out
four HB4xp67 (setup -54.5, -27.3, -0.1 and +0.7 ps; hold 50.5 to 83.5 ps;
34 to 38 ps of delay at FF) and setup went from -54.5 to -22.1 ps before
the swaps.

Sign-off of run 31. ``signoff run signoff/mre.toml -D final=build/mre/next/eco
-j 3 --out build/signoff/run31`` at ``bb12e2a`` on the second ECO's views
ended SIGNOFF PASS mre: 28 passed; not applicable: lock, frozen, antenna,
rebuilt, levels, faults. Setup was +5.9 ps at SS and hold +9.5 ps, with
7,225.2 um2 of cells (48,842 cells with the macros, without tap, fill and
decap) and 103.36 mW. The own checks on the same views, run with
``FINAL_STAGE=`` so that no stage was built again, gave:

* four-state simulations of the RTL and the synthesized netlist, and their
  self-test: pass;
* views and their check: pass. The views self-test failed once: its arc
  fault shifted only the first table of the setup arc on ``desc_valid``
  (the rise constraint, 117.3 ps), while the check compares the larger of
  rise and fall (157.8 ps), so the damaged copy read the same. The fault now
  shifts every table of the arc, and the self-test rejects all four faults
  (``f1b75d9``);
* rules report: 14 clock-trunk exceptions (the two trunks that the route
  stage's second pass left, since run 31 ran two passes), none for padding
  or the reserved tracks;
* ``check-skew``: ``SKEW-FAIL slow: slew 65.1 ps at
  u_route_lookup.u_route_way3.u_macro/clk over the clock pin limit of 60
  ps``. The tree stage had upsized way 3's buffer to BUFx12f for its 55 ps
  budget; the extracted pin reads 65.1 ps, over the 1.08 ratio that release
  1.0's macro pins gave.The rest of the check passed: skew
  for clk 45.6 ps at SS, 39.9 at TT and 38.0 at FF, 13.1 ps at most for
  apb_clk, list-bank spread 5.5 ps at most, the worst register clock pin
  38.2 ps at SS and the worst gate clock pin 28.9 ps;
* ``check-vt``: SLVT 4.1% of 48,828 standard cells (limit 25%), pass;
* ``checks-selftest``: every check rejected its broken input;
* ``check-scan-shift`` on the final netlist: 20 chains of 7,671 flops
  traced and shifted, 20 passed; its self-test fails on chain 7 and only
  there, pass. The scan chain list was copied from run 29's build folder,
  whose placement is run 31's.

``make signoff`` itself was not used for run 31: its own checks run in a
sub-make, to which make does not pass ``-o``, and the sub-make began the
tree stage again in that folder (its stamp came from run 30's commit). It
was stopped before writing anything, and the checks were run with
``FINAL_STAGE=``.

Stage time. Samples of the running processes (a stack trace each minute)
showed where the time goes. In run 31's global route the hold repair took
about 45 of the 70 minutes for 71 buffers, since on global-route
parasitics each buffer starts an incremental global route of the whole
grid. In the tree stage the setup repair took about 35 of the 57 minutes.
Two changes were tried, neither adopted:

* Run 32 repaired hold on placement parasitics. The legalization that
  followed stopped with a segmentation fault. A scratch session on run
  31's global-route database then repaired hold on placement parasitics
  inside the global router's incremental mode: it ran to the end in 12
  minutes with 2,649 buffers, but the hold slack on global-route
  parasitics stayed at -16.2 ps, since the placement estimate did not see
  those paths' misses.
* Run 33 left the setup repair out of the tree stage. The stage took 12
  minutes, with the same clock figures. The global route's setup repair
  then ended at -48.0 ps (TNS -728 ps) in place of -16.6 ps (TNS -135 ps)
  and ran longer.

Run 33 also tried the fix for the copies that load their original's
parent net: a buffer driving a parent net whose latest load arrives more
than 2 ps later than before the copies is upsized until the arrival is
back. On the tree's placement estimates it upsized the buffers of three
delay nets ahead of clock gates (7 to 12 ps late) but not the walker's
node tree, whose arrival the estimate did not move, so it does not address
run 29's case and was not adopted. A twin of run 33 without that step was
stopped after its tree stage to free the cores.

9 What was not run (runs 31 to 34)
----------------------------------

No run of these is a release run from an empty build folder. The release
run (about 5.5 hours at the measured stage times: 16 minutes to placement,
57 for the tree, 70 for the global route, about 95 for the route stage
with its trunk passes, 28 for the ECO, 45 for sign-off and the own checks)
did not fit in this session with the fixes above still to be tried. The
stage times were measured with two or three runs sharing the machine's 15
cores.

Runs 31 and 34 ran in build folders seeded with run 29's placement and run
30's tree, with ``make -o tree``, so each is a run of several commits:
run 31's global route and route stage at ``2500fdd``, its ECO at
``bb12e2a``; run 34's route stage at ``1b47a00`` (whose route inputs equal
``bb12e2a``'s) and its ECO at ``bb12e2a``. Their sign-off and own checks
were run on the ECO's views by hand, not through ``make signoff``, and
``signoff run --release`` was not run. The fix for way 3's clock pin and
for the copies on their parent nets, and a faster tree and global route,
are still to be found: a macro clock buffer upsized on the extraction
inside the timing ECO is the next attempt for the first.

Run 34's sign-off was ``signoff run signoff/mre.toml -D final=build/mre/next/eco``
in the checkout at ``bb12e2a``, and its own checks ran at ``f1b75d9`` with
``FINAL_STAGE=``.

The fix for way 3's clock pin (run 35) and the release run (run 36) are
in the run record "Release 1.1".
