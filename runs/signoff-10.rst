signoff-10: sign-off's checks on route-34, in groups
=====================================================

signoff-10 ran sign-off's checks on the layout of route-34, the flow of 70e62a7 (this round's
RTL), in four runs side by side with ``signoff run signoff/alphorn_mrg.toml --only ...`` on a clean
clone of c5961dc, each with its own output folder: the timing group with lock, design, rebuilt,
goals, frozen and levels (four cores); size, equivalence, structure, crossings and the layout and
deck checks (three cores); bench, gate-level simulation and the RTL check (two cores); and a scratch
run of coverage and mutants without test=lifecycle (three cores). A whole run of every check does
not fit one working session beside the flow and a CI trial, so the runs have no verdict of
sign-off; the record check, which compares a whole run's figures, did not run.

Setup and hold are met at every corner in both modes. The slack and electrical checks passed on
every item and failed only on three pending rows, under which nothing fails any more, and the rows
were removed::

    pass setup/func/SS: 9.2e-05 ns (at least 0), cmt_data[1] to u_sched.rb_dead$_DFFE_PP_/D
    pass hold/func/SS: 0.0031 ns (at least 0), cmt_data[22] to u_list_out.beat_last_data[22]$_DFF_P_/D
    pass hold/func/FF: 0.006299 ns (at least 0), cmt_data[22] to u_list_out.beat_last_data[22]$_DFF_P_/D
    pass output_setup/func/SS: 0.048482 ns (at least 0), u_rst_pix.u_sync.sync_reg[1]$_DFF_P_/QN to pix_s_valid
    fail pending/setup/func/SS: nothing fails under the pending row alphorn_mrg:slack:setup/func/SS: remove the row
    fail pending/port_buffers: nothing fails under the pending row alphorn_mrg:electrical:port_buffers: remove the row

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-9 (route-31)
     - signoff-10 (route-34)
   * - synthesized cells
     - 149,182
     - 161,769
   * - worst setup slack, func SS
     - -62.8 ps
     - +0.1 ps
   * - failing endpoints, func SS
     - 540 (TNS -11.44 ns)
     - 0
   * - worst hold slack at FF, TT and SS
     - +12.4, +14.1 and +15.7 ps
     - +6.3, +6.8 and +3.1 ps
   * - worst setup slack, func TT and FF
     - +49.8 ps and +104.7 ps
     - +86.3 ps and +121.7 ps
   * - output budgets, func SS
     - -4.1 ps (col_ready)
     - +48.5 ps
   * - static drop, VDD and VSS
     - 1.66% and 1.64%
     - 1.71% and 1.70%
   * - sensor supply pins, VDD and VSS
     - 0.63% and 0.61%
     - 0.71% and 0.63%
   * - power on test=workload, TT
     - not printed by the run
     - 191.3 mW

Of the other checks, size, design, rebuilt, structure, equivalence, placement, grid,
crossings, LVS, power, macros, IR, parasitics and corners passed. The static drop reads 1.71% on
VDD and 1.70% on VSS at the worst cell terminal, and the sensor's supply pins drop 0.71% and 0.63%
(``make sensor-ir`` on this run's folder). The bench fails only test=lifecycle, on its three
``STATUS`` cases, and gate-level simulation fails the same run on both netlists (22 of 24); both
are pending. A scratch run of coverage and mutants without test=lifecycle gave 98.8% of lines,
97.5% of branches and 25 of 30 mutants caught (83.3%, under the 85% bar), 15 of 20 in control
logic, with ten survivors, seven of them those of earlier rounds.

What did not report: the kernel killed the layout group's run for lack of memory (10.9 GB) while
its routing and DRC checks ran beside a CI trial, and only routing ran again alone (``--only routing -j 6``, 25 minutes): it passed all six items,
with no open of 192,586 signal nets, no short, no rule violation and no net above M7.
DRC did not run on this layout. The timing run's clocks, sdc, constrained and exceptions checks
and the goals check had not reported either. The RTL check of the third run is open on the
pending rows alone: 5,827 of 30,754 registers and 1,012 of 2,220 memory inputs differ by its
reading, while all 1,138 outputs, every register's clock and edge and every reset are proved
equal.
