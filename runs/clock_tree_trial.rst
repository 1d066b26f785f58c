=====================================
Clock-tree trial on the freeze netlist
=====================================

1 Purpose
---------

Run 7's tree was sized and balanced with clock wires estimated at M6's
resistance, while its leaf nets route on M2 to M4, and its clock-pin slew
reached 124 ps on routed parasitics. The trial built the tree of the freeze
netlist with the leaf nets' resistance instead (``set_wire_rc -clock -layer
M3``) and with clusters of at most 20 um (``CTS_CLUSTER_DIAMETER``, 40 in the
flow), so that each leaf net is shorter. It is compared with the flow's own
tree of run 9 below.

2 Result
--------

Both trees were routed globally with the route stage's layers and
adjustments, and read with global-route parasitics at SS (late arrival at
the clock pins, ``func``). The trial's placement was made at 8 threads and
run 9's at 6, so the two placements are not identical. The table compares
the two.

=============================  =================  ===================
Figure                         Run 9 (flow)       Trial (M3, 20 um)
=============================  =================  ===================
clk registers and macros       327 to 412 ps      328 to 443 ps
clk p5 to p95                  343 to 384 ps      361 to 424 ps
apb_clk registers              200 to 217 ps      201 to 231 ps
list-bank clock pins           367 to 401 ps      408 to 441 ps
clock pins over 60 ps slew     395 (worst 128)    351 (worst 108)
hold buffers in the tree stage 1,571              3,168
setup at global route          -128.6 ps          -76.6 ps
hold at global route           -14.3 ps           -10.8 ps
=============================  =================  ===================

The trial spreads the clk arrivals further and doubles the hold buffers.
Its clock-pin slew is lower but still over the 60 ps limit at 351 pins. Its
better setup figure may come from its placement as much as from its tree,
and was not separated. The flow keeps its M6 estimate and 40 um clusters.

The worst clock-pin slews are on the registers of one wide field in each
tree (``u_rewrite.copy_stage_data`` in run 9, 128 ps, and the pointer
registers of ``u_contexts.g_context[4]`` in the trial, 108 ps). The next
tree needs leaf nets sized on their routed length, which neither wire
estimate gives.

3 Not checked
-------------

The trial was not routed in detail and had no timing repair after the
tree's. Arrivals were read at SS only.
