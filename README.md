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

*Routed layout of run `route-17` (commit db0d9cd, which later commits keep). The collocated
store, above line and motion field stand at the west edge, the eight lane tiles in two rows in
the middle with the sensor between tile columns 0 and 1, and the descriptor banks at the east
edge. The pass-through pins sit at 62% of the width on the north and south edges.*

## Targets and measured results

Bench, mutant, coverage, synthesis, layout-flow and own-check figures come from a CI run (`bash
.ci/run` on a clean clone) of commit 67fda7e, whose RTL, bench and scripts later commits keep.
Its layout is route-17 (`runs/units-4.rst`). Sign-off's setup figure comes from the whole
sign-off run signoff-6 on that layout (`make signoff` on a clean clone of db0d9cd,
`runs/signoff-6.rst`); the other sign-off figures come from signoff-5 (a clean clone of
33ce26a, `runs/signoff-5.rst`), whose layout is route-13, before the useful skew and the routed
block's setup repair.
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
| Core clock at SS, 0.63 V, 100 C | 666.667 ps | sign-off -33.9 ps (165 endpoints, TNS -1.7 ns) on route-17, -63.8 ps on route-13; on route-17 the route stage reads -28.6 ps and the flow gate -41.4 ps | signoff-6, signoff-5, CI flow gate |
| Hold at FF | 0 ps | sign-off +6.3 ps at FF, +7.1 at TT, +10.7 at SS; +11.2 ps by the flow gate on route-17 | signoff-5, CI flow gate |
| Droop alarm, sensor pin to port | 150 ps | 57.2 ps (+92.8 ps of slack) at SS | signoff-5 |
| AXI and core trees, insertion difference | 20 ps at SS and FF | -13.3 ps at SS, +4.4 ps at FF (clk minus axi_clk, after the tree); routed route-13: +2.5 ps at SS, +4.4 ps at FF | `make clock-insertion` in CI, signoff-5 |
| Cells (synthesized) | about 82,000 (sign-off's size bar 165,000) | 127,835 | CI synthesis |
| SLVT share | 28% of cells at most | 21.3% synthesized, 21.9% placed, 24.0% after routing | `make checks` in CI |
| Outline, 1.3:1 at 56% starting utilization | from the synthesized area | core 276.8 x 212.8 um, 1.30:1 and 56.0% | `make checks` in CI |
| Sensor position, halo and M1-M4 blockage, no clock buffer within 5 um | as specified | pass | `make checks`, `make clock-insertion` |
| Router DRC | 0 | 0 | flow gate in CI |
| Scan shift through the 32 chains | every chain | pass (32 chains, longest 844 flops) | `make ci`, signoff-5 |
| Equivalence of the routed netlist with the RTL | proved | proved | `make ci`, sign-off equiv check |
| LVS (traced to the cells' pins) | clean | clean, no short or open among 167,448 nets | signoff-5 |
| DRC (sign-off deck, sampled windows) | no class of error beyond a stock block's | pass (124 of 616 windows) | signoff-5 |
| IR drop, static, per rail | 2.5% | VDD 1.65%, VSS 1.70% | signoff-5 |
| IR drop at the sensor's supply pins | 1.5% | VDD 0.58%, VSS 0.56% | `make sensor-ir` on signoff-5 |
| Power, test=workload at TT | none set | 183.6 mW, 118.8 mW of it in the memories and the sensor | signoff-5 |
| Setup and hold in both modes at SS, TT and FF (sign-off) | 0 ps | func SS setup -63.8 ps; func TT +61.6 ps and FF +109.8 ps; every hold and the shift mode met | signoff-5 |
| Gate-level simulation of the netlists | every run | pass (18 of 18) | signoff-5 |
| Clock-domain crossings | every crossing listed with its structure | pass (15 crossings) | signoff-5 |
| Sign-off (whole run) | SIGNOFF PASS | signoff-6 (route-17): FAIL on four clocks items that the useful skew broke (port skew 57.8 ps, clock slew 78 ps), now pending; signoff-5 (route-13): OPEN, rtl, slack and goals only | signoff-6, signoff-5 |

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
  time in hand take a later edge at the tree stage, and the routed block's closing round repairs
  setup on the extracted wires. The route stage's worst setup slack went from -205 ps (a60ab0c)
  to -73 ps (route-13) and -29 ps (route-17), and TNS from -527 to -1.6 ns.
- The whole sign-off run signoff-5 fails no check that is not on the pending list: IR drop, LVS,
  DRC, crossings, gate-level simulation, clocks, constraints and electrical checks pass.
- The power grid with M7 straps at the core's edges, the four-state simulation, the scan shift
  through all 32 chains, the insertion delays of the two clock trees and the sensor's supply drop.

Open, each in `signoff/pending` or in the run records:

- Setup misses the core clock at SS by 33.9 ps in sign-off on route-17's layout (signoff-6; 165
  endpoints), down from 63.8 ps on route-13's (signoff-5). The route stage reads -28.6 ps and the
  flow gate -41.4 ps on the same layout. The worst paths are long logic, not wires: the commit
  beat from its port into the rebuild's dead flag and the kill masks, and the search start
  through the walk and the bank arbitration into the walk's next column and the dispatch ring, a
  loop within one cycle that cannot take another register because the search must kill a
  dependant's lists before they reach a port (the specification's Limitations). The gap between the route stage's timer and the flow
  gate's (12.8 ps on route-17, 0.2 ps on route-13) is not explained.
- The useful skew broke four items of sign-off's clocks check in signoff-6: port registers'
  arrivals spread 57.8 ps (33.3 ps allowed) and clock pins behind the BUFx2 skew buffers see a
  78 ps slew (60 ps allowed). They are pending; the fix (port registers off the skew, skew buffers
  sized for their loads) has not been made or run.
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
- CI takes about 40 minutes, above the 30 aimed at.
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
check and the scan shift through every chain. It took 38 minutes on this machine (commit db0d9cd, beside a whole sign-off run), the function
checks with mutants about 8 of them and the layout flow about 15. The summary line gives the number of passed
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
- [Design review](doc/design_review.rst): the review findings and the test or run for each.
- [Protocol models](model/README.rst): what the Murphi models check and leave out.
- [Runs](runs/README.rst): the table of layout runs and a record of each that decided something.
