==============================
Clock trunks below M6 (run 10)
==============================

1 Cause
-------

The rules report of run 10 listed 2,923 clock-trunk shapes below M6 on 129
of 274 trunk nets. The global-route guides of the trunk nets were read first.
The guide of ``clknet_0_clk`` is typical of them: M6 and M7 along the route,
and M1 to M5 only in the one GCell of each pin.

::

  == clknet_0_clk guides:
    M6 8: {(127.1 114.0 132.8 114.6)} {(110.6 127.1 125.4 127.7)} ...
    M5 3: {(132.2 114.0 132.8 114.6)} {(110.6 127.1 111.2 127.7)} ...
    M7 3: {(124.8 126.0 125.4 127.7)} {(127.1 114.0 127.7 126.5)} ...

So the global router had kept the trunks on M6 and M7, and the detailed
router left them. The exceptions were sorted by their loads and by their
distance to the supply via stacks. The table below gives the result.

=====================================================  ======  ======
Class                                                  Nets    Shapes
=====================================================  ======  ======
trunk nets with buffer loads only                      112     2,634
nets with buffers and register clock pins              8       275
nets into clock gates only                             7       8
nets into clock gates and buffers                      2       6
shapes within 0.6 um of a supply stack (any class)     --      2,177
=====================================================  ======  ======

The shapes near the stacks repeat at the stack columns, for example on
``clknet_4_6_0_clk_regs`` every 15.36 um along y = 147.0 um, each an M5-M4-M5
step under one stack. pdngen's via stacks carried M6 landings 54 nm tall. M6
allows 32 nm lines, and a shape 33 nm or wider needs 72 nm of spacing, so each
landing blocked three M6 tracks around its rail. The VDD and VSS columns stand
at alternate rails, and together they left no M6 track free across a pair of
columns. Every east-west trunk therefore stepped down under each column it
crossed.

The second cause is the global router's rule for clock layers. It keeps a
clock net on M6 and M7 only when none of its loads is a register clock pin,
and a clock gate's clock pin counts as one. The tree builder left a few
registers on nets that also drive buffers, and its latency buffers behind
the small gates left one register on the gate's net. Those nets routed as
signals.

2 Fix
-----

The power grid now lands each stack's M5-M6 and M6-M7 vias on the nearest M6
track that is not reserved, with the kit's fixed vias (VIA56, VIA67) and a
72 x 32 nm landing, so that a stack blocks one M6 track. The grid stage
reports ``PDN via stacks 18769 moved onto free M6 tracks 15012``, and none of
the 46,281 supply M6 shapes is taller than 32 nm. After the clock tree, each
register on a net that also drives buffers moves to the nearest buffer below
it (54 pins on run 10's placement with the final settings).

Nets into clock gates still route as signals, because the global router
treats the gate's clock pin as a register clock pin.

3 Result
--------

Run 14, routed with the fix, still has 2,517 exceptions on 373 trunk nets
(M5 1,047, V5 483, M4 466 shapes). The landings were one cause of the
stepping, not the main one. The remaining shapes were not classified before
this record was written.
