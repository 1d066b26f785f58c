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

The picture is the routed design of run 9 (run record "Clean-checkout
sign-off and route-stage repair", section 1), drawn
with KLayout from `build/mre/6_final.def` by `flow/route_image.py`: macros
in grey, wires coloured by layer from M2 (blue) to M7 (yellow), with M6
(red) crossing the macro wall east-west. The supply mesh and the cells are
left out.

## Targets and results

The targets are the specification's. Figures come from run 9, a
`make signoff` from a clean checkout of commit `1097322`, unless the row
names run 10. Run 9 had no timing repair after the clock tree. Run 10 is
`make signoff` at commit `7f99a65`, whose route stage repairs setup, hold and
slew on global-route parasitics; it ran on run 9's stages up to the clock
tree, whose inputs that commit leaves unchanged. The runs are listed in the
runs table (MRE runs, section 1).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Copies per 1,000 cycles (workload) | at least 990 | 1000 | run 9 sign-off |
| First copy, edges after acceptance | at most 10 | 9 | run 9 sign-off |
| Setup, both modes | no negative slack at SS | -39.5 ps in func (40 endpoints, TNS -386 ps), +12.7 ps in shift (run 10); -144.9 ps in run 9 | run 10 sign-off |
| Hold, both modes | no negative slack at SS, TT, FF | -8.8 ps at FF (12 endpoints), +3.8 ps at SS, +4.7 ps at TT (run 10); -28.9 ps in run 9 | run 10 sign-off |
| Skew, each clock, every corner | at most 80 ps | clk 88.3 ps at SS, 69.0 at FF, 74.8 at TT; apb_clk 14.1 ps | run 9, `make check-skew` |
| List-bank clock spread | at most 20 ps | 32.3 ps at SS | run 9, `make check-skew` |
| Clock-pin slew | at most 60 ps | 124 ps at TT (sign-off, 328 pins; run 10), 128.5 ps at SS (own check, run 9) | runs 9 and 10 |
| Port skew | sign-off's limit | 29 ps, passes | run 9 sign-off |
| Slew and port buffers | Liberty's 320 ps; a buffer at each port | 124 pins over at SS (worst 376 ps; run 10); every port buffered | run 10 sign-off |
| Placed cells | about 48,000 | 42,332 standard cells and 5,825 tap and end cells (at the largest legal `WALK_CONTEXTS`, 24) | run 9 |
| Outline (frozen) | 1.4:1, long edge east-west | die 217.888 x 156.448 um (34,088 um2), core 215.676 x 154.170 um (33,251 um2) | run 9 |
| Starting utilization | 52% | 52.04% | run 9 |
| SLVT share of standard cells | at most 25% | 0.6% | run 9, `make check-vt` |
| Scan chains | 20, at most 600 flops | 20, longest 387, all shift through the final netlist | run 9 |
| Line and branch coverage | at least 90% | 100% and 100% | run 9 sign-off |
| Mutants caught | 85% of 30, 70% of 20 in control | 96.7% and 95%; the two survivors are listed | run 9 sign-off |
| Static IR drop per rail | at most 3% | 2.73% (fed at the M9 pins) | run 9 sign-off |
| DRC and LVS | no class of error beyond a stock block's | 0 violations judged (46,206 markers in rules that stock blocks break too), LVS clean (ASAP7 has no LVS deck: wiring traced to pins); the router left no violation | run 9 sign-off |
| Manufacturability rules report | no exception | 2,865 clock-trunk shapes below M6 on 127 of 274 trunk nets; padding and reserved tracks clean | run 9, `make rules-report` |
| Global route | no overflow | 0 | run 9 |
| Registers behind clock gates | (reported) | clk 5,004 of 7,336, apb_clk 256 of 313 | run 9, `make check-skew` |
| Power at the workload | (reported) | 102.41 mW at TT, 89.5 mW of it in the macros | run 9 sign-off |

The block is one hardened level, so flat timing across a hierarchy does not
apply.

## Status

RTL freeze is declared at commit `b34d250`, with the outline in the table
above (specification, section 10). The last RTL change gave each route way
its own copy of the lookup key, since one key register drove four
comparators 80 um apart and missed setup by 178.8 ps in run 7
(specification, section 16.8). Later RTL changes need a reason from a
report, a review or a failing test.

Closed: the specification, the review table, the reference model, the RTL,
the testbench (every run passing, with coverage and mutants above their
bars), the constraints of both modes, scan insertion with 20 chains, the
flow from synthesis to GDS, and the own checks (four-state simulation,
floorplan, skew and clock slew, Vt mix, scan shift, rules report), each with
a self-test that shows it failing on a broken input. CI (`make ci`) holds the
front end and the flow through global placement at every landing.

Run 9 is the first `make signoff` from a clean checkout to reach GDS and a
complete sign-off report in both modes (run record "Clean-checkout sign-off
and route-stage repair"). Its
verdict is SIGNOFF FAIL: the routing check failed only because the pending
list still held a routing row with nothing under it (the router left no
violation), and the row is now removed. Function, equivalence, structure,
crossings, placement, macros, grid, power, IR drop, DRC, LVS, corners,
parasitics, SDC, constraints, exceptions and goals pass.

Run 10 took the same tree through the new route stage to GDS and sign-off:
setup from -144.9 to -39.5 ps and hold from -28.9 to -8.8 ps on extracted
parasitics, with the same verdict and the same open checks.

Open, each with its figure in `signoff/pending`, the one list of open items:
setup and hold slack, clock-pin slew, slew, the own skew check and rules
report, the ECO stage, and two mutant survivors that no legal bench stimulus
tells apart from the design. A clock tree built with M3 wire estimates
(run 12) spread the clk arrivals further and is not adopted (run record
"Clock-tree trial on the freeze netlist"). The block is not signed off. The
walk-limit resume weakness and the one-node-list rate of one flow are listed
in the specification, section 17.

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
| `checks/` | own layout checks: skew and clock slew, Vt mix, manufacturability rules report |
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
| `make signoff-checks` | the own checks on the final layout (skew and clock slew, Vt mix, rules report, four-state and scan-shift simulations) and their self-tests |
| `make signoff` | every stage to GDS, then `signoff run signoff/mre.toml` and the own checks; fails if either fails (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make eco` | timing repair on the routed database with its extracted parasitics, then routing, fill and GDS again under `build/mre/eco`; `signoff run signoff/mre.toml -D final=build/mre/eco` judges that result |

`make signoff` from a clean checkout (run 9, commit `1097322`) took 11,684 s
(3 h 15 min) on this machine with 6 threads (12 in routing), another run
sharing the machine during its route stage: 14 minutes to placement, 49 for
the clock tree, 89 for routing, 2 for the final views, and 42 for the
sign-off run and the own checks. It ends with exit status 2, since the
sign-off and the skew and rules checks fail.

Each stage runs again only when the content of its inputs or settings has
changed (`flow/stamp.py`).
