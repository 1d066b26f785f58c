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

The picture is the routed design of run 36, the release run of release
1.1, drawn with KLayout from `build/mre/eco/6_final.def` by
`flow/route_image.py`: macros in grey, wires coloured by layer from M2
(blue) to M7 (yellow), with M6 (red) crossing the macro wall east-west. The
supply mesh and the cells are left out.

## Release 1.1

Release 1.1 is tag `v1.1`. Its release run, run 36, was `make signoff
SIGNOFF_FLAGS=--record` on a clean checkout of commit `ac36651` with an
empty build folder, at the default thread counts (6, and 12 in detailed
routing). It took 6 h 32 min (23,536 s) from an empty folder to the end
of the own checks. The commits after `ac36651` up to the tag change only the
documents and the records under `runs/`, and the figures below come from
run 36.

* `make signoff`: **SIGNOFF PASS**, "27 passed; not applicable: lock,
  frozen, antenna, rebuilt, levels, faults, record". Every own check
  passed: skew and clock slew (clk 45.3 ps at SS, list-bank spread 5.2 ps
  at SS, worst clock pin 53.2 ps), Vt mix (SLVT 4.1%), the rules report
  (no exception), four-state simulation of RTL and netlist, scan shift of
  all 20 chains through the final netlist, the views and their check, and
  every self-test.
* `signoff run signoff/mre.toml -D final=build/mre/eco --release`:
  **SIGNOFF PASS**, "28 passed; not applicable: lock, frozen, antenna,
  rebuilt, levels, faults", with the release bars applied. It ran beside
  the first command's sign-off run and own checks, once the timing ECO's
  views were written.

One ECO stage follows the route, where release 1.0 ran six (four of them
detailed routes of the whole block). The clock-tree stage builds the leaves
to the clock-pin slew, skew and list-bank budgets; the route stage routes
the clock trunks on M6 and M7 alone before any signal; the timing ECO
repairs what is left on the extraction. The run record "Release 1.1" holds
the run, its stage times and the table of release 1.0 against 1.1.

## Main after release 1.1

On main, the timing ECO's flavour swaps have a margin of their own,
`ECO_SWAP_MARGIN` = 10 ps (5 ps in release 1.1), in a stage stamp of their
own. Run 37 was `make signoff SIGNOFF_FLAGS=--record` at commit `4e16ea2`
in a copy of run 36's build folder: every stage up to the route was skipped
by its stamp, the ECO ran again and gave run 36's routed database, and the
swaps gave setup **+15.0 ps** at SS with hold unchanged at +9.7 ps at FF.
It ended SIGNOFF PASS with every own check passing and no rules-report
exception. `signoff run --release` on it gave SIGNOFF PASS (28 passed,
release bars applied). Run 37 did not start from an empty folder, so it is
not a release; its record is "Setup margin and stage time after release
1.1".

Release 1.0 is commit `fb60dc6` (tag `v1.0`), built by six ECO stages after
the route (run records "Closing ECO" and "Release 1.1", section 1). It
stays buildable from its tag.

## Targets and results

The targets are the specification's, and every figure is run 37's. Release
1.1 (run 36) differs only in setup (+6.4 ps in func) and in the SLVT share
(4.1%).
Function figures come from the sign-off groups design, bench, coverage and
mutants. The runs are listed in the runs table (MRE runs, section 1).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Copies per 1,000 cycles (workload) | at least 990 | 1000 | sign-off bench |
| One-node lists of one flow | one copy per cycle (0.99) | 100% (120 copies in 120 cycles) | sign-off bench |
| Table access under a miss stream | 9 clk + 6 apb_clk cycles (69 ns) | 50 ns longest | sign-off bench |
| First copy, edges after acceptance | at most 10 | 9 | sign-off bench |
| Setup, both modes | no negative slack at SS | +15.0 ps in func, +234 ps in shift | sign-off |
| Hold, both modes | no negative slack at SS, TT, FF | +9.7 ps at FF, +16.3 ps at TT, +28.5 ps at SS | sign-off |
| Skew, each clock, every corner | at most 80 ps | clk 45.3 ps at SS, 39.7 at TT, 37.8 at FF in func; apb_clk 13.1 ps at most; shift passes too | `make check-skew` |
| List-bank clock spread | at most 20 ps | 5.5 ps at most (5.2 at SS) | `make check-skew` |
| Clock-pin slew | at most 60 ps | registers 34.3 ps at TT (sign-off), 38.2 ps at SS; SRAM pins 53.2 ps at SS; gates 28.9 ps at SS (`make check-skew`) | sign-off, `make check-skew` |
| Port skew | sign-off's limit | passes (21.4 ps) | sign-off |
| Slew and port buffers | Liberty's 320 ps; a buffer at each port | passes at every corner and mode; every port buffered | sign-off |
| Placed cells | about 48,000 | 48,827 standard cells routed (7,225 um2 by sign-off) | sign-off |
| Outline (frozen) | at most 34,089 um2, 217.9 x 156.45 um | die 217.888 x 156.448 um (34,088 um2), core 33,251 um2 | sign-off |
| SLVT share of standard cells | at most 25% | 4.2% | `make check-vt` |
| Scan chains | 20, at most 600 flops | 19 of 387 or 388 flops on clk, one of 313 on apb_clk; all 20 shift through the final netlist; four-state simulation passes on RTL and netlist | own checks |
| Line and branch coverage | at least 90% | 100% and 99.4% | sign-off |
| Mutants caught | 85% of 30, 70% of 20 in control | 96.7% and 95%; the two survivors are listed | sign-off |
| Static IR drop per rail | at most 3% | 2.0% (14.0 mV), fed at the M9 pins; an estimate, since the SRAM power is estimated | sign-off |
| DRC and LVS | no class of error beyond a stock block's | passes; the router left no violation | sign-off |
| Manufacturability rules report | no exception | none: 0 clock-trunk shapes below M6 beyond pin access on 382 trunk nets, 0 cells without padding of 12,258, 0 shapes on 1,464 reserved tracks (`runs/rules_report_release_1_1.txt`) | `make rules-report` |
| Global route | no overflow | 0 | route-stage log |
| Power at the workload | (reported) | 103.4 mW at TT (an estimate: the SRAM power is estimated) | sign-off |

Timing rests on the fakeram Liberty, which has only a typical view and is
derated by 10% at every corner, so every path through an SRAM is an
estimate. The block is one hardened level, so flat timing across a hierarchy
does not apply. Sign-off's own notes say what it left out or estimated,
among them: its DRC deck runs on a sample of the die's windows; the kit has
no LVS deck, so the GDS's metal and vias are traced to the cells' pins; and
equivalence rests on random cycles for a few compare points.

## Status

RTL freeze stands at commit `b8949bd`, at the standby register behind the
switch register (specification, sections 6.4 and 10). The outline stays as
frozen.

Closed: the specification, the review table, the reference model, the RTL,
the testbench (every run passing, coverage and mutants above their bars),
the constraints of both modes, scan insertion, the flow from synthesis to
GDS with the clock rules met in the clock-tree and route stages and one
timing ECO after the route, sign-off and the release bars (runs 36 and
37), the hand-off views and their check, the rules report with no exception, and the
own checks, each with a self-test that shows it failing on a broken input.
CI (`make ci`) holds the front end and the flow through global placement.

Open, in `signoff/pending`: two mutant survivors that no bench check from
the specification can tell apart. A stream in which every descriptor misses
runs at about 0.6 descriptors per cycle (specification, section 17).

Weaknesses:

* Release 1.1 (tag `v1.1`) keeps +6.4 ps of setup at SS, 2.5 ps less
  than release 1.0's +8.9 ps. Main gives +15.0 ps (run 37), but no release
  run from an empty folder has been made at main's flow.
* The route-lookup SRAM clock pins are closed by the timing ECO, not by the
  tree stage: the tree reads a macro leaf on placement estimates, and the
  router can take it around the macro's corner on M2 to M5. In run 34 way
  3's pin read 65.1 ps extracted against 55 ps on the estimate; the ECO
  now moves such a pin's driver beside it (run record "Release 1.1",
  section 3).
* The release run took 6 h 32 min, twice the three hours aimed at. Two
  timing repairs take most of it: the tree stage's setup repair (the
  timer's searches after each move) and the global route's hold repair
  (a walk of the whole routing grid for each buffer it tries). Four
  faster variants were tried and dropped (run records "Clock rules in their
  stages", section 8, and "Setup margin and stage time after release
  1.1", section 5). Only the sign-off run and the own checks, now side by
  side, were shortened.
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
| `make eco-timing` | the timing ECO on the route stage's extraction (slew, hold buffers on setup paths, clock leaves, macro clock pins, hold; the changed nets routed again), flavour swaps in a stamp of their own, and the final views under `build/mre/eco` |
| `make views` | the hand-off views from the final database (`build/mre/eco`) into `build/mre/views`: GDS, netlists with and without supplies, SDC per mode, SPEF, LEF abstract with the reserved tracks open, Liberty at SS, TT and FF |
| `make rules-report` | the manufacturability rules report on the final database |
| `make signoff-checks` | the own checks on the final layout (skew and clock slew, Vt mix, rules report, four-state and scan-shift simulations, the views check) and their self-tests |
| `make signoff FINAL_STAGE=` | sign-off and the own checks on the final views as they stand, with no stage rebuilt |
| `make signoff` | every stage to the timing ECO, then `signoff run signoff/mre.toml -D final=build/mre/eco` beside the own checks (`CHECK_JOBS` at a time, 4 by default); fails if either fails (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |

Each stage runs again only when the content of its inputs or settings has
changed (`flow/stamp.py`).
