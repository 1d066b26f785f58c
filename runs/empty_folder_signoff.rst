=============================================
Sign-off from an empty build folder (run 41)
=============================================

1 Why
-----

Run 40 was signed off on a build folder that had grown over two runs: its
tree database came from run 39's first attempt, and the router-rule ECO
reads its places from ``flow/eco_drc_nets.txt``, which was written from
run 39's routing check. Such a list serves only if a build from a clean
checkout gives the same route. Run 41 is ``make signoff`` on a clean clone
of ``ccf2236`` with an empty build folder, at the default thread counts (6,
and 12 in the global and detailed routes), with nothing else on the
machine but a CI run of the documents commit during the clock tree stage.

2 Result
--------

Every stage ran from the empty folder in one invocation of ``make signoff
SIGNOFF_FLAGS="--release --record"``, and every own check and self-test
passed. Its sign-off run stopped at once::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

``--release`` and ``--record`` cannot be given together. ``make signoff
SIGNOFF_FLAGS=--release`` was therefore run again in the same checkout and
build folder. Every stage was skipped by its stamp, and the sign-off run
and the own checks ran again:

    SIGNOFF PASS mre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    checks-selftest: every check rejected its broken input
    Rules report: 0 trunk, 0 padding, 0 track exceptions (build/mre/eco/reports/rules_report.txt)
    SLVT share 3.9% of 45127 standard cells (limit 25%)
    SCAN 20 passed, 0 failed

Every figure equals run 40's: setup +15.8 ps at SS in ``func``, hold
+4.95 ps at FF, 102.97 mW, 0 router violations, and the rules report
(``runs/rules_report_run41.txt``) with no exception.

3 The same layout as run 40
---------------------------

Each stage's output was compared with run 39's and 40's build folder as it
appeared. The DEF written from each database and the netlists are
byte-identical from synthesis to the final views:

==============================  ==================  ======================
Output                          Raw file            Content
==============================  ==================  ======================
``1_synth.v``                   identical           identical
floorplan to placement odb      identical           identical
``4_cts.odb``                   differs (215 B)     DEF identical
``5_1_grt.odb``                 differs             DEF identical
``6_final.v``, stream DEF       identical           identical
``eco/6_final.def``, ``.v``     identical           identical
``eco/6_final.gds``             differs             --
==============================  ==================  ======================

The tree database differs from run 39's in 215 bytes of internal hash
ordering, and every log line of the later stages (times and memory left
out) is the same as run 39's and 40's. The GDS was not compared by
content. The router-rule ECO found its listed places again::

    ECO DRC check of build/mre/eco/5_route_swapped.odb: 37 markers in 86 s
    ECO DRC: place5877 (BUFx2_ASAP7_75t_L, pin Y 0.108 um from the place) leaves its sites
    ECO DRC: place5877 legalized at 145.152, 113.130 um, from 144.828, 112.590
    ECO DRC route: the router counted 0 violations, 1080 clock nets held, 0 of them changed, 0 taken-up nets without a wire
    ECO DRC compared with build/mre/eco/reports/eco_drc_before.rpt: 37 markers before, 5 gone, 0 new, 0 on listed nets

So the list written from run 39's routing check is this build's list too,
because the flow rebuilds the same route at these thread counts. A build
at other thread counts, or with any input changed, needs the list written
again from sign-off's routing check (``flow/eco_drc_list.py``).

4 Stage times
-------------

The stage times below are from the stamps' lines of the first invocation.

==========================================  ==========  ============
Stage                                       Run 41 (s)  Run 39/40 (s)
==========================================  ==========  ============
synthesis                                   40          46
floorplan                                   10          16
power grid                                  124         137
global placement, scan                      232         241
placement                                   196         190
clock tree                                  5,395       5,014
global route                                2,211       1,741
route stage                                 5,659       6,539
finish of the route stage                   84          112
timing ECO                                  1,825       2,277
flavour swaps                               159         160
router-rule ECO                             1,666       1,586
finish of the ECO                           81          74
all stages                                  17,682      --
==========================================  ==========  ============

The first invocation took 5 h 04 min from start to end, own checks
included, against the three hours aimed at.

5 What was not run
------------------

* No build at other thread counts was made, so the ECO list's dependence
  on them is reasoned, not shown.
* The own checks ran twice on the same database, once in each invocation.
* The 32 markers that the router-rule ECO's whole-block check leaves, each
  within 40 nm of one of its 4 um cells' edges, were not examined one by
  one; sign-off's routing check passes them.
