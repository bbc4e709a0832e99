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

*Routed layout of run `route-34` (commit 70e62a7). The collocated store, above line and motion
field stand at the west edge, the eight lane tiles in two rows in the middle with the sensor
between tile columns 0 and 1, and the descriptor banks at the east edge. The pass-through pins sit
at 62% of the width on the north and south edges.*

## Targets and measured results

Commit 70e62a7 holds this round's repairs of the RTL; the later commits change the SLVT check's
stages, the documents and the pending list only. Bench figures come from the simulator runs of
that RTL, and synthesis, layout-flow and own-check figures from a CI trial (`bash .ci/run` on a
clean clone of c5961dc, run ci-15, whose layout equals route-34). Sign-off's figures come from
signoff-10: sign-off's checks in four groups with `--only` on the layout of route-34, since one
whole run does not fit a working session (`runs/signoff-10.rst` lists which checks reported).
Memory timing rests on the estimated typical-only view of `sram_1r1w_128x64`, so every timing
figure is an estimate.

| target | specification | measured | run |
|---|---|---|---|
| Lists per cycle, sustained | LANES/8 = 1 (100%) | 42.6% (`list_rate_pct`) with the requests of a VVC split-tree search, in coding order but passing over those whose region holds 16 live hypotheses, up to 256 candidates ahead (38% larger than 16x16 or crossing a region's edge), one random partition committed, and list ports always ready | bench `test=workload` |
| Intake, requests per cycle with no search running | 2 | 1.996 over 960 requests of random shapes, two per region in region order, list ports ready | bench `test=intake` |
| Rebuild, last commit beat to the rebuilt list in the output register | 20 cycles | 20 at most when idle (`test=lifecycle`); under load 65 in `test=ports` (list ports ready 60% and 75% of cycles, then held low for 40 to 240 cycles at a time), 64 in `test=streams` (large-CU and rebuild streams, CTU ends during streamed builds), 56 in `test=lifecycle` and 40 in `test=workload` (traffic as above, with release-only commits whenever a region holds 16 live hypotheses; 106 before this round). Each is the slowest rebuild of one run, and it depends on the look-ahead, the releases and the partition drawn | bench |
| Pass-through, full rate and 2-cycle latency under back-pressure | pass | pass | bench `test=passthrough` |
| Bench runs passing | every run | 11 of 12 (test=lifecycle fails its three `STATUS` cases) | simulator runs, CI's bench check |
| Mutants caught | 26 of 30, 14 of 20 in control logic | not measured on the committed bench (the check needs every run to pass); 25 of 30 (under the bar) and 15 of 20 in control logic on the RTL of 70e62a7 without test=lifecycle | scratch run without test=lifecycle |
| Coverage, lines and branches | 90% each | not measured on the committed bench (as for mutants); 98.8% and 97.5% on the RTL of 70e62a7 without test=lifecycle | scratch run without test=lifecycle |
| Core clock at SS, 0.63 V, 100 C | 666.667 ps | met: sign-off +0.1 ps, every endpoint (worst from the commit port into the rebuild register's dead flag), from -62.8 ps in signoff-9; the route stage reads -5.8 ps (TNS -10.8 ps) and the flow gate -0.2 ps on one endpoint | signoff-10, route stage, CI flow gate |
| Hold at FF | 0 ps | sign-off +6.3 ps at FF, +6.8 at TT, +3.1 at SS; the flow gate reads -1.8 ps on one endpoint (pending) | signoff-10, CI flow gate |
| AXI and core trees, insertion difference | 20 ps at SS and FF | -3.0 ps at SS, +10.7 ps at FF (clk minus axi_clk, after the tree); routed: -3.7 ps at SS, +2.9 ps at FF by the route stage | `make clock-insertion` in CI, route stage |
| Cells (synthesized) | about 82,000 (sign-off's size bar 165,000) | 161,769 | CI synthesis, sign-off size check |
| SLVT share | 28% of cells at most | 22.3% after the clock tree stage, 22.7% routed; synthesis and placement use 40.8% and 40.2%, which the tree stage caps | `make checks` in CI |
| Outline, 1.3:1 at 56% starting utilization | from the synthesized area | core 295.6 x 227.3 um, 1.30:1 and 56.0% | `make checks` in CI |
| Sensor position, halo and M1-M4 blockage, no clock buffer within 5 um | as specified | pass | `make checks`, `make clock-insertion` |
| Router DRC | 0 | 0 | flow gate in CI |
| Equivalence of the routed netlist with the RTL | proved | proved | `make ci` |
| Setup and hold in both modes at SS, TT and FF (sign-off) | 0 ps | met everywhere: func setup +0.1 ps at SS, +86.3 ps at TT, +121.7 ps at FF; shift setup +87.7 ps at SS; worst hold +3.1 ps (SS) | signoff-10 |
| Output budgets, including `col_ready` | 0 ps | met (+48.5 ps at SS); `col_ready` is gated by the reset pin alone | signoff-10 |
| Electrical: slew, capacitance, fanout and a buffer at every port | pass | pass on every item | signoff-10 |
| Gate-level simulation of the netlists | every run | 22 of 24: both netlists fail test=lifecycle's `STATUS` cases, as the RTL does | signoff-10 |
| LVS (traced to the cells' pins) | clean | pass | signoff-10 |
| Routing rules, opens and shorts | clean | pass (0 opens of 192,586 signal nets, 0 shorts, 0 violations) | signoff-10 |
| DRC (sign-off deck) | clean | not run on route-34: the layout group's run was killed for lack of memory before it reported (signoff-9 passed it on route-31) | signoff-10 |
| IR drop, static, per rail | 2.5% | pass; VDD 1.71%, VSS 1.70% (worst cell terminal in the check's voltage files) | signoff-10 |
| IR drop at the sensor's supply pins | 1.5% | VDD 0.71%, VSS 0.63% | `make sensor-ir` on signoff-10 |
| Size, equivalence, structure, crossings, placement, macros, grid, power, parasitics and corners | pass | pass (power 191.3 mW on test=workload at TT) | signoff-10 |
| Clocks, SDC, constrained endpoints and exceptions | pass | did not report before the end of the working session (signoff-9 passed them on route-31) | signoff-10 |
| Scan shift through the 32 chains, four-state run | every chain | pass | `make ci` |
| Sign-off (whole run) | SIGNOFF PASS | not run on this layout; signoff-10 ran the checks in groups, and the bench, gatesim, coverage, mutants and goals items stay open (pending) | signoff-10 |

## What is closed and what is open

Closed, with the bench runs or checks that show it:

- Setup and hold at every corner in both modes, by sign-off's timer on route-34 (signoff-10).
  The paths that missed in signoff-9 were shortened in the RTL, group by group: the rebuild lane
  is picked for every outcome of the dispatch choices, a walking search claims its banks from a
  registered word per region, the commit port's plans are formed from registers and its transfer
  only selects, the intake picks the head and the next request side by side, and the hub takes a
  channel's abort at its last gates (`runs/units-6.rst`). The core's ports are gated by the reset
  pin alone, since their registers reset to 0, which took the synchronizer off `col_ready`'s
  output path, and every input port has its buffer after the routed block's repair.
- Hypothesis ends reach every place that holds work for a slot. A loser's lists stop at its beat:
  dispatch, the job registers, the rebuild queue and the rebuild register test each origin
  against the commit's stored rectangles, and a slot ended by a release or by a search in
  progress is dropped at every place, in its load cycle too (test=lifecycle, test=streams).
- A lane takes a job only while it holds at most one list. A lane whose two entries are in use
  is left out of the rebuild lane's pick and of both dispatch flags, so no list in flight is lost
  and no loser's list or stale tag reaches a port (test=ports, whose last section holds one or both
  list ports low for 40 to 240 cycles at a time under commits and releases). A simulation check in
  the scheduler stops the run on any take into an entry still in use.
- Release beats no longer hold up a search's losers: `cmt_ready` falls while losers wait for the
  slot operation port, so the search walk no longer stalls behind named ends (a case of
  test=lifecycle, 76 cycles before against 32 quiet; test=workload's worst rebuild went from 106
  to 40 cycles).
- A request accepted between two beats of one commit loses only to the later beats, also while an
  earlier beat still waits in the commit queue (test=lifecycle). A slot stays exact for any number
  of searches, and an idle rebuild takes at most 20 cycles (test=lifecycle).
- Intake takes two requests a cycle for CUs of every shape (test=intake, 1.996 a cycle over 960
  requests of random shapes).
- Rebuild streams wait for a free channel of their row, one stream at a time goes into a lane, and
  a CTU end ends a lane's job, reads and list with the hub's streams (test=streams). A CTU that
  ends before its collocated set is complete keeps that set, and a list never mixes two picture
  configurations across a `pic_load` (test=streams).
- The flow's gate compares each measured figure with its pending row, and `make handoff` writes
  both modes' constraints and the sensor's GDS abstract. The pass-through relay stations, the
  register bank and the sensor interface, the floorplan by query with its zones, pin edges,
  sensor keep-outs and 32 scan chains, and the layout flow from synthesis through detailed
  routing, fill, GDS and the hand-off views.

Open, each in `signoff/pending` or in the run records:

- `STATUS` counts a loser until the search reads its slot group, so test=lifecycle fails its three
  `STATUS` cases (reads 11 to 19 cycles after a 128x128 beat still count losers, the losers of a
  commit's earlier beat stay counted until its last beat, and back-to-back commits over 4x8
  losers read up to 63 too many). Two exact counts at the beat were built and passed every case,
  and neither fits the size bar: a sweep of every slot's origin against every stored beat took
  the block to 182,895 cells, and a leaner one (origin bits behind a clock gate per slot, a sweep
  against the newest beat only, and a check of each new slot against the waiting beats) still
  added 21,294 cells, which would take the block near 183,000 at this round's synthesis. Because
  test=lifecycle fails, sign-off's coverage and mutant checks do not run on the committed bench,
  and gate-level simulation fails the same cases.
- Sustained throughput is 42.6% of one list a cycle in test=workload, whose requests follow a
  split-tree search in coding order, passing over those of full regions up to 256 candidates ahead,
  with list ports always ready. Larger CUs and CUs that cross a
  region's edge are built from streams, one large-CU stream a row at a time. Rebuilds under load
  take up to 65 cycles in test=ports, 64 in test=streams, 56 in test=lifecycle and 40 in
  test=workload (20 allowed): the search of a commit starts only when its earlier beats have
  written the field (32 cycles for a 64x64 CU), and it reads every group with live slots, losers
  included, ahead of the dependant's, one a cycle.
- The flow's own gate reads setup -0.2 ps and hold -1.8 ps on one endpoint each of the routed
  block, where sign-off's timer meets both on the same layout; the route stage's hold repair
  stops short of its 12 ps margin on this layout.
- Ten mutants survive in a scratch run of sign-off's mutant check without test=lifecycle on the
  RTL of 70e62a7 (25 of 30 caught, under the 85% bar; 15 of 20 in control logic). Seven are those
  of earlier rounds, judged equivalent or timing-only by reading the RTL and not by a proof (lane
  6 counted as stalled in the cycle its own list is taken, the snapshot mask of a waiting write,
  a search box's row bound in a lane's snapshot check, the search start in the first-beat load, a
  lane's abort left out of its fetch register's clear, the taken entry matched without its
  sequence, and a reset value of the kill quarter). Three are new and have no test yet: the list
  output's test whether a lane's list ended at its source (survivor 9), lane 7 taken as stalled in
  the standby pick (25), and the waiting-beat term of the kill plan inverted (109).
- When a `pic_load` changes the picture size or TMVP while lists are in flight, a job formed in
  the cycles around the switch can take the old neighbour availability with the new slice fields.
- The bench runs at 8 lanes. In scratch builds at 16 lanes on branches of this round,
  test=streams fails its port-rate check (0.69 to 0.73 lists a cycle on `lst0` against 0.875), as
  it did before this round.
- The reference model flags a slot given to a new tag while the old tag is live in one legal
  case, seen only in scratch traffic: a first list waits at a held port when a CTU-end beat ends
  its hypothesis, the slot goes to a new request, and the old list is then delivered with its own
  tag.
- The RTL check of sign-off cannot pair many registers of the RTL and the netlist (5,827 of
  30,754 registers differ by its reading in signoff-10, while all outputs, clocks and resets are
  proved equal); the equivalence check proves the routed netlist equal to the RTL (`make
  equivalence` in CI, and sign-off's equiv check against the synthesized netlist).
- The block is 161,769 synthesized cells against the planned 82,000 (the sign-off size bar of
  165,000 passes); the scheduler alone is about 69,000. It has 8 lanes and 28 memories; the
  architecture's 36 memories come with 16 lanes, which would add far more cells.
- The sensor's paths are bounded from its output pins, which sign-off takes and the OpenSTA of
  the flow's own gate refuses as start points (two synchronizer stages unconstrained there); the
  form that OpenSTA takes breaks sign-off's limits (`runs/place-4.rst`).
- Behind a closed port the logic still takes a transfer until the synchronized reset arrives
  (design review L7).
- CI takes about 75 minutes, above the 30 minutes aimed at.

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
check and the scan shift through every chain. It took 73 minutes on this machine (run ci-15,
beside sign-off's checks), the function checks 22 of them and the layout flow 29. The summary line gives the number of passed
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
