==============================================
ECO of clock leaves, slew and hold (runs 15, 16)
==============================================

1 Runs
------

Both runs start from run 14's routed and extracted database (run record
"Closure run on the final RTL"), in the same checkout and build folder, by
``make signoff SIGNOFF_FLAGS=--record THREADS=8``; every stage up to the
route stage was skipped by its stamp.

- Run 15 is the ECO stage of ``d5547a5`` (``flow/eco.tcl``), judged by a
  complete sign-off run and the own skew script.
- Run 16 adds the hold ECO stage (``flow/eco_hold.tcl`` and
  ``flow/eco_swaps.tcl``) on run 15's database, and the GDS stream from a DEF
  copy (``flow/def_paths.py``).

Before run 16, the change to the finish stage's inputs ran finish again on
run 14's database. Its database came out byte for byte the same, but its
SPEF differed in its ``*DATE`` line, so the ECO stage's stamp no longer
matched and the stamp tool removed it. Stamps now leave that line out
(``f5f8341``), and the ECO stage's stamp was written again by hand with the
digest that ``flow/stamp.py`` computes for the unchanged inputs, so that
run 15's outputs stand as the ECO stage's. No other stamp was touched.

2 Run 15: the first ECO
-----------------------

Steps and figures from the ECO log, at the slow corner for setup and the
fast for hold, on run 14's extraction unless noted.

=====================  ===================================================================
Step                   Result
=====================  ===================================================================
start                  setup -46.2 ps, hold -7.5 ps (run 14 before its flavour swaps)
skew trim              one delay buffer taken out, ahead of context 0's counter gate
                       (latest register 339.8 ps against 247.0 ps)
clock leaves           12 leaves over 54 ps: 11 buffers moved to their registers,
                       7 copies for second groups, one gate from ICGx4 to ICGx5
slew                   89 nets over the limit with scan enable freed, 79 buffers
hold                   19 endpoints, 18 hold buffers (margin 10 ps)
legalization           119 cells new, moved or resized; largest move 17 um
detailed route         the whole block on its guides: 21,591 violations after the
                       first pass, 0 after the eighth, about 55 minutes at 12 threads
extraction             setup -48.1 ps, hold -10.4 ps
flavour swaps          430 in eight rounds: setup -1.3 ps, hold -10.4 ps
=====================  ===================================================================

Sign-off on run 15's views:

==========  ===================================================================
Class       Result
==========  ===================================================================
clocks      passes: no clock pin over 60 ps at TT (run 14: 21); the pending
            row is to be removed
slack       setup -0.7 ps at SS (``meta_in_data[287]`` into
            ``u_meta_pipe.stage1_data[287]``, a 576 ps input slew); hold
            -10.4 ps at FF on nine endpoints, the worst into
            ``u_contexts.g_context[23].pointer[4]/SI``, whose leaf the ECO
            split (capture clock 81 ps after launch)
electrical  55 pins over 320 ps at SS: 40 scan enable pins, 14 metadata
            stage-1 data inputs and one buffer input
LVS         13 database wires missing from the GDS, all on M2 (section 4)
DRC         15,902 V1 enclosures by M2 short, 2,148 M3 and 376 M2 corner
            spacings, 9 V1 spacings, 4 M4 spacings (section 4)
routing     the router's own corner-spacing rules broken on M2 to M5 (7,541
            places), the same cause as DRC
==========  ===================================================================

Every other class passed. Standard cells (no tap, fill or decap): 48,621
(run 14 routed: 48,518); cell area 7,176.8 um2 by sign-off; power 103.3 mW.

The own skew script (func) read clk skew 109.8 ps at SS (run 14: 92.8 ps),
97.7 ps at TT and 90.8 ps at FF. The latest registers are the walker's node
port and credit registers, 358 ps at SS (run 14: 334 ps): their leaf buffer
now sits beside them, 85 um west of its parent buffer, and the parent net
carries that distance. Every other register arrives by 323 ps; the earliest
at 249 ps. Context 0's counter, the run-14 outlier, no longer sets the
latest arrival.

3 Causes found in run 15
------------------------

- Hold: the ECO repaired hold before its detailed route, while the moved and
  copied leaf buffers' nets had no wire (the repair read them as wire-load
  estimates). Once routed, the split leaves' registers moved by up to 20 ps.
- Slew: the repair judged its new buffers' nets without wire too, and the
  kit's wire model reads the scan enable and metadata nets about 1.6 times
  faster than their extraction.
- DRC and routing: the ECO extracted in its own session after the detailed
  route and then wrote the database. Extraction drops the router's patch
  shapes from the database: run 14's DEF holds 80,586 patch rectangles, run
  15's none. The finish stage already writes its views before extracting for
  that reason; the ECO did not.
- LVS: OpenROAD extends every segment of a routed path by half its width
  unless the point says otherwise; KLayout's DEF reader extends a path only
  at its two ends. Where the router ended a path with a zero-extension point
  3 nm past the one before it, the segment before stuck out 6 nm beyond that
  end in the database and not in the GDS (on ``net9149`` at 135.654 um,
  read in both). Run 15's DEF has 15 such ends, run 14's three.

4 Run 16: the hold ECO
----------------------

The hold ECO read run 15's final database and extraction, repaired slew
(margin 50%, scan enable freed) and hold (margin 15 ps) on that extraction,
legalized the new cells with every other cell locked, routed the whole block
again on its guides and wrote the routed database before any extraction. A
second session extracted it and picked the flavour swaps, a third applied
them to the routed database. Figures from its logs (setup at SS, hold at
FF):

=====================  ===================================================================
Step                   Result
=====================  ===================================================================
start                  setup -1.3 ps, hold -10.4 ps (run 15's final views)
slew                   1,044 nets over the 50% margin; 1,203 buffers, 174 cells resized
hold                   141 endpoints (worst -31.9 ps on the metadata stage-1 inputs
                       once the slew buffers were in); 142 hold buffers, -7.6 ps left
                       on wire-load estimates
legalization           1,519 cells new, moved or resized; largest move 25.5 um
detailed route         0 violations, about 64 minutes at 12 threads
extraction             setup -777.0 ps (TNS -21,226 ps), hold +0.5 ps
flavour swaps          662: setup -698.9 ps (TNS -15,731 ps), hold +0.6 ps
=====================  ===================================================================

No sign-off was run on it. The worst path, read with OpenSTA on the routed
database and its extraction, runs from ``meta_in_data[14]`` through two new
hold buffers (105 and 59 ps) and a new BUFx2 slew buffer (``wire20982``)
that drives 98 fF of wire to ``u_meta_pipe.stage1_data[14]``: 642 ps of wire
delay and a 1,917 ps slew at the register. The repair had judged every net
it made by wire-load estimates, with no wire, and at a 50% margin it
buffered over a thousand nets that were already within the limit once
extracted. The stage is kept out of the sign-off path (``make eco-hold``).

5 Run 17: back to the flavour-swap ECO
--------------------------------------

Sign-off and the own checks read the flavour-swap ECO of run 14 again
(``flow/eco.tcl`` as at ``0507ac7``); the leaf ECO is ``make eco-leaves``
and the hold ECO ``make eco-hold``. Run 17 is ``make signoff`` in the same build folder: every stage to the
route stage was skipped by its stamp, and the ECO ran again on run 14's
routed database with the same result (415 swaps; setup -1.68 ps, hold
-7.44 ps on its extraction). Its first sign-off, at ``eb29c18``, failed LVS
on two wires missing from the GDS: the first ``flow/def_paths.py`` had
folded two-point paths into single points. The fold now needs a segment
beyond the short end (none of run 14's ends qualifies), and sign-off ran
again at ``2e67886``.

6 What the next attempt needs
-----------------------------

- The leaf ECO brought every register clock pin within 60 ps (run 15); its
  DRC, routing and LVS misses came from the dropped patch shapes and the
  stream, both mended since in the hold ECO and the finish stage. The leaf
  ECO itself still extracts before it writes; a run with that mended has
  not been made.
- Slew and hold repaired on an extraction must judge the nets they make by
  their routes, not wire-load estimates: a global route of the changed nets
  and ``estimate_parasitics -global_routing`` for those nets, or a second
  detailed route and extraction before the hold repair.
- The walker's node port registers lie 85 um west of their gate's tree; a
  repeater on the parent net, or the registers placed with the rest of the
  node register, is needed for the 80 ps skew.

7 Run 17's own checks
---------------------

``make signoff`` ran the own checks after sign-off. The skew script read
clk 92.8 ps at SS, 80.0 ps at TT and 76.6 ps at FF (limit 80 ps), the list
banks 8.5 ps; the Vt mix 4.8% SLVT (2,340 of 48,518 standard cells). The
rules report is committed as ``runs/rules_report_run17.txt`` (written by
``checks/rules_report.tcl``; its header names the commit as ``2e67886-dirty``
because ``signoff run --record`` had rewritten ``runs/signoff.csv`` in the
checkout): 2,517 clock-trunk exceptions, padding and reserved tracks clean.
