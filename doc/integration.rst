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

The outline has an aspect ratio of 1.4 to 1 with the long edge east-west.
Its width and height are each 0.032 um plus a multiple of 0.256 um. The size
was fixed at RTL freeze at 217.888 x 156.448 um and stands in the LEF
abstract.

2 Hand-off views
----------------

The views are built by ``make views`` from the final routed database
(``build/mre/6_final.odb``) once the layout is final. They are written under
``build/mre/views/`` and are not kept in the repository. The views are listed
below.

=================================  ==========================================
View                               File
=================================  ==========================================
layout (GDS)                       ``mre.gds``
abstract (LEF)                     ``mre.lef``
timing model, SS 0.63 V 100 C      ``mre_ss.lib``
timing model, TT 0.70 V 25 C       ``mre_tt.lib``
timing model, FF 0.77 V 0 C        ``mre_ff.lib``
final netlist                      ``mre.v``
parasitics (SPEF)                  ``mre.spef``
constraints, ``func`` mode         ``mre_func.sdc``
constraints, ``shift`` mode        ``mre_shift.sdc``
=================================  ==========================================

Each Liberty view is written in a session with only its own corner loaded,
because a session with several corners gives every view the slow corner's
clock-to-output. The views are written from the constraints without the port
driving cell, so the top times its own drivers. The kit has one set of
extraction rules, so one SPEF serves every corner. The abstract leaves the
reserved tracks of section 5.3 free of obstruction.

The rules report (``build/mre/reports/rules_report.txt``, written by
``make rules-report``) goes with the views. It lists every exception to the
three manufacturability rules in the routed layout and must list none.

3 Clocks and resets
-------------------

The top must provide the clocks below. The two clocks are asynchronous, and
no phase relation between them is assumed. The block's crossings are
constrained inside it, so the top has no path between the clocks through the
block.

=============  ===========  ===========  ===========================
Clock          ``func``     ``shift``    Pin
=============  ===========  ===========  ===========================
``clk``        1.0 GHz      100 MHz      M7, middle of north edge
``apb_clk``    100 MHz      100 MHz      north edge
=============  ===========  ===========  ===========================

The Liberty views carry the latency of the block's own clock trees, and the
top's tree must allow for it. Port budgets count from the mean clock arrival
at the block's registers.

Both resets are active low and synchronous to their own clock, so the chip's
reset controller must retime each one to its clock. Each reset can be
asserted alone or together with the other, and they can be released in
either order. Each must stay low for at least the length below.

==============  =====================================================
Reset           Minimum time low
==============  =====================================================
``rst_n``       64 ``clk`` cycles and at least 6 ``apb_clk`` cycles
``apb_rst_n``   4 ``apb_clk`` cycles
==============  =====================================================

Header edit is in the ``clk`` reset domain. It must advertise its credits
again after ``rst_n`` is released, because every credit counter is 0 after
the reset. The tables keep their contents through both resets.

4 Port budgets
--------------

The budget of a port is the part of its clock period taken outside the
block, as an input or output delay. Every budget has a minimum of 0. The
``func`` budgets are listed below by interface.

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
40% of the 10 ns period. Every input is assumed to be driven as by a
``BUFx4_ASAP7_75t_L``, and every output to drive 5 fF.

5 Physical integration
----------------------

5.1 Pin edges
~~~~~~~~~~~~~

The pins are placed by interface as listed below. No pin lies on the south
edge or on a reserved track.

=======  ================================================  ========
Edge     Interfaces                                        Layers
=======  ================================================  ========
west     descriptor, metadata in                           M4, M6
east     copy, metadata out                                M4, M6
north    APB, credit, clocks, resets, scan                 M5, M7
=======  ================================================  ========

The metadata pins lie beside the macro wall in the lower part of the west
and east edges. Each bit of ``meta_in`` is on the same M4 track as the same
bit of ``meta_out``, so the bus passes the block in a straight line. The
descriptor and copy pins lie above the wall.

5.2 Supply pins and IR drop
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The supply pins are the block's ``VDD`` and ``VSS`` straps on M9. They run
north to south, 1.6 um wide, and alternate so that each net repeats every
5.12 um. Each strap is centred between two reserved M7 tracks. The chip's
grid must connect to every strap. M8 and M9 carry no signal.

The requirements allow a static drop of 3% of the supply on each rail, and
the drops of the chip's grid and of the block add. The chip must allot the
block its share of that budget. The block is signed off at 3% per rail,
measured from its own M9 pins, as its locked limits state. The SRAM powers
behind that figure (5 mW per 256x128 macro and 3 mW per 256x64 macro at full
rate) are estimates.

5.3 Reserved tracks
~~~~~~~~~~~~~~~~~~~

One M6 track and one M7 track in four are reserved for chip nets. They lie at
0.016 um plus a multiple of 0.256 um from the block's lower-left corner, in
y on M6 and in x on M7. The block holds no shape on them, and the chip can
route over the block on them.

5.4 Placement of the eight copies
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every copy must be placed with its lower-left corner on the chip's 0.256 um
grid, so that its reserved tracks fall on the chip's own. Because the width
and height are 0.032 um plus a multiple of 0.256 um, the tracks and the M9
straps stay on that grid when a copy is mirrored or rotated by 180 degrees.
Mirroring about the vertical axis swaps the west and east edges, so the
parser and header-edit connections and the metadata bus change sides with
it. Mirroring about the horizontal axis moves the north pins to the south
edge.

6 Scan
------

The block has full scan in 20 chains of at most 600 flops. Chain *i* runs
from ``scan_in[i]`` to ``scan_out[i]``. The scan chain report of the flow
gives the clock, the length and the end flops of each chain. No chain mixes
the two clocks, so no lockup latch is needed.

In the ``shift`` mode the tester drives ``scan_en`` high, holds both resets
high and runs both clocks at 100 MHz. A chain loads in at most 600 shift
cycles. The test enable of every clock gate is ``scan_en``, so every register
shifts. In the ``func`` mode ``scan_en`` must be held low.

7 Software programming
----------------------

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

8 Known limitations
-------------------

The limitations that the chip team should know are listed below.

* A stream of one-node lists of one flow runs at about one copy per two
  cycles, because only one follower context can wait to start. Lists of two
  or more nodes run at one copy per cycle.
* A node that meets the walk limit and parks for lack of an output slot
  resumes only when its port has credit, although the walk-limit copy takes
  none. This weakness is open.
* The fence can stay busy for as long as credit is withheld from a port on
  which a marked context is parked.
* The peer must never have more than 255 credits outstanding on one port.
* A table access that meets the start of either reset may have taken effect.
* The metadata outputs are unknown in the first two cycles after power-up,
  because the two stages have no reset.
* The SRAM macros have a typical-only timing model, so their timing and power
  figures are estimates.
