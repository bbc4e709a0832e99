signoff-7: the whole sign-off run of route-26's layout
======================================================

signoff-7 ran ``make signoff`` on a clean clone of 7d9298f, whose flow is that of 7a20022
(route-26, ``runs/units-5.rst``), with eight cores and ``--record``. A first clean run of 7a20022
was stopped in its tree stage once a slack and clocks run on route-20 had shown that the four
clocks rows of the pending list no longer failed (their removal is 7d9298f); signoff-7 took that
run's synthesis, floorplan, power grid and placement, whose inputs have the same content in both
commits (the stage digests matched, so make did not run them again), and ran every later stage
and the whole sign-off itself. Its layout equals the CI trial's of 7a20022 (the same route stage
figures to the last digit).

Setup in the functional mode at SS is the only timing miss, as in signoff-5 and signoff-6::

    fail setup/func/SS: -0.029058 ns (at least 0), cmt_valid to u_sched.rb_dead$_DFFE_PP_/D;
    274 of 55746 endpoints miss, by 2.151 ns in all

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-6 (route-17)
     - signoff-7 (route-26)
   * - worst setup slack, func SS
     - -33.9 ps
     - -29.1 ps
   * - failing endpoints
     - 165
     - 274
   * - TNS
     - -1.68 ns
     - -2.15 ns
   * - worst hold slack (FF)
     - +10.3 ps
     - +11.6 ps
   * - worst setup slack, func TT and FF
     - met
     - +75.7 ps and +103.2 ps
   * - shift mode, setup and hold
     - met
     - met (setup +79.3 ps at SS, hold +11.6 ps at FF)
   * - IR drop, VDD and VSS
     - 1.65% and 1.66%
     - 1.71% and 1.73%

The route stage read -19.8 ps on the same layout. Almost every failing endpoint is a port path
(the north relay inputs, the collocated port, the commit port), and the gap is the register that
the port budgets count from: sign-off's pick arrives 18.9 ps later at SS than the one that the
route stage took from the global routes (``runs/units-5.rst``, The committed flow and sign-off).

The other 35 slack items passed. The rtl check found 3,645 of 26,360 registers and 716 of 2,220
memory inputs different, as in the earlier runs (pending). rebuilt, size, structure, design,
equiv, placement, coverage, lvs, bench, grid, gatesim (18 of 18), drc, mutants, electrical,
parasitics, corners, power, macros, crossings and ir passed (20 checks); lock, frozen and
antenna do not apply.

When this record was written, the run had not yet reported the checks that rest on its timing
audit (clocks, sdc, constrained, exceptions) nor levels, goals, faults and record, so it has no
verdict here, and its port-skew figures were not read. Its timing report at TT gives the largest
clock-pin slew at a register as 39.2 ps (60 ps allowed), against 78.0 ps in signoff-6. Power and
the sensor pins' drop were not read from this run.
