===============================================================
Leaf ECO with trunk guides, and the repair ECO (runs 18 and 19)
===============================================================

1 Runs
------

Both runs start from run 14's routed and extracted database (run record
"Closure run on the final RTL"), in the build folder of runs 14 to 17, by
``make eco-leaves THREADS=8`` and ``make eco-repair THREADS=8``; every stage
up to the route stage was skipped by its stamp.

- Run 18 is the leaf ECO of ``c40e571`` (``flow/eco_leaves.tcl``,
  ``flow/trunk_guides.tcl``, ``flow/eco_swaps.tcl``). It was judged by a
  sign-off run on its views with ``--out`` in a scratch folder and by the
  own skew script and rules report.
- Run 19 is the repair ECO (``flow/eco_repair.tcl``) on run 18's final
  database, and ``make signoff`` on its views.

The leaf ECO ran twice with the same inputs but for a renamed scratch
SPEF in ``flow/eco_swaps.tcl``, whose change removed its stamp; the second
run repeated the first at the same thread count. Its figures below are
those of the first run's log and of the sign-off run on its views.

2 What changed against run 15
-----------------------------

Run 15's leaf ECO (run record "ECO of clock leaves, slew and hold") brought
every register clock pin within 60 ps, but extracted in its own session
before writing, repaired slew judging its new nets without wire, and left
the trunks where the global router had put them. Run 18 changes these:

- The routed database is written straight after the detailed route. A
  second session extracts it and picks the flavour swaps, a third applies
  them to the routed database (``flow/eco_swaps.tcl``), so the router's
  patch shapes stay in the database.
- Slew is repaired only on the nets with a load pin over 270 ps at SS on the
  extraction (scan enable freed), every other net held, on placement
  estimates with the kit's signal wire resistance and capacitance each
  scaled by 1.5 and a 35% margin. On 13 of run 14's nets the unscaled
  estimates read the worst load slew 1.1 to 3.2 times faster than the
  extraction (median 2.2); with the unscaled values and a 40% margin a first
  start of this run found only 7 of 56 nets to repair and was stopped before
  its detailed route.
- Hold is repaired on the extraction ahead of the slew repair.
- After the global route of the changed nets, the clock trunks are routed
  globally a second time on their own, with every other net left out and M6
  and M7 as the only layers (``flow/trunk_guides.tcl``). A trial on run 14's
  route-stage database routed its 303 trunk nets so in 12 s with no
  overflow, kept the 500,063 guides of the other nets, and left no trunk
  guide below M6 beyond the pin's own global-routing cell.

3 Run 18: the leaf ECO
----------------------

Figures from the ECO's logs, at the slow corner for setup and the fast for
hold.

=====================  ===================================================================
Step                   Result
=====================  ===================================================================
start                  setup -46.2 ps, hold -7.5 ps (run 14 before its flavour swaps)
skew trim              one delay buffer taken out, ahead of context 0's counter gate
clock leaves           12 leaves over 54 ps: 11 buffers moved to their registers,
                       7 copies for second groups, one gate from ICGx4 to ICGx5
hold                   13 endpoints, 12 hold buffers (margin 10 ps)
slew                   56 nets over 270 ps; 52 found over the scaled target, 87 buffers
                       in 51 nets, one cell resized
legalization           118 cells new, moved or resized
trunk guides           372 trunk nets routed on M6 and M7, no guide below M6 longer
                       than two global-routing cells
detailed route         the whole block on its guides: 21,136 violations after the first
                       pass, 0 at the end, about 42 minutes at 12 threads
extraction             setup -73.5 ps, hold +2.3 ps
flavour swaps          215 in four rounds: setup +5.4 ps, hold +2.3 ps
=====================  ===================================================================

Sign-off on run 18's views (``signoff run`` with its own ``--out``, not a
recorded run): 25 classes pass. Slack passes (setup +5.4 ps, hold +2.3 ps)
and clocks passes, each failing only on its pending row, which has nothing
left under it. Electrical stays open on slew at 40 pins at SS (38 at TT and
FF), all but three on scan enable: 30 of them are the metadata stage-2
registers' scan enable pins behind one BUFx24 (``load_slew9155``), worst
402 ps at SS and 437 ps at FF. That BUFx24 sits 30 um west of its 39 loads,
and the router took the net there on M2 to M4 with about 1.5 kOhm in the
path: the driver's own slew is 23 ps, the wire adds 133 ps of delay and
brings the slew at the far pins to 400 ps. The scaled estimates had read
this net within the target, so the slew repair left it.

The own skew script read clk 48.9 ps at SS, 42.6 ps at TT and 40.4 ps at FF
(run 14: 92.8, 80.0 and 76.6 ps), apb_clk 11.9 ps at most, the list banks
5.4 ps at SS. The trunks on M6 and M7 carry the tree as the clock tree
step's M6 wire estimates assumed. One clock pin was over its 60 ps limit:
``u_contexts.g_context[0].count[11]/CLK``, 67.8 ps at SS, 23 um east of its
gate (the ICGx5 that the ECO had upsized).

The rules report on run 18's database found 1,196 trunk shapes below M6 on
372 trunk nets (run 14: 2,517): 653 on M5 and 402 cuts on V5, then M4 63,
M3 34, V4 32, M2 9 and three more cuts. Of the 653 M5 shapes, 633 are at
most 0.3 um long: in the excerpts read, an M5 stub between two V5 cuts
where the detailed router drops from M6 to M5 and back to move the wire by
one track, away from any pin; the global guides hold no such jog. On M2 to
M4, 55 shapes are longer than 1 um (pin access reaching beyond the 1 um
window). Padding and reserved tracks stay clean.

4 Run 19: the repair ECO
------------------------

The repair ECO reads run 18's final database and extraction and changes
only what the extraction shows over a limit (figures from its logs):

=====================  ===================================================================
Step                   Result
=====================  ===================================================================
start                  setup +5.4 ps, hold +2.3 ps
slew                   5 nets with a load pin over 280 ps at SS: the scan enable net of
                       the metadata stage-2 registers (402 ps; one BUFx6f at its 38 far
                       loads) and four nets of one load on a long wire (292 to 348 ps;
                       a BUFx6f beside each driver)
clock leaf             context 0's counter gate: ``count[11]`` (67.8 ps) behind a copy
                       of the ICGx5 beside it
hold                   5 endpoints under the 5 ps margin, 5 hold buffers
legalization           11 cells new, moved or resized; wires of 13 nets removed
detailed route         the 13 nets again with every other wire kept: 207 violations
                       after the first pass, 0 at the end, 18 minutes at 12 threads;
                       no pin without access point (DRT-1231)
extraction             setup +5.3 ps, hold +9.7 ps, no slew or capacitance miss;
                       no flavour swap needed
=====================  ===================================================================

A first start of this stage put every slew buffer at its group of loads.
For a net of one load that leaves the driver on the same wire, so it was
stopped before its detailed route and groups of three loads or fewer now
get their buffer beside the driver (``5b8ad5b``).

5 Run 19: sign-off and the own checks
-------------------------------------

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` at ``43ed9fd`` skipped
every stage by its stamp, the two ECO stages included, and judged the repair
ECO's views. The rows of slack, clocks and electrical had been taken out of
``signoff/pending`` before it, since run 18's sign-off found nothing under
the first two and the repair ECO's extraction no slew miss. Its last line:

::

  SIGNOFF PASS mre: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Setup +5.3 ps at SS in ``func`` (+277 ps in ``shift``), hold +9.7 ps at FF,
+17.8 ps at TT and +25.9 ps at SS in both modes; 48,634 standard cells,
7,181 um2; IR drop 2.0% (14.0 mV); power 103.2 mW; DRC, LVS and routing
clean. The lock item was not applicable in that build folder, which has no
locked limits beside the checkout to compare with; the project's copy is
the one that CI compares.

The own checks, run by the same target:

- skew (``make check-skew``): clk 55.5 ps at SS, 47.2 ps at TT, 43.9 ps at
  FF, apb_clk 12.2 ps at most, list banks 5.4 ps; no clock pin over 60 ps
  at any corner in either mode. The ICG copy moved ``count[11]`` to the
  earliest arrival, 234.4 ps at SS (run 18: 241.0 ps).
- Vt mix: SLVT 4.5% of 48,634 standard cells.
- scan shift: 20 chains traced (longest 388, 7,671 flops), 20 passed;
  four-state simulation passes on the RTL and the synthesized netlist; each
  self-test fails on its broken input.
- rules report (``runs/rules_report_run19.txt``, written by
  ``checks/rules_report.tcl``; its header names ``43ed9fd-dirty`` because
  ``--record`` had rewritten ``runs/signoff.csv``): 1,234 clock-trunk shapes
  below M6 (run 18: 1,196), padding and reserved tracks clean. The 38 new
  shapes are on ``delaynet_31_clk``, the trunk net into context 0's counter
  gate, which the repair ECO routed again for the gate's copy without trunk
  guides. The target fails on it.

6 Run 20: trunks routed again in the repair ECO
-----------------------------------------------

A trial on run 19's routed database gave each trunk net's M6 guides a twin
on M7 on the same box, and each M7 guide a twin on M6, removed the trunk
wires and routed them again in detail with every other wire kept: 0
violations, and the rules report fell from 1,234 to 295 trunk shapes below
M6. The repair ECO now does this after its own global route, with the
trunks' guides made again on M6 and M7 alone first (``25df4bd``), and run
20 is ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` at that commit; the
leaf ECO and every earlier stage were skipped by their stamps.

=====================  ===================================================================
Step                   Result
=====================  ===================================================================
repair ECO edits       as run 19 (5 slew buffers, one ICG copy, 5 hold buffers)
trunk guides           372 trunk nets on M6 and M7, 3,762 twin guides, wires of 371
                       trunk nets removed
detailed route         17 violations after the second pass, 0 at the end
extraction             setup +4.0 ps, hold +10.2 ps; 20 flavour swaps: setup +8.2 ps
=====================  ===================================================================

Sign-off: SIGNOFF PASS ("27 passed; not applicable: lock, frozen, antenna,
rebuilt, levels, faults, record"); setup +8.2 ps at SS, hold +10.2 ps at FF,
+17.0 ps at TT, +23.9 ps at SS; 48,634 standard cells, 7,181 um2; power
103.2 mW; IR drop 2.0%.

Its ``signoff-checks`` step did not finish: a ``make rules-report
THREADS=4`` started by hand in the same folder changed the thread count in
the stamps of the stages from the floorplan on, and both makes began to
rebuild the flow; they were stopped in the clock tree stage. The skew
check, the Vt mix and the rules report then ran on run 20's final views with
``make -o eco-repair``:

- skew (func; shift passes too): clk 56.8 ps at SS, 47.9 ps at TT, 44.3 ps at FF, apb_clk
  12.1 ps at most, list banks 2.5 ps at SS; no clock pin over 60 ps.
- Vt mix: SLVT 4.5% of 48,634 standard cells.
- rules report (``runs/rules_report_run20.txt``; its header names
  ``25df4bd-dirty`` because ``--record`` had rewritten ``runs/signoff.csv``):
  260 trunk shapes below M6 (M5 118, V5 60, M4 36, M3 22, V4 17, M2 7),
  105 of the M5 shapes at most 0.3 um long, 42 shapes on M2 to M4 longer
  than 1 um; padding and reserved tracks clean.

The four-state and scan-shift simulations, the views and their check and
the self-tests were not run in that step. Every own check then ran on run
20's final views by ``make THREADS=8 FINAL_STAGE= signoff-checks`` at
``42fd763`` (the empty ``FINAL_STAGE`` rebuilds no stage): skew, Vt mix and
the rules report as above (the report's header now names ``42fd763``, its
body unchanged), four-state on RTL and netlist pass, scan shift 20 of 20
chains pass, the views and their check pass (612 M6 and 852 M7 openings;
models within 10 ps or 5%), and every self-test rejects its broken input.
The target failed on the rules report alone.
