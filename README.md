# Alphorn-MRG

Alphorn-MRG builds VVC merge-candidate lists ahead of the encoder's mode decision. Mode decision
sends a hypothesis for every split shape and depth of a 128x128 CTU, two per cycle, and the block
answers each with a six-entry merge list (spatial in VVC order with its pruning, temporal with
POC-distance scaling, history, pairwise average and zero candidates). When a split is decided, the
commit channel carries the winning motion, and the block drops the losing hypotheses and rebuilds
the lists that depended on it. Sixteen build lanes each read their own snapshot SRAM and deliver
two lists per cycle on two 416-bit ports. The chip's thermal and droop sensor sits inside the
block as a black box, and a 256-bit reference-pixel bus passes through it from north to south
through two relay stations.

The block is one flat ASAP7 level, `alphorn_mrg`, at 1.5 GHz, with 36 SRAM macros. It is
**not signed off**. The RTL is not frozen.

![Routed layout](doc/images/layout.png)

*Routed layout, from run `route-4`. The collocated store, above line and motion field stand at
the west edge, the 16 lane tiles in four rows in the middle with the sensor between tile columns 0
and 1, and the descriptor banks at the east edge. The pass-through pins sit at 62% of the width on
the north and south edges.*

## Targets and measured results

Figures come from the bench and the runs named, on the RTL of commit 0062c40, with the layout
scripts of the commit that adds this table. Memory timing rests on the estimated typical-only view
of `sram_1r1w_128x64`, so every timing figure is an estimate.

| target | specification | measured | run |
|---|---|---|---|
| Lists per cycle, sustained | LANES/8 = 2 (100%) | 33% (`list_rate_pct` 33.2) | bench `test=workload` |
| Rebuild, last commit beat to first rebuilt list | 20 cycles | 18 idle; up to 49 under load | bench `test=workload`, `test=rebuild` |
| Pass-through, full rate and 2-cycle latency under back-pressure | pass | pass | bench `test=passthrough` |
| Bench runs passing | 8 of 8 | 5 of 8 (workload, resets, axi_sensor fail) | sign-off bench check |
| Core clock at SS, 0.63 V, 100 C | 666.667 ps | WNS -1250 ps, TNS -8103 ns after routing | route-4 |
| Hold at FF | 0 ps | +1.1 ps after routing | route-4 |
| Droop alarm, sensor pin to port | 150 ps | 84 ps at SS | route-4 |
| AXI and core trees, insertion difference | 20 ps at SS and FF | 3.4 ps SS, 11.7 ps FF (extracted) | route-4 |
| Cells (synthesized) | about 82,000 (sign-off fits about 110,000) | 205,796 | route-4 |
| SLVT share | 28% of cells at most | 9.3% synthesized, 1.4% routed | route-4 |
| Outline, 1.3:1 at 56% starting utilization | 278 x 214 um (plan) | 1.30:1 and 56.0%, on the synthesized area | `make checks` |
| Sensor position, halo and M1-M4 blockage, no clock buffer within 5 um | as specified | pass | `make checks`, `make clock-insertion` |
| Router DRC | 0 | 0 | route-4, and `make ci` on this commit |
| Scan shift through the 32 chains | every chain | pass | `make ci` on this commit |
| Equivalence of the layout netlist with the RTL | proved | proved on the routed netlist, 204 s | `make ci` on this commit |
| IR drop, 2.5% per rail, 1.5% at the sensor | as specified | not run | |
| Sign-off (whole run) | SIGNOFF PASS | not run | |

## What is closed and what is open

Closed, with the bench runs or checks that show it:

- The pass-through relay stations, the register bank and the sensor interface (their bench runs
  and the sensor crossing with the code and toggle moving 0.1 ns and 3.9 ns after the reference
  edge).
- The floorplan by query with its zones, pin edges, sensor keep-outs and 32 scan chains, and the
  layout flow from synthesis through detailed routing, fill and the GDS merge without router DRC
  violations.
- The four-state simulation (no control output unknown after reset), the scan shift through all
  32 chains, and the insertion delays of the two clock trees.

Open, each in `signoff/pending` or in the run records:

- The scheduler and the context hub are about four times their cell estimates, and their long
  paths miss the core clock by about 1.25 ns. They need restructuring before the outline is fixed;
  until then the die follows the synthesized area, and the RTL is not frozen.
- Sustained throughput is a third of the target, and rebuilds under load take up to 49 cycles.
- A list can still reach a port one edge after its hypothesis ended (the kill lags the beat).
- The sensor's asynchronous pins are bounded with constraints that the timer does not take as
  start points (two unconstrained synchronizer stages in the flow's own gate).
- Mutants and coverage are not yet in CI, since the bench does not pass. The whole sign-off run,
  DRC, LVS, IR drop and the scan shift mode's timing have not been run.

## Building and testing

You need the installed `signoff` command (the project's sign-off; nothing here copies or wraps
its checks), Verilator, Yosys, OpenROAD and KLayout, and the four tools listed in
[tools/README.rst](tools/README.rst), which says which tool runs each step. The test command,
which CI runs on a clean clone, is:

    bash .ci/run

It runs `make ci`: sign-off's lock, design and bench checks, the layout flow at full size
through detailed routing, the project's gate on the flow's results, sign-off's early checks on
the placed DEF, the floorplan and threshold-voltage checks with their failing cases, the
equivalence of the routed netlist with the RTL, the four-state run, the clock-insertion check and
the scan shift through every chain. It took about an hour on this machine. The summary line gives
the number of passed and failed steps. Other targets:

| target | what it does |
|---|---|
| `make bench` | sign-off's lock, design and bench checks only |
| `make flow-place` | synthesis to placement in `build/flow` (each stage reruns when its inputs' content changes) |
| `make early` | sign-off's early checks on the placed DEF |
| `make checks` | floorplan, pin-side, keep-out and SLVT checks, and their failing cases |
| `make equivalence` | the placed netlist against the RTL |
| `make xprop` | a four-state simulation: no control output unknown after reset |
| `make model` | the Murphi models of the hypothesis protocol and the scheduler pipeline (not in CI) |
| `make signoff` | the whole sign-off run |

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
