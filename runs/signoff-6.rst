signoff-6: the whole sign-off run of route-17's layout
======================================================

signoff-6 ran ``make signoff`` on a clean clone of db0d9cd, the layout with useful skew at the tree
stage and setup repair on the routed block (route-17, ``runs/units-4.rst``), with eight cores,
four times the tools' usual time-outs and ``--record``. Its bench is that of db0d9cd, before the
test that catches mutant 17.

Setup in the functional mode at SS is the only timing miss, as in signoff-5, and it shrank::

    fail setup/func/SS: -0.033928 ns (at least 0), cmt_valid to u_sched.rb_dead$_DFFE_PP_/D;
    165 of 55746 endpoints miss, by 1.683 ns in all

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-5 (route-13)
     - signoff-6 (route-17)
   * - worst setup slack, func SS
     - -63.8 ps
     - -33.9 ps
   * - failing endpoints
     - 485
     - 165
   * - TNS
     - -7.24 ns
     - -1.68 ns
   * - worst path
     - ``u_commit.queue_box[0][3]`` to ``u_sched.scan_col[0]``
     - ``cmt_valid`` to ``u_sched.rb_dead``

Sign-off's figure lies between the route stage's own (-28.6 ps) and the flow gate's (-41.4 ps).
The other 35 slack items, all other hold and setup corners and the shift mode, passed. The rtl
check found 3,851 of 26,336 registers and 1,011 of 2,220 memory inputs different, as in
signoff-5.

Of the other checks, rebuilt, size, design, structure, bench, equiv, coverage, crossings, lvs,
gatesim, drc, placement, mutants (on the older bench), grid, parasitics, electrical, corners and
power passed. The timing audit behind the ir, exceptions, constrained, clocks, sdc and routing
checks, the goals and the own checks after the run had not reported when this record was
written.
