signoff-2: the whole sign-off run of final-4
============================================

signoff-2 ran the whole sign-off on final-4: the RTL of this commit (113,774 cells, 28 macros),
routed clean by route-10 with the power grid's M7 straps, filled, and merged into a GDS. It used
four cores and four times the tools' usual time-outs, in both modes (func and shift) at SS, TT
and FF. The layout scripts of final-4 still carried the sensor bounds from its clock pin, which
were taken back afterwards (place-4), so its sdc check would fail on them.

The run was stopped after about 70 minutes, so that its figures could join this commit. By then
the checks below had reported; rtl, drc, routing, the timing audits (clocks, sdc, constrained,
exceptions), mutants, levels, goals, faults and record had not, and they are not judged here.
The bench's goals stay unmet in any case (60.8% of the list rate, rebuilds up to 45 cycles).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures and cause
   * - rebuilt, size, design, structure, placement, equiv, lvs, bench, crossings, grid, coverage,
       parasitics, electrical, corners, power, macros
     - pass
     - LVS, traced through the metal to the cells' pins, found no short and no open (182 shorts
       in signoff-1); the structure check took the new ``[[allow]]`` entries
   * - antenna, frozen, lock
     - not applicable
     - ASAP7 has no antenna rules; nothing is frozen; the run was made outside the checkout that
       holds the locked files, whose lock check passes in CI
   * - slack
     - fail
     - func: setup -422 ps at SS (10,375 of 54,664 endpoints), -166 ps at TT, -49 ps at FF; output
       ports -155 ps at SS from the core reset synchronizer to ``lst1_valid``. shift: outputs
       -799 ps at SS from ``test_mode`` to ``hyp1_ready``, and hold -19 ps at the first stage of
       the pass-through reset synchronizer from ``pix_rst_n``
   * - gatesim
     - fail
     - every run fails on the netlists from random start states in the first cycle: a list or a
       pass-through beat is valid at edge 1, before the two-flop reset synchronizers have
       reached the port gating. The specification holds the ports low only from the second edge
       after the reset pin falls, while the bench judges them from edge 1 and the plan asks for
       ports forced low by the reset pin itself; either the bench waits as the specification
       says, or the ports get a gate from the pin, which is the next change to decide
   * - ir
     - fail
     - VSS 2.51% (17.6 mV, at a clock buffer at the west edge near 4 um, 23 um), VDD 2.23%; both
       rails now connected through the M7 straps (52.7% on VSS in signoff-1). The worst drop lies
       at the west edge beyond the first M9 strap, so a denser M7 or an extra M9 strap there is
       the next change. ``make sensor-ir`` read 3.68 mV (0.53%) at the sensor's VDD and VSS pins,
       against 1.5%.
