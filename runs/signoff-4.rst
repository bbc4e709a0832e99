signoff-4: the whole sign-off run after the layout's closing work
==================================================================

signoff-4 ran ``make signoff`` on a clean clone of 692ead4, whose RTL, constraints and layout
scripts are those of 5a13b1e (route-13): the layout flow to GDS and hand-off views (127,864
synthesized cells, 28 macros), then the whole sign-off run with four cores, four times the tools'
usual time-outs and ``--record``, in both modes at SS, TT and FF, then the project's own checks.
CI ran at the same time for part of it. The machine was shut down while the run was in its
later checks, so it printed no verdict and wrote no ``runs/signoff.csv``; the figures below are
those that it had printed by then, and the checks that had not reported are listed as such. Its
build folder was lost with the machine, so nothing more can be read from it.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures and cause
   * - rebuilt, size, structure, design, equiv, grid, lvs, placement, coverage, bench, gatesim
       (18 of 18), crossings (7 of 7), parasitics, electrical (13 of 13), corners, power, drc
       (3 of 3), mutants
     - pass
     - LVS traced through the metal to the cells' pins with no short or open. The deck's DRC
       found no class of error beyond a stock block's in 124 of the die's 616 windows (the M4
       spacing markers of signoff-3 are gone). Every crossing has its listed structure (the reset
       pins reach only their synchronizers). The gate-level runs pass from random start states.
       The power check passed; its figures were not kept.
   * - macros, ir, exceptions, constrained, clocks, sdc, routing, goals, record, and the own
       checks that follow the run (floorplan, sensor supply drop, clock insertion, scan shift,
       four-state simulation)
     - not reported
     - the machine was shut down before these had printed a result
   * - slack
     - fail
     - setup in the functional mode at SS: -63.8 ps, 485 of 55,746 endpoints failing, TNS
       -7.24 ns. Setup at TT and FF, hold at every corner and the shift mode passed, as did the
       droop alarm's path (+92.8 ps of slack under its 150 ps bound)
   * - rtl
     - fail
     - 4,863 of 25,760 registers' next states and 1,019 memory inputs differ by the check's reading:
       it could not pair 1,052 registers of the RTL and 1,024 of the netlist by name, chiefly bits
       of arrays of more than one unpacked dimension, even with them listed under ``[[retimed]]``;
       the equivalence check passed on the same netlist. The listing is taken back and the two
       items are pending.

Against signoff-3, the functional setup at SS went from -199.3 ps (7,689 failing endpoints) to
-63.8 ps (485), and crossings, drc and electrical now pass. The worst setup paths run from the
intake's box (``u_commit.queue_box``) through the walk into its next column (``u_sched.scan_col``,
-63.8 ps) and from the search start through the bank arbitration into the dispatch ring's head slot
(``u_sched.b_front_slot``, -57.0 ps). The route stage's own extraction had read -72.9 ps, and the
flow gate on it -72.7 ps.
