signoff-5: the whole sign-off run of the closing work's layout
==============================================================

signoff-5 ran ``make signoff`` on a clean clone of 33ce26a, whose RTL, constraints and layout
scripts are those of 5a13b1e and whose layout equals that of route-13 and of CI's run of 2a00e04
(the route stage read the same -72.86 ps). It took the layout flow to GDS and the hand-off views
in 14 minutes, then the whole sign-off run with eight cores, four times the tools' usual time-outs
and ``--record``, in both modes at SS, TT and FF (2 hours, of which the timing audit behind the
constrained, sdc and exceptions checks took 70 minutes), then the project's own checks. The
verdict was::

    SIGNOFF OPEN alphorn_mrg (not signed off): 25 passed; open: rtl, slack, goals;
    not applicable: lock, frozen, antenna, levels, faults, record

Every miss is on the pending list, so no check failed outside it. The run wrote its figures to
``runs/signoff.csv`` (its record check therefore compared nothing). The own checks all passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - slack
     - open
     - setup in the functional mode at SS -63.8 ps (485 of 55,746 endpoints, TNS -7.24 ns), from
       ``u_commit.queue_box[0][3]`` through the walk to ``u_sched.scan_col[0]``. Setup at TT
       +61.6 ps and FF +109.8 ps; hold +10.7 ps at SS, +7.1 ps at TT, +6.3 ps at FF; shift mode
       met at every corner; droop alarm +92.8 ps under its 150 ps bound at SS
   * - rtl
     - open
     - 3,805 of 26,288 registers and 1,012 of 2,220 memory inputs differ by the check's reading;
       510 registers of the RTL and 482 of the netlist have no partner. Several of these carry the
       same name on both sides (``u_hub.pipe_valid[0][0]``, ``u_hyp_in.place_valid[3]``), so the
       pairing is not a matter of names alone, and the cause is not found. The equivalence check
       passed on the same netlist
   * - goals
     - open
     - list rate 60% (100% asked), slowest rebuild 74 cycles (20 asked)
   * - ir
     - pass
     - static drop VDD 1.65%, VSS 1.70% (2.5% allowed); at the sensor's pins 0.58% and 0.56%
       (``make sensor-ir``, 1.5% allowed)
   * - power
     - pass
     - 183.6 mW on test=workload at TT, of which 118.8 mW in the memories and the sensor, 19.0 mW
       in the clock trees and 2.6 mW leakage
   * - clocks
     - pass
     - clock skew 30.5 ps, port skew 18.8 ps, clock slew 33.2 ps at most; insertion at SS 349.6 ps
       for clk and 347.1 ps for axi_clk (``make clock-insertion-routed``: 2.5 ps apart at SS,
       4.4 ps at FF, 20 ps allowed)
   * - drc, lvs
     - pass
     - no violation in 124 of the die's 616 windows beyond the 14 rules that stock blocks break;
       no short and no open among 167,448 nets
   * - mutants, coverage, bench, gatesim
     - pass
     - 27 of 30 and 16 of 20 mutants caught (survivors 14, 17, 19, 91, 98, 102, 103); 98.8% of
       lines and 97.5% of branches; 9 bench runs and 18 gate-level runs pass
   * - size, structure, equiv, crossings, placement, grid, macros, electrical, parasitics,
       corners, routing, exceptions, constrained, sdc, rebuilt
     - pass
     - 127,835 synthesized cells (125,605 without buffers and ties, 165,000 allowed); 15 crossings
       with their listed structure

The figures above are those of the layout before the useful skew and the routed block's setup
repair (``runs/units-4.rst``), which later commits add.
