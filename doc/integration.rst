=======================
MRE integration notes
=======================

1 Block
-------

The multicast replication engine (``mre``) is one hardened level on ASAP7,
built flat at 1.0 GHz with 14 SRAM macros. The chip holds eight copies, one
in each packet pipeline. Each copy takes descriptors from the parser on its
west edge, sends copy descriptors to header edit on its east edge, and
carries the pipeline's 512-bit unicast metadata bus from west to east through
two flop stages. The function, the ports and the registers are given in the
MRE specification and the MRE ports and registers document.

The outline is 217.888 x 156.448 um, with the long edge east-west. It was
fixed at RTL freeze, and its width and height are each 0.032 um plus a
multiple of 0.256 um. Signals route on M1 to M7, and M8 and M9 carry only the
block's supply.

Figures marked *run 41* were measured on the final database of run 41
(``build/mre/eco``), built by ``make signoff`` from an empty build folder at
``ccf2236``, with its own checks, views and view check, which all pass. Its
rules report finds no exception, and its sign-off run passes (SIGNOFF PASS
with ``--release``, run record "Sign-off from an empty build folder").

2 Hand-off views
----------------

``make views`` writes the views below from the final database and its
companions (``6_final.odb``, ``.spef``, ``.v``, ``.gds`` and ``.def`` in
``build/mre``). It uses those files as they are and fails if one is missing,
so the views always describe the layout that sign-off judged.
``VIEWS_SOURCE`` names another database folder and ``VIEWS_DIR`` another
output folder (``build/mre/views`` by default). The target fails when a view
is missing or empty. The views are not kept in the repository.

=================================  =====================  ================================
View                               File                   Written by
=================================  =====================  ================================
layout                             ``mre.gds``            copy of the finish stage's GDS
abstract                           ``mre.lef``            ``write_abstract_lef``, then cut
netlist                            ``mre.v``              ``write_verilog``
netlist with supply pins           ``mre_pg.v``           ``write_verilog -include_pwr_gnd``
parasitics, every corner           ``mre.spef``           copy of the finish stage's SPEF
constraints, ``func``              ``mre_func.sdc``       ``write_sdc``
constraints, ``shift``             ``mre_shift.sdc``      ``write_sdc``
timing model, SS 0.63 V 100 C      ``mre_ss.lib``         ``write_timing_model``
timing model, TT 0.70 V 25 C       ``mre_tt.lib``         ``write_timing_model``
timing model, FF 0.77 V 0 C        ``mre_ff.lib``         ``write_timing_model``
=================================  =====================  ================================

The GDS was streamed by the finish stage with the platform's layer map. The
SRAM macros are empty cells in it, since the kit ships no layout for them.
The kit has one set of extraction rules, so the one SPEF serves all three
corners. The netlist without supply pins leaves out fill and decap cells,
and the netlist with supply pins keeps them.

The constraints are the committed ``func`` and ``shift`` constraints, read
on the final database with propagated clocks and written back by
``write_sdc``. Each port budget there is stated against the clock pin of the
register nearest the mean clock arrival, which the SDC names with
``-reference_pin``. Times are in ps and capacitances in fF.

Each timing model is written in a session that holds only its own corner's
Liberty, with the SPEF read and the clocks propagated. The constraints of
that session are a copy of the ``func`` constraints without the port driving
cell and output load, so no arc carries the driver's delay and the top adds
its own drivers and loads. The models carry no on-chip variation and no
clock uncertainty, and the top applies its own. Setup, hold and
clock-to-output are given for every timed port, and the clock pins carry the
insertion delay of section 4.

The rules report (``make rules-report``) goes with the views. It lists every
exception to the three manufacturability rules in the routed layout and
heads its text with the commit that it was built from.

``make check-views`` compares the abstract and the models with the final
database. The abstract must have the die's size, every port with its shapes
as placed, and an opening at every reserved track of the database with every
other part of M6 and M7 covered. At a sample of ports of every interface, the
setup, hold and clock-to-output (at 5 fF) of each model must lie within 10 ps
or 5%, whichever is larger, of OpenSTA's figure on the final database with
the SPEF at that corner.

3 Pins
------

The pins lie on the west, north and east edges, and none lies on the south
edge or on a reserved track. The floorplan places them, and every run from
run 10 to run 19 has them in the same place (read again on run 14's routed
database, which runs 18 and 19 start from). They are listed below by
interface, with each range measured along its edge from the block's
lower-left corner.

=======  ===========================================  =====  ======  ===================
Edge     Ports                                        Pins   Layers  Range (um)
=======  ===========================================  =====  ======  ===================
west     ``meta_in_valid``, ``meta_in_data``          513    M4      87.456 to 136.608
west     ``desc_valid``, ``desc_ready``,              130    M4, M6  136.752 to 155.664
         ``desc_data``
east     ``meta_out_valid``, ``meta_out_data``        513    M4      87.456 to 136.608
east     ``copy_valid``, ``copy_ready``,              194    M4, M6  136.752 to 155.328
         ``copy_data``
north    ``clk``                                      1      M7      108.864
north    APB, ``apb_clk``, ``rst_n``, ``apb_rst_n``,  120    M5      103.344 to 217.104
         ``scan_en``, ``scan_out``
north    ``crd_valid``, ``crd_port``, ``crd_count``   10     M5      104.016 to 114.192
north    ``scan_in``                                  20     M5      215.088 to 216.912
=======  ===========================================  =====  ======  ===================

Bit *i* of ``meta_in_data`` lies on the same M4 track as bit *i* of
``meta_out_data``, so the bus passes the block in a straight line. The
descriptor and copy buses use M4 and M6 alternately above the metadata. The
north pins are gathered between 103.3 and 114.5 um, apart from ``scan_in``
and ``apb_paddr[0]``, which lie at the north-east corner. The supply pins are
described in section 9.2.

Some ports have no timing arc in the models. ``copy_data[191:175]`` and
``copy_data[40]`` are constant, as the copy format of the MRE specification,
section 3.4, defines them. ``desc_data[47:43]`` and ``apb_paddr[1:0]`` are
not used by the logic, and ``scan_en`` is held at 0 in ``func``.

4 Clocks
--------

The top must provide the clocks below. The two clocks are asynchronous, and
no phase relation between them is assumed. The block's crossings are
constrained inside it, so the top has no path between the clocks through the
block.

=============  ===========  ===========  ==============================
Clock          ``func``     ``shift``    Pin
=============  ===========  ===========  ==============================
``clk``        1.0 GHz      100 MHz      M7, middle of the north edge
``apb_clk``    100 MHz      100 MHz      M5, north edge
=============  ===========  ===========  ==============================

The insertion delay from each clock pin to the block's registers in run 41
is listed below for the rising edge. The mean is sign-off's mean arrival at
the registers, measured with 5% on-chip variation. The range is the
earliest and latest arrival at the registers and macro clock pins, each
midway between early and late, as the own skew check (``make check-skew``)
reads them in ``func``.

======  ==========  ===================  ===========  ===================
Corner  ``clk``     ``clk`` range        ``apb_clk``  ``apb_clk`` range
        mean (ps)   (ps)                 mean (ps)    (ps)
======  ==========  ===================  ===========  ===================
SS      301         278 to 336             191          187 to 196
TT      225         205 to 257             142          137 to 146
FF      183         164 to 212             115          109 to 120
======  ==========  ===================  ===========  ===================

The top's clock tree must allow for this delay. The skew over the block's
own registers and macros in run 41 is 57.9 ps at SS, 51.2 ps at TT and
47.9 ps at FF for ``clk`` (10.5 ps at most for ``apb_clk``), against the
specification's 80 ps.

5 Port budgets
--------------

The budget of a port is the part of its clock period taken outside the
block, as an input or output delay. It counts from the mean clock arrival at
the block's registers, not from the clock pin, so a top that clocks its own
flops at that mean arrival may use the whole budget. Every budget has a
minimum of 0. The ``func`` budgets are listed below by interface.

=====================================  ===========  ==========
Interface                              Clock        Budget
=====================================  ===========  ==========
descriptor (``desc_*``)                ``clk``      450 ps
copy (``copy_*``)                      ``clk``      500 ps
credit return (``crd_*``)              ``clk``      400 ps
metadata in and out (``meta_*``)       ``clk``      550 ps
core reset (``rst_n``)                 ``clk``      500 ps
APB and its reset (``apb_*``)          ``apb_clk``  4 ns
``scan_en``                            ``clk``      400 ps
``scan_in``, ``scan_out``              chain clock  40%
=====================================  ===========  ==========

In the ``shift`` mode every port other than the clocks has 4 ns, which is
40% of the 10 ns period. Note that ``apb_prdata`` also has a combinational
path from ``apb_psel`` and ``apb_penable``, which the timing models show as
combinational arcs. In both modes every input is assumed to be driven as
by a ``BUFx4_ASAP7_75t_L``, and every output to drive 5 fF.

6 Resets
--------

Both resets are active low and synchronous to their own clock, so the chip's
reset controller must retime each one to its clock. Each domain registers
its reset once and resets its logic from that register one edge later. No
port accepts a transfer while the logic behind it is in reset. Each reset can
be asserted alone or together with the other, and they can be released in
either order. Each must stay low for at least the length below.

==============  =====================================================
Reset           Minimum time low
==============  =====================================================
``rst_n``       64 ``clk`` cycles and at least 6 ``apb_clk`` cycles
``apb_rst_n``   4 ``apb_clk`` cycles
==============  =====================================================

The lengths hold for ``clk`` at 1.0 GHz with ``apb_clk`` at 100 MHz or slower.
The ``rst_n`` length lets the APB side see the reset and finish any pending
request before the ``clk`` side leaves reset, and the ``apb_rst_n`` length
lets the ``clk`` side end an access that the reset cut off, as derived in the
MRE specification, section 16.4. Header edit is in the ``clk`` reset domain.
It must advertise its credits again after ``rst_n`` is released, because every
credit counter is 0 after the reset. The tables keep their contents through
both resets. The behaviour at each port is given in the MRE ports and
registers document, section 7.

7 Metadata feedthrough
----------------------

``meta_out_valid`` and ``meta_out_data`` sampled at any ``clk`` edge equal
``meta_in_valid`` and ``meta_in_data`` sampled two edges earlier. The two flop
stages have no reset and no enable, so the bus passes in every cycle, during
either reset too, and its value in the first two cycles after power-up is
unknown. The input and the output each have a budget of 550 ps.

8 Scan
------

The block has full scan in 20 chains of at most 600 flops. Chain *i* runs
from ``scan_in[i]`` to ``scan_out[i]``. The chains are stitched at
placement; those of runs 14 to 19 are listed below.

=============  ===========  ==============
Chains         Clock        Flops a chain
=============  ===========  ==============
0              ``apb_clk``  313
1 to 19        ``clk``      387 or 388
=============  ===========  ==============

A load therefore takes 388 shift cycles. No chain mixes the two clocks, so no lockup latch is needed. In the ``shift``
mode the tester drives ``scan_en`` high, holds both resets high and runs both
clocks at 100 MHz. The test enable of every clock gate is ``scan_en``, so
every register shifts. In the ``func`` mode ``scan_en`` must be held low.

``scan_out`` is defined only in the ``shift`` mode. In ``func`` most chains
end on flops without reset, so 16 of the 20 outputs are unknown after reset
until those flops are loaded. The top must not use ``scan_out`` outside
shift.

9 Physical integration
----------------------

9.1 Reserved tracks and the abstract
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One M6 track and one M7 track in four are reserved for chip nets. They lie at
0.016 um plus a multiple of 0.256 um from the block's lower-left corner, in
y on M6 (612 tracks) and in x on M7 (852 tracks). The block holds no shape
on them, and the chip can route over the block on them.

The abstract covers M1 to M5, M8 and M9 with one obstruction each. On M6 and
M7 it holds one strip between each pair of reserved tracks, so each reserved
track is left open over the whole block. The opening is 0.096 um wide and
centred on the track (from 0.048 um below the center to 0.048 um above it on
M6, and likewise left and right on M7). That is the track's 0.032 um wire
with 0.032 um of spacing to the block's wires on the neighbouring tracks. No
shape of the block reaches into an opening in run 41 (its rules report and
views check).

9.2 Supply pins and IR drop
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The supply pins are the block's ``VDD`` and ``VSS`` straps on M9. They run
north to south, 1.6 um wide, and alternate so that each net repeats every
5.12 um. Each strap is centred between two reserved M7 tracks. The chip's
grid must connect to every strap. M8 and M9 carry no signal.

Sign-off of run 41 measured the figures below at the workload's power, with
the grid fed at the block's own M9 pins.

===================================  ===============
Figure                               Run 41
===================================  ===============
static IR drop                       2.00% (14.0 mV)
share of the 3% limit per rail       67%
power at the workload                103.0 mW
power of the SRAM macros             39.5 mW (89.5 mW)
===================================  ===============

The SRAM figure is the sum of sign-off's power list over the 14 macros (2.82
mW each); sign-off's figure for the macros as a group reads 89.5 mW. The
difference was not traced. The drop and the power are estimates, because the
SRAM power (5 mW for each 256x128 macro and 3 mW for each 256x64 macro at
full rate) and the SRAM Liberty, which has a typical view only and is
derated by 10%, are estimates. The drops of the chip's grid and of the block
add, so the chip must keep its own drop at the block's M9 pins within what
is left of the chip's budget.

9.3 Placement of the eight copies
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every copy must be placed with its lower-left corner on the chip's 0.256 um
grid, so that its reserved tracks fall on the chip's own. Because the width
and height are 0.032 um plus a multiple of 0.256 um, the tracks and the M9
straps stay on that grid when a copy is mirrored or rotated by 180 degrees.
Mirroring about the vertical axis swaps the west and east edges, so the
parser and header-edit connections and the metadata bus change sides with
it. Mirroring about the horizontal axis moves the north pins to the south
edge.

10 Software programming
-----------------------

The tables are not initialised by the hardware. Software programs the block
through APB in the order below, whose rules are given in the MRE ports and
registers document, section 6.5.

1. After power-up, clear the valid bit of every route entry in the four ways
   and of every tunnel entry. The parser must not send descriptors before
   this is done.
2. To install a flow on a new tunnel, write the tunnel entry, then the list
   nodes, then the route entry.
3. Before an unlinked node, list or tunnel entry is reused, write ``FENCE``
   and read it until BUSY is 0.
4. While ``STATUS`` bit 0 is 1, make no table or fence access. Repeat any
   access that met the start of a reset.

11 Estimates
------------

The figures below rest on estimates and are marked so wherever they are
used.

* Every timing figure of a path through an SRAM macro, since the macros'
  Liberty has a typical view only. It serves all three corners with a 10%
  derate in the block's own constraints. The timing models carry no derate,
  so their arcs through a macro are the typical view's.
* The power and the IR drop of section 9.2, since the SRAM powers are
  estimates.

12 Known limitations
--------------------

The limitations that the chip team should know are listed below.

* The clock-trunk rule holds in run 41 because the route stage routes the
  trunks alone, with M1 to M5 blocked outside their windows of pin access,
  before any signal net, and then holds them as fixed wiring. A later
  change to the clock tree or to a trunk's neighbourhood needs the rules
  report again (``make rules-report``).
* The fence can stay busy for as long as credit is withheld from a port on
  which a marked context is parked.
* The peer must never have more than 255 credits outstanding on one port.
* A table access that meets the start of either reset may have taken effect.
* The metadata outputs are unknown in the first two cycles after power-up,
  because the two stages have no reset.
