=====================================
Clock-tree leaves from the slew budget
=====================================

1 Cause
-------

Run 10 missed the clock-pin slew limit of 60 ps at 328 pins at TT on
extracted parasitics. Of these, 295 sat behind clock gates that drive their
registers directly. Those gates were skipped by the tree builder when they
had 16 registers or fewer. The 12-register gates stayed at 55 ps at most,
while the 16-register gates (the contexts' position fields) were at 71 ps in
the median and up to 100 ps, because their registers are spread along the
context rows. The list banks were clocked over 20 ps apart (31.7 ps at SS),
because each bank's buffer hangs on a different leaf net. The clk skew was
88.7 ps at SS (limit 80 ps).

2 Trials
--------

Each trial built the tree on run 10's placement and stopped before timing
repair. Slew is the worst of the three corners on placement estimates, and
the clk spread covers every register and macro clock pin. On run 10 the same
estimate gave 358 pins over 60 ps and a spread of 54.8 ps, and the routed
layout gave 328 pins and 88.7 ps, so the estimate reads about 34 ps below the
routed spread. The trials are listed below.

=====  ===============================================  ==========  ===========  ========  =========
Trial  Leaf structure                                   Pins >60    Worst slew   Spread    Banks
=====  ===============================================  ==========  ===========  ========  =========
--     run 10 tree                                      358         123 ps       54.8 ps   27.8 ps
1      16-register gates split, BUFx4 leaf per 8        90          72 ps        --        --
2      as 1 with BUFx8 leaves                           0           58 ps        56.6 ps   22.5 ps
3      as 2, late gates raised, delay buffers at banks  21          66 ps        106.6 ps  chased
4      gate clones per 8 registers                      84          71 ps        --        --
5      gate clones per 6, banks sized                   94          80 ps        77.2 ps   4.8 ps
6      gates of 12 at most, tree below the rest         0           58 ps        45.7 ps   4.8 ps
=====  ===============================================  ==========  ===========  ========  =========

A leaf buffer below a gate puts its group a buffer level behind the rest
(trial 2, the latest registers). Raising such gates a level up made the trunk
nets clock-gate nets, which route as signals, and delay buffers in front of
the banks overshot the latest bank by up to 16 ps, so the rounds chased it
(trial 3). A clone of a gate hangs on the gate's leaf net, which then reaches
the clone's group, and both the leaf and the clone missed the slew limit
(trials 4 and 5).

3 Fix
-----

Trial 6 is the flow's. A gate drives at most 12 registers itself
(``CTS_SMALL_GATE_SINKS``), from the slew of run 10's 12- and 16-register
gates, and the tree builder balances the larger gated groups. A gate or
latency buffer that still has more than 12 registers gets a BUFx8 leaf buffer
for each group of 8. Registers left on upper clock nets move to the nearest
buffer below. A list bank more than 8 ps ahead of the latest gets a smaller
macro buffer in each round, down a ladder from BUFx24 to BUFx2. The banks'
buffers ended at BUFx5, BUFx8 and BUFx4, within 1.6 ps of each other at SS.

Clusters stay at 16 sinks and 30 um (20 and 40 before). The estimate rests on
M6 resistance for the tree builder's own wires, so the routed run decides.
