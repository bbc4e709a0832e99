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

*Layout after fill, from run `final-4`. The collocated store, above line and motion field stand at
the west edge, the eight lane tiles in two rows in the middle with the sensor between tile
columns 0 and 1, and the descriptor banks at the east edge. The pass-through pins sit at 62% of the
width on the north and south edges.*

## Targets and measured results

Bench, mutant and coverage figures come from sign-off's function checks on the RTL of this commit
(unchanged since commit 5b7e7fa). Layout figures come from the runs named in `runs/`: route-10
and final-4 ran the RTL of this commit with the layout scripts of commit 2a144d5, whose sensor
bounds were later taken back (`runs/place-4.rst`); the flow gate's figures come from a CI run of
commit 7b8a3ce, whose RTL and layout scripts this commit keeps. Memory timing rests on the
estimated typical-only view of `sram_1r1w_128x64`, so every timing figure is an estimate.

| target | specification | measured | run |
|---|---|---|---|
| Lists per cycle, sustained | LANES/8 = 1 (100%) | 60.8% (`list_rate_pct`) | bench `test=workload` |
| Rebuild, last commit beat to first rebuilt list | 20 cycles | 19 to 20 idle; up to 45 under load | bench `test=rebuild`, `test=workload` |
| Pass-through, full rate and 2-cycle latency under back-pressure | pass | pass | bench `test=passthrough` |
| Bench runs passing | every run | 9 of 9 | sign-off bench check |
| Mutants caught | 26 of 30, 14 of 20 in control logic | 27 of 30, 15 of 20 | sign-off mutants check |
| Coverage, lines and branches | 90% each | 98.6% and 97.2% | sign-off coverage check |
| Core clock at SS, 0.63 V, 100 C | 666.667 ps | WNS -487.6 ps, TNS -1,983 ns after routing | flow gate in CI |
| Hold at FF | 0 ps | +0.8 ps after routing | flow gate in CI |
| Droop alarm, sensor pin to port | 150 ps | 94 ps at SS | route-10 |
| AXI and core trees, insertion difference | 20 ps at SS and FF | 9.4 ps SS, 1.6 ps FF (extracted) | route stage in CI |
| Cells (synthesized) | about 82,000 (sign-off fits about 110,000) | 113,936 (113,774 in final-4) | CI synthesis, final-4 |
| SLVT share | 28% of cells at most | 4.5% synthesized, 0.8% routed | final-4, `make checks` |
| Outline, 1.3:1 at 56% starting utilization | from the synthesized area | core 269.9 x 207.6 um, 1.30:1 and 56.0% | `make checks` in CI |
| Sensor position, halo and M1-M4 blockage, no clock buffer within 5 um | as specified | pass | `make checks`, `make clock-insertion` |
| Router DRC | 0 | 0 | flow gate in CI, route-10 |
| Scan shift through the 32 chains | every chain | pass | `make ci` |
| Equivalence of the routed netlist with the RTL | proved | proved | `make ci`, sign-off equiv |
| LVS (traced to the cells' pins) | clean | clean | signoff-2 |
| IR drop, static, per rail | 2.5% | VDD 2.23%, VSS 2.51% (52.7% before the grid's M7 straps, signoff-1) | signoff-2 |
| IR drop at the sensor's supply pins | 1.5% | 0.53% on VDD and on VSS | `make sensor-ir` on signoff-2 |
| Setup in both modes at SS, TT and FF (sign-off) | 0 ps | func -422 ps SS, -166 ps TT, -49 ps FF; shift outputs -799 ps SS | signoff-2 |
| Gate-level simulation of the netlists | every run | fails in the first cycle from random start states (ports valid before the reset synchronizers act) | signoff-2 |
| Sign-off (whole run) | SIGNOFF PASS | not passed (signoff-2) | signoff-2 |

## What is closed and what is open

Closed, with the bench runs or checks that show it:

- The list ports deliver no list of a hypothesis that a beat has ended (same-edge and previous-edge
  checks at the port stage, skid registers with registered ready). All nine bench runs pass,
  mutants catch 27 of 30 and 15 of 20 in control logic, and coverage is 98.6% of lines and 97.2%
  of branches. CI runs all three.
- The pass-through relay stations, the register bank and the sensor interface.
- The floorplan by query with its zones, pin edges, sensor keep-outs and 32 scan chains, for 8 to
  16 lanes, and the layout flow from synthesis through detailed routing, fill, GDS and the
  hand-off views.
- The power grid's ground path (found by the first whole sign-off run) and the M6 to M8 vias that
  broke the V6 spacing rule, both mended by M7 straps.
- The four-state simulation, the scan shift through all 32 chains, the insertion delays of the two
  clock trees and the sensor's supply drop (`make sensor-ir`).

Open, each in `signoff/pending` or in the run records:

- The scheduler is about four times its cell estimate (37,379 cells alone at 8 lanes) and its
  deepest paths, from a lane's ready flag through the scheduler to the hub's channel choice and
  from the commit port into the dependence search, miss the core clock by about 0.5 ns after
  routing. It needs a different slot-table scheme, as the specification's Status of the RTL says.
- Sustained throughput is 60.8% of one list a cycle, and rebuilds under load take up to 45 cycles
  (20 allowed), because intake waits for the dependence searches.
- The slot table crowds the routes; placement padding is needed for detailed routing to close.
- The sensor's paths are bounded from its output pins, which sign-off takes and the OpenSTA of
  the flow's own gate refuses as start points (two synchronizer stages unconstrained there); the
  form that OpenSTA takes breaks sign-off's limits (`runs/place-4.rst`).
- Hold after routing is met by only 0.8 ps at FF in the flow gate.
- The whole sign-off run has not passed; its misses are in `runs/signoff-2.rst`: setup in both
  modes, static drop on VSS (2.51% against 2.5%, at the west edge), and the gate-level runs, which
  see the ports valid in the first cycle from random start states. Its DRC, RTL and timing-audit
  checks had not reported when it was stopped. The RTL is not
  frozen, so the outline is not fixed.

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
check and the scan shift through every chain. It took about 45 minutes on this machine (34 without the mutant check, which took 11). The summary line gives the number of passed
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
