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

The picture is the routed design of run 14 (run record "Closure run on the
final RTL"), drawn
with KLayout from `build/mre/6_final.def` by `flow/route_image.py`: macros
in grey, wires coloured by layer from M2 (blue) to M7 (yellow), with M6
(red) crossing the macro wall east-west. The supply mesh and the cells are
left out.

## Targets and results

The targets are the specification's. The block is not signed off. Its last
sign-off is run 17, `make signoff` at commit `2e67886` on the closing RTL,
which rebuilt nothing up to the route stage (every stamp matched run 14's
clean-checkout run at `0507ac7`) and ran the flavour-swap ECO and sign-off
again; its results equal run 14's (run records "Closure run on the final
RTL" and "ECO of clock leaves, slew and hold"). Sign-off passes every class
but three: slack, clocks and electrical. Function figures come from the
sign-off groups lock, design, bench, coverage and mutants, run on the
closing RTL and bench. The runs are listed in the runs table (MRE runs,
section 1).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Copies per 1,000 cycles (workload) | at least 990 | 1000 | sign-off bench, runs 14 and 17 |
| One-node lists of one flow | one copy per cycle (0.99) | 100% (120 copies in 120 cycles) | sign-off bench, runs 14 and 17 |
| Table access under a miss stream | 9 clk + 6 apb_clk cycles (69 ns) | 50 ns longest | sign-off bench, runs 14 and 17 |
| First copy, edges after acceptance | at most 10 | 9 | sign-off bench, runs 14 and 17 |
| Setup, both modes | no negative slack at SS | -1.7 ps in func (one endpoint); shift passes | runs 14 and 17 sign-off |
| Hold, both modes | no negative slack at SS, TT, FF | -7.4 ps at FF (one endpoint) | runs 14 and 17 sign-off |
| Skew, each clock, every corner | at most 80 ps | clk 92.8 ps at SS, 80.0 at TT, 76.6 at FF; apb_clk 18.6 ps at most | run 17, `make check-skew` |
| List-bank clock spread | at most 20 ps | 8.5 ps at SS | run 17, `make check-skew` |
| Clock-pin slew | at most 60 ps | 21 of 7,671 pins over at TT, worst 151 ps on `u_walker.node_port` | runs 14 and 17 sign-off |
| Port skew | sign-off's limit | passes | runs 14 and 17 sign-off |
| Slew and port buffers | Liberty's 320 ps; a buffer at each port | 64 pins over at SS (47 of them scan enable, worst 504 ps); every port buffered | runs 14 and 17 sign-off |
| Placed cells | about 48,000 | 48,518 standard cells routed (7,165 um2 by sign-off), 37,593 at placement | run 14 |
| Outline (frozen) | at most 34,089 um2, 217.9 x 156.45 um | die 217.888 x 156.448 um (34,088 um2), core 33,251 um2 | runs 14 and 17 sign-off |
| SLVT share of standard cells | at most 25% | 4.8% (2,340 of 48,518) | run 14, `make check-vt` |
| Scan chains | 20, at most 600 flops | 20, all shift through the final netlist (scan shift simulation, 20 passed); four-state simulation passes on RTL and netlist | run 17, own checks |
| Line and branch coverage | at least 90% | 100% and 99.4% | runs 14 and 17 sign-off |
| Mutants caught | 85% of 30, 70% of 20 in control | 96.7% and 95%; the two survivors are listed | runs 14 and 17 sign-off |
| Static IR drop per rail | at most 3% | passes (fed at the M9 pins; an estimate, since the SRAM power is estimated) | runs 14 and 17 sign-off |
| DRC and LVS | no class of error beyond a stock block's | passes; the router left no violation | runs 14 and 17 sign-off |
| Manufacturability rules report | no exception | 2,517 clock-trunk shapes below M6 on 140 trunk nets; padding and reserved tracks clean (`runs/rules_report_run17.txt`, written by `make rules-report`) | run 17 |
| Global route | no overflow | 0 | run 14 |
| Power at the workload | (reported) | 103.3 mW at TT (an estimate: the SRAM power is estimated) | run 14 sign-off |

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
GDS with the flavour-swap ECO, the hand-off views and their check, and the
own checks, each with a self-test that shows it failing on a broken input.
CI (`make ci`) holds the front end and the flow through global placement.

Open, each with its figure, cause and attempts in `signoff/pending`, the one
list of open items: setup (-1.7 ps) and hold (-7.4 ps), each on one
endpoint; clock-pin slew at 21 pins; slew at 64 pins, most on the scan
enable tree, which the route stage never repairs because the functional
constraints hold scan enable constant; the own skew check (92.8 ps at SS);
the rules report, whose trunk wiring below M6 comes from the global
router's own guides; and two mutant survivors that no bench check from the
specification can tell apart.

Two ECO stages were built to close the first three and are kept out of the
sign-off path (run record "ECO of clock leaves, slew and hold"):

* `make eco-leaves` (run 15) splits or moves the long clock leaves, takes
  out a delay buffer ahead of the latest gate, repairs slew with scan enable
  freed and hold, routes the block again and swaps flavours. It brought
  every register clock pin within 60 ps and setup to -0.7 ps, but its
  extraction in the same session dropped the router's patch shapes before
  the database was written, so DRC and routing failed, and its hold repair
  ran before the reroute (hold -10.4 ps).
* `make eco-hold` (run 16) repairs slew and hold on run 15's extraction and
  routes again, writing before it extracts. Its slew repair, at a 50%
  margin and judging its new nets without wire, left a BUFx2 driving 98 fF
  of metadata wire: setup -698.9 ps. Not adopted.

The GDS stream now folds the router's short zero-extension path ends
(`flow/def_paths.py`), which run 15's LVS found missing from the GDS, and
stamps leave out a SPEF's date line.

A stream in which every descriptor misses runs at about 0.6 descriptors per
cycle, and a walk-limit copy can wait for credit (specification,
section 17). Release 1.0 is not made, since the block is not signed off. The
hand-off views (`make views`) are built from the sign-off path's final
database by run 17's own checks; their check was still running when this
README was written, so its result on run 17 is not recorded (it passed on
run 10's views).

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
| `make eco` | the flavour-swap ECO on the routed database with its extracted parasitics, then fill, parasitics and GDS again under `build/mre/eco` |
| `make eco-leaves`, `make eco-hold` | the leaf ECO and the hold ECO of runs 15 and 16 under `build/mre/eco_leaves` and `build/mre/eco_hold`, outside the sign-off path |
| `make views` | the hand-off views from the ECO's final database: GDS, netlists with and without supplies, SDC per mode, SPEF, LEF abstract with the reserved tracks open, Liberty at SS, TT and FF |
| `make signoff-checks` | the own checks on the ECO's final layout (skew and clock slew, Vt mix, rules report, four-state and scan-shift simulations, the views check) and their self-tests |
| `make signoff` | every stage to GDS and the flavour-swap ECO, then `signoff run signoff/mre.toml -D final=build/mre/eco` and the own checks; fails if either fails (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |

`make signoff` from a clean checkout (run 9, commit `1097322`) took 11,684 s
(3 h 15 min) on this machine with 6 threads (12 in routing), another run
sharing the machine during its route stage: 14 minutes to placement, 49 for
the clock tree, 89 for routing, 2 for the final views, and 42 for the
sign-off run and the own checks. Run 14 on the closing RTL, at 8 threads,
took 17 minutes to placement and 62 for the clock tree, and its route
stage's repair with a 40 ps margin took 100 minutes before detailed routing.

Each stage runs again only when the content of its inputs or settings has
changed (`flow/stamp.py`).
