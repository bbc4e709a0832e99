signoff-3: the whole sign-off run of commit a60ab0c
====================================================

signoff-3 ran ``make signoff`` on a clean clone of a60ab0c: the layout flow to GDS and hand-off
views (125,880 synthesized cells, 28 macros, the layout scripts before the closing work of
units-3), then the whole sign-off run with four cores and four times the tools' usual
time-outs, in both modes at SS, TT and FF, then the project's own checks. The sign-off run took
8,844 s and ended in SIGNOFF FAIL: 22 checks passed, seven failed, five had nothing to judge.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures and cause
   * - rebuilt, size, structure, design, lvs, equiv, bench, coverage, placement, grid, gatesim,
       power, parasitics, corners, macros, ir, mutants, exceptions, constrained, clocks, sdc,
       routing
     - pass
     - LVS traced through the metal to the cells' pins with no short or open. The gate-level runs
       pass from random start states (they failed in signoff-2), since the ports close from the
       reset pin. Static drop 1.60% on VDD and 1.58% on VSS (2.51% on VSS in signoff-2, before
       the M7 straps at the core's edges), and ``make sensor-ir`` read 4.05 mV (0.58%) at the
       sensor. Power 179.6 mW at TT, 118.7 mW of it in the macros.
   * - lock, frozen, antenna, levels, faults
     - not applicable
     - the clone has no locked files beside it (CI's lock check passes in the project); nothing is
       frozen; ASAP7 has no antenna rules; no hardened partition; no project fault listed
   * - slack
     - fail
     - func setup -199.3 ps at SS (7,689 of 55,443 endpoints), -14.3 ps at TT, met at FF (+61.9 ps);
       16 ``scan_out`` ports missed the functional output budget by up to 70.8 ps; shift mode
       met setup but missed hold by 39.0 ps at SS from ``axi_rst_n`` to its synchronizer's
       first stage. Hold in the functional mode was met at all corners (+11.0 ps at FF). The route
       stage's own extraction had read -204.9 ps, and the flow gate's placement estimate -236.3 ps.
   * - crossings
     - fail
     - ``axi_rst_n`` reached 433 registers of the register bank through logic (design review L8)
   * - drc
     - fail
     - 86 M4 spacing markers in the sampled windows, at the two-port memories' pins (L10)
   * - electrical
     - fail
     - ``test_mode`` met logic with no input buffer (L11)
   * - rtl
     - fail
     - 3,685 of 26,178 registers' next states and 1,012 memory inputs differed: the check could not
       pair 462 registers of the RTL and 434 of the netlist by name (bits of arrays of more than
       one unpacked dimension, and constant bits that synthesis drops), and what they feed
       differed with them; the equivalence check passed on the same netlist
   * - goals
     - fail
     - list rate 60% (100% asked), longest rebuild 74 cycles (20 asked)
   * - record
     - error
     - ``runs/signoff.csv`` had no row; the whole run now writes it (``--record``)

Each failure led to a change in the commits that followed: the port gate formed from the reset,
the memory view generator's rails, an input buffer on ``test_mode``, ``scan_out`` gated by
``scan_en``, the shift mode's hold cut from the reset pins, the goals listed as pending, and the
registers that the RTL check cannot pair listed under ``[[retimed]]``, which signoff-4 showed not
to pair them, so that the listing was taken back. signoff-4 repeats the run on the result.
