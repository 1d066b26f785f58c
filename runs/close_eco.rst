=====================================
Closing ECO (runs 25 to 27)
=====================================

1 Purpose and start
-------------------

Run 24, the touch-up ECO, passed every sign-off check but clock-pin slew,
and its rules report kept 19 clock-trunk shapes below M6 on four trunks
(run record "Trunk ECO trials", section 7). The closing ECO (``make
eco-close``, ``flow/eco_close.tcl``) starts from run 24's final views
(``build/mre/eco_touchup``) and was run with ``make -o eco-touchup -o
eco-slew -o eco-trunks -o eco-repair -o eco-leaves -o eco -o finish -o
route -o cts THREADS=8 eco-close`` in the build folder of runs 20 to 24. The
``-o`` options keep make from rebuilding the stages before it, whose stamps
hold another thread count (README, Status).

Before the stage was written, run 24's database was read:

* the ten slow clock pins are the five registers of each of two position
  leaves (contexts 9 and 10). Each leaf is driven by a BUFx16f that stands
  42.4 and 48.8 um from the centre of its registers; sign-off's 63.7 ps at
  TT is the same figure that OpenSTA gives on the stage's own extraction;
* the 19 trunk shapes are M5 jogs of 0.3 to 1.2 um between M6 tracks, on
  ``clknet_3_0_0_clk_regs`` and the position trunks of contexts 9, 10
  and 14.

2 The stage
-----------

Its steps, each with the cause it answers:

* the driver of a clock leaf with a register clock pin over 58 ps at SS
  moves towards its registers' centre until it is within 15 um of it
  (``CLOSE_LEAF_REACH``), legalized with every other cell locked;
* the trunks with a shape below M6 outside pin access, and the nets of the
  moved drivers, lose their wires; the trunks get guides on M6 and M7
  alone, doubled on the other trunk layer;
* every other clock net is held as FIXED routed wiring. A one-point FIXED
  path goes ahead of its wire, since the detailed router takes a net's type
  from its first path, reads a FIXED net as fixed, and checks spacing
  against it like any routed net. Run 22's special copies did not have
  that (180 spacing violations). Signal nets stay free, so the router can
  move them;
* M5 is blocked along the targets' guides grown by 1 um
  (``CLOSE_CORRIDOR``), outside their windows of pin access;
* after the route the stage fails if a held net's wire changed (none did
  in runs 25 to 27), and gives each held net its own wire back.

3 Trials of the M5 blockage
---------------------------

=====  ===========  ==============================================  ============================================
Run    Commit       Blockage                                        Result
=====  ===========  ==============================================  ============================================
(25a)  163df8a      wide blockages over the corridor grown by       662,475 blockages; 73,873 violations in
                    2 um, holes of 0.048 um around every M5         the router's first iteration: the kit's
                    shape                                           spacing table keeps a shape wider than
                                                                    0.025 um 0.072 um from any other; stopped
25     d798733      wide blockages from one sweep over the merged   2,468 blockages; router 48, 23, 20, 4, 4,
                    corridor (1 um), holes of 0.096 um              0 violations; 6 trunk shapes left on
                                                                    contexts 10 and 14, each an M5 jog on a
                                                                    free track beside a routed M5 wire, which
                                                                    lies inside that wire's hole
26     38b70b8      strips of a wire's width on every free M5       5,579 strips; router 877, 854, 853, 21, 1,
                    track, ending 0.048 um before a shape on the    1, 0 violations; **no** trunk shape below
                    same track and 0.072 um from a wider one        M6; held nets unchanged
=====  ===========  ==============================================  ============================================

A strip is a narrow shape, so it may stand 0.024 um from a wire on the next
track like any wire, and every free track is blocked. Each run of the stage
took 28 to 31 minutes, most of it in the detailed router's first two
iterations over the whole block. Run 26 was written to
``build/mre/eco_close2`` (``CLOSE_ECO_BUILD`` on the command line), so that
run 25's views stayed in place while sign-off read them.

4 Sign-off of runs 25 and 26
----------------------------

``signoff run signoff/mre.toml -D final=...`` on each run's views, by hand,
each with an ``--out`` folder of its own, not recorded:

=========================  =====================  =====================
Figure                     Run 25                 Run 26
=========================  =====================  =====================
Verdict                    SIGNOFF PASS (28)      SIGNOFF PASS (28)
Setup at SS, func          +9.9 ps                +8.9 ps
Hold, worst (FF)           +4.9 ps                +6.3 ps
Clock-pin slew (TT)        53.8 ps                53.8 ps
Clock skew                 53.9 ps                53.9 ps
Router and DRC violations  0 and 0                0 and 0
Placed cells               48,685                 48,685
Rules report exceptions    6 (trunk)              0
=========================  =====================  =====================

Both verdicts read "28 passed; not applicable: lock, frozen, antenna,
rebuilt, levels, faults". The lock is not applicable in that build folder's
checkout, which holds no locked limits beside it to compare with. Both runs
moved the same two drivers (contexts 9 and 10, from 42.4 and 48.8 um to
15 um of their registers). Their worst register clock pin is now context
0's, at 57.1 ps at SS in ``make check-skew`` (53.8 ps at TT in sign-off).
The rules report (``make rules-report``) finds 6 trunk exceptions in run 25
and none in run 26. Run 26's own checks (``make FINAL_STAGE=
FINAL_BUILD=build/mre/eco_close2 THREADS=8 signoff-checks``) gave clock
skew 56.6 ps at SS, 47.6 at TT and 44.0 at FF for ``clk``, and a list-bank
spread of 2.7 ps at SS.

5 Release run (run 27)
----------------------

With run 26 signed off and its rules report clean, ``FINAL_STAGE`` became
the closing ECO at commit ``fb60dc6``, release 1.0. Run 27 ran from a
clean checkout of that commit, with the build folder of runs 20 to 26
linked in as ``build/``:

* ``make -o eco-touchup -o eco-slew -o eco-trunks -o eco-repair -o
  eco-leaves -o eco -o finish -o route -o cts THREADS=8 eco-close`` ran the
  closing ECO again (its stamp held run 26's other build folder) in 1,527 s
  and its final views in 91 s. The router's counts were run 26's (877,
  854, 853, 21, 1, 1, 0), and its final DEF equals run 26's line for line.
* ``make THREADS=8 FINAL_STAGE= SIGNOFF_FLAGS=--record signoff`` ended
  SIGNOFF PASS ("27 passed; not applicable: lock, frozen, antenna,
  rebuilt, levels, faults, record"), and every own check passed, the views
  and their check included. It took 3,930 s with the first command. Its
  figures equal run 26's but for the simulation time.
* ``signoff run signoff/mre.toml -D final=build/mre/eco_close --release -j
  8 --out build/signoff/release``, run beside the own checks, ended
  SIGNOFF PASS ("28 passed; not applicable: lock, frozen, antenna,
  rebuilt, levels, faults") with the release bars applied.
* ``make rules-report`` within the own checks found no exception: no
  clock-trunk shape below M6 beyond pin access on 372 trunk nets, no cell
  of 12,254 without padding, no shape on 1,464 reserved tracks
  (``runs/rules_report_release.txt``).
