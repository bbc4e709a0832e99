# Alphorn-MRG

Alphorn-MRG builds VVC merge-candidate lists ahead of the encoder's mode decision. Mode decision
sends a hypothesis for every split shape and depth of a 128x128 CTU, two per cycle, and the block
answers each with a six-entry merge list (spatial in VVC order with its pruning, temporal with
POC-distance scaling, history, pairwise average and zero candidates). When a split is decided, the
commit channel carries the winning motion, and the block drops the losing hypotheses and rebuilds
the lists that depended on it. Eight build lanes each read their own snapshot SRAM and deliver up
to one list per cycle on two 416-bit ports. The chip's thermal and droop sensor sits inside the
block as a black box, and a 256-bit reference-pixel bus passes through it from north to south
through two relay stations.

The block is one flat ASAP7 level, `alphorn_mrg`, at 1.5 GHz, with 28 SRAM macros (the parameter
`LANES` is 8; at 16 lanes the block would have 36 macros and far more cells than one sign-off run
takes, see the specification's Lane count). It is **not signed off**. The RTL is not frozen.

![Routed layout](doc/images/layout.png)

*Routed layout of run `route-26` (commit 7a20022, which later commits keep). The collocated
store, above line and motion field stand at the west edge, the eight lane tiles in two rows in
the middle with the sensor between tile columns 0 and 1, and the descriptor banks at the east
edge. The pass-through pins sit at 62% of the width on the north and south edges.*

## Targets and measured results

Bench, mutant, coverage, synthesis, layout-flow and own-check figures come from a CI run (`bash
.ci/run` on a clean clone) of commit 7a20022, whose RTL, bench, flow and scripts later commits
keep. Its layout is route-26, the flow of `runs/units-5.rst` as committed. Sign-off's timing, IR drop and check figures come from
the whole sign-off run signoff-7 on that layout (`make signoff` on a clean clone of 7d9298f,
`runs/signoff-7.rst`); power, LVS net count, DRC windows and the sensor's drop come from
signoff-5 (a clean clone of 33ce26a, `runs/signoff-5.rst`, layout route-13) where signoff-7's
figures were not read.
Memory timing rests on the estimated typical-only view of `sram_1r1w_128x64`, so every timing
figure is an estimate.

| target | specification | measured | run |
|---|---|---|---|
| Lists per cycle, sustained | LANES/8 = 1 (100%) | 60% (`list_rate_pct`) | bench `test=workload` |
| Rebuild, last commit beat to first rebuilt list | 20 cycles | 20 at the shortest (`test=rebuild`); 46 in `test=workload`, up to 74 over all runs | bench |
| Pass-through, full rate and 2-cycle latency under back-pressure | pass | pass | bench `test=passthrough` |
| Bench runs passing | every run | 9 of 9 | sign-off bench check |
| Mutants caught | 26 of 30, 14 of 20 in control logic | 28 of 30, 16 of 20 | sign-off mutants check |
| Coverage, lines and branches | 90% each | 98.8% and 97.5% | sign-off coverage check |
| Core clock at SS, 0.63 V, 100 C | 666.667 ps | sign-off -29.1 ps (274 endpoints, TNS -2.15 ns) on route-26; the route stage reads -19.8 ps (TNS -0.40 ns) and the flow gate -19.9 ps on route-26; sign-off read -33.9 ps on route-17 | signoff-7, CI flow gate, signoff-6 |
| Hold at FF | 0 ps | sign-off +11.6 ps at FF, +19.3 at TT, +29.5 at SS; +10.9 ps by the flow gate | signoff-7, CI flow gate |
| Droop alarm, sensor pin to port | 150 ps | 57.2 ps (+92.8 ps of slack) at SS | signoff-5 |
| AXI and core trees, insertion difference | 20 ps at SS and FF | -17.0 ps at SS, +1.0 ps at FF (clk minus axi_clk, after the tree); routed route-26: -10.7 ps at SS, -0.4 ps at FF by the route stage | `make clock-insertion` in CI, route stage |
| Cells (synthesized) | about 82,000 (sign-off's size bar 165,000) | 127,835 | CI synthesis |
| SLVT share | 28% of cells at most | 21.3% synthesized, 21.9% placed, 22.7% after routing (the clock trees' buffers are SLVT) | `make checks` in CI |
| Outline, 1.3:1 at 56% starting utilization | from the synthesized area | core 276.8 x 212.8 um, 1.30:1 and 56.0% | `make checks` in CI |
| Sensor position, halo and M1-M4 blockage, no clock buffer within 5 um | as specified | pass | `make checks`, `make clock-insertion` |
| Router DRC | 0 | 0 | flow gate in CI |
| Scan shift through the 32 chains | every chain | pass (32 chains, longest 844 flops) | `make ci`, signoff-5 |
| Equivalence of the routed netlist with the RTL | proved | proved | `make ci`, sign-off equiv check |
| LVS (traced to the cells' pins) | clean | clean, no short or open among 167,448 nets | signoff-5 |
| DRC (sign-off deck, sampled windows) | no class of error beyond a stock block's | pass (124 of 616 windows) | signoff-5 |
| IR drop, static, per rail | 2.5% | VDD 1.71%, VSS 1.73% | signoff-7 |
| IR drop at the sensor's supply pins | 1.5% | VDD 0.58%, VSS 0.56% | `make sensor-ir` on signoff-5 |
| Power, test=workload at TT | none set | 183.6 mW, 118.8 mW of it in the memories and the sensor | signoff-5 |
| Setup and hold in both modes at SS, TT and FF (sign-off) | 0 ps | func SS setup -29.1 ps; func TT +75.7 ps and FF +103.2 ps; every hold and the shift mode met | signoff-7 |
| Gate-level simulation of the netlists | every run | pass (18 of 18) | signoff-7 |
| Clock-domain crossings | every crossing listed with its structure | pass (15 crossings in signoff-5; 7 of 7 items in signoff-7) | signoff-5, signoff-7 |
| Sign-off (whole run) | SIGNOFF PASS | signoff-7 (route-26): no verdict yet when these figures were written; its slack check is OPEN (setup at SS, pending) and rtl OPEN (pending), and 20 other checks passed; signoff-6 (route-17): FAIL on four clocks items that the useful skew broke; signoff-5 (route-13): OPEN, rtl, slack and goals only | signoff-7, signoff-6, signoff-5 |

## What is closed and what is open

Closed, with the bench runs or checks that show it:

- The list ports deliver no list of a hypothesis that a beat has ended (same-edge and previous-edge
  checks at the port stage, skid registers with registered ready). All nine bench runs pass, and
  coverage is 98.8% of lines and 97.5% of branches. CI runs the bench, coverage and mutants.
- The ports of each domain close from the reset pin's fall, and the port gate is formed from the
  domain's reset, so that no reset pin reaches a register but its synchronizer's first stage
  (design review L8).
- The pass-through relay stations, the register bank and the sensor interface.
- The floorplan by query with its zones, pin edges, sensor keep-outs and 32 scan chains, for 8 to
  16 lanes, and the layout flow from synthesis through detailed routing, fill, GDS and the
  hand-off views.
- The layout flow's closing work (`runs/units-3.rst`, `runs/units-4.rst`): repairs may choose SLVT
  cells under a cap of 27.5%, late paths take faster thresholds after each repair, the memories'
  write clocks take their edge two buffers after the registers, late registers whose outputs have
  time in hand take a later edge at the tree stage (registers on port paths only within 22 ps of
  the mean arrival, at most six pins behind a skew buffer), registers that launch late paths with
  time in hand at their inputs take an earlier one, the trees are of SLVT buffers, and the routed
  block is repaired on its extracted wires. The route stage's worst setup slack went from -205 ps
  (a60ab0c) to -73 ps (route-13), -29 ps (route-17) and -20 ps (route-26), and TNS from -527 to
  -0.40 ns.
- The whole sign-off run signoff-5 fails no check that is not on the pending list: IR drop, LVS,
  DRC, crossings, gate-level simulation, clocks, constraints and electrical checks pass.
- The power grid with M7 straps at the core's edges, the four-state simulation, the scan shift
  through all 32 chains, the insertion delays of the two clock trees and the sensor's supply drop.

Open, each in `signoff/pending` or in the run records:

- Setup misses the core clock at SS by 29.1 ps in sign-off on route-26's layout (signoff-7; 274
  endpoints, TNS -2.15 ns), from 33.9 ps on route-17 (signoff-6) and 63.8 ps on route-13
  (signoff-5). The route stage and the flow gate read -19.8 and -19.9 ps on the same layout. Nearly
  every failing endpoint in sign-off is a port path, and the gap is the register that the port
  budgets count from: the route stage takes it from the global routes, and sign-off's pick, on its
  own extraction, arrives 18.9 ps later at SS (`runs/units-5.rst`). Reading the constraints again
  on the extracted wires makes the route stage see what sign-off sees and repair against it:
  on route-26's global routes (route-27) sign-off's slack check read -23.4 ps (101 endpoints,
  TNS -0.80 ns). That change is not yet in the committed flow, since no CI or whole sign-off run
  of it could be made in this round. The commit port's paths into the kill masks and the
  rebuild's dead flag are long logic behind a budget of 40% of the period, and the walk is a loop
  within one cycle that cannot take another register because the search must kill a dependant's
  lists before they reach a port (the specification's Limitations).
- The useful skew's misses of sign-off's clocks check in signoff-6 (port skew 57.8 ps, clock slew
  78 ps) are mended in the flow: registers on port paths move only within 22 ps of the mean, and
  no skew buffer drives more than six pins. A run of the slack and clocks checks on route-20
  passed every clocks item (largest clock slew at TT 58.2 ps with eight pins a buffer), and
  signoff-7's TT timing report gives 39.2 ps with six; signoff-7's clocks check had not reported
  when these figures were written.
- The RTL check of sign-off finds 3,805 of 26,288 registers different and cannot pair 510
  registers of the RTL, some of them with the same name on both sides; the cause is not found.
  The equivalence check proves the routed netlist equal to the RTL.
- The block is about 128,000 synthesized cells against the planned 82,000 (the sign-off size bar
  of 165,000 passes); the scheduler alone is about 40,000. It has 8 lanes and 28 memories; the
  architecture's 36 memories come with 16 lanes, which would add far more cells.
- Sustained throughput is 60% of one list a cycle, and rebuilds under load take up to 74 cycles
  (20 allowed), because intake waits for the dependence searches. The idle rebuild uses all 20
  cycles. Both stand as pending goals of the whole run.
- Six mutants survive, and none is answered by a test. One changes only timing: lane 6 counted as
  stalled in the cycle its own list is taken delays a dispatch by a cycle and changes no list. Five
  are judged equivalent by reading the RTL and by a monitor in scratch runs of the bench, not by
  a proof (sign-off's proof of each did not finish within its minute): the walk's visited quarters
  at a search start (already clear), extra descriptor bank reads in idle cycles whose data no
  consumer takes, a lane's abort left out of its fetch register's clear, the taken entry matched
  without its sequence, and a reset value of the kill quarter, which is read only when valid. The
  survivor of an intake write that meets a dispatch read of the same slot now has a test.
- The sensor's paths are bounded from its output pins, which sign-off takes and the OpenSTA of
  the flow's own gate refuses as start points (two synchronizer stages unconstrained there); the
  form that OpenSTA takes breaks sign-off's limits (`runs/place-4.rst`).
- Behind a closed port the logic still takes a transfer until the synchronized reset arrives
  (design review L7).
- CI takes 40 to 60 minutes, above the 30 aimed at.
- The RTL is not frozen, so the outline is not fixed.

## Building and testing

You need the installed `signoff` command (the project's sign-off; nothing here copies or wraps
its checks), Verilator, Yosys, OpenROAD and KLayout, and the four tools listed in
[tools/README.rst](tools/README.rst), which says which tool runs each step. The test command,
which CI runs on a clean clone, is:

    bash .ci/run

It runs `make ci`: sign-off's lock, design, bench, coverage and mutant checks, the layout flow at full
size through detailed routing, the project's gate on the flow's results, sign-off's early checks
on the placed DEF, the floorplan, threshold-voltage and sensor-drop checks with their failing
cases, the equivalence of the routed netlist with the RTL, the four-state run, the clock-insertion
check and the scan shift through every chain. It took 61 minutes on this machine (commit 7a20022,
beside a whole sign-off run), the function checks with mutants 12 of them and the layout flow 31;
38 minutes for db0d9cd, before the routed block's repair, beside another sign-off run. The summary line gives the number of passed
and failed steps. Other targets:

| target | what it does |
|---|---|
| `make bench` | sign-off's lock, design and bench checks only |
| `make mutants` | sign-off's mutant check (about 20 minutes) |
| `make flow-place` | synthesis to placement in `build/flow` (each stage reruns when its inputs' content changes) |
| `make early` | sign-off's early checks on the placed DEF |
| `make checks` | floorplan, pin-side, keep-out and SLVT checks, and their failing cases |
| `make equivalence` | the routed netlist against the RTL |
| `make xprop` | a four-state simulation: no control output unknown after reset |
| `make handoff` | GDS, netlists, LEF abstract, SPEF, constraints and a timing model per corner |
| `make signoff` | the block to GDS and hand-off views, the whole sign-off run, then the own checks (scan shift, four-state run, floorplan, sensor drop, clock insertion on extracted wires) |
| `make model` | the Murphi models of the hypothesis protocol and the scheduler pipeline (not in CI) |

`build/` should be a link to a folder with room (CI makes its own). Items that do not pass yet
stand in `signoff/pending`, each with its figure and cause.

## Documents

- [Specification](doc/specification.rst): the design as a user guide, with the floorplan,
  clocking, rebuild latency and the derivation of the outline.
- [Interface](doc/interface.rst): ports, formats, registers, and the outcome wherever two
  requests meet.
- [Integration notes](doc/integration.rst): clocks, port budgets, resets, the droop alarm, power
  and the hand-off views.
- [Design review](doc/design_review.rst): the review findings and the test or run for each.
- [Protocol models](model/README.rst): what the Murphi models check and leave out.
- [Runs](runs/README.rst): the table of layout runs and a record of each that decided something.
