signoff-9: the whole sign-off run of route-31
=============================================

signoff-9 ran ``make signoff`` on a clean clone of 9c8e1e5 with ten cores and ``--record``. The
commit holds one round of repairs of the RTL: a lane with two lists in flight takes no job, a
request accepted while an earlier beat of its commit waits in the commit queue keeps its job,
intake takes two requests a cycle for CUs of every shape (large CUs wait in the slot table and
new intake writes rank above dispatch reads), the hub starts streams from one-hot channel flops and
the commit unit places a beat in its queue from the entries that stay. The layout is route-31,
which equals the CI trial ci-12 of the same commit (route stage and flow gate figures to the last
digit).

Setup in the functional mode at SS misses by less than in signoff-8, and two new items fail::

    fail setup/func/SS: -0.06281 ns (at least 0), u_sched.choice_region[0][4]$_DFF_P_/QN to
    u_sched.standby_lane[1]$_DFF_P_/D; 540 of 63757 endpoints miss, by 11.44 ns in all
    fail output_setup/func/SS: -0.004139 ns (at least 0), u_rst_core.u_sync.sync_reg[1]$_DFF_P_/QN
    to col_ready; 1 of 1134 endpoints miss, by 0.004139 ns in all
    fail port_buffers: 1 ports meet logic with no buffer or pad between: lst1_ready

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-8 (route-30)
     - signoff-9 (route-31)
   * - synthesized cells
     - 141,824
     - 149,182
   * - worst setup slack, func SS
     - -75.0 ps
     - -62.8 ps
   * - failing endpoints
     - 411
     - 540
   * - TNS
     - -7.55 ns
     - -11.44 ns
   * - worst hold slack at FF, TT and SS
     - +8.3, +14.8 and +25.4 ps
     - +12.4, +14.1 and +15.7 ps
   * - worst setup slack, func TT and FF
     - +64.9 ps and +98.4 ps
     - +49.8 ps and +104.7 ps
   * - shift mode
     - met
     - met (setup +85.7 ps at SS, hold +12.4 ps at FF)
   * - RTL check, registers that differ
     - 4,706 of 29,310
     - 5,807 of 30,194

The bench fails only test=lifecycle, now on three ``STATUS`` cases, and gate-level simulation fails
the same run on both netlists. Coverage and mutants did not run, since both need every bench run
to pass; a scratch run of the two checks without test=lifecycle on the RTL of 9c8e1e5 gave 98.8% of
lines, 97.4% of branches, and 26 of 30 mutants caught (14 of 20 in control logic). Size, design, structure, grid,
LVS, equivalence, crossings, DRC, parasitics, corners, macros and power passed.  Placement, IR, clocks, sdc,
constrained and exceptions passed too. The electrical and slack checks failed on the items above,
which were not in the pending list when the run started and are now. The static drop reads 1.66%
on VDD and 1.64% on VSS at the worst cell terminal of the check's voltage files (1.65% and 1.77% in
signoff-8), and the sensor's supply pins drop 0.63% and 0.61% (``make sensor-ir`` on this run).
The run was stopped at the end of the working session before the routing, levels, goals, faults
and record checks reported, so it has no verdict, and the own checks of ``make signoff`` after it
did not run on this layout (CI trial ci-12 ran the floorplan, clock-insertion, equivalence,
four-state and scan-shift checks on the same layout).

A later run of the routing and antenna checks alone on the same layout (``signoff run --only
routing,antenna -j 8``, run signoff-9r, 22 minutes) passed routing with all six items (no open of
189,620 signal nets, no short, no rule violation, no wire outside the die; 1.98 m of wire and 2.40
million vias) and found antenna not applicable, since the kit has no antenna rules.

Setup
-----

The route stage reads -68.8 ps (TNS -15.00 ns) on route-31 against -82.6 ps on route-30. Its worst
paths by unit::

    u_sched    u_sched.scan_col[0]          -> u_sched.b_count[1][1]            -68.78
    u_hyp_in   u_hyp_in.pick_valid[0]       -> u_hyp_in.pick_index[1][0]        -63.00
    u_list_out cmt_data[17]                 -> u_list_out.gen_port[0].held      -42.26
    u_hub      u_sched.ctx_region[6][0][1]  -> u_hub.offer_source[3][8]         -37.39
    u_commit   cmt_data[22]                 -> u_commit.queue_box[0][7]         -33.28

A cycle-exact retiming of the search's first region words was tried first: registers loaded from
the next state of the live, partial and eligible words, selected by the next head box of the commit
queue. Because an empty queue takes its head from the commit port in the same cycle, the select
then hangs on ``cmt_data`` and ``cmt_valid``, and the port's fanout slowed every other port path
too. Global routing told the two versions apart:

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Cells
     - Clock tree WNS
     - Global route WNS
     - TNS
   * - grt-41
     - with the first region words from flops
     - 153,775
     - -174.7 ps
     - -150.0 ps
     - -65.7 ns
   * - grt-42
     - without (the RTL of 9c8e1e5)
     - 149,182
     - -93.7 ps
     - -103.4 ps
     - -25.1 ns

The retiming is not in the design. Sign-off's worst path now runs from the rebuild lane's region
choice into the standby lane register, where the lane-full flag of this round's lane repair joins
the eligibility. Setup at TT and FF, hold at every corner and the shift mode are met.

Port buffer and reset output
----------------------------

Setup repair on the routed block put two new buffers and an OR gate on the net of ``lst1_ready``,
so the port met logic with no buffer of its own. The route stage now checks every data input after
its repair round and buffers the port's net where its only load is not a buffer; on route-31's
database that adds one buffer, at ``lst1_ready``. No sign-off run has read that flow yet. The
output ``col_ready`` is gated by the core reset synchronizer's second stage, which stands away from
the collocated port's pins, and misses its output budget by 4.1 ps.

STATUS
------

A loser still leaves the live count only when its commit's search reads its slot group. An exact
count at the beat was built on a branch: each slot's origin inside its region in registers (4,096
flops), a lost bit per slot, a ring of the last 16 CU beats for requests that wait in the intake,
and a sweep of all 1,024 slots at each CU beat with per-region counts. It passed every case of
test=lifecycle, but synthesis of the scheduler alone went from 67,763 to 108,492 cells, and the
block, with only the lane repair beside it, came to 182,895 cells, over the size bar of 165,000. It
is not in the design.
