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

The verdict was::

    SIGNOFF FAIL alphorn_mrg (not signed off): 24 passed; failed: clocks; open: rtl, slack, goals

The clocks check failed on four items that signoff-5 passed, all caused by the useful skew:

    port_skew/func/SS/clk: 0.057799 ns (at most 0.033333), u_hyp_in.entry_loser[0][1]$_DFF_P_/CLK
    at 0.4229, mean 0.3651; 213 of 2998 port registers over
    slew/func/TT: 77.993 ps (at most 60), gen_lane[6].u_lane.gen_entry_write[2].held_n[0]$_DFFE_PP_/CLK;
    198 of 26761 pins over

The skew moved registers that take the port budgets (which count from the registers' mean
arrival and bound their spread), and a BUFx2 that drives a whole leaf net's sinks gives too slow
an edge. The four items are now pending; the fix is to keep port registers off the skew and to
size each skew buffer for its loads, then run the whole sign-off again. Hold was met at every
corner (+10.3 ps at FF). IR drop was VDD 1.65% and VSS 1.66%, and 0.58% at the sensor's pins;
power 183.6 mW. All the other checks passed, and so did the own checks after the run
(clk minus axi_clk -16.9 ps at SS and -6.7 ps at FF after routing). The run wrote its figures to
``runs/signoff.csv``.
