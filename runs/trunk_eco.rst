=========================
Trunk ECO trials (run 21)
=========================

1 Purpose and start
-------------------

Run 20's rules report finds 260 clock-trunk shapes below M6 beyond pin
access on 64 of the 372 trunk nets (run record "Leaf ECO with trunk guides,
and the repair ECO", section 6). Run 21 is a series of trials of a trunk ECO
(``make eco-trunks``, ``flow/eco_trunks.tcl``) on run 20's final database
(``build/mre/eco_repair/6_final.odb``), each started with ``make -o
eco-repair THREADS=8 eco-trunks`` in run 20's build folder, or, for the
first, by hand with the same settings. No trial wrote a routed database, so
none was extracted or signed off, and the sign-off path still ends in the
repair ECO.

Before the trials, the layout around one exception was read (run 20,
``apb_clk`` at x 90.9 um): the trunk runs on the M6 track at y 71.312 um,
drops through V5 to a 0.2 um M5 jog and continues on the track at 71.504 um,
across the reserved track at 71.408 um. The signal net ``net628`` makes the
opposite jog, also through M5, 0.1 um away: the two nets swap tracks. The
M7 tracks there carry a reserved track (x 90.896 um) and a VDD via stack
(x 90.768 um) every 0.55 um. The other kind of exception is pin access that
runs 1 to 2.8 um along M2, M3 or M4.

2 Trials
--------

Each trial changed the stage against the one before it, from what that one
showed. Pass 1 routes the failing trunks; pass 2 routes the
signal nets that were taken out for them. Shapes are counted as the rules
report counts them (outside pin access: not wholly within 1 um of a pin of
the net).

=====  ==========================================================  ============================================
Trial  Change                                                      Result
=====  ==========================================================  ============================================
a      failing trunks routed with the 2,827 signal nets within     stopped at once: DRT-0218 on the guides of
       0.5 um of their exception shapes unrouted (marked           the nets marked special
       special), the other trunks held as fixed special wiring
b      guides of special nets kept aside during the pass           pass 1 routed (0 violations, 23 min), then
                                                                   a segmentation fault in
                                                                   dbITerm::setAccessPoint while the router
                                                                   wrote its access points: the repair ECO's
                                                                   swapped cells had none
c      pin access cleared for every cell before each pass          pass 1 routed (0 violations, 18 min); the
                                                                   router removed the wires of all 308 held
                                                                   trunks
d      held wires detached from their nets while the router runs   pass 1: **232** shapes left (0 violations);
                                                                   stopped
e      every other routed net held (47,617), M2 to M5 blocked      pass 1: **89** shapes (0 violations, 6 min);
       outside a window of 1 um around each pin of the failing     pass 2 stopped with DRT-0218 on 1,002 nets
       trunks                                                      whose guides were given back
f      M1 blocked too; guides given back in their first order      pass 1: 89 shapes, the same; pass 2 as in e
g      windows shrunk to half the gap between two pins of one      pass 1: **44** shapes on 20 trunks (1
       trunk (less 0.1 um, at least 0.15 um)                       violation); pass 2 as in e
h      pass 1 in rounds, each with only the still failing          rounds 1 to 4: 44, 63, 63, 63 shapes (19
       trunks' windows open; pass 2 on guides from a global        trunks, 2 to 4 violations); pass 2 stopped
       route of the 2,829 unrouted nets alone                      with DRT-0218 on 1,002 nets
=====  ==========================================================  ============================================

Trial d shows that the trunks do not leave M6 and M7 for want of room: with
the signal nets beside them unrouted, the router still put 232 of the 260
shapes back. Trials e to g show that the router joins nearby pins of one
trunk below M6 wherever the lower layers are open between them (trial e,
``clknet_0_apb_clk``: 1.9 um of M3 between two of its pins). Shrinking the
windows brought that to 44 shapes; the rest did not fall in further rounds,
and some stayed in place from round to round (the same 1.9 um of M3 on
``clknet_0_apb_clk`` in every round), which the blockages should have
prevented. That is not explained.

Pass 2 never ran. The router stopped in its guide check (DRT-0218, "guide
is not connected to design") on 1,002 nets in each trial that reached it.
In trial f, 957 of the 1,000 nets that it named had been held in pass 1
and had their guides given back; in trial h, 998 of the 1,000 nets that it named were the nets
that pass 2 was to route, on guides from their own global route. The
cause was not found; both follow the reset of pin access that trial c
added.

3 Outcome of run 21
-------------------

The trunk ECO of run 21 was not adopted, and ``FINAL_STAGE`` stayed at the
repair ECO. The rules report stood at run 20's 260 shapes.

Open causes after run 21: the router's own preference for short
lower-layer paths between nearby pins and for M5 jogs, which blockages did
not fully stop; and its guide check after pin access is computed anew.

4 Run 22: groups of trunks, one session a step
-----------------------------------------------

Reading trial h's remaining shapes against the pins of their nets gave the
cause that section 2 left open. Each such shape lies in the open window of
another failing trunk of the same round:

* the 1.9 um of M3 of ``clknet_0_apb_clk`` runs from the input of
  ``delaybuf_0_apb_clk`` to the output of ``clkbuf_0_apb_clk``, 1.67 um
  apart, across the window of ``apb_clk`` around that buffer's input pin
  (88.848 to 88.890 um, 71.037 to 71.253 um);
* the 1.85 um of M2 of ``delaynet_26_clk`` (``delaybuf_26_clk`` to
  ``delaybuf_27_clk``, 1.76 um apart) runs through the window of
  ``delaynet_25_clk`` around the input of ``delaybuf_26_clk`` (117.576 um)
  in the same row.

The blockages are shared by all nets, so one trunk's open window is open to
the others. Run 22 (``make -o eco-repair THREADS=8 eco-trunks`` in run 20's
build folder, at ``89aa2a8``; the stage's script and settings are those of
that commit) changes the stage in three ways:

* each round routes only a group of failing trunks whose windows meet no
  other window of the group within 0.1 um (most shapes first), and holds
  the other failing trunks as they are;
* each round, and the fill step after the last, runs in an OpenROAD
  session of its own. In run 21, the first detailed route of each session
  ran, and every later route on guides made or given back after it
  stopped with DRT-0218. In run 22 no step stopped; that the shared
  session was the cause is inferred from this, not traced in the router;
* the fill step holds every trunk, so that the router cannot move one
  while it repairs the fill's violations, and the signal nets get guides
  from a global route of the block.

======  =============  =========  ===========  ============  =============
Round   Failing nets   In group   Neighbours   Shapes left   Router
        at start                  unrouted     on block      violations
======  =============  =========  ===========  ============  =============
1       64 (260)       26         1,662        135           2
2       38             14         646          88            0
3       24             9          194          59            0
4       16             8          172          28            0
5       8              3          87           19            0
6       5              2          72           11            0
7       3              2          24           18            0
8       2              1          3            5             0
9       1              1          0            0             0
======  =============  =========  ===========  ============  =============

Shapes are counted as the rules report counts them, on all 372 trunks. In
rounds 3 and 7 one trunk of the group came out with shapes below M6
(``delaynet_23_clk``: a 0.3 um M5 jog; ``clknet_0_u_contexts.g_context[22].descriptor_clk``:
0.74 um of M4 between two stacks); each was routed clean in the next
round. The two signal nets of round 1's violations lost their wires too.

The fill step routed the 2,862 unrouted signal nets: 20,133 violations
after the first iteration, then 1,293, 614, 12 and 0. A first fill,
with the trunks not held and guides from a global route of the unrouted
nets alone, had 19,846 after its first iteration and was stopped during its
second; the number of violations did not depend on the guides, and comes
from the density of the clock areas, where every trunk pin now has a via
stack to M6. No trunk moved in the fill: 0 shapes below M6 outside pin
access before and after it.

The flavour-swap step on the new extraction read setup -14.7 ps and hold
+3.4 ps (the repair ECO of run 20: +4.0 ps and +10.2 ps) and swapped 27
cells, to setup +9.7 ps on its own extraction. The stage took 44 minutes
for the nine rounds, 35 for the fill, 4 for the swaps and 2 for the final
views, at 12 routing threads (85 minutes in all).

5 Sign-off of run 22's views
----------------------------

``signoff run signoff/mre.toml -D final=build/mre/eco_trunks`` (started by
``make -o eco-repair THREADS=8 SIGNOFF_FLAGS=--record signoff`` at
``89aa2a8``; the make was stopped after the sign-off run, so no own check
ran and nothing was recorded) ended SIGNOFF FAIL. Setup and hold pass
(+9.7 ps at SS, +3.4 ps at FF); four checks fail:

* routing: 180 violations of the router's rules (corner spacing on M2 to
  M5, end-of-line keep-out and spacing on M4 and M5, metal spacing on M4),
  each between a trunk and a signal net, such as ``clknet_0_apb_clk_regs``
  and ``net7918`` at (105.618, 135.711) um;
* drc: 35 markers of the kit's deck, of the same kinds (M2.S.6 and M3.S.6
  corner spacing, M4.S.2 and M5.S.2 spacing);
* electrical: 8 pins over the 320 ps slew limit at SS, worst
  ``u_meta_pipe.stage1_data[130]/D`` at 547.6 ps, on nets that the fill
  step routed again;
* clocks: 11 register clock pins over 60 ps at TT, worst 87.7 ps at
  ``u_contexts.g_context[10].pointer[3]/CLK``, on a clock leaf that the
  fill step routed again as a neighbour.

The violations lie where one side was held as fixed special wiring while
the other was routed: the router does not keep these spacing rules against
special wiring, and the stage's own count of violations (0 in the fill,
at most 2 in a round) did not see them. Leaf clock nets are not trunks, so
the stage took them out as neighbours like any signal net.

6 Run 23: slew ECO on run 22
----------------------------

The slew ECO (``make eco-slew``, ``flow/eco_slew.tcl``) at ``7a7aabb``
reads run 22's final views and their extraction and repairs what the fill
step broke, as the repair ECO does: 27 buffers on nets over 280 ps (each
beside its driver, one load each but one; worst 547.6 ps before), 5
copies of clock-leaf buffers for registers over 58 ps at SS on four
position leaves of the contexts (worst 93.3 ps), and hold with a 5 ps
margin (7 buffers; the slew buffers had taken hold from +3.4 to -8.1 ps on
the estimate, since a buffer beside a weak driver speeds the path to its
far load). The trunks get their M6 and M7 guides again and are not held,
so that the router sees the 180 violations against them: 1,622 violations
after the first iteration, then 137, 114, 1 and 0. The flavour-swap step
read setup +4.1 ps and hold -2.0 ps on the new extraction and swapped 4
cells (setup +8.4 ps); it does not repair hold. The stage took 35 minutes
(first tries stopped: one with the trunks held, found to leave the same
kind of violations, and one on a script error).

Sign-off of run 23's views (``make THREADS=8 SIGNOFF_FLAGS=--record
FINAL_STAGE= signoff`` in run 20's build folder at ``bb4e7ca``, with
``FINAL_BUILD`` pointing at the slew ECO; its own checks were stopped after
the skew check, and its record of figures was not kept) ended SIGNOFF FAIL
with 24 checks passing. Routing and the kit's DRC now pass. Three fail:

* slack: hold -2.0 ps at FF on one scan path,
  ``u_contexts.g_context[20].flow[3]/QN`` to ``u_contexts.g_context[9].port[2]/SI``;
  setup passes (+8.3 ps at SS);
* electrical: 6 pins over 320 ps at SS, worst
  ``u_meta_pipe.stage1_data[241]/D`` at 402.8 ps: a buffer beside a weak
  driver of a long wire still leaves the far load slow;
* clocks: 10 register clock pins over 60 ps at TT, worst 63.8 ps at
  ``u_contexts.g_context[9].port[2]/CLK`` (the skew check reads 66.3 ps at
  SS); the clock-leaf repair copied only drivers of nets typed as clock,
  and missed these leaves.

Skew stays within its limit (``clk`` 56.7 ps at SS, list banks 2.7 ps).
The rules report (``make rules-report`` with ``FINAL_BUILD`` at the slew
ECO) finds 19 trunk shapes below M6 beyond pin access, on four trunks: the
router moved them while it repaired the violations beside them, or routed
them again after a clock-leaf copy joined them (``clknet_0`` of the
position clocks of contexts 9, 10 and 14, and ``clknet_3_0_0_clk_regs``),
mostly as M5 jogs of 0.3 to 1.5 um. Padding and reserved tracks stay clean.

7 Run 24: touch-up ECO on run 23
--------------------------------

The touch-up ECO (``make -o eco-slew -o eco-trunks -o eco-repair THREADS=8
eco-touchup`` at ``bb4e7ca``) runs the slew ECO's script once more on run
23's final views and extraction. Its slew buffers go halfway between driver
and load. It added 11 buffers, on the nets that run 23's buffers drive
(287 to 403 ps), and no clock-leaf copy. That repair keeps the group of
registers nearest the driver on it, and the slow position leaves of
contexts 9 and 10 are each one group. Hold repair took hold from -2.0 ps
to +5.7 ps on the estimate. The router needed four iterations (612, 24,
4, 0 violations). The flavour-swap step read setup +8.4 ps and hold
+5.7 ps on the new extraction and swapped nothing. The stage took 38
minutes.

``signoff run signoff/mre.toml -D final=build/mre/eco_touchup`` (by hand,
not recorded) ended SIGNOFF FAIL with 27 checks passing, one failing:

* passing: setup +8.4 ps at SS and hold +5.7 ps at FF; slew, routing and
  the kit's DRC (0 markers); 48,685 cells, 7,189 um2;
* failing, clocks: 10 register clock pins over 60 ps at TT, worst
  63.7 ps at ``u_contexts.g_context[9].port[2]/CLK``. These are the
  registers of the position leaves of contexts 9 and 10, which the trunk
  ECO's fill routed again.

``make check-skew`` on the same views reads:

* clk skew 56.6 ps at SS, 47.6 at TT, 44.0 at FF; list banks 2.7 ps;
* clock-pin slew at SS up to 66.2 ps, over the limit.

``make rules-report`` on the same views (``runs/rules_report_run24.txt``)
finds the same 19 trunk shapes as run 23, with padding and reserved tracks clean. Run 24 misses only
clock-pin slew on 10 registers, and the rules report keeps 19
exceptions, so it would not release the block either.

8 Outcome
---------

None of runs 22 to 24 is adopted, and ``FINAL_STAGE`` stays at the repair
ECO of run 20 (SIGNOFF PASS, 260 trunk shapes). The three stages stay in
the flow, outside the sign-off path, as the record of these attempts. Run
22 shows that the trunk rule can be met on this block: nine rounds of
trunks with disjoint windows, one session each, left no shape below M6.
What breaks, and what a next attempt should change:

* wiring held as special nets: the router does not keep the spacing rules
  against it (180 violations in run 22). Held wiring should be FIXED
  routed wiring of the nets themselves, which the router reads as a net's
  fixed shapes and checks like any other;
* clock leaves taken out as neighbours and routed again longer (clock-pin
  slew over 60 ps in runs 22 to 24): a neighbour should be a signal net
  only;
* slew buffers beside a weak driver of a long wire (runs 23 and 24): the
  wire itself needs a buffer along it, or the net a shorter route;
* repairs after the trunk ECO that let the router move trunks (19 shapes
  in run 23).

The stages repeat code of ``checks/rules_report.tcl`` (the test of a shape
against pin access), ``flow/handoff_views.tcl`` (reading a wire's shapes),
``flow/eco_repair.tcl`` (the twin guides, the slew and clock-leaf repair,
legalization) and ``flow/eco_leaves.tcl``; it was left so, since a shared
file would change the inputs of the adopted stages and of the check.

The closing ECO that followed run 24 (run record "Closing ECO") took up
the first cause: it holds the other clock nets as FIXED routed wiring and
leaves the signal nets free. It met the trunk rule with sign-off passing
(runs 26 and 27), and the stages of runs 22 to 24 are now on the sign-off
path ahead of it.
