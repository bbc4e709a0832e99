signoff-8: the whole sign-off run of route-30
=============================================

signoff-8 ran ``make signoff`` on a clean clone of 3402b9f with eight cores and ``--record``. The
commit holds one round of repairs: hypothesis ends applied at every place that holds work for a
slot, rebuild and large-CU streams that wait for a free channel and never share a lane, lanes that
end their job at a CTU end, a search that judges exactly the slots live at its start and walks only
regions with live slots, one build-sequence increment per dependence, rebuild marks on a port of
their own, collocated sets kept with their CTU, one picture configuration per list, and an intake
pick that reaches two requests a cycle. The route stage also reads the constraints again on each
extraction (route-27). The layout equals the CI trial's of the same commit (route stage and flow
gate figures to the last digit).

Setup in the functional mode at SS is the only timing miss, as in signoff-7, but far larger::

    fail setup/func/SS: -0.074952 ns (at least 0), u_commit.queue_box[0][1]$_DFFE_PP_/QN to
    u_sched.b_front_slot[1][0]$_DFFE_PP_/D; 411 of 61849 endpoints miss, by 7.547 ns in all

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-7 (route-26)
     - signoff-8 (route-30)
   * - worst setup slack, func SS
     - -29.1 ps
     - -75.0 ps
   * - failing endpoints
     - 274
     - 411
   * - TNS
     - -2.15 ns
     - -7.55 ns
   * - worst hold slack (FF)
     - +11.6 ps
     - +8.3 ps
   * - worst setup slack, func TT and FF
     - +75.7 ps and +103.2 ps
     - +64.9 ps and +98.4 ps
   * - shift mode
     - met
     - met (setup +84.7 ps at SS, hold +8.3 ps at FF)
   * - IR drop, VDD and VSS
     - 1.71% and 1.73%
     - 1.65% and 1.77%
   * - RTL check, registers that differ
     - 3,645 of 26,360
     - 4,706 of 29,310

The bench fails only test=lifecycle, on its two ``STATUS`` cases, and gate-level simulation fails
the same cases on both netlists. Coverage and mutants did not run, since both need every bench
run to pass; a scratch run of the two checks without test=lifecycle on 0fad714, whose RTL is that
of 3402b9f, gave 98.8% of lines, 97.2% of branches, and 27 of 30 mutants caught (15 of 20 in
control logic). The sensor's supply pins dropped 0.68% on VDD and 0.61% on VSS (``make
sensor-ir``). Size, design, structure, grid, equivalence, crossings, placement, LVS, DRC, macros,
power, IR, electrical, parasitics and corners passed. The clocks, sdc, constrained and exceptions checks passed too. The routing, levels, goals,
faults and record checks had not reported when this record was written, so the run's verdict is
not known.

Setup
-----

The repairs cost the clock. Three layouts from synthesis with the same flow show where:

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Cells (synthesized)
     - Route stage WNS
     - TNS
   * - route-28
     - 131c0f8, RTL before the round
     - 127,864
     - -27.7 ps
     - -1.31 ns
   * - route-29
     - d2b4bd8, ends, streams, collocated sets, configuration, intake
     - 132,173
     - -21.6 ps
     - -0.80 ns
   * - route-30
     - 3402b9f, also the search, increments, marks and queued rebuilds
     - 141,824
     - -82.6 ps
     - -10.71 ns

The scheduler alone went from 51,030 to 67,196 cells (synthesis of the unit alone). The search's
copy of the live bits at its start and its partial bits are two more words per region (2,048
flops), and the walk now finds the next region with live slots in the cycle in which it reads the
current one. The route stage's worst paths by unit on route-30::

    u_sched   u_commit.queue_box[0][1] -> u_sched.b_front_slot[1][0]      -82.59
    u_hyp_in  u_hyp_in.pick_valid[0]   -> u_hyp_in.pick_index[1][0]       -67.84
    u_hub     u_sched.ctx_region[1][1][3] -> u_hub.offer_source[2][8]     -33.96
    u_commit  cmt_data[25]             -> u_commit.queue_box[0][10]       -25.42
    u_list_out cmt_data[18]            -> u_list_out.gen_port[0].skid_valid -25.02

The first runs from the search box through the live word of the search's first cycle, the quarter
choice and the descriptor bank arbitration into the head of a dispatch ring (25 cells). route-29
had the same path at -21.6 ps. The route stage's repair of the routed block was taken back on
route-30, since it ended worse than it began. A register in the search's first cycle would cost
the 20-cycle rebuild bound a cycle, so the next step is to form the first region's live word a
cycle ahead from the commit queue, with the allocations and ends of that cycle applied.
