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

*Routed layout of run `route-36` (commit 237f04c). The collocated store, above line and motion
field stand at the west edge, the eight lane tiles in two rows in the middle with the sensor
between tile columns 0 and 1, and the descriptor banks at the east edge. The pass-through pins sit
at 62% of the width on the north and south edges.*

## Targets and measured results

Commit 237f04c holds this round's repairs of the RTL; the later commits change the testbench, the
pending list and the documents only. Bench figures come from the simulator runs of the RTL and
testbench of commit de84b50. Synthesis, layout-flow and own-check figures come from the flow run
route-36 and from CI's later steps (the flow's gate, sign-off's early checks, the floorplan,
SLVT and clock-insertion checks, equivalence, the four-state run and the scan shift), run on
route-36's build folder from a clean clone of c0f8608. A CI trial of de84b50 (ci-17) was stopped
in its function step to free the machine, so no complete CI trial of this round was made. Sign-off's
figures come from signoff-11: sign-off's checks in groups with `--only` on the layout of route-36
(`runs/signoff-11.rst` lists which checks ran). No whole sign-off run was made: the clocks, SDC,
constrained-endpoint and exceptions checks, which share a timing audit, took four hours on
route-34 (an hour of timing reports, then about 90 minutes of audit for each mode), which leaves
no room for a whole run beside the layout in a working session. Memory timing rests on the estimated typical-only view of `sram_1r1w_128x64`, so every
timing figure is an estimate.

| target | specification | measured | run |
|---|---|---|---|
| Lists per cycle, sustained | LANES/8 = 1 (100%) | 42.6% (`list_rate_pct`) for the partition that seed 1 draws, and 39.0% to 45.1% over the partitions of seeds 1 to 20, with the requests of a VVC split-tree search, in coding order but passing over those whose region holds 16 live hypotheses, up to 256 candidates ahead (38% larger than 16x16 or crossing a region's edge), one random partition committed, and list ports always ready | bench `test=workload` (`+seed=1` to `+seed=20`) |
| Intake, requests per cycle with no search running | 2 | 1.996 over 960 requests of random shapes, two per region in region order, list ports ready | bench `test=intake` |
| Rebuild, last commit beat to the rebuilt list in the output register | 20 cycles | 20 at most when idle (`test=lifecycle`); under load 65 in `test=ports` (list ports ready 60% and 75% of cycles, then held low for 40 to 240 cycles at a time), 56 in `test=lifecycle`, 40 in `test=workload` (traffic as above, with release-only commits whenever a region holds 16 live hypotheses) and 39 in `test=streams` (large-CU and rebuild streams, CTU ends during streamed builds). Each is the slowest rebuild of one run, and it depends on the look-ahead, the releases and the partition drawn | bench |
| Pass-through, full rate and 2-cycle latency under back-pressure | pass | pass | bench `test=passthrough` (in the run of `test=resets`) |
| Bench runs passing | every run | 12 of 12 | simulator runs, sign-off's bench check (signoff-11) |
| Mutants caught | 26 of 30, 14 of 20 in control logic | 27 of 30 (90%) and 17 of 20 in control logic (85%) | signoff-11 |
| Coverage, lines and branches | 90% each | 98.8% of lines (3,197 of 3,235) and 97.5% of branches (1,227 of 1,258) | signoff-11 |
| Core clock at SS, 0.63 V, 100 C | 666.667 ps | missed by 11.4 ps: sign-off -11.4 ps on 15 of 64,773 endpoints (TNS -78.8 ps), worst in the intake's pick of the next request; the route stage reads -16.6 ps and the flow gate -16.5 ps (pending) | signoff-11, route stage, flow gate |
| Hold at FF | 0 ps | sign-off +12.0 ps at FF, +20.4 at TT, +31.8 at SS; the flow gate reads +11.4 ps | signoff-11, flow gate |
| AXI and core trees, insertion difference | 20 ps at SS and FF | -16.6 ps at SS, +1.3 ps at FF (clk minus axi_clk, after the tree); routed: +9.0 ps at SS, +12.6 ps at FF by the route stage | clock-insertion check on route-36, route stage |
| Cells (synthesized) | about 82,000 (sign-off's size bar 165,000) | 160,421 | synthesis of route-36, sign-off size check |
| SLVT share | 28% of cells at most | 23.8% after the clock tree stage, 23.6% routed; synthesis and placement use 36.3% and 35.8%, which the tree stage caps | floorplan and SLVT checks on route-36 |
| Outline, 1.3:1 at 56% starting utilization | from the synthesized area | core 295.1 x 226.8 um, 1.30:1 and 56.0% | floorplan and SLVT checks on route-36 |
| Sensor position, halo and M1-M4 blockage, no clock buffer within 5 um | as specified | pass | floorplan and clock-insertion checks on route-36 |
| Router DRC | 0 | 0 | flow gate on route-36 |
| Equivalence of the routed netlist with the RTL | proved | proved | equivalence check on route-36 |
| Setup and hold in both modes at SS, TT and FF (sign-off) | 0 ps | hold met everywhere (worst +12.0 ps at FF); setup met at TT (+77.9 ps) and FF (+118.4 ps) and in the shift mode (+80.2 ps at SS), missed in the functional mode at SS (-11.4 ps, pending) | signoff-11 |
| Output budgets, including `col_ready` | 0 ps | met (+39.4 ps at SS) | signoff-11 |
| Electrical: slew, capacitance, fanout and a buffer at every port | pass | pass on every item | signoff-11 |
| Gate-level simulation of the netlists | every run | not run on route-36 for lack of machine time; on route-34 both netlists failed only test=lifecycle's earlier `STATUS` cases (22 of 24, signoff-10) | signoff-11 |
| LVS (traced to the cells' pins) | clean | pass | signoff-11 |
| Routing rules, opens and shorts | clean | pass (0 opens of 195,928 signal nets, 0 shorts, 0 violations) | signoff-11 |
| DRC (sign-off deck) | clean | pass (258 rules) | signoff-11 |
| IR drop, static, per rail | 2.5% | pass; VDD 1.71%, VSS 1.70% (worst cell terminal in the check's voltage files) | signoff-11 |
| IR drop at the sensor's supply pins | 1.5% | VDD 0.70%, VSS 0.63% | `make sensor-ir` on signoff-11 |
| Size, equivalence, structure, crossings, placement, macros, grid, power, parasitics and corners | pass | pass (power 191 mW on test=workload at TT) | signoff-11 |
| Clocks, SDC, constrained endpoints and exceptions | pass | not run on route-36 (the timing audit that they share takes longer than a working session allows beside the rest); on route-34 (run after its layout group, signoff-11), SDC, constrained endpoints and exceptions pass and clocks fails on the clock slew at TT, 62.1 ps on 3 of 31,255 clock pins against 60 ps | signoff-10, signoff-11 |
| Scan shift through the 32 chains, four-state run | every chain | pass | scan-shift and four-state checks on route-36 |
| Sign-off (whole run) | SIGNOFF PASS | not run; signoff-11 ran the checks in groups, and the setup item, the RTL check and the goals stay open (pending) | signoff-11 |

## What is closed and what is open

Closed, with the bench runs or checks that show it:

- A streamed job that is already dead claims no stream and issues nothing, and a lane takes no
  new streamed job until two cycles after its stream ends. No stray record of a dropped job
  shifts the next job's list, and a reused slot keeps its first list (the run of test=partitions,
  which on the RTL before this round fails with every candidate one place late and with a final
  list that never comes).
- A rebuild waiting in the rebuild register holds while the search of a later commit has its
  slot in the box, from the search's first cycle, and a dependant found for that slot merges into
  it. No build sequence repeats, and the final list comes (test=partitions).
- The large queue holds its front while that slot's rebuild waits in the rebuild queue or
  register, so an older build never follows the final list on one port (test=random_commits,
  which follows test=partitions in its run; the reference model checks the build order on each
  port and names every final list still owed when a run settles).
- `STATUS` follows the interface's rule for losers. The `STATUS` cases of test=lifecycle hold
  every read between the counts that the rule allows and require the exact count once a request
  sent after a probe commit has been listed.
- Hold at every corner in both modes, setup at TT and FF and in the shift mode, the output
  budgets and every electrical item, by sign-off's timer on route-36 (signoff-11). The core's
  ports are gated by the reset pin alone, since their registers reset to 0, and every input port
  has its buffer.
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

- Setup in the functional mode at SS misses by 11.4 ps on route-36 (15 of 64,773 endpoints, TNS
  -78.8 ps, signoff-11). The worst paths are the intake's pick of the next request
  (`u_hyp_in.pick_index`, 21 logic levels, logic that this round did not change and that met on
  route-34), the commit port's inputs into the rebuild register's dead flag and the kill masks,
  and the search start into the search walk, which the rebuild register's hold in a search's
  first cycle now also loads. The route stage's repair of the routed block took its own reading
  from -22.4 ps to -16.6 ps, and a closing repair with more rounds, any gain routed and clock moves
  for late registers reached -15.1 ps and was not kept (route-37). A third attempt, on the RTL of
  these paths, was not made. Route-34, of the RTL before this round, met setup at +0.1 ps.
- No whole sign-off run was made, so there is no verdict. The clocks, SDC, constrained-endpoint
  and exceptions checks and the RTL check did not run on route-36 (the four timing checks took four hours on
  route-34, and the RTL check more than two hours in signoff-10).
- The clocks check, run on route-34 in this round, fails the clock slew limit at TT: 62.1 ps on
  3 of 31,255 clock pins (at a lane's list entry registers) against 60 ps, in both modes. It did
  not run on route-36.
- Sustained throughput is 42.6% of one list a cycle in test=workload for the partition of seed 1,
  and 39.0% to 45.1% over the partitions of seeds 1 to 20, whose requests follow a split-tree
  search in coding order, passing over those of full regions up to 256 candidates ahead, with
  list ports always ready. Larger CUs and CUs that cross a region's edge are built from streams,
  one large-CU stream a row at a time. Rebuilds under load take up to 65 cycles in test=ports,
  56 in test=lifecycle, 40 in test=workload and 39 in test=streams (20 allowed): the search of a
  commit starts only when its earlier beats have written the field (32 cycles for a 64x64 CU),
  and it reads every group with live slots, losers included, ahead of the dependant's, one a
  cycle.
- The flow's own gate reads setup -16.5 ps (TNS -222.1 ps over 36 endpoints) on the routed block,
  where sign-off reads -11.4 ps.
- Six mutants of sign-off's draw survive (signoff-11), none with a test that catches it: lane 6
  counted as stalled in the cycle its list is taken (14), the snapshot mask of a waiting write
  (17), lane 7 taken as stalled in the standby pick (25), a lane's abort left out of its fetch
  register's clear (97), the taken entry matched without its sequence (100) and a reset value of
  the kill quarter (101).
- A release beat that starts to wait in the same cycle as its slot's rebuild is loaded into the
  rebuild register does not stop that rebuild, whose list then comes out while the beat waits.
  The interface allows the list, since the hypothesis is live until its beat is taken, while the
  specification says that such a rebuild is dropped. test=lifecycle's sweep of that case starts
  five cycles later.
- The test of the large queue's repair fails on the RTL before this round, but no run reached
  that case with only the other two repairs of this round in place, so it is not shown apart
  from them. The rebuild register's case that needs 16 lanes was not run: the bench runs at
  8 lanes.
- When a `pic_load` changes the picture size or TMVP while lists are in flight, a job formed in
  the cycles around the switch can take the old neighbour availability with the new slice fields.
- The bench runs at 8 lanes. In scratch builds at 16 lanes, test=streams fails its port-rate
  check (0.69 to 0.73 lists a cycle on `lst0` against 0.875).
- The RTL check of sign-off cannot pair many registers of the RTL and the netlist (5,827 of
  30,754 registers differ by its reading in signoff-10 on route-34, while all outputs, clocks and
  resets are proved equal); it did not run on route-36. The equivalence check proves the routed
  netlist equal to the RTL (`make equivalence` in CI, and sign-off's equiv check against the
  synthesized netlist).
- The block is 160,421 synthesized cells against the planned 82,000 (the sign-off size bar of
  165,000 passes); the scheduler alone is about 67,000. It has 8 lanes and 28 memories; the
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
check and the scan shift through every chain. The last complete trial took 73 minutes on this machine (run ci-15,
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
