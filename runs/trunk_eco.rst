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

3 Outcome
---------

The trunk ECO is not adopted, and ``FINAL_STAGE`` stays at the repair ECO.
The stage and its settings (``TRUNK_ECO_*``) stay in the flow as the record
of this attempt; ``make eco-trunks`` stops in pass 2 as in trial h. Since
trial h, only the comments of ``flow/eco_trunks.tcl`` and ``flow/backend.mk``
have changed. The stage repeats code of ``checks/rules_report.tcl`` (the
test of a shape against pin access), ``flow/handoff_views.tcl`` (reading a
wire's shapes) and ``flow/eco_repair.tcl`` (the twin guides); it was left
so, since a shared file would change the inputs of the adopted stages and
of the check. The
rules report stands at run 20's 260 shapes. The row ``rules_report`` in
``signoff/pending`` lists this as the fifth attempt.

Open causes, for a next attempt: the router's own preference for short
lower-layer paths between nearby pins and for M5 jogs, which blockages did
not fully stop; and its guide check after pin access is computed anew. A
trunk routed before any signal net, in the route stage itself, was not
tried, since it reruns the flow from the clock tree (about 5 hours).
