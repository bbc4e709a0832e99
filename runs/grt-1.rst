grt-1: congestion before detailed routing
=========================================

Global routing of cts-1 took 2.4 minutes with repair. Signals use M2 to M7 and clocks M4 to M7,
with 25% of every layer's capacity held back for the detailed router. No gcell edge ended with
more wires than free tracks, so the route has no overflow. Against the reduced capacity, 12,463
edges carried 13,623 tracks too many, and about 7% of the die asked for more than 100% of it,
131% at the worst, near (268, 10) um.

The congestion report (``5_grt_congestion.rpt``) sums to this map of tracks over the reduced
capacity, in 40 um squares, north at the top:

.. list-table::
   :header-rows: 1

   * - y / x (um)
     - 0
     - 40
     - 80
     - 120
     - 160
     - 200
     - 240
     - 280
   * - 240
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 703
     - 0
   * - 200
     - 12
     - 271
     - 0
     - 7
     - 0
     - 0
     - 1,538
     - 0
   * - 160
     - 0
     - 13
     - 0
     - 1
     - 25
     - 60
     - 876
     - 0
   * - 120
     - 0
     - 146
     - 6
     - 0
     - 1
     - 3
     - 2,168
     - 21
   * - 80
     - 7
     - 579
     - 93
     - 3
     - 2
     - 2
     - 1,580
     - 0
   * - 40
     - 5
     - 408
     - 111
     - 1
     - 51
     - 74
     - 1,510
     - 0
   * - 0
     - 0
     - 939
     - 0
     - 0
     - 4
     - 36
     - 2,367
     - 0

79% of the excess lies east of x = 240 um, in the descriptor store, intake, scheduler, commit and
list output zone, whose logic is the densest of the block. 19% lies in the hub between its
memory columns, and the lane array, the sensor and the pass-through stay almost free. The worst
paths after repair were those of cts-1, from ``lst0_ready`` and ``lst1_ready`` into the scheduler
and the descriptor memories (-1340 ps).

With no overflow and the crowding in one zone with free tracks around it, the run went on to
detailed routing (route-1), which closed with no violation. Where the east zone grows, its first
relief is a lower placement density there.
