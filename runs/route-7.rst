route-7 to route-9: routing congestion at eight lanes
=====================================================

route-7 took the eight-lane block (113,194 cells, die 271.6 x 209.5 um) through the flow as it
stood. Setup at global routing was -528 ps, hold +0.8 ps, but global routing reported
congested gcells, and detailed routing did not close::

    [INFO GRT-9010] 2434 gcell edges exceed the adjusted capacity by 2883 tracks; all have free tracks.
    [WARNING DRT-9910] 1635 violations are left after 19 rounds; this call does not close the route.
    Violations left: 252 Lef58EolKeepOut on M2, 224 Lef58EolKeepOut on M4, 123 Lef58SpacingEndOfLine on M2, ...
      Cells under those on the low layers: 58 OA332x1_ASAP7_75t_L, 50 OA332x1_ASAP7_75t_R, 12 AND4x1_ASAP7_75t_L, ...
    [ERROR RCX-0577] 499 faults of the layout; no parasitics are kept.

The nets of the worst gcells (around 105 to 123 um in x and 21 to 29 um in y) run between the
scheduler's slot-table registers (``u_sched.live_word``, ``u_sched.pend_word``) and their update
logic, which synthesis maps largely to eight-input OA332 and AO332 gates. At 16 lanes the same
logic had a die a third larger.

Three changes were tried at placement, each from the same power grid:

.. list-table::
   :header-rows: 1

   * - Run
     - Placement change
     - Gcell edges over capacity
     - WNS at global route (ps)
     - Router violations left
   * - route-7
     - none
     - 2,434
     - -528
     - 1,635, extraction refused
   * - (exp1)
     - routability-driven, density 0.55
     - 3,360
     - -717
     - not routed
   * - route-8
     - wide complex gates padded by two sites
     - 3,130
     - -513
     - 26, extraction refused
   * - route-9
     - wide gates padded, and the slot table's flops by six sites
     - 4,268
     - -592
     - 0

The global router's count did not predict the detailed result: spreading the pins of the wide
gates was what the detailed router needed, and the slot table's own padding took the last 26.
route-9 routed clean in 390 s, and after its hold repair and second route it gave WNS -570.5 ps,
TNS -2,437.7 ns at SS and hold +7.3 ps at FF on OpenRCX, with 36,258 um2 of cells (65%). A
second detailed route of route-8's database did not go below 26. The padding is now part of the
placement stage. route-7's layout was finished without parasitics to give the first whole
sign-off run (signoff-1) a layout, and its shorts show there.
