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

The targets are the specification's. The block is not signed off. The last
complete sign-off is run 10, a `make signoff` at commit `7f99a65` on the
earlier RTL, and most layout figures below come from it. Run 14, a
`make signoff` from a clean checkout of the closing RTL (commit `0507ac7`),
had routed with no violation and was in its finish and ECO stages when this README was written; the own skew and rules scripts were run on its routed database
(run record "Closure run on the final RTL"). Function figures come from the
sign-off groups lock, design, bench, coverage and mutants run on `de91fe4`,
whose RTL and bench are the closing ones. The runs are listed in the runs
table (MRE runs, section 1).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Copies per 1,000 cycles (workload) | at least 990 | 1000 | bench, `de91fe4` |
| One-node lists of one flow | one copy per cycle (0.99) | 100% (120 copies in 120 cycles) | bench, `de91fe4` |
| Table access under a miss stream | 9 clk + 6 apb_clk cycles (69 ns) | 50 ns longest | bench, `de91fe4` |
| First copy, edges after acceptance | at most 10 | 9 | bench, `de91fe4` |
| Setup, both modes | no negative slack at SS | -39.5 ps in func, +12.7 ps in shift (run 10); run 14 -25.0 ps at global route after repair, near the standby register's pick | run 10 sign-off |
| Hold, both modes | no negative slack at SS, TT, FF | -8.8 ps at FF, +3.8 ps at SS, +4.7 ps at TT (run 10); run 14 -1.5 ps at global route | run 10 sign-off |
| Skew, each clock, every corner | at most 80 ps | clk 88.7 ps at SS, apb_clk 14.1 ps (run 10); run 14 routed: clk 92.8 ps at SS, 80.0 at TT, 76.5 at FF | runs 10 and 14, `checks/clock_skew.tcl` |
| List-bank clock spread | at most 20 ps | 31.7 ps at SS (run 10); run 14 routed: 8.5 ps at SS, passes | runs 10 and 14, `checks/clock_skew.tcl` |
| Clock-pin slew | at most 60 ps | 124 ps at TT on 328 pins (run 10 sign-off); run 14 routed: about 29 pins over at each corner, worst 155 ps on `u_walker.node_port` | runs 10 and 14 |
| Port skew | sign-off's limit | 29 ps, passes | run 10 sign-off |
| Slew and port buffers | Liberty's 320 ps; a buffer at each port | 124 pins over at SS (worst 376 ps); every port buffered | run 10 sign-off |
| Placed cells | about 48,000 | 37,593 standard cells (5,839 um2) at placement in run 14; 42,791 and 5,825 tap and end cells routed in run 10 | runs 10 and 14 |
| Outline (frozen) | at most 34,089 um2, 217.9 x 156.45 um | die 217.888 x 156.448 um (34,088 um2), core 215.676 x 154.170 um | run 10 sign-off |
| SLVT share of standard cells | at most 25% | 1.9% | run 10, `make check-vt` |
| Scan chains | 20, at most 600 flops | 20, all shift through the final netlist | run 10 |
| Line and branch coverage | at least 90% | 100% and 99.4% | `de91fe4` |
| Mutants caught | 85% of 30, 70% of 20 in control | 96.7% and 95%; the two survivors are listed | `de91fe4` |
| Static IR drop per rail | at most 3% | 2.73% (fed at the M9 pins; an estimate, since the SRAM power is estimated) | run 10 sign-off |
| DRC and LVS | no class of error beyond a stock block's | passes; the router left no violation | run 10 sign-off |
| Manufacturability rules report | no exception | 2,923 clock-trunk shapes below M6 (run 10); run 14 routed: 2,517 on 373 trunk nets, mostly M5 and V5; padding and reserved tracks clean | runs 10 and 14, `checks/rules_report.tcl` |
| Global route | no overflow | 0 | runs 10 and 14 |
| Power at the workload | (reported) | 102.43 mW at TT, 89.5 mW of it in the macros (an estimate) | run 10 sign-off |

Timing rests on the fakeram Liberty, which has only a typical view and is
derated by 10% at every corner, so every path through an SRAM is an
estimate. The block is one hardened level, so flat timing across a hierarchy
does not apply.

## Status

RTL freeze is declared again at commit `b8949bd`, at the standby register
behind the switch register (specification, sections 6.4 and 10). That change
brings one-node lists of one flow to one copy per cycle. Its review found one
minor fault, fixed in the same commit (review table, rows R29 to R34). The
table-access wait was already bounded, and the specification now states the
bound. The outline stays as frozen.

Closed: the specification, the review table, the reference model, the RTL,
the testbench (every run passing, coverage and mutants above their bars),
the constraints of both modes, scan insertion, the flow from synthesis to
GDS with the ECO stage, the hand-off views and their check, and the own
checks, each with a self-test that shows it failing on a broken input. CI
(`make ci`) holds the front end and the flow through global placement.

Found in the flow and changed at their cause, with run 14's routed result:

* Clock trunks below M6. The supply stacks' 54 nm M6 landings blocked every
  M6 track across a pair of stack columns, so each east-west trunk stepped
  down under each column (run record "Clock trunks below M6 (run 10)"). The
  stacks now land on one free M6 track each, but run 14 still has 2,517
  exceptions, so most of the stepping has another cause, not yet found.
* Clock-pin slew, skew and list-bank spread. Gates with 15 or 16 registers
  drove them directly, and the banks hung on different leaves. Gates now
  drive 12 at most and the banks are sized to within 8 ps (run record
  "Clock-tree leaves from the slew budget"). Routed, the bank spread passes
  (8.5 ps) and clock-pin slew misses fell from 328 to about 29 pins, but clk
  skew is 92.8 ps at SS.
* Setup after extraction. The route stage repairs with margins measured on
  run 10, and the ECO swaps cell flavours on extracted parasitics (run
  record "Flavour-swap ECO on extracted parasitics": -39.5 to -13.5 ps on
  run 10's database).

Open, each with its figure and the attempts made in `signoff/pending`, the
one list of open items: setup and hold slack, clock-pin slew, slew, the own
skew check, the rules report, the closing `make signoff`, and two mutant
survivors that no bench check from the specification can tell apart. The
standby register's successor pick is the new critical region (-59.2 ps at
global route in run 14 before the SLVT pass, -25.0 ps after), so the closing
RTL may need one more change there, a registered pick or useful skew. A stream in which every descriptor misses
runs at about 0.6 descriptors per cycle, and a walk-limit copy can wait for
credit (specification, section 17).

The hand-off views (`make views`) and their check were built from run 10's
database, on which the check passes. Release 1.0 is not made, since the block
is not signed off.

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
| `make eco` | the ECO on the routed database with its extracted parasitics: delay-buffer trim, long clock leaves split or moved, slew and hold repair, a detailed reroute of the block and flavour swaps, then fill, parasitics and GDS under `build/mre/eco` |
| `make eco-hold` | the hold ECO on the first ECO's extraction: slew and hold repair, a detailed reroute, flavour swaps picked on a fresh extraction, then the final views under `build/mre/eco_hold` |
| `make views` | the hand-off views from the hold ECO's final database: GDS, netlists with and without supplies, SDC per mode, SPEF, LEF abstract with the reserved tracks open, Liberty at SS, TT and FF |
| `make signoff-checks` | the own checks on the hold ECO's final layout (skew and clock slew, Vt mix, rules report, four-state and scan-shift simulations, the views check) and their self-tests |
| `make signoff` | every stage to GDS and both ECOs, then `signoff run signoff/mre.toml -D final=build/mre/eco_hold` and the own checks; fails if either fails (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |

`make signoff` from a clean checkout (run 9, commit `1097322`) took 11,684 s
(3 h 15 min) on this machine with 6 threads (12 in routing), another run
sharing the machine during its route stage: 14 minutes to placement, 49 for
the clock tree, 89 for routing, 2 for the final views, and 42 for the
sign-off run and the own checks. Run 14 on the closing RTL, at 8 threads,
took 17 minutes to placement and 62 for the clock tree, and its route
stage's repair with a 40 ps margin took 100 minutes before detailed routing.

Each stage runs again only when the content of its inputs or settings has
changed (`flow/stamp.py`).
