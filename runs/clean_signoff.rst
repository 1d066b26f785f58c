==============================================
Clean-checkout sign-off and route-stage repair
==============================================

1 Run 9: make signoff from a clean checkout
-------------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit
``1097322`` (the freeze netlist with per-way key copies, the tunnel two rows
above way 3, buffers at every port, the frozen outline) with an empty build
folder and the default thread counts (6, and 12 for routing). It reached GDS,
ran the whole sign-off in both modes and then every own check, in 11,684 s
(exit status 2, since sign-off and two own checks fail). Another run shared
the machine during the route stage. The stage times are listed below.

=============================  ========
Stage                          Time (s)
=============================  ========
synthesis                      52
floorplan                      18
power grid                     153
global placement and scan      346
placement and repair           261
clock tree and repair          2,920
global and detailed route      5,311
fill, netlist, SPEF, GDS       112
=============================  ========

The detailed router ended with no violation: the two rows between way 3 and
the tunnel macro removed run 7's one spacing violation. The sign-off run
gave the verdict below.

::

  SIGNOFF FAIL mre (not signed off): 23 passed; failed: routing; open: slack,
  clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels,
  faults, record
  fail pending/*: nothing fails under the pending row mre:routing: remove the row

The routing check failed only on the pending list, whose routing row had
nothing left under it. The row is removed. Slack, clocks and electrical are
open, each within its pending row.

==============  =============================================================
Check           Run 9
==============  =============================================================
slack           setup -144.9 ps at SS in func (645 of 16,681 endpoints),
                -47.3 ps in shift (4); hold -28.9 ps at SS (1), -22.7 ps at
                TT (7), -20.4 ps at FF (104)
clocks          clock-pin slew 126 ps at TT (limit 60 ps, 324 of 7,649 pins);
                port skew passes (29 ps)
electrical      slew over 320 ps at 162 pins at SS (worst 397 ps); every port
                has a buffer
IR drop         2.73% (limit 3%)
power           102.41 mW at the workload
DRC, LVS        pass (no violation judged, 46,206 stock markers)
==============  =============================================================

The worst setup path now starts at a route way's read data rather than at
the key register (section 16.8 of the specification). It is the macro's
clock-to-output of 240 ps followed by the 80-bit compare, the way select and
the tunnel's flow register, 1,001 ps from the macro's clock pin:

::

  Startpoint: u_route_lookup.u_route_way1.u_macro
  Endpoint: u_tunnel.stage_flow[1]
     0.3823 ^ u_route_lookup.u_route_way1.u_macro/clk (fakeram_256x128)
     0.6221 ^ u_route_lookup.u_route_way1.u_macro/rd_out[33]
     ...     (NOR2, AO21, OR5, OR5, OR4, OR4, OR5, INV, OAI21, BUF, OAI22, OA21)
     1.3832 ^ u_tunnel.stage_flow[1]/D
    -0.1449   slack (VIOLATED)

Run 9 had no timing repair after the tree, which is what the route stage of
the next commit adds (section 3).

The own checks on run 9 are listed below.

===============================  ==========================================
Check                            Result
===============================  ==========================================
skew                             fail: clk 88.3 ps at SS, 69.0 at FF, 74.8 at
                                 TT (limit 80 ps); apb_clk 14.1, 12.5, 12.4
list-bank spread                 fail: 32.3 ps at SS (limit 20 ps)
clock-pin slew                   fail: 128.5 ps at SS (``u_route_lookup.
                                 stage_key``, limit 60 ps)
Vt mix                           pass: SLVT 0.6% of 42,332 cells
rules report                     fail: 2,865 clock-trunk shapes below M6 on
                                 127 of 274 trunk nets; padding and reserved
                                 tracks clean
four-state simulation            pass (RTL and synthesized netlist)
scan shift, 20 chains            pass on the final netlist (longest 387)
self-tests                       each check rejected its broken input
===============================  ==========================================

2 Rules report exceptions
-------------------------

The trunk exceptions of run 7 were measured against the nearest pin of
their net. Of 3,541 shapes, 288 lie 1 to 1.5 um from a pin, 742 lie 1.5 to
3 um, 883 lie 3 to 5 um and 1,628 lie more than 5 um away. Most are on M5
(1,508) and V5 (646). They are trunk wiring that the detailed router took
below M6, not pin access. Global routing gives the trunk nets only M6 and
M7, so the detailed router leaves their guides. The cause was not found in
this pass.

3 Route-stage repair
--------------------

Run 7 stopped with GRT-0229 when ``repair_timing`` ran inside an
incremental global route, so its route stage had no timing repair. The route
stage now runs each repair on global-route parasitics outside the
incremental mode, and only the legalization after it inside. A trial on
run 7's tree database (old netlist) gave the figures below, all on
global-route parasitics at the corners of the flow.

=====================================  ==========  ==========
Step                                   Setup (ps)  Hold (ps)
=====================================  ==========  ==========
after global route and repair_design   -178.8      -96.4
after setup repair (1,162 s)           -35.5       -96.4
after hold repair (483 buffers)        -35.5       +15.0
after legalization                     -70.8       -17.5
=====================================  ==========  ==========

26 slew misses were left after the hold buffers, so the stage now runs
``repair_design`` once more after hold repair.

Run 10 is ``make signoff`` at commit ``7f99a65`` on a clone whose build
folder held run 9's stages up to the tree. Their inputs are the same at that
commit, so make reran from the route stage. On global-route parasitics the
repair reached setup -3.3 ps and hold -3.5 ps (TNS -25.8 ps), with 85
buffers and 953 resized cells (547 of them to SLVT) for setup and 321 hold
buffers. The route stage took 9,026 s, and its detailed route ended with no
violation. Its detailed route was held stopped for 37 minutes while run 9's
detailed route used the memory. Sign-off on extracted parasitics compares
with run 9 as below.

==================  ==========================  ==========================
Figure              Run 9                       Run 10
==================  ==========================  ==========================
setup, func, SS     -144.9 ps, 645 endpoints    -39.5 ps, 40 endpoints
setup, shift, SS    -47.3 ps, 4 endpoints       +12.7 ps
hold, SS / TT / FF  -28.9 / -22.7 / -20.4 ps    +3.8 / +4.7 / -8.8 ps
slew over 320 ps    162 pins at SS              124 pins at SS
clock-pin slew      126 ps at TT, 324 pins      124 ps at TT, 328 pins
standard cells      42,332                      42,791
power               102.41 mW                   102.43 mW
IR drop             2.73%                       2.73%
==================  ==========================  ==========================

Run 10's verdict is the same as run 9's (routing fails on the stale pending
row, the rest as listed). Its worst setup path is
``u_next_hop.hop_context[2]`` into ``u_rewrite.copy_stage_data[174]``, and its
worst hold path is metadata stage 1 into stage 2 (``meta_out_data[90]``),
12 endpoints at FF.

The own checks on run 10 gave clk skew 88.7 ps at SS (69.4 at FF, 75.1 at
TT), apb_clk 14.1 ps, a list-bank spread of 31.7 ps, a clock-pin slew of
126.8 ps, SLVT at 1.9% of 42,791 cells, 2,923 trunk shapes below M6 on 129
of 274 trunk nets, and a clean four-state simulation and scan shift. Run 10's
``make signoff`` took 11,379 s, the 37-minute stop included, and ended with
exit status 2, as run 9's did.
