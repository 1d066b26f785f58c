=========
MRE runs
=========

1 Runs table
------------

Every run that decided something is listed below, newest last. Slack is at
SS (0.63 V, 100 C) in ``func`` with 5% OCV and the locked uncertainty.
Clocks are ideal before the clock tree. A dash means the stage did not
produce the figure.

=====  ==================  ===========  ========  =========  ========  ========  =====  =========  ==========  ===================
Run    Stage reached       Commit       WNS (ps)  TNS (ps)   Hold      Overflow  DRC    Cells      Area (um2)  Record
=====  ==================  ===========  ========  =========  ========  ========  =====  =========  ==========  ===================
1      synthesis (trial)   f6c6365      -1,050    --         --        --        --     21,629     --          `trial_synthesis`_
2      synthesis           5aa1200      --        --         --        --        --     33,217     --          `trial_synthesis`_
3      placement           9bfa21e      -0.6      -0.6       --        --        --     34,492     --          `first_placement`_
4      clock tree          9bfa21e      +0.1      --         -109.5    --        --     35,412     --          `first_clock_tree`_
5      clock tree          7c07ff0      -1.1      -1.6       +14.9     --        --     41,050     --          `second_clock_tree`_
6      global route        7c07ff0      --        --         --        137       --     --         --          `global_route`_
7      GDS, sign-off       ce609e4      -188.5    -11,050    -56.3     0         1      41,303     --          `first_route`_
8      ECO on run 7        4b27eb6      -619.7    -86,860    -25.5     --        1      --         --          `first_route`_
9      GDS, sign-off       1097322      -144.9    -11,840    -28.9     0         0      42,332     6,430       `clean_signoff`_
10     GDS, sign-off       7f99a65      -39.5     -386       -8.8      0         0      42,791     6,496       `clean_signoff`_
11     global route        (trial)      -70.8     -1,211     -17.5     0         --     --         --          `clean_signoff`_
12     global route        (trial)      -76.6     -13,062    -10.8     0         --     --         --          `clock_tree_trial`_
13     clock tree          (trial)      -2.2      -6.7       +14.4     --        --     --         --          `clock_tree_leaves`_
14     GDS, sign-off       0507ac7      -1.7      -1.7       -7.4      0         0      48,518     7,165       `closure_run`_
15     ECO on run 14       d5547a5      -0.7      -0.7       -10.4     0         0      48,621     7,177       `eco_closure`_
16     ECO on run 15       0225e8c      -698.9    -15,731    +0.6      --        0      --         --          `eco_closure`_
17     GDS, sign-off       2e67886      -1.7      -1.7       -7.4      0         0      48,518     7,165       `eco_closure`_
18     ECO on run 14       c40e571      +5.4      0          +2.3      0         0      48,623     7,180       `leaf_eco`_
19     GDS, sign-off       43ed9fd      +5.3      0          +9.7      0         0      48,634     7,181       `leaf_eco`_
20     GDS, sign-off       25df4bd      +8.2      0          +10.2     0         0      48,634     7,181       `leaf_eco`_
21     ECO trials on 20    42fd763      --        --         --        --        --     --         --          `trunk_eco`_
22     ECO on 20           89aa2a8      +9.7      0          +3.4      --        35     --         --          `trunk_eco`_
23     ECO on 22           7a7aabb      +8.3      0          -2.0      --        0      48,673     7,188       `trunk_eco`_
24     ECO on 23           bb4e7ca      +8.4      0          +5.7      --        0      48,685     7,189       `trunk_eco`_
25     ECO on 24           d798733      +9.9      0          +4.9      --        0      48,685     7,189       `close_eco`_
26     ECO on 24           38b70b8      +8.9      0          +6.3      --        0      48,685     7,189       `close_eco`_
27     GDS, sign-off       fb60dc6      +8.9      0          +6.3      --        0      48,685     7,189       `close_eco`_
28     route trials        6047422      --        --         --        --        27     --         --          `clock_rules`_
29     GDS, sign-off       8d152ca      +7.9      0          +7.3      0         0      48,991     7,240       `clock_rules`_
30     clock tree          bcafad7      -1.1      -1.7       +12.5     --        --     --         --          `clock_rules`_
31     GDS, sign-off       bb12e2a      +5.9      0          +9.5      0         0      48,842     7,225       `clock_rules`_
32     global route        (trial)      --        --         --        --        --     --         --          `clock_rules`_
33     global route        (trial)      -48.0     -728       --        --        --     --         --          `clock_rules`_
34     GDS, sign-off       bb12e2a      +6.4      0          +9.7      0         0      48,841     7,225       `clock_rules`_
35     ECO on 34           ac36651      +6.4      0          +9.7      --        0      48,827     7,225       `release_1_1`_
36     GDS, sign-off       ac36651      +6.4      0          +9.7      0         0      48,827     7,225       `release_1_1`_
37     ECO, sign-off       4e16ea2      +15.0     0          +9.7      0         0      48,827     7,225       `setup_margin`_
38     global route        (trial)      -37.9     -921       +10.4     0         --     --         --          `setup_margin`_
39     GDS, sign-off       659bf41      +15.8     0          +4.95     0         5      45,127     6,848       `slot_arbitration`_
40     ECO on 39           89e7923      +15.8     0          +4.95     --        0      45,127     6,848       `router_rule_eco`_
41     GDS, sign-off       ccf2236      +15.8     0          +4.95     0         0      45,127     6,848       `empty_folder_signoff`_
=====  ==================  ===========  ========  =========  ========  ========  =====  =========  ==========  ===================

Run 9 is ``make signoff`` from a clean checkout at the freeze netlist, with
no timing repair after the tree. Run 10 is the route stage with repair on
global-route parasitics, on run 9's tree, through sign-off. Run 11 is the same repair tried on run 7's
tree database, and run 12 a clock tree built with M3 wire estimates and
20 um clusters, not adopted; both ran from scratch scripts and were stopped
at global route. Run 13 is the flow's clock tree with the new leaf structure
and power grid on run 10's synthesized netlist, stopped after the tree stage.
Run 14 is ``make signoff`` from a clean checkout of the closing RTL (commit
``0507ac7``; its flow inputs are those of ``b8949bd``), judged by sign-off on
its flavour-swap ECO's views; at global route after the route stage's repair
it read -25.0 ps (TNS -228 ps) and hold -1.5 ps, with 37,593 cells
(5,839 um2) at placement. Run 15 is the ECO stage of ``d5547a5`` on run 14's
routed database (clock leaves, slew, hold, a full detailed reroute and
flavour swaps), judged by sign-off; its router left no violation, but
sign-off's DRC, routing and LVS classes failed because its database had
lost the router's patch shapes (run record "ECO of clock leaves, slew and
hold"). Run 16 is the hold ECO on run 15's database; its figures are the
ECO's own, on its extraction, since no sign-off was run on it. Run 17 is ``make signoff`` with the
flavour-swap ECO back in the sign-off path, on run 14's routed database.
Run 18 is the leaf ECO of ``c40e571`` on run 14's routed database, with
its clock trunks routed globally on M6 and M7 alone and its database written
before extraction, judged by a sign-off run on its views that was not
recorded. Run 19 is the repair ECO on run 18's database and ``make signoff``
on its views (run record "Leaf ECO with trunk guides, and the repair ECO").
Run 20 is ``make signoff`` with the repair ECO's trunk step (trunk guides
on M6 and M7 again, doubled on the other trunk layer) on run 18's database.
Run 21 is a series of trunk ECO trials on run 20's final database, from
``25f8e4f`` to ``42fd763``; none wrote a routed database, so it has no
timing figures, and it is not adopted (run record "Trunk ECO trials").
Run 22 is the trunk ECO in rounds on run 20's final database, judged by a
sign-off run that was not recorded; its DRC figure is the kit deck's
markers (35), beside 180 of the router's rules. Run 23 is the slew ECO on
run 22 and run 24 the touch-up ECO on run 23, each judged the same way; run
24 fails only clock-pin slew on 10 registers. None is adopted (run record "Trunk ECO
trials", sections 4 to 7). Runs 25 and 26 are the closing ECO on run 24's
final views, each judged by a sign-off run that was not recorded, with
SIGNOFF PASS; run 25 left 6 trunk shapes below M6, run 26 none, and run 26
is adopted (run record "Closing ECO"). Run 27 is the release run of release
1.0, ``make signoff`` with the closing ECO run again from a clean checkout
of ``fb60dc6``, and the release bars; both end SIGNOFF PASS. Runs 28 to 30 try
the stages of release 1.1 (run record "Clock rules in their stages"). Run
28 is the detailed route in steps on release 1.0's global-route database,
stopped in its signal step with 27 violations. Run 29 is ``make signoff``
from an empty build folder on a branch whose sign-off path is the new
stages; its tree stage failed its own slew budget, and the run went on from
that tree database through the timing ECO and sign-off (SIGNOFF PASS, with
the own skew check and rules report failing). Run 30 is the tree stage with the macro buffers'
slew step, on run 29's placement, stopped after the stage. Runs 31 to 34
(same record, section 8) start from run 29's placement. Run 31 is the
global route, the route stage with two trunk passes and the timing ECO on
run 30's tree, its ECO run again with the hold-buffer step, and sign-off
on that ECO's views. Runs 32 and 33 are trials of faster tree and global
route stages, both stopped by a fault in the global route's legalization;
run 33's figures are its setup repair's at global route. Run 34 is the
route stage with up to four trunk passes on run 31's global-route
database, then the timing ECO, sign-off and the own checks. Run 35 is
the timing ECO with its macro clock-pin step on run 34's route-stage
database, judged by a sign-off run and four own checks (run record
"Release 1.1"). Run 36 is the release run of release 1.1, ``make signoff
SIGNOFF_FLAGS=--record`` on a clean checkout of ``ac36651`` with an empty
build folder, and the release bars. Run 37 is ``make signoff`` at
``4e16ea2`` in a copy of run 36's build folder: the stages up to the
route skipped by their stamps, the timing ECO run again with its flavour
swaps at a 10 ps margin (run record "Setup margin and stage time after
release 1.1"). Run 38 is a trial of the tree and global-route stages on
run 36's placement, with the tree's first setup repair capped at 300
iterations; its figures are the global route's, on its estimates.
Run 39 is the layout of the output-slot arbitration and walk-limit RTL
with derated SRAM checks, from an empty folder: its tree stage ran at
``c8007c7`` and every later stage at ``9474cc8``, and its sign-off run at
``659bf41`` fails on 5 router violations at one M2 place (run record
"Output-slot arbitration, walk-limit resume and derated SRAM checks").
Run 40 is the router-rule ECO of ``89e7923`` on run 39's build folder: the
stages up to the timing ECO skipped by their stamps, the flavour swaps run
again to a new file name, the new stage and the finish, and sign-off with
``--record`` at ``89e7923`` and ``--release`` at ``d10f21e`` (run record
"Router-rule ECO").
From run 14 on, cells are standard cells without tap, fill or decap
in the final database, and area is sign-off's cell area. Rows 31 and 34
count the 14 SRAM macros with them (run 31's Vt check counts 48,828
standard cells).

Cells are standard cells without tap, fill or decap. Runs 5 to 7 time
propagated clocks; runs 5 and 6 use placement and global-route estimates,
run 7 is the sign-off run on extracted parasitics (setup at SS, hold at FF,
its worst corner); run 8 is the ECO on run 7, judged by the same sign-off
run, and is not adopted. Run 6 is the set of global-route trials on the placed
database; its overflow is that of the last trial with the plan's
adjustments, and run 7 routed globally with none. Run 4 failed: it stopped in hold
repair, so its hold figure is the worst before repair and its cell count is
before the hold buffers. Run 1 is the trial
mapping at 16 walk contexts with ideal wires. Area at run 3 is 5,419 um2 of
standard cells and 12,640 um2 of macros in a core of 215.460 x 153.630 um.

.. _trial_synthesis: trial_synthesis.rst
.. _first_placement: first_placement.rst
.. _first_clock_tree: first_clock_tree.rst
.. _second_clock_tree: second_clock_tree.rst
.. _global_route: global_route.rst
.. _first_route: first_route.rst
.. _clean_signoff: clean_signoff.rst
.. _clock_tree_trial: clock_tree_trial.rst
.. _clock_tree_leaves: clock_tree_leaves.rst
.. _closure_run: closure_run.rst
.. _eco_closure: eco_closure.rst
.. _leaf_eco: leaf_eco.rst
.. _trunk_eco: trunk_eco.rst
.. _close_eco: close_eco.rst
.. _clock_rules: clock_rules.rst
.. _release_1_1: release_1_1.rst
.. _setup_margin: setup_margin.rst
.. _slot_arbitration: slot_arbitration.rst
.. _router_rule_eco: router_rule_eco.rst
.. _empty_folder_signoff: empty_folder_signoff.rst
