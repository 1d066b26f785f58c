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

The picture is the routed design of run 27, the release run (run record
"Closing ECO"), drawn with KLayout from `build/mre/eco_close/6_final.def` by
`flow/route_image.py`: macros in grey, wires coloured by layer from M2
(blue) to M7 (yellow), with M6 (red) crossing the macro wall east-west. The
supply mesh and the cells are left out.

## Release 1.0

Release 1.0 is commit `fb60dc6` (tag `v1.0`). Its release run, run 27, ran
from a clean checkout of that commit with the build folder of runs 20 to 26
linked in as `build/`:

    make -o eco-touchup -o eco-slew -o eco-trunks -o eco-repair -o eco-leaves \
         -o eco -o finish -o route -o cts THREADS=8 eco-close
    make THREADS=8 FINAL_STAGE= SIGNOFF_FLAGS=--record signoff
    signoff run signoff/mre.toml -D final=build/mre/eco_close --release -j 8 --out build/signoff/release

The first command ran the closing ECO again on the touch-up ECO's final
views; the `-o` options keep make from rebuilding the stages before it,
whose stamps in that folder hold another thread count (Status). The second
ran sign-off on the closing ECO's views and then every own check, the views
and their check included. The first two took 3,930 s together (1 h 6
min); the third ran beside the own checks and took about 23 minutes.

* `make signoff`: **SIGNOFF PASS**, "27 passed; not applicable: lock,
  frozen, antenna, rebuilt, levels, faults, record"; every own check
  passed, and the rules report has no exception
  (`runs/rules_report_release.txt`; it names commit `fb60dc6-dirty`
  because the sign-off run's `--record` had already rewritten
  `runs/signoff.csv` in that checkout).
* `signoff run --release`: **SIGNOFF PASS**, "28 passed; not applicable:
  lock, frozen, antenna, rebuilt, levels, faults", with the release bars
  applied (`release: true` in its report).

The lock item is not applicable in a checkout that holds no locked limits
beside it to compare with; CI compares it. Sign-off's own notes say what it
left out or estimated, among them: its DRC deck ran on 71 of the die's 352
windows (another `--seed` draws others); the kit has no LVS deck, so the
GDS's metal and vias were traced to the cells' pins; equivalence is not a
full proof, as 24 of 25,315 compare points rest on 20,000 random cycles;
and paths through the SRAMs are estimates, since their timing views are
typical only.

## Release 1.1 (in progress)

Release 1.1 moves the clock rules into the stages where they arise, so that
one ECO follows the route in place of six. Its stages stand beside the 1.0
path and build under `build/mre/next`; main still signs off release 1.0.

* `make tree` builds the clock tree with rules for every register leaf:
  registers more than 20 um apart get their own copy of the driver, a
  driver moves to within 15 um of its registers, and a leaf over 40 um or
  37 ps (SS, placement estimate) is halved. Macro clock buffers are
  upsized to 55 ps. The stage fails when its estimates break these budgets,
  70 ps of skew or 15 ps of list-bank spread.
* `make groute` routes globally, repairs slew with a 30% margin and scan
  enable freed, then setup and hold, and routes the trunks' guides again on
  M6 and M7 alone.
* `make droute` routes in detail, one session a step: the trunks alone,
  with M1 to M5 blocked outside their windows of pin access, in up to four
  passes, each after the first taking up the trunks still below M6 with
  only their own windows open; the clock leaves around the trunks held as
  fixed wiring; then the signals.
* `make eco-timing` repairs slew on the route stage's extraction, takes out
  hold buffers that sit on paths below the setup margin where hold allows,
  repairs clock leaves and hold, routes the changed nets with the clock
  nets held, and swaps cell flavours.

The margins were derived from release 1.0's databases (run record "Clock
rules in their stages"). Runs 28 to 34 tried the stages; the release run
from an empty build folder is still to be made.

* Run 29 went from an empty build folder through the new stages to
  SIGNOFF PASS, but its skew check failed on way 3's SRAM clock pin
  (69.4 ps at SS) and its rules report on 34 trunk shapes below M6.
* Run 30's tree stage met every clock budget on its own estimates
  (register clock pins 35.7 ps at SS where 1.0's tree gave up to 106 ps,
  skew 48.8 ps, list-bank spread 6.6 ps). Main's tree stage rebuilds that
  database byte for byte.
* Run 31 routed run 30's tree. With the ECO's new hold-buffer step it
  gave **SIGNOFF PASS** (28 passed; setup +5.9 ps at SS, hold +9.5 ps,
  48,842 cells, 7,225 um2, 103.4 mW), at `bb12e2a`. Two own checks failed:
  the skew check on way 3's SRAM clock pin (65.1 ps at SS, limit 60) and
  the rules report on 14 trunk shapes, left because run 31 ran only two
  trunk passes.
* Run 34 took run 31's global-route database through the route stage with
  up to four trunk passes and the same ECO: setup +6.4 ps, hold +9.7 ps on
  the ECO's extraction, and a rules report with no exception
  (`runs/rules_report_run34.txt`). It gave **SIGNOFF PASS** (28 passed),
  and every own check passed but the skew check, which fails on way 3 as
  run 31's does. It is the nearest to release 1.1 so far, but not a
  release run: it started from run 29's placement and run 30's tree in a
  seeded build folder.

The run record "Clock rules in their stages" holds these runs, the stage
times and the trials that were not adopted.

## Targets and results

The targets are the specification's, and every figure is run 27's unless
the row says otherwise. Function figures come from the sign-off groups
design, bench, coverage and mutants of run 27. The runs are listed in the
runs table (MRE runs, section 1).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Copies per 1,000 cycles (workload) | at least 990 | 1000 | run 27 sign-off bench |
| One-node lists of one flow | one copy per cycle (0.99) | 100% (120 copies in 120 cycles) | run 27 sign-off bench |
| Table access under a miss stream | 9 clk + 6 apb_clk cycles (69 ns) | 50 ns longest | run 27 sign-off bench |
| First copy, edges after acceptance | at most 10 | 9 | run 27 sign-off bench |
| Setup, both modes | no negative slack at SS | +8.9 ps in func, +279 ps in shift | run 27 sign-off |
| Hold, both modes | no negative slack at SS, TT, FF | +6.3 ps at FF, +15.4 ps at TT, +24.2 ps at SS | run 27 sign-off |
| Skew, each clock, every corner | at most 80 ps | clk 56.6 ps at SS, 47.6 at TT, 44.0 at FF in func; apb_clk 12.5 ps at most; shift passes too | run 27, `make check-skew` |
| List-bank clock spread | at most 20 ps | 2.7 ps at SS | run 27, `make check-skew` |
| Clock-pin slew | at most 60 ps | 53.8 ps at TT (sign-off); 57.1 ps at SS (`make check-skew`) | run 27 |
| Port skew | sign-off's limit | passes (25.8 ps) | run 27 sign-off |
| Slew and port buffers | Liberty's 320 ps; a buffer at each port | passes at every corner and mode; every port buffered | run 27 sign-off |
| Placed cells | about 48,000 | 48,685 standard cells routed (7,189 um2 by sign-off), 37,593 at placement | run 27 sign-off, run 14 |
| Outline (frozen) | at most 34,089 um2, 217.9 x 156.45 um | die 217.888 x 156.448 um (34,088 um2), core 33,251 um2 | run 27 sign-off |
| SLVT share of standard cells | at most 25% | 4.6% (of 48,685) | run 27, `make check-vt` |
| Scan chains | 20, at most 600 flops | 20 of 387 or 388 flops on clk, one of 313 on apb_clk; all 20 shift through the final netlist (scan shift simulation, 20 passed); four-state simulation passes on RTL and netlist | run 27, own checks |
| Line and branch coverage | at least 90% | 100% and 99.4% | run 27 sign-off |
| Mutants caught | 85% of 30, 70% of 20 in control | 96.7% and 95%; the two survivors are listed | run 27 sign-off |
| Static IR drop per rail | at most 3% | 2.0% (14.0 mV), fed at the M9 pins; an estimate, since the SRAM power is estimated | run 27 sign-off |
| DRC and LVS | no class of error beyond a stock block's | passes; the router left no violation | run 27 sign-off |
| Manufacturability rules report | no exception | none: 0 clock-trunk shapes below M6 beyond pin access on 372 trunk nets, 0 cells without padding of 12,254, 0 shapes on 1,464 reserved tracks (`runs/rules_report_release.txt`) | run 27, `make rules-report` |
| Global route | no overflow | 0 | run 14 |
| Power at the workload | (reported) | 103.3 mW at TT (an estimate: the SRAM power is estimated) | run 27 sign-off |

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
GDS, the ECO stages that close timing, slew, clock-pin slew, skew and the
clock-trunk rule on the routed database, sign-off and the release bars
(run 27), the hand-off views and their check, the rules report with no
exception, and the own checks, each with a self-test that shows it failing
on a broken input. CI (`make ci`) holds the front end and the flow through
global placement.

Open, in `signoff/pending`: two mutant survivors that no bench check from
the specification can tell apart. A stream in which every descriptor misses
runs at about 0.6 descriptors per cycle, and a walk-limit copy can wait for
credit (specification, section 17).

Also open: release 1.1, whose stages are not yet on the sign-off path
(section "Release 1.1 (in progress)"). No release run from an empty build
folder has been made. Way 3's SRAM clock pin reads 65.1 ps at SS once
extracted (limit 60), though the tree stage held it to 55 ps on its
estimate. The copies that load their original's parent net have no fix.
The release run would take about 5.5 hours at the measured stage times,
since the tree's setup repair and the global route's hold repair take
most of their stages.

The sign-off path ends in six ECO stages on run 14's routed database, each
on the final views of the one before (run records "Leaf ECO with trunk
guides, and the repair ECO", "Trunk ECO trials" and "Closing ECO"):

* `make eco-leaves` splits or moves the long clock leaves, trims skew,
  repairs hold and slew, routes the clock trunks globally on M6 and M7
  alone and the whole block again in detail (run 18).
* `make eco-repair` buffers the nets still over 280 ps of slew, copies the
  gates of slow clock leaves, repairs hold, and routes the trunks again on
  guides on M6 and M7 (run 20, signed off with 260 trunk shapes below M6).
* `make eco-trunks` routes the failing trunks again in rounds, with every
  other net held and M1 to M5 blocked outside their pins' windows, one
  OpenROAD session a round, then routes the signal nets taken out (run 22:
  no trunk shape below M6, but spacing, slew and clock-pin slew broken).
* `make eco-slew` and `make eco-touchup` repair slew, clock leaves, hold
  and the routing violations after it (runs 23 and 24: only 10 clock pins
  over 60 ps and 19 trunk shapes left).
* `make eco-close` moves the drivers of the two slow position leaves to
  within 15 um of their registers, holds every other clock net as FIXED
  wiring, which the router checks spacing against and never moves, blocks
  every free M5 track along the failing trunks' guides with a strip of a
  wire's width, and routes those trunks and the moved drivers' nets again
  (run 26, and run 27 from a clean checkout: no trunk shape below M6).

Weaknesses and what was not done:

* The release database was built by stages run at several commits, each
  skipped afterwards by its stamp: the flow to the route stage at `0507ac7`
  (run 14), the leaf ECO at `c40e571`, the repair ECO at `25df4bd`, the
  trunk ECO at `89aa2a8`, the slew ECO at `7a7aabb`, the touch-up ECO at
  `bb4e7ca`; run 27 ran only the closing ECO, sign-off and the own checks.
  The slew ECO's script changed after it ran: new cells skip names that
  are already taken, and a slew buffer can go halfway to its loads. That
  stage was therefore run again at the release commit, in a folder of its
  own, on the trunk ECO's stored views (`make BUILD=... -o eco-trunks
  THREADS=8 eco-slew`, 1,516 s). Its final DEF and SPEF equal the stored
  ones line for line, but for the SPEF's date. The other stages' scripts
  changed after their runs only in comments, or, for the finish stage, in
  the GDS stream alone. A rebuild from an empty build folder was not run,
  so it is not shown that it gives the same database.
* In that build folder, the stamps of the stages from the floorplan to the
  clock tree hold a thread count of 4 (the release used 8). A `make
  rules-report THREADS=4`, started by hand in the folder while run 20's own
  checks ran, restarted those stages. Both makes were stopped in the clock
  tree stage. The placement databases were rewritten with the same scan
  chains, which the scan-shift check confirms; the final views were not
  touched. The release commands therefore pass `-o` for every stage ahead
  of the closing ECO, and `FINAL_STAGE=` to `make signoff`, whose own-checks
  step runs make again without those options.
* Each ECO stage from the trunk ECO on routes the whole block in detail
  again; the closing ECO took 25 minutes, most of it in the router's first
  two iterations.
* The stages repeat code of one another (the slew and clock-leaf repair,
  the reading of wires, the windows of pin access). A shared file would
  change the inputs of the stages on the sign-off path, and was left out.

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
| `make eco-trunks` | the trunk ECO on the repair ECO's final database (failing trunks routed again in rounds, one OpenROAD session each, then the unrouted signal nets), under `build/mre/eco_trunks` |
| `make eco-slew`, `make eco-touchup` | slew, clock-leaf and hold repair after the trunk ECO, under `build/mre/eco_slew` and `build/mre/eco_touchup` |
| `make eco-close` | the closing ECO on the touch-up ECO's final views (slow leaves' drivers moved, the failing trunks routed again with the other clock nets held as FIXED wiring and the free M5 tracks blocked along them), under `build/mre/eco_close`: the final views |
| `make tree`, `make groute`, `make droute`, `make eco-timing` | the stages of release 1.1 under `build/mre/next`: clock tree with the leaf rules, global route and repair, detailed route in one session a step (up to four trunk passes, clock leaves, signals) with final views, and the timing ECO with its final views under `build/mre/next/eco`; not on the sign-off path |
| `make views` | the hand-off views from the final database (`build/mre/eco_close`) into `build/mre/views`: GDS, netlists with and without supplies, SDC per mode, SPEF, LEF abstract with the reserved tracks open, Liberty at SS, TT and FF |
| `make rules-report` | the manufacturability rules report on the final database (`runs/rules_report_release.txt` is run 27's) |
| `make signoff-checks` | the own checks on the final layout (skew and clock slew, Vt mix, rules report, four-state and scan-shift simulations, the views check) and their self-tests |
| `make signoff FINAL_STAGE=` | sign-off and the own checks on the final views as they stand, with no stage rebuilt |
| `make signoff` | every stage to GDS and the six ECO stages, then `signoff run signoff/mre.toml -D final=build/mre/eco_close` and the own checks; fails if either fails (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |

Run 27, the release run, took 3,930 s (1 h 6 min) on this machine with 8
threads (12 in detailed routing): 25 minutes for the closing ECO, 2 for its
final views, 14 for the sign-off run and 25 for the own checks. `make signoff` from a clean checkout and an
empty build folder (run 9, commit `1097322`) took 11,684 s (3 h 15 min) with
6 threads to its sign-off. The six ECO stages came later: the trunk, slew,
touch-up and closing ECOs took about 85, 35, 38 and 27 minutes in runs 22
to 27. No rebuild from an empty build folder was run for this release.

Each stage runs again only when the content of its inputs or settings has
changed (`flow/stamp.py`).
