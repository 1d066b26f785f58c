=====================================
Release 1.1 (runs 35 and 36)
=====================================

1 Release 1.0 and its ECO chain
-------------------------------

Release 1.0 is commit ``fb60dc6`` (tag ``v1.0``). Its release run, run 27,
ran from a clean checkout of that commit with the build folder of runs 20
to 26 linked in as ``build/``:

::

    make -o eco-touchup -o eco-slew -o eco-trunks -o eco-repair -o eco-leaves \
         -o eco -o finish -o route -o cts THREADS=8 eco-close
    make THREADS=8 FINAL_STAGE= SIGNOFF_FLAGS=--record signoff
    signoff run signoff/mre.toml -D final=build/mre/eco_close --release -j 8 --out build/signoff/release

Both sign-off runs ended SIGNOFF PASS, every own check passed, and the rules
report had no exception (``runs/rules_report_release.txt``). The database
was built by stages run at six commits: the flow to the route stage at
``0507ac7`` (run 14), then six ECO stages on its routed database, each on
the final views of the one before (run records "Leaf ECO with trunk
guides, and the repair ECO", "Trunk ECO trials" and "Closing ECO"):

* the leaf ECO split or moved the long clock leaves, trimmed skew, repaired
  hold and slew, and routed the whole block again in detail (run 18);
* the repair ECO buffered the nets still over 280 ps of slew, copied the
  gates of slow clock leaves, repaired hold and routed the trunks again on
  guides on M6 and M7 (run 20);
* the trunk ECO routed the failing trunks again in rounds, with every other
  net held and M1 to M5 blocked outside their pins' windows (run 22);
* the slew and touch-up ECOs repaired slew, clock leaves, hold and the
  routing violations that the trunk ECO left (runs 23 and 24);
* the closing ECO moved the drivers of two slow position leaves, held every
  other clock net as FIXED wiring, blocked the free M5 tracks along the
  failing trunks with strips of a wire's width, and routed those trunks
  again (runs 26 and 27).

Four of the six ECO stages routed the whole block in detail. A rebuild of
release 1.0 from an empty build folder at ``bcbb208`` with the default
thread counts took 259 minutes, 135 of them in the six ECO stages; its log
is not kept in runs/. Release 1.0 stays buildable from its tag. The stages
that the sign-off path of release 1.1 no longer runs (the 1.0 clock tree,
route, flavour, leaf, repair, trunk, slew, touch-up and closing ECO stages)
have left the Makefile and ``flow/``; their run records stay here.

2 Release 1.1's stages
----------------------

The run record "Clock rules in their stages" derives the margins and holds
runs 28 to 34. The sign-off path is now:

* ``make tree``: the clock tree with the leaf rules (registers more than
  20 um apart get their own copy of the driver, a driver moves to within
  15 um of its registers, a leaf over 40 um or 37 ps at SS on the
  placement estimate is halved), macro clock buffers upsized to 55 ps, the
  bank rounds, then setup and hold repair; the stage fails when its
  estimates break 37 ps at a register clock pin, 55 ps at a macro or gate
  clock pin, 70 ps of skew or 15 ps of list-bank spread;
* ``make groute``: global route, slew repair with a 30% margin and scan
  enable freed, setup and hold repair with margins of 40 and 30 ps, and the
  trunks' guides routed again on M6 and M7 alone;
* ``make droute``: the trunks alone, with M1 to M5 blocked outside their
  windows of pin access, in up to four passes; the clock leaves; then the
  signals around the clock nets held as fixed wiring; each step in an
  OpenROAD session of its own, then fill, netlist, extraction and GDS;
* ``make eco-timing``: the timing ECO on the route stage's extraction
  (slew, hold buffers on paths below the setup margin, clock leaves, macro
  clock pins, hold), the changed nets routed with every other clock net
  held, extraction, flavour swaps, and the final views in
  ``build/mre/eco``.

Of release 1.0's two workarounds, one stays and one is gone:

* The one-point FIXED path ahead of a held wire stays, in the route
  stage's signal step and in the timing ECO. The detailed router takes a
  net's wire type from its first path, so this is how it reads a trunk as
  fixed and still checks spacing against it (run record "Closing ECO",
  section 2). Without a hold, the router moves the trunks while it routes
  other nets, as it did in release 1.0's runs 20 to 24, and the ECO fails
  if a held wire changed.
* The closing ECO's M5 strips on every free track are gone. The route
  stage routes the trunks before any signal net, with M1 to M5 blocked
  outside their windows of pin access by routing obstructions, so there
  are no signal wires to leave gaps for.

3 Macro clock pins in the timing ECO (run 35)
---------------------------------------------

Runs 31 and 34 failed the skew check only on route-lookup way 3's SRAM
clock pin: 65.1 ps at SS once extracted, against 55 ps on the tree stage's
estimate. Run 34's database shows the cause. The pin lies on the macro's
west edge, 84.7 um up; its BUFx12f stood above the macro, 19.5 um east and
5.6 um north of the pin, and the router took the leaf over M2 to M5 in 21
segments with 1,003 ohm and 7.2 fF. With the macro pin's load at the far
end of that wire, the slew is set by the wire, and a larger driver does not
shorten it. The other 13 macro leaves run 9 to 27 um between driver and pin
and read at most 53.2 ps at SS after run 35's ECO.

The timing ECO now moves the driver of a macro clock pin over
``REPAIR_CLOCK_SLEW`` (58 ps at SS) to 1 um outside the macro edge that the
pin lies on, level with the pin, and the legalization places it. The
driver's input net, a trunk, then loses its wire and is routed on guides on
M6 and M7, as the ECO does for every trunk that it changes. The step fails
the stage when such a pin's net drives anything else.

Run 35 ran the timing ECO with this step on run 34's route-stage database
(``make -o tree -o groute -o droute eco-timing`` in a copy of run 34's build
folder, at ``ac36651``'s ``flow/eco_timing.tcl``). The ECO log reads:

::

    ECO macro clock pin u_route_lookup.u_route_way3.u_macro/clk: 65.1 ps, driver clkbuf_macro_4 moved to its left edge
    ECO placement: 2 cells new, moved or resized; wires of 7 nets removed
    ECO detailed route: 0 violations, 0 held clock nets changed, 0 trunk shapes below M6 outside pin access

The legalized BUFx12f stands at (89.05, 83.70) um, beside the pin, and way
3's clock pin reads 28.1 ps at SS on the ECO's extraction. The rest of the
ECO did as in run 34: the same four hold buffers out, 129 swaps. On its
final views:

* ``signoff run signoff/mre.toml -D final=build/mre/next/eco -j 4``:
  SIGNOFF PASS mre: 28 passed; not applicable: lock, frozen, antenna,
  rebuilt, levels, faults. Setup +6.4 ps at SS, hold +9.7 ps, 7,225 um2,
  103.35 mW, register clock-pin slew 34.3 ps at TT.
* ``make check-skew``: pass. Skew for clk 45.3 ps at SS, 37.8 at FF and
  39.7 at TT, apb_clk 13.1 ps at most; list-bank spread 5.5 ps at most; the
  worst clock pin is list bank 6's SRAM at 53.2 ps at SS, the worst
  register clock pin 38.2 ps.
* ``make rules-report``: no exception (382 trunk nets).
* ``make check-vt``: SLVT 4.1% of 48,827 standard cells.

The other own checks were not run on run 35; the release run ran them all.

4 Release run (run 36)
----------------------

Run 36 is the release run: a clean clone of ``ac36651`` in a folder of
its own under ``/var/cache``, with no ``build/`` in it, and

::

    make signoff SIGNOFF_FLAGS=--record
    signoff run signoff/mre.toml -D final=build/mre/eco --release --out build/signoff/release

at the default thread counts (6, and 12 in the detailed routes). The
second command started once the timing ECO's final views were written,
and ran beside the first command's sign-off run and own checks. Run 35's
ECO and sign-off run and a CI run shared the machine with run 36 until
its tree stage ended; nothing else ran beside it after that.

Stage times, from the stamps' lines in the run's log:

==========================  ==========
Stage                       Time (s)
==========================  ==========
synthesis                   39
floorplan                   13
power grid                  129
global placement, scan      293
placement                   289
clock tree                  4,780
global route                4,833
route stage                 6,589
finish of the route stage   161
timing ECO                  2,220
finish of the ECO           160
sign-off and own checks     4,030
total, from empty           23,536
==========================  ==========

The run rebuilt the earlier runs' databases: its placement equals run
29's, its tree database run 30's, its global-route database run 31's, and
its route-stage database run 34's, each the same file by SHA-256, and the
route stage's SPEF equals run 34's but for its date. Its timing ECO is
therefore run 35's on the same input.

The ECO log of run 36 is run 35's line for line: one slew buffer, the
same four hold buffers out (setup -54.4 to -25.2 ps before the swaps), way
3's clock driver moved, 0 router violations, no trunk shape below M6, 129
swaps. The ECO's final database is the same file as run 35's (SHA-256).

* ``make signoff``, sign-off run: SIGNOFF PASS mre: 27 passed; not
  applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  (``--record`` wrote 17 figures to ``runs/signoff.csv``, not compared).
  Setup +6.4 ps at SS in ``func`` (+234 ps in ``shift``), hold +9.7 ps at
  FF, +16.3 ps at TT and +28.5 ps at SS, 48,827 standard cells,
  7,225 um2, 103.35 mW at TT, IR drop 2.0% (14.0 mV), register clock-pin
  slew 34.3 ps at TT, port skew 21.4 ps, 0 router violations.
* ``make signoff``, own checks: Every own check passed: skew and clock slew (clk 45.3 ps at SS, list-bank spread 5.2 ps at SS, worst clock pin 53.2 ps), Vt mix (SLVT 4.1%), rules report (no exception), four-state simulation of RTL and netlist, scan shift of all 20 chains through the final netlist, the views and their check, and every self-test.
* ``signoff run --release``: SIGNOFF PASS mre: 28 passed; not applicable:
  lock, frozen, antenna, rebuilt, levels, faults, with the release bars
  applied (``release: true`` in its report).

The rules report names commit ``ac36651-dirty``, because the sign-off
run's ``--record`` had already rewritten ``runs/signoff.csv`` in that
checkout; it is committed as ``runs/rules_report_release_1_1.txt``.
The lock item is not applicable in a checkout that holds no locked limits
beside it to compare with; CI compares it. The routed picture of the
README (``doc/images/mre_routed.png``) is run 36's, drawn by the finish
stage of the ECO.


5 Release 1.0 against release 1.1
---------------------------------

Release 1.0's figures are run 27's, release 1.1's run 36's. Setup is
sign-off's worst at SS in ``func``, hold its worst over the corners (at
FF in both). Register clock-pin slew at TT is sign-off's; at SS it is the
own skew check's, which also reads the SRAM and clock-gate clock pins.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (run 27)
     - 1.1 (run 36)
   * - Stages after the route
     - 6 ECO stages, 4 of them detailed routes of the whole block
     - 1 timing ECO, routing in detail only the nets it changed
   * - Wall time from an empty build folder
     - 259 min at ``bcbb208`` (log not kept)
     - 6 h 32 min (23,536 s)
   * - Setup at SS
     - +8.9 ps
     - +6.4 ps
   * - Hold at FF
     - +6.3 ps
     - +9.7 ps
   * - Register clock-pin slew, TT / SS
     - 53.8 / 57.1 ps
     - 34.3 / 38.2 ps
   * - SRAM clock-pin slew, SS
     - within 60 ps
     - 53.2 ps (list bank 6; way 3 28.1 ps, read on run 35, the same database)
   * - Skew of clk at SS
     - 56.6 ps
     - 45.3 ps
   * - List-bank spread at SS
     - 2.7 ps
     - 5.2 ps
   * - Standard cells
     - 48,685
     - 48,827
   * - Cell area
     - 7,189 um2
     - 7,225 um2
   * - Power at the workload, TT
     - 103.3 mW
     - 103.4 mW
   * - Router violations
     - 0
     - 0
   * - Rules-report exceptions
     - 0
     - 0

Setup gives up 2.5 ps and hold gains 3.4 ps. Both worst paths moved: in
release 1.1 the worst setup path runs from ``u_scheduler.switch_context[0]``
to ``u_scheduler.standby_pointer[2]``, and the worst hold path from
``u_walker.node_context[1]`` to the scan input of
``u_walker.read_context[0]``.

6 What was not run, and weaknesses
----------------------------------

* Setup at SS gives up 2.5 ps against release 1.0 (+6.4 against +8.9 ps).
  The timing ECO's flavour swaps stop at its 5 ps setup margin
  (``ECO_SETUP_MARGIN``). A larger margin would swap more cells to SLVT
  (4.1% of the standard cells now, limit 25%). No run with a larger margin
  was made.
* The release run took 6 h 32 min (23,536 s), over the three hours aimed at. The tree
  stage (4,780 s) and the global route (4,833 s) are most of it: the
  tree's setup repair and the global route's hold repair, which starts an
  incremental global route for each buffer. Both faster variants tried in
  runs 32 and 33 were dropped (run record "Clock rules in their stages",
  section 8). The route stage's four trunk passes each visit the whole
  block.
* The SRAM clock pins are closed in the timing ECO, not in the tree stage
  (review row R43): the tree reads a macro leaf on placement estimates, and
  only the router decides how the leaf goes round the macro.
* The driver copies that load their original's parent net have no fix of
  their own.
* The 259 minutes of the 1.0 rebuild are quoted without the run's log.
* Only the own checks that ``make signoff`` runs were run on run 36; the
  hand-off views are among them. No flat or top-level timing was run, since
  the block is one hardened level.
