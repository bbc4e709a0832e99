Layout runs
===========

Each run is the flow of ``flow/flow.mk`` on the netlist that synthesis gave at the time, in a build
folder of its own. A stage runs again only when the content of its inputs changes, so a run that
starts from an unchanged netlist reuses the earlier stages. Setup slack is the worst at SS and hold
the worst at FF. Placement and clock tree figures rest on estimated wires, global routing figures
on the global routes, and detailed routing figures on extracted wires read back as SPEF. Every
figure rests on the typical-only memory views, derated by 10%, and is an estimate in that sense.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - place-1
     - placement
     - -2056
     - -26870
     - -1.3
     -
     -
     - 48712
   * - place-2
     - placement
     - -2151
     - -28825
     - -1.1
     -
     -
     - not kept
   * - cts-1
     - clock tree
     - -1351
     - -8781
     - +0.7
     -
     -
     - 50212
   * - grt-1
     - global route
     - -1340
     - -8778
     - +0.9
     - 0
     -
     - 50802
   * - route-1
     - detailed route
     - not timed
     - not timed
     - not timed
     - 0
     - 0
     - 50802
   * - cts-2
     - clock tree
     - -1323
     - -8695
     - +0.9
     -
     -
     - 51080
   * - grt-2
     - global route
     - -1339
     - -8611
     - +1.0
     - 0
     -
     - 51630
   * - place-3
     - placement
     - -1898
     - -17377
     - -1.5
     -
     -
     - 49339
   * - cts-3
     - clock tree
     - -1307
     - -8203
     - +0.9
     -
     -
     - 51015
   * - grt-3
     - global route
     - -1294
     - -8306
     - -34.7
     - 0
     -
     - 51560
   * - route-2
     - detailed route
     - not timed
     - not timed
     - not timed
     - 0
     - 0
     - 51560
   * - route-3
     - detailed route, trial on grt-2
     - -1291
     - -8423
     - +0.9
     - 0
     - 0
     - 51862
   * - route-4
     - detailed route
     - -1250
     - -8103
     - +1.1
     - 0
     - 0
     - 51707
   * - final-1
     - fill and GDS of route-4
     - -1250
     - -8103
     - +1.1
     - 0
     - 0
     - 51707
   * - route-5
     - detailed route
     - -1250
     - -8104
     - +1.1
     - 0
     - 0
     - 51807
   * - route-6
     - detailed route
     - -1250
     - -8104
     - +8.0
     - 0
     - 0
     - 51810
   * - final-2
     - fill and GDS of route-6
     - -1250
     - -8104
     - +8.0
     - 0
     - 0
     - 51810
   * - place-4
     - placement, trial at 8 lanes
     - -1949
     - not kept
     - -1.6
     - -
     - -
     - not kept
   * - place-5
     - placement
     - -977
     - -6471
     - -4.3
     - -
     - -
     - 34173
   * - cts-5
     - clock tree
     - -492
     - -1985
     - +0.6
     - -
     - -
     - 35369
   * - grt-5
     - global route
     - -528
     - -2022
     - +0.8
     - 2434
     - -
     - 35852
   * - route-7
     - detailed route
     - not timed
     - not timed
     - not timed
     - -
     - 1635
     - 35852
   * - final-3
     - fill and GDS of route-7
     - not timed
     - not timed
     - not timed
     - -
     - 1635
     - 35852
   * - grt-8
     - global route, wide gates padded
     - -513
     - -2132
     - +0.8
     - 3130
     - -
     - 36448
   * - route-8
     - detailed route
     - not timed
     - not timed
     - not timed
     - -
     - 26
     - 36448
   * - grt-9
     - global route, wide gates and slot table padded
     - -592
     - -2589
     - +0.4
     - 4268
     - -
     - 36057
   * - route-9
     - detailed route
     - -571
     - -2438
     - +7.3
     - -
     - 0
     - 36258
   * - place-6
     - placement, M7 straps, padding of 3 and 10 sites
     - -1142
     - -6691
     - -0.4
     - -
     - -
     - 34353
   * - cts-6
     - clock tree
     - -460
     - -2106
     - +0.9
     - -
     - -
     - 35916
   * - grt-6
     - global route
     - -457
     - -2168
     - +0.9
     - 3623
     - -
     - 36306
   * - route-10
     - detailed route
     - -444
     - -2006
     - +3.4
     - -
     - 0
     - 36482
   * - final-4
     - fill, GDS and hand-off views of route-10
     - -444
     - -2006
     - +3.4
     - -
     - 0
     - 36482
   * - grt-11
     - global route, the RTL and scripts of commit a650c96 (units-1)
     - -489
     - -2138
     - +0.9
     - 2531
     - -
     - 36006
   * - place-7
     - placement, M7 straps at the core's edges, static drop (place-7)
     - -1130
     - -7244
     - -0.4
     - -
     - -
     - 34343
   * - grt-12
     - global route, scheduler restructured (units-2)
     - -520
     - -1748
     - +1.1
     - 2679
     - -
     - 36510
   * - grt-13
     - global route, hub stream register, synthesis for speed (units-2)
     - -344
     - -1213
     - +0.8
     - 2039
     - -
     - 36250
   * - grt-14
     - global route, zero clock latency in synthesis, not kept (units-2)
     - -390
     - -1593
     - +0.8
     - 948
     - -
     - 36641
   * - grt-15
     - global route, commit f516645 (units-2)
     - -348
     - -1352
     - +0.8
     - 1418
     - -
     - 36471
   * - grt-16
     - global route, commit 9fb8428, synthesis within the clock (units-2)
     - -221
     - -624
     - +0.9
     - 1928
     - -
     - 37097
   * - grt-17
     - global route, a60ab0c's flow again on its placement (units-3)
     - -221
     - -624
     - +0.9
     - not kept
     - -
     - not kept
   * - grt-18
     - global route, repairs may choose SLVT (units-3)
     - -169
     - -281
     - +0.8
     - 6596
     - -
     - 36948
   * - grt-22
     - global route, grt-18 at high effort (units-3)
     - -133
     - -143
     - +0.8
     - 3240
     - -
     - 36854
   * - grt-27
     - global route, grt-22 and memory write clocks later (units-3)
     - -105
     - -88
     - +1.0
     - 3476
     - -
     - 37422
   * - grt-29
     - global route, commit 24bd5fd with grt-27's flow (units-3)
     - -84
     - -134
     - +2.9
     - not kept
     - -
     - 38036
   * - route-11
     - detailed route of grt-29 (units-3)
     - -83
     - -83
     - +6.1
     - -
     - 0
     - 38294
   * - grt-30
     - global route, commit 57fccd0, faster thresholds on late paths (units-3)
     - -80
     - -30
     - +1.8
     - 5432
     - -
     - 38073
   * - route-12
     - detailed route of grt-30 (units-3)
     - -69
     - -15
     - +12.1
     - -
     - 0
     - 38362
   * - grt-31
     - global route, commit 5a13b1e: bank-request ring, scan_out gates, memory views (units-3)
     - -76
     - -29
     - +3.1
     - not kept
     - -
     - not kept
   * - route-13
     - detailed route of grt-31, the layout of CI, signoff-4 and signoff-5 (units-3)
     - -73
     - -9.0
     - +3.5
     - -
     - 0
     - 38488
   * - grt-32
     - tree stage only, skew ahead of the first repair (units-4)
     - -104
     - not kept
     - not kept
     - -
     - -
     - not kept
   * - grt-33
     - global route, useful skew after the tree's first repair (units-4)
     - -74
     - -14
     - +1.0
     - 1670
     - -
     - 38156
   * - route-14
     - detailed route of grt-33 (units-4)
     - -45
     - -3.4
     - +11.4
     - -
     - 0
     - 38477
   * - grt-34
     - global route, grt-33 and faster thresholds after the second repair (units-4)
     - -46
     - -8.7
     - +6.7
     - 1345
     - -
     - 38289
   * - route-15
     - detailed route of grt-34 (units-4)
     - -38
     - -1.7
     - +12.2
     - -
     - 0
     - 38567
   * - grt-35
     - global route, grt-33 and a second skew round (units-4)
     - -67
     - -12
     - +2.2
     - 1269
     - -
     - 38195
   * - route-16
     - detailed route of grt-35 (units-4)
     - -45
     - -3.3
     - +2.2
     - -
     - 0
     - 38495
   * - route-17
     - grt-34 routed with setup repair in the closing round (units-4)
     - -29
     - -1.6
     - +12.2
     - -
     - 0
     - 38570
   * - route-18
     - grt-34 routed with three closing rounds (units-4)
     - -29
     - -1.6
     - +12.1
     - -
     - not read
     - 39012
   * - grt-36
     - global route, port registers off the skew (units-5)
     - -67
     - -13
     - +6.1
     - 1331
     - -
     - 38247
   * - route-19
     - detailed route of grt-36 (units-5)
     - -41
     - -3.6
     - +12.0
     - -
     - 0
     - 38531
   * - grt-37
     - global route, SLVT trees and the port registers' skew (units-5)
     - -35
     - -3.2
     - +6.3
     - 1055
     - -
     - 37954
   * - route-20
     - detailed route of grt-37 (units-5)
     - -29
     - -1.6
     - +12.4
     - -
     - 0
     - 38203
   * - route-21
     - grt-37 routed with the routed block's repair (units-5)
     - -28
     - -1.3
     - +12.6
     - -
     - 0
     - 38432
   * - route-22
     - route-21 with period priced higher (units-5)
     - -31
     - -1.6
     - +12.6
     - -
     - 0
     - 38430
   * - grt-38
     - global route, grt-37 with the SLVT delay chain on the AXI tree (units-5)
     - -40
     - -6.5
     - +7.3
     - 1212
     - -
     - 37773
   * - route-23
     - detailed route of grt-38 with the routed block's repair (units-5)
     - -27
     - -1.1
     - +12.0
     - -
     - 0
     - 38280
   * - grt-39
     - global route, SLVT port skew buffers, earlier launchers, period priced higher (units-5)
     - -48
     - -7.4
     - +6.7
     - 1511
     - -
     - 38453
   * - route-24
     - detailed route of grt-39 (units-5)
     - -38
     - -1.2
     - +12.5
     - -
     - 0
     - 38946
   * - grt-40
     - global route, grt-39 at the default price of period (units-5)
     - -28
     - -1.4
     - +5.1
     - 1420
     - -
     - 37920
   * - route-25
     - detailed route of grt-40 (units-5)
     - -14
     - -0.20
     - +11.6
     - -
     - 0
     - 38432
   * - route-26
     - the committed flow of 7a20022 from synthesis, in CI and in signoff-7 (units-5)
     - -20
     - -0.40
     - +12.2
     - -
     - 0
     - 38295
   * - route-27
     - route-26's global routes, constraints read again on extracted wires (units-5), sign-off slack -23.4 ps, not yet in the flow
     - -28
     - -1.3
     - +12.0
     - -
     - 0
     - 38300
   * - route-28
     - the flow of 131c0f8 from synthesis (constraints read again on extracted wires, RTL of da07599)
     - -28
     - -1.31
     - +12.0
     - -
     - 0
     - 38300
   * - route-29
     - the flow of d2b4bd8 from synthesis, with part of the RTL's repairs (132,173 cells), see signoff-8's record
     - -22
     - -0.80
     - +13.2
     - -
     - 0
     - 38968
   * - route-30
     - the flow of 3402b9f from synthesis, every repair of the round (141,824 cells), in CI and signoff-8
     - -83
     - -10.71
     - +8.2
     - -
     - 0
     - 40649
   * - grt-41
     - global route of the next round's RTL with the search's first region words taken from flops (153,775 cells), not kept
     - -150
     - -65.7
     - +0.9
     - 1619
     - -
     - 41491
   * - grt-42
     - global route of the same RTL without that retiming (149,182 cells), the RTL of 9c8e1e5
     - -103
     - -25.1
     - +2.2
     - 3469
     - -
     - 41443
   * - route-31
     - the flow of 9c8e1e5 from synthesis, in CI (ci-12) and signoff-9, see signoff-9's record
     - -69
     - -15.00
     - +12.2
     - -
     - 0
     - 41827
   * - route-32
     - the flow of dfc6fe8 in CI (ci-13): route-31 with lst1_ready buffered again after the routed block's repair (signoff-9's record)
     - -69
     - -15.21
     - +12.2
     - -
     - 0
     - 41827
   * - grt-43
     - global route after the first of this round's timing repairs of the RTL: the core ports closed by the reset pin, the commit port's kill and rebuild paths, the search's bank claim from registers, the commit port held while losers wait (152,434 cells; units-6)
     - -37
     - -3.12
     - +6.9
     - 2593
     - -
     - 41500
   * - route-33
     - grt-43's RTL with the intake's side-by-side pick, the hub's late abort and the rest of the commit port's repairs (150,669 cells; units-6)
     - -40
     - -1.26
     - +12.0
     - -
     - 0
     - 42388
   * - route-34
     - route-33's RTL with the rebuild lane's pick for every dispatch outcome (161,769 cells), the RTL of this round (units-6)
     - -6
     - -0.01
     - +1.3
     - -
     - 0
     - 42618
   * - route-35
     - route-34 with up to three delay buffers for a port register far ahead of the mean clock arrival, not kept (units-6)
     - -17
     - -0.11
     - -0.8
     - -
     - 0
     - 42502
   * - grt-44
     - global route of the next round's RTL: a dead streamed job dropped at formation, a lane kept from streamed jobs until its stream ends, the rebuild register held through a later search of its region, the large queue held while its front's rebuild waits (160,421 cells; signoff-11)
     - -32
     - -1.33
     - +5.9
     - 1628
     - -
     - 42330
   * - route-36
     - grt-44 routed, the layout of that round (signoff-11)
     - -17
     - -0.19
     - +12.3
     - -
     - 0
     - 42889
   * - route-37
     - route-36 with a closing repair of the routed block (six and more rounds, any gain routed, clock moves for late registers), not kept (signoff-11)
     - -15
     - -0.16
     - +12.3
     - -
     - -
     - not kept

place-1 and place-2 ran on the netlist of the first synthesis (202,939 cells), cts-1 to grt-2 on
later ones, and place-3 to final-2 on the netlist of 205,796 cells that the current RTL gives.
cts-4 and grt-4, on the way to route-4, repeated cts-3 and grt-3 with the same result, and
route-5 and route-6 start from the same global routes. From place-4 on, the block has 8 lanes and
113,194 cells (place-4 on the RTL before the scheduler's restructuring, 136,609 cells); grt-8 and
grt-9 start again at placement from place-5's power grid. place-6 to final-4 ran on the netlist of
113,774 cells that the restructured RTL gives, with the power grid's M7 straps and the sensor
bounds from its clock pin that were later taken back (place-4). "Not timed" marks a routed run whose
extraction never reached the timer (see route-1 and route-7). Overflow counts the gcell edges
with more wires than their adjusted capacity. grt-12 to grt-16 ran on the RTL after the
scheduler's evaluator register (114,893 to 125,909 cells); their overflow, and that of grt-33 to
grt-40, counts the entries of the global router's congestion report. grt-17 to grt-28 (units-3, the rows above show four of
them) start again at the tree stage from the placement of a60ab0c; grt-29 on start from the
netlist of 129,159 cells.

Records
-------

- ``place-1.rst``: unconstrained endpoints and refused start points in the first placed design.
- ``place-2.rst``: clocks given to the sensor's pins, which sign-off refuses.
- ``place-3.rst``: the constraints as they stand, against sign-off and against OpenSTA.
- ``cts-1.rst``: the first clock trees, and a multicycle that broke hold.
- ``grt-1.rst``: the congestion map, judged before any detailed routing.
- ``route-1.rst``: a clean route whose timing was read without its wires.
- ``route-3.rst``: the AXI tree set again on extracted wires.
- ``route-4.rst``: the block through routing, fill and GDS, with the worst paths by unit.
- ``route-6.rst``: hold padded at the scan inputs that repair leaves short.
- ``place-4.rst``: eight lanes, and the sensor's paths as clocked paths.
- ``route-7.rst``: routing congestion at eight lanes, and the placement padding that cleared it.
- ``signoff-1.rst``: the first whole sign-off run.
- ``signoff-2.rst``: the whole sign-off run of final-4.
- ``units-1.rst``: each unit synthesized alone, and why the scheduler sets the block's clock.
- ``place-7.rst``: M7 straps at the core's edges, and the static drop at placement.
- ``units-2.rst``: the scheduler within the clock, the hub's stream register, synthesis for speed,
  and what then set the block's clock (grt-12 to grt-16).
- ``signoff-3.rst``: the whole sign-off run of a60ab0c, and the changes that its failures led to.
- ``units-3.rst``: the setup that the layout lost after synthesis (SLVT cells undone by repair,
  RVT and LVT cells left on late paths, memories clocked with the registers), and the flow
  settings that won most of it back (grt-17 to grt-30, route-11 and route-12).
- ``signoff-4.rst``: the whole sign-off run after the layout's closing work, stopped by a machine
  shutdown before its last checks.
- ``signoff-5.rst``: the whole sign-off run of route-13's layout, open only on the pending items.
- ``signoff-6.rst``: the whole sign-off run of route-17's layout, setup at SS -33.9 ps.
- ``units-4.rst``: useful skew at the tree stage and setup repair on the routed block (grt-32 to
  grt-35, route-14 to route-18).
- ``units-5.rst``: the clock checks after the useful skew, SLVT trees, skew within the port
  budgets, earlier edges for launchers and the routed block's repair (grt-36 to grt-40, route-19
  to route-25).
- ``signoff-8.rst``: the whole sign-off run of route-30, after the RTL's repairs of
  hypothesis ends, streams, the search and intake, and what they cost in setup (route-28 to
  route-30).
- ``signoff-9.rst``: the whole sign-off run of route-31, after the repairs of list entries, the
  waiting-beat drop and intake, the retiming that was not kept, and the exact STATUS count that
  did not fit the size bar (grt-41, grt-42, route-31 and route-32).
- ``units-6.rst``: this round's timing repairs of the RTL by path group, what each gained, and the
  delay buffers for early port registers that were not kept (grt-43, route-33 to route-35).
- ``signoff-11.rst``: the repairs of dead streamed jobs, of the rebuild register during a later
  search and of the large queue, their tests, the layout route-36 and sign-off's checks on it
  (grt-44, route-36 and route-37).
