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

*Layout after fill, from run `final-4` on the RTL before the scheduler's restructuring. The collocated store, above line and motion field stand at
the west edge, the eight lane tiles in two rows in the middle with the sensor between tile
columns 0 and 1, and the descriptor banks at the east edge. The pass-through pins sit at 62% of the
width on the north and south edges.*

## Targets and measured results

Bench, mutant, coverage, synthesis and routed-layout figures come from a CI run (`bash .ci/run`
on a clean clone) of commit 92202d5, whose RTL and scripts this commit keeps. Global-route figures come
from the runs in `runs/units-2.rst`. The droop path, IR drop, LVS and whole sign-off figures come
from older runs (route-10, final-4, signoff-2) on the RTL before the scheduler's restructuring and
have not been repeated. Memory timing rests on the estimated typical-only view of
`sram_1r1w_128x64`, so every timing figure is an estimate.

| target | specification | measured | run |
|---|---|---|---|
| Lists per cycle, sustained | LANES/8 = 1 (100%) | 60% (`list_rate_pct`) | bench `test=workload` |
| Rebuild, last commit beat to first rebuilt list | 20 cycles | 20 at the shortest (`test=rebuild`); 46 in `test=workload`, up to 74 over all runs | bench |
| Pass-through, full rate and 2-cycle latency under back-pressure | pass | pass | bench `test=passthrough` |
| Bench runs passing | every run | 9 of 9 | sign-off bench check |
| Mutants caught | 26 of 30, 14 of 20 in control logic | 26 of 30, 16 of 20 | sign-off mutants check |
| Coverage, lines and branches | 90% each | 98.8% and 97.5% | sign-off coverage check |
| Core clock at SS, 0.63 V, 100 C | 666.667 ps | WNS -236.3 ps, TNS -620 ns after routing; -221 ps at global routing | flow gate in CI, grt-16 |
| Hold at FF | 0 ps | +1.4 ps after routing | flow gate in CI |
| Droop alarm, sensor pin to port | 150 ps | 94 ps at SS | route-10 (older RTL) |
| AXI and core trees, insertion difference | 20 ps at SS and FF | 1.0 ps at SS, 12.0 ps at FF (after the tree) | `make clock-insertion` in CI |
| Cells (synthesized) | about 82,000 (sign-off fits about 110,000) | 125,909 | CI synthesis |
| SLVT share | 28% of cells at most | 24.1% synthesized, 22.6% placed | `make checks` in CI |
| Outline, 1.3:1 at 56% starting utilization | from the synthesized area | core 275.9 x 212.5 um, 1.30:1 and 56.0% | `make checks` in CI |
| Sensor position, halo and M1-M4 blockage, no clock buffer within 5 um | as specified | pass | `make checks`, `make clock-insertion` |
| Router DRC | 0 | 0 | flow gate in CI |
| Scan shift through the 32 chains | every chain | pass | `make ci` |
| Equivalence of the routed netlist with the RTL | proved | proved | `make ci` |
| LVS (traced to the cells' pins) | clean | clean | signoff-2 (older RTL) |
| IR drop, static, per rail | 2.5% | VDD 2.23%, VSS 2.51%; the grid has since gained M7 straps at the core's edges (place-7), not yet measured by sign-off | signoff-2 (older RTL) |
| IR drop at the sensor's supply pins | 1.5% | 0.53% on VDD and on VSS | `make sensor-ir` on signoff-2 |
| Setup in both modes at SS, TT and FF (sign-off) | 0 ps | func -422 ps SS, -166 ps TT, -49 ps FF; shift outputs -799 ps SS (older RTL; the shift outputs now have an exception) | signoff-2 |
| Gate-level simulation of the netlists | every run | failed in the first cycle from random start states on the older RTL; the ports now close from the reset pin, not yet run | signoff-2 |
| Sign-off (whole run) | SIGNOFF PASS | not passed (signoff-2), not run on this RTL | signoff-2 |

## What is closed and what is open

Closed, with the bench runs or checks that show it:

- The list ports deliver no list of a hypothesis that a beat has ended (same-edge and previous-edge
  checks at the port stage, skid registers with registered ready). All nine bench runs pass,
  mutants catch 26 of 30 and 16 of 20 in control logic, and coverage is 98.8% of lines and 97.5%
  of branches. CI runs all three.
- The ports of each domain close from the reset pin's fall (the bench checks them a few
  picoseconds after the fall and before the next edge).
- The pass-through relay stations, the register bank and the sensor interface.
- The floorplan by query with its zones, pin edges, sensor keep-outs and 32 scan chains, for 8 to
  16 lanes, and the layout flow from synthesis through detailed routing, fill, GDS and the
  hand-off views.
- The power grid's ground path and the M6 to M8 vias that broke the V6 spacing rule, both mended by
  M7 straps, and M7 straps at the core's east and west edges (place-7).
- The four-state simulation, the scan shift through all 32 chains, the insertion delays of the two
  clock trees and the sensor's supply drop (`make sensor-ir`).

Open, each in `signoff/pending` or in the run records:

- Setup misses the core clock by 236.3 ps after routing. The scheduler alone now meets the clock by the
  synthesis estimate and the block's synthesis comes to 665 ps (`runs/units-2.rst`), but the worst
  paths lose about 200 ps in layout: the search start through the walk and the bank arbitration
  to a descriptor bank's address, which cannot take another register because the search must kill
  a dependant's lists before they reach a port (the specification's Limitations), the pending
  flags into the fill choice, the intake's slot pick and the hub's reads into the lanes' memories.
- The block is 125,909 cells, above the about 110,000 that one sign-off run takes; the
  scheduler alone is about 40,000.
- Sustained throughput is 60% of one list a cycle, and rebuilds under load take up to
  74 cycles (20 allowed), because intake waits for the dependence searches. The idle
  rebuild uses all 20 cycles.
- Four mutants of the full draw survive: two are equivalent in effect (a port gate that the
  synchronized reset already holds closed, and the walk's visited quarters, which are already clear
  at every search start), one changes only timing (a lane counted as stalled), and one needs an
  intake write blocked in the same cycle as a dispatch choice of that slot, which the bench does not
  reach. The draw changes with every RTL change.
- The sensor's paths are bounded from its output pins, which sign-off takes and the OpenSTA of
  the flow's own gate refuses as start points (two synchronizer stages unconstrained there); the
  form that OpenSTA takes breaks sign-off's limits (`runs/place-4.rst`).
- Hold after routing is met by +1.4 ps at FF in the flow gate, with 12 ps repaired in hand.
- Behind a closed port the logic still takes a transfer until the synchronized reset arrives
  (design review L7).
- No whole sign-off run has been made on this RTL; the last one (`runs/signoff-2.rst`, older RTL)
  missed setup in both modes, static drop on VSS (2.51% against 2.5%) and the gate-level runs. The
  RTL is not frozen, so the outline is not fixed.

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
check and the scan shift through every chain. It took about 33 minutes on this machine, the mutant check about 9 of them. The summary line gives the number of passed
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
