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

*Routed layout of run `route-30` (commit 3402b9f). The collocated store, above line and motion
field stand at the west edge, the eight lane tiles in two rows in the middle with the sensor
between tile columns 0 and 1, and the descriptor banks at the east edge. The pass-through pins sit
at 62% of the width on the north and south edges.*

## Targets and measured results

Commit 3402b9f holds this round's repairs of the RTL, constraints, flow and documents. Its bench,
synthesis, layout-flow and own-check figures come from a CI trial (`bash .ci/run` on a clean
clone, run ci-9), and its layout is route-30. Sign-off's figures come from the whole sign-off run
signoff-8 on that layout (`make signoff` on a clean clone of 3402b9f, `runs/signoff-8.rst`). The
later commits add three cases to test=streams (losers at a rebuild's load, requests held at the
intake, commits against waiting snapshot contexts) and change documents and the pending list only. Memory timing rests on the estimated typical-only view of `sram_1r1w_128x64`,
so every timing figure is an estimate.

| target | specification | measured | run |
|---|---|---|---|
| Lists per cycle, sustained | LANES/8 = 1 (100%) | 39.5% (`list_rate_pct`) with requests that follow a VVC split-tree search in coding order (38% larger than 16x16 or crossing a region's edge), list ports always ready, 7 commits and 1,332 releases in the 4,000-cycle window | bench `test=workload` |
| Intake, requests per cycle with no search running | 2 | 2.00 (burst of CUs inside one region each) | bench `test=intake` |
| Rebuild, last commit beat to the rebuilt list in the output register | 20 cycles | 20 at most when idle (`test=lifecycle`); under load 44 in `test=workload` (traffic as above), 65 in `test=streams` (large-CU and rebuild streams, CTU ends during streamed builds) and 90 in `test=ports` (list ports ready 60% and 75% of cycles, pixel and register traffic alongside) | bench |
| Pass-through, full rate and 2-cycle latency under back-pressure | pass | pass | bench `test=passthrough` |
| Bench runs passing | every run | 11 of 12 (test=lifecycle fails its two `STATUS` cases) | sign-off bench check |
| Mutants caught | 26 of 30, 14 of 20 in control logic | not measured on the committed bench (the check needs every run to pass); 27 of 30 and 15 of 20 in control logic at 0fad714 without test=lifecycle | scratch run without test=lifecycle |
| Coverage, lines and branches | 90% each | not measured on the committed bench (as for mutants); 98.8% and 97.2% at 0fad714 without test=lifecycle | scratch run without test=lifecycle |
| Core clock at SS, 0.63 V, 100 C | 666.667 ps | sign-off -75.0 ps (411 of 61,849 endpoints, TNS -7.55 ns) on route-30; the route stage reads -82.6 ps (TNS -10.71 ns) and the flow gate -82.4 ps on route-30, from -19.9 ps on route-26 before this round's repairs | signoff-8, CI flow gate |
| Hold at FF | 0 ps | sign-off +8.3 ps at FF, +14.8 at TT, +25.4 at SS; +10.4 ps by the flow gate | signoff-8, CI flow gate |
| AXI and core trees, insertion difference | 20 ps at SS and FF | -15.7 ps at SS, +3.0 ps at FF (clk minus axi_clk, after the tree); routed: -9.0 ps at SS, +2.0 ps at FF by the route stage | `make clock-insertion` in CI, route stage |
| Cells (synthesized) | about 82,000 (sign-off's size bar 165,000) | 141,824 | CI synthesis |
| SLVT share | 28% of cells at most | 21.5% synthesized, 21.9% placed, 25.8% after routing (the clock trees' buffers are SLVT) | `make checks` in CI |
| Outline, 1.3:1 at 56% starting utilization | from the synthesized area | core 285.6 x 219.8 um, 1.30:1 and 56.0% | `make checks` in CI |
| Sensor position, halo and M1-M4 blockage, no clock buffer within 5 um | as specified | pass | `make checks`, `make clock-insertion` |
| Router DRC | 0 | 0 | flow gate in CI |
| Equivalence of the routed netlist with the RTL | proved | proved | `make ci` |
| Setup and hold in both modes at SS, TT and FF (sign-off) | 0 ps | func SS setup -75.0 ps; func TT +64.9 ps and FF +98.4 ps; every hold and the shift mode met | signoff-8 |
| Gate-level simulation of the netlists | every run | 22 of 24: both netlists fail test=lifecycle's `STATUS` cases, as the RTL does | signoff-8 |
| LVS (traced to the cells' pins), DRC (sign-off deck, 134 of 667 windows) | clean | pass, pass | signoff-8 |
| IR drop, static, per rail | 2.5% | VDD 1.65%, VSS 1.77% | signoff-8 |
| IR drop at the sensor's supply pins | 1.5% | VDD 0.68%, VSS 0.61% | `make sensor-ir` on signoff-8 |
| Clock-domain crossings, equivalence, electrical, parasitics, corners, placement, macros, grid | pass | pass | signoff-8 |
| Scan shift through the 32 chains, four-state run | every chain | pass | `make ci`, signoff-8 |
| Sign-off (whole run) | SIGNOFF PASS | signoff-8 (route-30): no verdict yet when these figures were written; slack, rtl, bench, gatesim, coverage and mutants are OPEN (pending), 20 other checks passed (clocks, sdc, constrained and exceptions among them), and routing, levels, goals, faults and record had not reported | signoff-8 |

## What is closed and what is open

Closed, with the bench runs or checks that show it:

- Hypothesis ends reach every place that holds work for a slot. A loser's lists stop at its beat:
  dispatch, the job registers, the rebuild queue and the rebuild register test each origin
  against the commit's stored rectangles, and a slot ended by a release or by a search in
  progress is dropped at every place, in its load cycle too (test=lifecycle, test=streams).
- A request accepted between two beats of one commit loses only to the later beats, and a slot
  stays exact for any number of searches, since the search copies the live bits at its start
  (test=lifecycle). The search's walk skips regions and rows without live slots, so an idle
  rebuild takes at most 20 cycles (test=lifecycle).
- Rebuild streams wait for a free channel of their row, one stream at a time goes into a lane, and
  a CTU end ends a lane's job, reads and list with the hub's streams (test=streams). Each
  dependence advances a hypothesis' build sequence once, also when its rebuild is already queued
  or marked, and marks are applied on a port of their own (test=streams, test=workload).
- A CTU that ends before its collocated set is complete keeps that set, and a list never mixes two
  picture configurations across a `pic_load` (test=streams).
- Intake takes two requests a cycle from an idle block (test=intake).
- The flow's gate compares each measured figure with its pending row, and `make handoff` writes
  both modes' constraints and the sensor's GDS abstract. The route stage reads the constraints
  again on each extraction, so that the port budgets count from the register that sign-off uses.
- The pass-through relay stations, the register bank and the sensor interface, the floorplan by
  query with its zones, pin edges, sensor keep-outs and 32 scan chains, and the layout flow from
  synthesis through detailed routing, fill, GDS and the hand-off views.

Open, each in `signoff/pending` or in the run records:

- Setup at SS: this round's repairs grew the block from 127,864 to 141,824 synthesized cells, the
  scheduler alone from 51,030 to 67,196, and the routed worst slack went from -19.9 ps (route-26)
  to -82.6 ps (route-30). The worst paths run from the commit unit's search box through the live
  word of a search's first cycle and the descriptor bank arbitration into a dispatch ring's head,
  then through the intake's pick, the hub's channel offer and the commit port. The search's first
  cycle cannot take a register without a 21st cycle of rebuild latency, so the next step is to
  precompute the first region's live word from the commit queue a cycle ahead.
- `STATUS` counts a loser until the search reads its slot group (it reached 0 38 to 52 cycles after
  a 128x128 beat in test=lifecycle, and only after the last beat for the losers of an earlier beat), so test=lifecycle
  fails its two `STATUS` cases. Because that run fails, sign-off's coverage and mutant checks do not
  run on the committed bench, and gate-level simulation fails the same cases.
- A request accepted while an earlier CU beat of its commit still waits in the commit queue can
  lose its first list to that beat, since dispatch tests the waiting beats without the request's
  stamp; no run has shown it. When a `pic_load` changes the picture size or TMVP while lists are in
  flight, a job formed in the cycles around the switch can take the old neighbour availability
  with the new slice fields.
- Sustained throughput is 39.5% of one list a cycle in test=workload, whose requests follow a
  split-tree search in coding order with list ports always ready and few commits (7 in the
  measured window). Larger CUs and CUs that cross a region's edge are streamed, one large-CU stream
  a row at a time, and intake waits for the dependence searches. Rebuilds under load take up to 44
  cycles in test=workload, 65 in test=streams and 90 in test=ports, whose list ports are ready in
  60% and 75% of cycles (20 allowed).
- Eight mutants survive in a scratch run of sign-off's mutant check without test=lifecycle (commit
  0fad714), none answered by a test. Six are those of the earlier rounds, judged equivalent or
  timing-only by reading the RTL and not by a proof: lane 6 counted as stalled in the cycle its own
  list is taken, the walk's visited quarters at a search start, extra descriptor bank reads in idle
  cycles, a lane's abort left out of its fetch register's clear, the taken entry matched without
  its sequence, and a reset value of the kill quarter. A search box's row bound left out of a
  lane's snapshot check only moves dispatch by a cycle, since the same check is repeated before a
  slot is taken. The search start left out of the load of the first beat that a waiting request can
  lose to is caught by test=streams when the register starts at 0, but survives sign-off's
  mutant run.
- The RTL check of sign-off cannot pair many registers of the RTL and the netlist (see
  `signoff/pending`); the equivalence check proves the routed netlist equal to the RTL.
- The block is about 142,000 synthesized cells against the planned 82,000 (the sign-off size bar
  of 165,000 passes); the scheduler alone is about 67,000. It has 8 lanes and 28 memories; the
  architecture's 36 memories come with 16 lanes, which would add far more cells.
- The sensor's paths are bounded from its output pins, which sign-off takes and the OpenSTA of
  the flow's own gate refuses as start points (two synchronizer stages unconstrained there); the
  form that OpenSTA takes breaks sign-off's limits (`runs/place-4.rst`).
- Behind a closed port the logic still takes a transfer until the synchronized reset arrives
  (design review L7).
- CI takes about an hour, above the 30 minutes aimed at.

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
check and the scan shift through every chain. It took 60 minutes on this machine (commit 3402b9f,
beside a whole sign-off run), the function checks 12 of them and the layout flow 30. The summary line gives the number of passed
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
