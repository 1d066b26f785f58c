=============================
Router-rule ECO (run 40)
=============================

1 Why
-----

Run 39's sign-off run passed every check but routing, which found 5 router
violations in three M2 rules at one place (run record "Output-slot
arbitration, walk-limit resume and derated SRAM checks", section 4)::

    Metal Spacing/M2: clknet_leaf_16_clk and net5877 at 144.999 112.815 um
    Lef58EolKeepOut/M2: clknet_leaf_16_clk and net5877 at 144.999 112.806 um
    Lef58EolKeepOut/M2: clknet_leaf_16_clk and net5877 at 144.999 112.815 um
    Lef58EolKeepOut/M2: clknet_leaf_16_clk and net5877 at 144.999 112.824 um
    Lef58SpacingEndOfLine/M2: clknet_leaf_16_clk and net5877 at 144.999 112.815 um

The route stage had ended with ``0 violations`` and the timing ECO's route
with ``ECO detailed route: 0 violations``, both as the router counted them.

2 Cause
-------

``drt::check_drc`` was run on a 10 x 10 um box round the place, on each
database of the chain:

====================================  =============================
Database                              Markers naming net5877
====================================  =============================
clock route (``5_3_clocks.odb``)      0 (net5877 not yet routed)
route stage (``5_route.odb``)         5
timing ECO, before the swaps          5
timing ECO, after the swaps           5
final (``eco/6_final.odb``)           5
====================================  =============================

So the route stage's signal step made the spot, and the router's count at
its end missed it; the flavour swaps and the finish stage did not bring it.

The geometry: ``place5877`` (BUFx2, orientation MX at 144.828, 112.590 um)
drives net5877 from the stub of its Y pin at 144.981, 112.815 um, where
the router drops a via stack from M1 to M3. The list-bank delay cell
``delaybuf_1_clk`` (BUFx16f), which the global-route stage places ahead of
an early bank's buffer, abuts it at 145.098 um. The clock leaf comes down
on M3 at 145.017 um and runs on M2 along the same track to the delay
cell's A pin at 145.125 um. The two nets' M2 shapes stand 8 nm apart.

A whole-block ``drt::check_drc`` cannot serve as it stands: on the final
database it gave 695 markers with the route's 0.57 um global-routing cells,
252 with 1.871 um cells and 37 with 4.0 um cells, most of them on one net
at a cell's edge. The 5 above were among the 37.

3 The stage
-----------

``flow/eco_drc.tcl`` runs after the flavour swaps, which now write
``5_route_swapped.odb`` (byte-identical to run 39's ``eco/5_route.odb``):

* ``flow/eco_drc_list.py`` turns the routing check's violation list into
  ``flow/eco_drc_nets.txt`` (three places, one pair of nets). The file is
  committed with its generator.
* At each place, the cell with the pin of a listed signal net nearest to
  it leaves its sites: it is legalized with every other cell LOCKED and a
  placement blockage over its old footprint, taken away afterwards. The
  listed nets and the moved cells' nets lose their wires, get guides from
  an incremental global route, and are routed again with all 1,080 clock
  nets held as FIXED wiring.
* A whole-block check on 4.0 um cells runs before and after. The stage
  fails if a marker names a listed net afterwards or if any marker is new.
  The self-tests run the same check on the database before the ECO and
  require it to fail on the listed nets.

4 Run 40
--------

Run 40 started from run 39's build folder. Every stage up to the timing
ECO was skipped by its stamp, and the flavour swaps ran again (160 s) to
write their new file name. The stage was tried three times:

* First, at a working copy of ``89e7923`` that routed the listed net again
  with every cell in place. The router counted, by iteration::

      0th 5, 1st to 16th 1, 17th to 21st 5, 23rd 0

  the same ending as the route stage's and the timing ECO's. The stage
  then stopped on a Tcl error before it wrote its database: its script had
  been edited while it ran, and OpenROAD went on reading the new file at
  the old place. So the result of a route alone was not checked.
* Second, the driver was moved 0.216 um along its row and legalized with
  every other cell locked; the legalizer put it back on its own sites, and
  the run was stopped before the route. The stage now puts a blockage over
  the old footprint.
* Third, the stage as committed at ``89e7923`` (1,586 s)::

      ECO DRC check of build/mre/eco/5_route_swapped.odb: 37 markers in 88 s
      ECO DRC: place5877 (BUFx2_ASAP7_75t_L, pin Y 0.108 um from the place) leaves its sites
      ECO DRC: place5877 legalized at 145.152, 113.130 um, from 144.828, 112.590
      ECO DRC: 2 signal nets taken up: net5877, net5878
      ECO DRC route: the router counted 0 violations, 1080 clock nets held, 0 of them changed, 0 taken-up nets without a wire
      ECO DRC check of build/mre/eco/5_route.odb: 32 markers in 72 s
      ECO DRC compared with build/mre/eco/reports/eco_drc_before.rpt: 37 markers before, 5 gone, 0 new, 0 on listed nets

  The router counted 11, 1, 1 and 0 violations. The buffer moved 0.9 um,
  into the row above. The finish stage took 74 s.

Of the 32 markers left by the stage's check, 29 are on one net and 3 on a
pair; each lies within 40 nm of an edge of the check's 4 um cells. They
were not examined one by one; sign-off's routing check passes them
(section 5).

The comments on ``ECO_DRC_MOVE`` were corrected at ``d10f21e`` after the
stage had run, which changes the stage's stamp. The stage was run again at
``d10f21e`` in a scratch folder from the same ``5_route_swapped.odb`` and
wrote the same ``5_route.odb`` (SHA-256 ``46ab66bed219cb91...``), with the
same log lines; the stage's stamp in the build folder was then written
from the new inputs without running it there. At ``bfbf8f6`` the stage's
comments were cut to what it does now, and ``make eco-timing`` ran the
stage again in the build folder (1,731 s): the same log lines and the same
``5_route.odb``, so the finish stage was skipped by its stamp.

5 Sign-off
----------

``make signoff SIGNOFF_FLAGS=--record`` at ``89e7923``:

* Every own check and self-test passed, the new one among them::

      ECO DRC compared with build/mre/eco/reports/eco_drc_before.rpt: 37 markers before, 0 gone, 0 new, 5 on listed nets
      Error: eco_drc.tcl, 203 ECO DRC: 0 new markers, 5 markers on listed nets
      checks-selftest: every check rejected its broken input

  Skew of clk 57.9 ps at SS, 51.2 at TT and 47.9 at FF; list-bank spread
  12.0 ps at SS (13.5 at most); worst clock pin 52.2 ps (list bank 6);
  SLVT 3.9% of 45,127 cells; rules report with no exception
  (``runs/rules_report_run40.txt``, one fill cell more than run 39's).
* The sign-off run: **SIGNOFF FAIL**, "27 passed; failed: routing". The
  routing check's rule items passed (``router_violations`` 0), and its one
  failed item was the pending list::

      fail pending/*: nothing fails under the pending row mre:routing: remove the row

  ``d10f21e`` takes the row out and commits the renewed
  ``runs/signoff.csv``.

``signoff run signoff/mre.toml -D final=build/mre/eco --release`` at
``d10f21e``, in a folder of its own: **SIGNOFF PASS**, "mre: 29 passed;
not applicable: frozen, antenna, rebuilt, levels, faults". Three lines of
its output::

    PASS  routing      6 of 6 items passed, 875 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared the figures with the ``runs/signoff.csv`` of
``d10f21e``.

``make signoff`` at ``bfbf8f6``, after the stage ran again there (section
4): **SIGNOFF PASS**, "mre: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults", and every own check and self-test passed, the
router-rule ECO's self-test among them.

Sign-off's figures, the same as run 39's: setup +15.8 ps at SS in ``func``
(+167.9 ps in ``shift``), hold +4.95 ps at FF, +12.3 ps at TT and +15.7 ps
at SS; 45,127 placed cells, 6,848 um2; 102.97 mW at TT; IR drop 2.0%
(14.0 mV); port skew 19.8 ps; register clock-pin slew 31.5 ps at TT; wire
568,999 um.

6 Weaknesses and what was not run
---------------------------------

* The router's own count at the end of a route is not to be trusted on
  this block: three routes ended at 0 with the 5 violations in place. Only
  sign-off's routing check found them.
* The stage's list comes from a sign-off run on the same layout. A layout
  built anew needs its list written again, and the stage stops while a
  listed net has no marker.
* The route-only repair of the first attempt was not checked (section 4).
* Run 40 went on from run 39's build folder; no ``make signoff`` ran from
  an empty folder at one commit.
* The 32 markers that the stage's check leaves were not examined one by
  one.
