units-6: setup recovered in the RTL, by path group
==================================================

signoff-9 missed setup at SS by 62.8 ps on 540 endpoints. The failing paths fell into six groups,
each between 19 and 27 cells deep, so repair on the placed or routed block could not close them.
Each group was shortened in the RTL without a change of what the ports show, and the bench gives
the same logs as before for all but the wider bank claim and the held commit port (both below).

.. list-table::
   :header-rows: 1

   * - Group (signoff-9, SS)
     - Cause
     - Repair
   * - rebuild lane choice, -62.8 ps
     - The standby pick waited for the dispatch choices, the rebuild issue, the lanes' take reports
       and a 6-to-64 region decode.
     - The lane is picked for all four outcomes of the two dispatch choices, which then only
       select. The chosen region and lane are kept one-hot, and a lane counts as full from its
       entry flags before the edge.
   * - search walk start, -60.2 ps
     - The bank grants waited for the 64-to-1 select of the box's live word and the quarter pick.
     - A walking search claims the banks of every slot that it still judges in its region, from a
       registered word per region, and the next region is registered ahead and selected by the
       step.
   * - commit port, -59.1 ps
     - The port's inputs arrive 270 ps into the cycle and fanned out into sums and chained choices.
     - Plans for both cases of the port's transfer are formed from registers, successor counts are
       held in flops, the commit queue's far edges are thermometers selected by size, and each
       beat verdict goes to a flop of its own.
   * - intake pick, -56.6 ps
     - The pick of the next request waited for the head's pick and the queue's shift.
     - Head and next request are picked side by side from region copies of their own, the queue
       is shifted by a late pop, and allocations join the live and pending flags at the last gate.
   * - hub offer, -29.1 ps
     - The channel's abort came ahead of the read arbitration.
     - The abort and the grant are taken at the last gates.
   * - core ports, -4.1 ps (output)
     - The synchronized reset gated every core port from the middle of the block.
     - The core's port registers reset to 0, so the ports are gated by the reset pin alone.

Results by layout run (route stage's own timer on extracted wires, TNS in ns):

======== =========================================== ========== ======== ======== ===========
run      RTL                                         cells      WNS ps   TNS      hold ps
======== =========================================== ========== ======== ======== ===========
route-32 before this round (CI trial ci-13)          149,182    -68.9    -15.21   +12.2
grt-43   first repairs, global route only            152,434    -37.3    -3.12    +6.9
route-33 all but the rebuild lane choice             150,669    -40.4    -1.26    +12.0
route-34 this round                                  161,769    -5.8     -0.01    +1.3
======== =========================================== ========== ======== ======== ===========

On route-34 the worst endpoints by unit that miss both start at the commit port (TNS -10.8 ps)::

    u_sched    cmt_data[22]  -> u_sched.rk_mask[5]          -5.79
    u_commit   cmt_data[26]  -> u_commit.queue_box[0][9]    -0.05

The synthesized block grew to 161,769 cells at route-34, because synthesis then builds the whole
block for a faster period of its own (589 ps against 643 ps at route-33). It stays under the size
bar of 165,000. The route stage's hold repair left +1.3 ps on its own extraction, below the 12 ps
that it aims at.

Two behaviour changes came with the repairs. A walking search now enables the banks of all slots
that it still judges in its region (every bank in its first cycle), so intake writes and dispatch
reads wait more often during a search.
The commit port's ready falls while a search's losers wait for the slot operation port, since a
steady run of release beats kept them out (test=workload's worst rebuild went from 106 to 40
cycles, and a case of test=lifecycle checks it). With both, test=workload's list rate reads 42.6%
(41.8% before).

route-35 gave a port register that is far ahead of the mean clock arrival up to three delay
buffers, one a round, instead of one. A register of the list output sat 67 ps ahead of the mean
on route-33, where its port path missed by 62.9 ps at global routing. On the same netlist as
route-34 the change moved 280 registers instead of 244, but read -31.0 ps at global routing
against -22.0 ps, and -17.1 ps with -0.8 ps of hold after routing, so it was not kept.
