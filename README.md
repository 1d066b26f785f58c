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

The picture is the routed design of run 41, drawn with KLayout from
`build/mre/eco/6_final.def` by `flow/route_image.py`: macros in grey, wires
coloured by layer from M2 (blue) to M7 (yellow), with M6 (red) crossing the
macro wall east-west. The supply mesh and the cells are left out.

## Main

Main's RTL gives a walk in flight the last free output slot after one of its
nodes has parked for want of a slot, and resumes a context parked at the walk
limit without credit (specification, sections 6.3 and 6.4). Both mode SDCs
derate the SRAM setup and hold checks by 10%, as they derate the SRAM delays.

Main's layout is run 41, built by `make signoff` on a clean checkout of
`ccf2236` with an empty build folder (run record "Sign-off from an empty
build folder"). The flow runs from synthesis through the route, the timing
ECO, the flavour swaps and the router-rule ECO (`flow/eco_drc.tcl`) to the
final views. The router-rule ECO moves the buffer `place5877` off its sites
and routes its two nets again around the held clock nets, at the places
listed in `flow/eco_drc_nets.txt`.

* `make signoff SIGNOFF_FLAGS=--release` at `ccf2236`: **SIGNOFF PASS**,
  "mre: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
  faults", and every own check and self-test passed.
* The same command's first invocation built every stage from the empty
  folder, and every own check and self-test passed. Its sign-off run
  stopped with SIGNOFF ERROR, because `--release` and `--record` cannot be
  given together. The second invocation, in the same build folder, skipped
  every stage by its stamp and ran the sign-off run and the own checks again.

Run 41's layout is the same as run 40's: the DEF and netlists of every
stage are identical. The figures below are run 41's. The commits after
`ccf2236` change only documents and records.

## Releases

Releases are named by commit; the checkout does not carry tags.

Release 1.3 is commit `ccf2236`, signed off by run 41. Release 1.2
(`d10f21e`) has the same layout but was signed off on a build folder grown
over runs 39 and 40. Release 1.1 is run 36's layout, built from an empty
folder at commit `ac36651` (run record "Release 1.1"). Its RTL predates the
arbitration and walk-limit changes, its SDCs derate the SRAM delays only,
and it closed at +6.4 ps of setup at SS. Release 1.0 is commit `fb60dc6`,
built by six ECO stages after the route (run records "Closing ECO" and
"Release 1.1", section 1). Each stays buildable from its commit.

## Targets and results

The targets are the specification's, and every figure is run 41's.
Function figures come from the sign-off groups design, bench, coverage and
mutants. The runs are listed in the runs table (MRE runs, section 1).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Copies per 1,000 cycles (workload) | at least 990 | 1000 | sign-off bench |
| One-node lists of one flow | one copy per cycle (0.99) | 100% (120 copies in 120 cycles) | sign-off bench |
| Table access under a miss stream | 9 clk + 6 apb_clk cycles (69 ns) | 50 ns longest | sign-off bench |
| First copy, edges after acceptance | at most 10 | 9 | sign-off bench |
| Setup, both modes | no negative slack at SS | +15.8 ps in func, +167.9 ps in shift | sign-off |
| Hold, both modes | no negative slack at SS, TT, FF | +4.95 ps at FF, +12.3 ps at TT, +15.7 ps at SS | sign-off |
| Skew, each clock, every corner | at most 80 ps | clk 57.9 ps at SS, 51.2 at TT, 47.9 at FF in func; apb_clk 10.5 ps at most; shift passes too | `make check-skew` |
| List-bank clock spread | at most 20 ps | 13.5 ps at most (12.0 at SS) | `make check-skew` |
| Clock-pin slew | at most 60 ps | registers 31.5 ps at TT (sign-off), 38.2 ps at SS; SRAM pins 52.2 ps at SS; gates 26.6 ps at SS (`make check-skew`) | sign-off, `make check-skew` |
| Port skew | sign-off's limit | passes (19.8 ps) | sign-off |
| Slew and port buffers | Liberty's 320 ps; a buffer at each port | passes at every corner and mode; every port buffered | sign-off |
| Placed cells | about 48,000 | 45,127 standard cells routed without fill, decap and tap cells (6,848 um2 by sign-off) | sign-off, `make check-vt` |
| Outline (frozen) | at most 34,089 um2, 217.9 x 156.45 um | die 217.888 x 156.448 um (34,088 um2), core 33,251 um2 | sign-off |
| SLVT share of standard cells | at most 25% | 3.9% | `make check-vt` |
| Scan chains | 20, at most 600 flops | 19 of 387 or 388 flops on clk, one of 313 on apb_clk; all 20 shift through the final netlist; four-state simulation passes on RTL and netlist | own checks |
| Line and branch coverage | at least 90% | 100% and 100% | sign-off |
| Mutants caught | 85% of 30, 70% of 20 in control | 96.7% and 95%; the two survivors are listed | sign-off |
| Static IR drop per rail | at most 3% | 2.0% (14.0 mV), fed at the M9 pins; an estimate, since the SRAM power is estimated | sign-off |
| DRC and LVS | no class of error beyond a stock block's | DRC, LVS and the routing check pass (0 router violations) | sign-off |
| Manufacturability rules report | no exception | none: 0 clock-trunk shapes below M6 beyond pin access on 333 trunk nets, 0 cells without padding of 12,096, 0 shapes on 1,464 reserved tracks (`runs/rules_report_run41.txt`) | `make rules-report` |
| Global route | no overflow | 0 | route-stage log |
| Power at the workload | (reported) | 103.0 mW at TT (an estimate: the SRAM power is estimated) | sign-off |

Timing rests on the fakeram Liberty, which has only a typical view. Its
delays and its setup and hold checks are derated by 10% at every corner, so
every path through an SRAM is an estimate. The block is one hardened level, so flat timing across a hierarchy
does not apply. Sign-off's own notes say what it left out or estimated,
among them: its DRC deck runs on a sample of the die's windows; the kit has
no LVS deck, so the GDS's metal and vias are traced to the cells' pins; and
equivalence rests on random cycles for a few compare points.

## Status

RTL freeze was at commit `b8949bd`. The RTL changed after it once, in the
output-slot arbitration and the walk-limit resume (`de503ff`). The outline
stays as frozen.

Closed: the specification, the review table, the reference model, the RTL,
the testbench (every run passing, coverage and mutants above their bars),
the constraints of both modes, scan insertion, the flow from synthesis to
GDS with the clock rules met in the clock-tree and route stages, a timing
ECO and a router-rule ECO after the route, the hand-off views and their
check, the rules report with no exception, and the own checks, each with a
self-test that shows it failing on a broken input. Run 41 is signed off
by `make signoff` from an empty build folder at `ccf2236`.
CI (`make ci`) holds the front end and the flow through global placement.

Open, in `signoff/pending`: two mutant survivors that no bench check from
the specification can tell apart (the mutants check itself passes). A
stream in which every descriptor misses runs at about 0.6 descriptors per
cycle (specification, section 17).

Weaknesses:

* The route stage and both ECO routes ended with 0 violations counted by
  the router while the route stage's database held 5. The router-rule ECO
  mends the places that sign-off's routing check lists. The list serves
  because the flow rebuilds the same route at the same thread counts (run
  41). A layout built with any input or thread count changed needs the list
  written again from that check (`flow/eco_drc_list.py`), and the stage
  fails while a listed net has no marker. Its whole-block
  check on 4 um cells still lists 32 markers on single nets or pairs, each
  within 40 nm of a cell edge; sign-off's routing check passes them, and
  they were not examined one by one.
* The router-rule ECO's first attempt, which routed `net5877` again with
  every cell in place, stopped on a script error before its check, so
  whether a route alone would have served is not known (run record
  "Router-rule ECO", section 4).
* The route-lookup SRAM clock pins are closed by the timing ECO, not by the
  tree stage: the tree reads a macro leaf on placement estimates, and the
  router can take it around the macro's corner on M2 to M5. In run 34 way
  3's pin read 65.1 ps extracted against 55 ps on the estimate; the ECO
  now moves such a pin's driver beside it (run record "Release 1.1",
  section 3).
* Run 41's stages took 17,682 s (4 h 55 min) from an empty build folder,
  and its first `make signoff` invocation 5 h 04 min with the own checks,
  against the three hours aimed at. The tree stage's setup repair (5,395 s)
  and the route stage (5,659 s) take most of it.
* The list-bank delay cells are chosen on placement estimates. Run 39's
  extracted spread is 12.0 ps at SS, against 7.3 ps on the estimates.
* Driver copies that load their original's parent net have no fix of
  their own; the timing ECO closed setup in runs 31 to 36 regardless.
* The route stage's trunk passes each visit the whole block (about ten
  minutes a pass), however few trunks they route.
* The one-point FIXED path that makes the router hold a clock net stays in
  the route stage and the timing ECO (run record "Release 1.1",
  section 2).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `doc/` | specification (`spec.rst`), ports and registers (`interface.rst`), review table, integration notes |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `tb/` | self-checking testbench and its SRAM models |
| `tests/` | generated bench vectors (`tests/cases/`) and the four-state and scan-shift simulations (`tests/sim/`) |
| `constraints/` | one SDC per mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, the shared clock-rule procedures (`flow/clock_rules.tcl`) and the floorplan check |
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
| `make tree` | clock tree with the leaf rules, setup and hold repair; fails when its estimates break the clock budgets |
| `make groute` | global route, slew, setup and hold repair, trunk guides on M6 and M7 |
| `make droute` | detailed route, one session a step (up to four trunk passes, clock leaves, signals); fill, netlist, parasitics, GDS and the routed picture in `build/mre` |
| `make eco-timing` | the timing ECO on the route stage's extraction (slew, hold buffers on setup paths, clock leaves, macro clock pins, hold; the changed nets routed again), flavour swaps in a stamp of their own, the router-rule ECO on the places of `flow/eco_drc_nets.txt`, and the final views under `build/mre/eco` |
| `make views` | the hand-off views from the final database (`build/mre/eco`) into `build/mre/views`: GDS, netlists with and without supplies, SDC per mode, SPEF, LEF abstract with the reserved tracks open, Liberty at SS, TT and FF |
| `make rules-report` | the manufacturability rules report on the final database |
| `make signoff-checks` | the own checks on the final layout (skew and clock slew, Vt mix, rules report, four-state and scan-shift simulations, the views check) and their self-tests |
| `make signoff FINAL_STAGE=` | sign-off and the own checks on the final views as they stand, with no stage rebuilt |
| `make signoff` | every stage to the timing ECO, then `signoff run signoff/mre.toml -D final=build/mre/eco` beside the own checks (`CHECK_JOBS` at a time, 4 by default); fails if either fails (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |

Each stage runs again only when the content of its inputs or settings has
changed (`flow/stamp.py`).
