# MRE: multicast replication engine

The multicast replication engine (`mre`) is the multicast VPN ingress P2MP
replication stage of a provider-edge router ASIC, one engine in each of the
router's eight 800 Gb/s pipelines. It looks up a descriptor's (VRF, S, G) key
in a four-way C-multicast route table, reads the provider tunnel, walks the
tunnel's linked replication list and sends one 192-bit copy descriptor per
branch, with a two-label MPLS stack pushed and the TTL decremented. The block
is one hardened level on ASAP7 at 1.0 GHz with 14 SRAM macros, 24 walk
contexts, 32 credited egress ports and an APB table port on its own clock.
It also carries the pipeline's 512-bit metadata bus through two flop stages.

![Routed layout: macro wall on the south edge, logic band above it, routing on M2 to M7](doc/images/mre_routed.png)

The picture is the routed design of run 20 (run record "Leaf ECO with trunk
guides, and the repair ECO"), drawn with KLayout from
`build/mre/eco_repair/6_final.def` by `flow/route_image.py`: macros in grey,
wires coloured by layer from M2 (blue) to M7 (yellow), with M6 (red) crossing
the macro wall east-west. The supply mesh and the cells are left out.

## Targets and results

The targets are the specification's. Sign-off passes: run 20, `make signoff
SIGNOFF_FLAGS=--record THREADS=8` at commit `25df4bd`, ended **SIGNOFF PASS**
("27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults,
record"), as run 19 at `43ed9fd` did before it. Its stamps skipped every
stage to the leaf ECO (the inputs of run 14's clean-checkout run at
`0507ac7`, and run 18's leaf ECO), it ran the repair ECO, and sign-off judged
the repair ECO's views. Its own `signoff-checks` step was stopped (Status);
every own check then ran on run 20's final views by `make THREADS=8
FINAL_STAGE= signoff-checks` at `42fd763`, whose empty `FINAL_STAGE` keeps
make from rebuilding any stage. All pass but the rules report. The lock item
was not applicable in that folder, which holds no locked limits beside the
checkout to compare with; CI compares it. The block is not released,
because the own rules report still finds clock-trunk wiring below M6
(Status). Function figures come from the sign-off groups design, bench,
coverage and mutants of run 20. The runs are listed in the runs table (MRE
runs, section 1).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Copies per 1,000 cycles (workload) | at least 990 | 1000 | run 20 sign-off bench |
| One-node lists of one flow | one copy per cycle (0.99) | 100% (120 copies in 120 cycles) | run 20 sign-off bench |
| Table access under a miss stream | 9 clk + 6 apb_clk cycles (69 ns) | 50 ns longest | run 20 sign-off bench |
| First copy, edges after acceptance | at most 10 | 9 | run 20 sign-off bench |
| Setup, both modes | no negative slack at SS | +8.2 ps in func, +277 ps in shift | run 20 sign-off |
| Hold, both modes | no negative slack at SS, TT, FF | +10.2 ps at FF, +17.0 ps at TT, +23.9 ps at SS | run 20 sign-off |
| Skew, each clock, every corner | at most 80 ps | clk 56.8 ps at SS, 47.9 at TT, 44.3 at FF in func; apb_clk 12.1 ps at most; shift passes too | run 20, `make check-skew` |
| List-bank clock spread | at most 20 ps | 2.5 ps at SS | run 20, `make check-skew` |
| Clock-pin slew | at most 60 ps | passes at TT (sign-off) and at every corner (`make check-skew`) | run 20 |
| Port skew | sign-off's limit | passes | run 20 sign-off |
| Slew and port buffers | Liberty's 320 ps; a buffer at each port | passes at every corner and mode; every port buffered | run 20 sign-off |
| Placed cells | about 48,000 | 48,634 standard cells routed (7,181 um2 by sign-off), 37,593 at placement | run 20 sign-off, run 14 |
| Outline (frozen) | at most 34,089 um2, 217.9 x 156.45 um | die 217.888 x 156.448 um (34,088 um2), core 33,251 um2 | run 20 sign-off |
| SLVT share of standard cells | at most 25% | 4.5% (of 48,634) | run 20, `make check-vt` |
| Scan chains | 20, at most 600 flops | 20 of 387 or 388 flops on clk, one of 313 on apb_clk; all 20 shift through the final netlist (scan shift simulation, 20 passed); four-state simulation passes on RTL and netlist | run 20, own checks |
| Line and branch coverage | at least 90% | 100% and 99.4% | run 20 sign-off |
| Mutants caught | 85% of 30, 70% of 20 in control | 96.7% and 95%; the two survivors are listed | run 20 sign-off |
| Static IR drop per rail | at most 3% | 2.0% (14.0 mV), fed at the M9 pins; an estimate, since the SRAM power is estimated | run 20 sign-off |
| DRC and LVS | no class of error beyond a stock block's | passes; the router left no violation | run 20 sign-off |
| Manufacturability rules report | no exception | 260 clock-trunk shapes below M6 beyond pin access on 372 trunk nets (run 19: 1,234); padding and reserved tracks clean (`runs/rules_report_run20.txt`, written by `make rules-report`). Outside the sign-off path, run 22's trunk ECO reached 0 and the repairs of it in runs 23 and 24 came back to 19, none signed off (Status) | run 20, `make rules-report` |
| Global route | no overflow | 0 | run 14 |
| Power at the workload | (reported) | 103.2 mW at TT (an estimate: the SRAM power is estimated) | run 20 sign-off |

Timing rests on the fakeram Liberty, which has only a typical view and is
derated by 10% at every corner, so every path through an SRAM is an
estimate. The block is one hardened level, so flat timing across a hierarchy
does not apply.

## Status

RTL freeze stands at commit `b8949bd`, at the standby register behind the
switch register (specification, sections 6.4 and 10). The outline stays as
frozen.

Closed: the specification, the review table, the reference model, the RTL,
the testbench (every run passing, coverage and mutants above their bars),
the constraints of both modes, scan insertion, the flow from synthesis to
GDS, the two ECO stages that close timing, slew, clock-pin slew and skew on
the routed database, sign-off (runs 19 and 20), the hand-off views and their check,
and the own checks, each with a self-test that shows it failing on a broken
input. CI (`make ci`) holds the front end and the flow through global
placement.

The sign-off path ends in two ECO stages on run 14's routed database (run
record "Leaf ECO with trunk guides, and the repair ECO"):

* `make eco-leaves` splits or moves the long clock leaves, takes out a delay
  buffer ahead of the latest clock gate, repairs hold and the nets over
  270 ps of slew, routes the clock trunks globally on M6 and M7 alone and
  the whole block again in detail, writes the routed database, and then
  extracts it and swaps flavours in sessions of their own (run 18: setup
  +5.4 ps, hold +2.3 ps, clk skew 48.9 ps at SS).
* `make eco-repair` reads that extraction, puts a buffer at each group of
  loads still over 280 ps of slew (beside the driver for three loads or
  fewer), gives a far register of a clock leaf over 58 ps a copy of its
  gate, repairs hold with a 5 ps margin, routes the clock trunks again on
  guides on M6 and M7 alone, each doubled on the other trunk layer, and
  routes the changed nets and the trunks again in detail (run 20; run 19
  without the trunk step).

Open, each with its figure, cause and attempts in `signoff/pending`, the one
list of open items: the rules report (260 clock-trunk shapes below M6 in run
20, from 2,517 in run 14: the detailed router's short jogs through M5 and pin
access beyond the 1 um window; runs 22 to 24 below), and two mutant survivors that no bench check
from the specification can tell apart. Release 1.0 is not made while the
rules report has exceptions. The hand-off views are built from run 20's
database by its own checks, and their check passes (abstract with 612 M6 and 852 M7 openings; the three timing models within 10 ps or 5% of the layout's timing; the self-test rejects each of its four faults).

Attempts at the trunk rule after run 20 follow the repair ECO as stages of
their own, outside the sign-off path (run record "Trunk ECO trials"):

* Run 21 (`make eco-trunks` at `42fd763`): the failing trunks routed again
  with every other net held and M1 to M5 blocked outside their pins'
  windows. It left 44 to 63 shapes, and its second pass stopped with
  DRT-0218.
* Run 22 (`make eco-trunks` at `89aa2a8`) found both causes. The blockages
  of one trunk's open window let the others through. Every detailed route
  after the first in one OpenROAD session stopped on guides made after
  that first route. The stage therefore routes a group of trunks whose
  windows meet no other window of the group, one session a round. Nine
  rounds left **no** trunk shape below M6, and a fill step routed the
  2,862 signal nets taken out, with no violation. Sign-off failed all the
  same. The router does not keep the spacing rules against wiring held
  as special nets: 180 router-rule and 35 deck violations between trunks
  and signal nets. The fill had also routed some nets longer (8 pins over
  the slew limit) and clock leaves longer (11 clock pins over 60 ps).
* Run 23 (`make eco-slew` at `7a7aabb`) added slew buffers, clock-leaf
  copies and hold repair, and let the router repair the violations with
  the trunks not held. Routing and DRC pass. The rules report rose to 19
  shapes on four trunks. Sign-off still failed:
  * hold -2.0 ps on one scan path;
  * 6 pins over the slew limit (403 ps);
  * 10 clock pins at up to 63.8 ps at TT.
* Run 24 (`make eco-touchup` at `bb4e7ca`): the same repair once more on
  run 23's extraction, with slew buffers halfway along the wire. Sign-off
  then failed only clock-pin slew: 10 registers of two position leaves
  that the fill had routed again, 63.7 ps at TT against 60. Setup was
  +8.4 ps and hold +5.7 ps, with routing, DRC and slew clean. The rules
  report kept 19 trunk shapes.

`FINAL_STAGE` stays at the repair ECO. The open causes for a next attempt:

* hold the wiring of other nets as FIXED routed wiring, not as special
  nets, so that the router checks spacing against it;
* keep clock leaves out of the neighbours that the trunk ECO unroutes;
* place slew buffers along long wires.

Run 20's own `signoff-checks` step did not run to its end. A `make
rules-report THREADS=4` started by hand in the same build folder while it
ran changed the thread count that the stamps of the stages from the
floorplan on include, so both makes began to rebuild the flow from the
floorplan; both were stopped during the clock tree stage. The build
folder's placement and earlier databases were rewritten by that restart
(with the same scan chains, which the scan-shift check confirms); the final
views were not. All own checks then ran on run 20's final views with
`FINAL_STAGE` empty, as above.

A stream in which every descriptor misses runs at about 0.6 descriptors per
cycle, and a walk-limit copy can wait for credit (specification,
section 17).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `doc/` | specification (`spec.rst`), ports and registers (`interface.rst`), review table, integration notes |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `tb/` | self-checking testbench and its SRAM models |
| `tests/` | generated bench vectors (`tests/cases/`) and the four-state and scan-shift simulations (`tests/sim/`) |
| `constraints/` | one SDC per mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the floorplan check |
| `checks/` | own layout checks: skew and clock slew, Vt mix, manufacturability rules report, hand-off views |
| `signoff/` | sign-off configuration, locked limits and the list of open items (`signoff/pending`) |
| `runs/` | the runs table and the records of deciding runs |

## Tools

The project needs the machine's `signoff` command (the sign-off), Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout,
Python 3 and GNU make, and the ASAP7 platform in `$FLOW_HOME/platforms/asap7`.
Only SIGNOFF PASS from `signoff run signoff/mre.toml` signs the block off.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants, the model's tests, the flow through global placement, `signoff run --early` on the placed database, and the floorplan and scan check with its self-test |
| `make place` | synthesis, floorplan, power grid, scan and placement |
| `make route`, `make finish` | clock tree and routing; fill, final netlist, parasitics, GDS and the routed picture |
| `make eco` | the flavour-swap ECO of runs 14 and 17 on the routed database with its extracted parasitics, then fill, parasitics and GDS again under `build/mre/eco`; outside the sign-off path |
| `make eco-leaves` | the leaf ECO on the routed database (clock leaves, skew trim, hold, slew, trunk guides on M6 and M7, a full detailed route, then extraction and flavour swaps in sessions of their own) under `build/mre/eco_leaves` |
| `make eco-repair` | the repair ECO on the leaf ECO's extraction (slew buffers, clock-gate copies, hold; the changed nets routed again) and its final views under `build/mre/eco_repair` |
| `make eco-trunks` | the trunk ECO of run 22 on the repair ECO's final database (failing trunks routed again in rounds, one OpenROAD session each, then the unrouted signal nets), under `build/mre/eco_trunks`; outside the sign-off path |
| `make eco-slew`, `make eco-touchup` | slew, clock-leaf and hold repair after the trunk ECO (runs 23 and 24), under `build/mre/eco_slew` and `build/mre/eco_touchup`; outside the sign-off path |
| `make views` | the hand-off views from the final database (`build/mre/eco_repair`): GDS, netlists with and without supplies, SDC per mode, SPEF, LEF abstract with the reserved tracks open, Liberty at SS, TT and FF |
| `make signoff-checks` | the own checks on the final layout (skew and clock slew, Vt mix, rules report, four-state and scan-shift simulations, the views check) and their self-tests |
| `make signoff FINAL_STAGE=` | sign-off and the own checks on the final views as they stand, with no stage rebuilt |
| `make signoff` | every stage to GDS and both ECO stages, then `signoff run signoff/mre.toml -D final=build/mre/eco_repair` and the own checks; fails if either fails (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |

`make signoff` from a clean checkout (run 9, commit `1097322`) took 11,684 s
(3 h 15 min) on this machine with 6 threads (12 in routing), another run
sharing the machine during its route stage: 14 minutes to placement, 49 for
the clock tree, 89 for routing, 2 for the final views, and 42 for the
sign-off run and the own checks. Run 14 on the closing RTL, at 8 threads,
took 17 minutes to placement and 62 for the clock tree, and its route
stage's repair with a 40 ps margin took 100 minutes before detailed routing.

Each stage runs again only when the content of its inputs or settings has
changed (`flow/stamp.py`).
