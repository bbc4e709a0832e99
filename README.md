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

*Routed layout of run `route-31` (commit 9c8e1e5). The collocated store, above line and motion
field stand at the west edge, the eight lane tiles in two rows in the middle with the sensor
between tile columns 0 and 1, and the descriptor banks at the east edge. The pass-through pins sit
at 62% of the width on the north and south edges.*

## Targets and measured results

Commit 9c8e1e5 holds this round's repairs of the RTL and the bench. Its bench, synthesis,
layout-flow and own-check figures come from a CI trial (`bash .ci/run` on a clean clone, run
ci-12), and its layout is route-31. Sign-off's figures come from the whole sign-off run signoff-9
on that layout (`make signoff` on a clean clone of 9c8e1e5, `runs/signoff-9.rst`). Of the later
commits, 13ff9f6's route stage buffers `lst1_ready` again after the routed block's repair (layout
route-32 in CI trial ci-13, flow gate -68.9 ps; no sign-off run has read it), f1e39e9 adds a case
to test=directed, and the others change documents and the pending list only. Memory timing rests on the estimated
typical-only view of `sram_1r1w_128x64`, so every timing figure is an estimate.

| target | specification | measured | run |
|---|---|---|---|
| Lists per cycle, sustained | LANES/8 = 1 (100%) | 43.4% (`list_rate_pct`) with requests that follow a VVC split-tree search in coding order (38% larger than 16x16 or crossing a region's edge) and list ports always ready | bench `test=workload` |
| Intake, requests per cycle with no search running | 2 | 1.996 over 960 requests of random shapes, two per region in region order, list ports ready | bench `test=intake` |
| Rebuild, last commit beat to the rebuilt list in the output register | 20 cycles | 20 at most when idle (`test=lifecycle`); under load 41 in `test=workload` (traffic as above, with release-only commits whenever a region holds 16 live hypotheses), 61 in `test=streams` (large-CU and rebuild streams, CTU ends during streamed builds), 59 in `test=ports` (list ports ready 60% and 75% of cycles, then held low for 40 to 240 cycles at a time) and 56 in `test=lifecycle` (commits of several 32x32 CUs over many loser groups) | bench |
| Pass-through, full rate and 2-cycle latency under back-pressure | pass | pass | bench `test=passthrough` |
| Bench runs passing | every run | 11 of 12 (test=lifecycle fails its three `STATUS` cases) | sign-off bench check |
| Mutants caught | 26 of 30, 14 of 20 in control logic | not measured on the committed bench (the check needs every run to pass); 26 of 30 and 14 of 20 in control logic on the RTL of 9c8e1e5 without test=lifecycle | scratch run without test=lifecycle |
| Coverage, lines and branches | 90% each | not measured on the committed bench (as for mutants); 98.8% and 97.4% on the RTL of 9c8e1e5 without test=lifecycle | scratch run without test=lifecycle |
| Core clock at SS, 0.63 V, 100 C | 666.667 ps | sign-off -62.8 ps (540 of 63,757 endpoints, TNS -11.44 ns) on route-31, from -75.0 ps in signoff-8; the route stage reads -68.8 ps (TNS -15.00 ns) and the flow gate -68.7 ps | signoff-9, CI flow gate |
| Hold at FF | 0 ps | sign-off +12.4 ps at FF, +14.1 at TT, +15.7 at SS; +9.3 ps by the flow gate | signoff-9, CI flow gate |
| AXI and core trees, insertion difference | 20 ps at SS and FF | -5.0 ps at SS, +11.7 ps at FF (clk minus axi_clk, after the tree); routed: -12.0 ps at SS, +3.0 ps at FF by the route stage | `make clock-insertion` in CI, route stage |
| Cells (synthesized) | about 82,000 (sign-off's size bar 165,000) | 149,182 | CI synthesis |
| SLVT share | 28% of cells at most | 21.0% synthesized, 21.4% placed, 25.1% after routing (the clock trees' buffers are SLVT) | `make checks` in CI |
| Outline, 1.3:1 at 56% starting utilization | from the synthesized area | core 289.3 x 222.8 um, 1.30:1 and 56.0% | `make checks` in CI |
| Sensor position, halo and M1-M4 blockage, no clock buffer within 5 um | as specified | pass | `make checks`, `make clock-insertion` |
| Router DRC | 0 | 0 | flow gate in CI |
| Equivalence of the routed netlist with the RTL | proved | proved | `make ci` |
| Setup and hold in both modes at SS, TT and FF (sign-off) | 0 ps | func SS setup -62.8 ps, and -4.1 ps on the output `col_ready`; func TT +49.8 ps and FF +104.7 ps; every hold and the shift mode met | signoff-9 |
| Gate-level simulation of the netlists | every run | 22 of 24: both netlists fail test=lifecycle's `STATUS` cases, as the RTL does | signoff-9 |
| LVS (traced to the cells' pins), DRC (sign-off deck, 138 of 690 windows) | clean | pass, pass | signoff-9 |
| IR drop, static, per rail | 2.5% | pass; VDD 1.66%, VSS 1.64% (worst cell terminal in the check's voltage files) | signoff-9 |
| IR drop at the sensor's supply pins | 1.5% | VDD 0.63%, VSS 0.61% | `make sensor-ir` on signoff-9 |
| Clock-domain crossings, equivalence, parasitics, corners, macros, grid, power, placement, clocks, SDC, constrained endpoints, exceptions | pass | pass | signoff-9 |
| Electrical: slew, capacitance, fanout and a buffer at every port | pass | fail: `lst1_ready` meets logic with no buffer after the routed block's repair (the route stage now restores it, not yet in a sign-off run) | signoff-9 |
| Scan shift through the 32 chains, four-state run | every chain | pass | `make ci` (ci-12, ci-13) |
| Sign-off (whole run) | SIGNOFF PASS | signoff-9 (route-31): no verdict; the run was stopped at the end of the working session before routing, levels, goals, faults and record reported. Slack and electrical FAIL (both listed in `signoff/pending` afterwards); rtl, bench, gatesim, coverage and mutants are OPEN (pending); 19 other checks passed | signoff-9 |

## What is closed and what is open

Closed, with the bench runs or checks that show it:

- Hypothesis ends reach every place that holds work for a slot. A loser's lists stop at its beat:
  dispatch, the job registers, the rebuild queue and the rebuild register test each origin
  against the commit's stored rectangles, and a slot ended by a release or by a search in
  progress is dropped at every place, in its load cycle too (test=lifecycle, test=streams).
- A lane takes a job only while it holds at most one list. A lane whose two entries stay in use
  past the edge is left out of the rebuild lane's choice and of both dispatch flags, so no list in
  flight is lost and no loser's list or stale tag reaches a port (test=ports, whose last section
  holds one or both list ports low for 40 to 240 cycles at a time under commits and releases). A
  simulation check in the scheduler stops the run on any take into an entry still in use.
- A request accepted between two beats of one commit loses only to the later beats, also while an
  earlier beat still waits in the commit queue, since job formation compares the request's stamp
  with each waiting beat's number (test=lifecycle). A slot stays exact for any number of searches,
  since the search copies the live bits at its start, and the walk skips regions and rows without
  live slots, so an idle rebuild takes at most 20 cycles (test=lifecycle).
- Intake takes two requests a cycle for CUs of every shape: large CUs wait for their stream in a
  word of the slot table, not in the input buffers, and new intake writes rank above dispatch
  reads at the descriptor banks (test=intake, 1.996 a cycle over 960 requests of random shapes).
- Rebuild streams wait for a free channel of their row, one stream at a time goes into a lane, and
  a CTU end ends a lane's job, reads and list with the hub's streams (test=streams). Each
  dependence advances a hypothesis' build sequence once, also when its rebuild is already queued
  or marked, and marks are applied on a port of their own (test=streams, test=workload).
- A CTU that ends before its collocated set is complete keeps that set, and a list never mixes two
  picture configurations across a `pic_load` (test=streams).
- The flow's gate compares each measured figure with its pending row, and `make handoff` writes
  both modes' constraints and the sensor's GDS abstract. The route stage reads the constraints
  again on each extraction, so that the port budgets count from the register that sign-off uses,
  and reports the hold of the paths between `clk` and `axi_clk`.
- The pass-through relay stations, the register bank and the sensor interface, the floorplan by
  query with its zones, pin edges, sensor keep-outs and 32 scan chains, and the layout flow from
  synthesis through detailed routing, fill, GDS and the hand-off views.

Open, each in `signoff/pending` or in the run records:

- Setup at SS: sign-off reads -62.8 ps (540 of 63,757 endpoints, TNS -11.44 ns, signoff-9),
  from -75.0 ps in signoff-8, and the route stage and the flow gate read -68.8 and -68.7 ps on
  route-31. The worst paths run from the rebuild lane's region choice into the standby lane
  register, through the search walk into the descriptor banks, through the intake's pick, and from
  the commit port, whose budget leaves 270 ps of the period outside the block, into the list
  output's kill compare and the commit queue. Taking the search's first region words from flops
  moved the worst path onto the commit port (-150.0 ps at global routing, grt-41), so it is not in
  the design. The output `col_ready` misses by 4.1 ps from the core reset synchronizer, and
  `lst1_ready` met logic with no buffer after the routed block's repair; the route stage now gives
  such an input its buffer back, which no sign-off run has read yet.
- `STATUS` counts a loser until the search reads its slot group, so test=lifecycle fails its three
  `STATUS` cases (reads 11 to 19 cycles after a 128x128 beat still count losers, the losers of a
  commit's earlier beat stay counted until its last beat, and back-to-back commits over 4x8
  losers read up to 63 too many). An exact count at the beat was built (each slot's origin inside
  its region in registers, and a sweep of all 1,024 slots at each CU beat) and passed every case,
  but it took the scheduler from 67,763 to 108,492 synthesized cells and the block to 182,895, over
  the size bar of 165,000, so it is not in the design. Because test=lifecycle fails, sign-off's
  coverage and mutant checks do not run on the committed bench, and gate-level simulation fails
  the same cases.
- Sustained throughput is 43.4% of one list a cycle in test=workload, whose requests follow a
  split-tree search in coding order with list ports always ready. Larger CUs and CUs that cross a
  region's edge are built from streams, one large-CU stream a row at a time. Rebuilds under load
  take up to 41 cycles in test=workload, 61 in test=streams, 59 in test=ports and 56 in
  test=lifecycle (20 allowed).
  test=workload's worst case traces to release ends, which take the slot operation port ahead of
  the search's losers: 73 release beats came during that search, the loser queue stayed full for
  67 cycles and the search waited for it. The intake, now at two requests a cycle, keeps more
  hypotheses live, so the bench's release-only commits come more often than before (44 cycles
  before this round).
- When a `pic_load` changes the picture size or TMVP while lists are in flight, a job formed in
  the cycles around the switch can take the old neighbour availability with the new slice fields.
- The bench runs at 8 lanes. In scratch builds at 16 lanes on branches of this round, test=streams
  failed its port-rate check (0.61 and 0.70 lists a cycle against 0.875, also before this round),
  and test=ports' stalled-port section caught the entry overwrites of the RTL before this round in
  only some seeds, where at 8 lanes it caught them in every seed tried; the scheduler's simulation
  check catches each one.
- The reference model flags a slot given to a new tag while the old tag is live in one legal
  case, seen only in scratch traffic: a first list waits at a held port when a CTU-end beat ends
  its hypothesis, the slot goes to a new request, and the old list is then delivered with its own
  tag.
- Ten mutants survive in a scratch run of sign-off's mutant check without test=lifecycle on the
  RTL of 9c8e1e5. Six are those of the earlier rounds, judged equivalent or timing-only by reading
  the RTL and not by a proof: lane 6 counted as stalled in the cycle its own list is taken, the
  walk's visited quarters at a search start, extra descriptor bank reads in idle cycles, a lane's
  abort left out of its fetch register's clear, the taken entry matched without its sequence, and
  a reset value of the kill quarter. A search box's row bound left out of a lane's snapshot check
  only moves dispatch by a cycle, since the same check is repeated before a slot is taken. The
  search start left out of the load of the first beat that a waiting request can lose to is
  caught by test=streams when the register starts at 0, but survives sign-off's mutant run. Two
  are new. A lane's test for its first history record, stuck at 0, is now caught by a case of
  test=directed whose newest history record equals A1 across the CTU's left edge (seen to fail on
  that mutant made by hand; sign-off's mutant check has not run again). The mask that keeps dispatch
  off a slot whose descriptor write still waits, stuck clear for one slot, lets dispatch take that
  slot a cycle or more earlier, and the bank arbitration still returns the new descriptor, so it only
  moves timing; this rests on reading the RTL, and the mutant was not simulated.
- The RTL check of sign-off cannot pair many registers of the RTL and the netlist (see
  `signoff/pending`); the equivalence check proves the routed netlist equal to the RTL.
- The block is 149,182 synthesized cells against the planned 82,000 (the sign-off size bar of
  165,000 passes); the scheduler alone is about 65,000. It has 8 lanes and 28 memories; the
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
check and the scan shift through every chain. It took 81 minutes on this machine (commit 9c8e1e5,
beside a whole sign-off run), the function checks 18 of them and the layout flow 40. The summary line gives the number of passed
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
