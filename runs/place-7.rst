place-7: M7 straps at the core's edges
======================================

signoff-2 read a static drop of 2.51% on VSS (17.6 mV, at a clock buffer near 4 um, 23 um on the
west edge) and 2.23% on VDD, against 2.5%. A cell takes its current from the M9 pins through M8,
M7, M6 and M5 to its rails, and M8 reaches down only where an M7 strap crosses it. The regular M7
straps (pitch 21.6 um, offset 16.2 um) start at 17.0 um (VDD) and 18.8 um (VSS), while the core
starts at 1.08 um, so the cells at the west edge drew their current over 16 to 18 um of M6. The
first M9 strap (5.7 um) plays no part in that. The east edge is alike: the last M7 pair ends at
256.9 um and the core at 271.0 um.

The grid now has one more M7 pair at each side, centred under the outermost M9 pair (6.5 and
9.3 um in the west, 265.7 and 268.5 um in the east). These straps have the regular straps' width
and take the same V6 and V7 arrays.

Drop at placement
-----------------

place-7 is the flow to placement on the netlist of this commit (113,907 cells). Its cells and
nets are the same with either grid, and only the special nets differ. OpenROAD's
``analyze_power_grid`` ran on the placed DEF for each net, fed over the M9 pins as sign-off feeds
it, with the typical libraries, an input activity of 0.1 without a workload, sign-off's macro
powers and M8 and M9 at 8.4e-3 and 8.9e-3 (``set_layer_rc``). This gives 339 mW, more than the
workload, so the figures below read higher than sign-off's and are compared as ratios.

=========================================  ===========================  ===========================
Where (um)                                 Before                       After
=========================================  ===========================  ===========================
block, VDD                                 33.5 mV (4.79%), 73.0, 75.9  33.3 mV (4.76%), same place
block, VSS                                 33.4 mV (4.77%), 73.0, 79.9  33.1 mV (4.72%), same place
west edge (x below 17), VDD                24.7 mV, 3.9, 82.9           13.1 mV, same place
west edge, VSS                             26.9 mV, 4.0, 72.4           15.1 mV, 3.9, 85.9
signoff-2's worst cell's box, VDD          14.0 mV                      5.1 mV
signoff-2's worst cell's box, VSS          16.6 mV                      6.3 mV
east edge (x above 255), VDD               25.7 mV, 264.1, 163.9        14.6 mV, 259.8, 128.3
east edge, VSS                             24.1 mV, 264.1, 123.1        15.1 mV, 259.7, 128.0
sensor supply pins, VDD and VSS            7.4 and 7.8 mV               7.4 and 7.7 mV
=========================================  ===========================  ===========================

The worst drop at each edge falls by 38 to 47%, and by 62% in the box around signoff-2's worst
cell (x below 6.5 um, y from 18 to 28 um). Scaled by these ratios, signoff-2's 17.6 mV would come
to between 6.7 and 9.9 mV.

The block's worst drop lies in the channel between the hub's motion field memory 3 and lane 4's
snapshot memory, and the new straps leave it as it was::

    Worstcase IR drop: 3.34e-02 V     (VSS, before)
    Worstcase IR drop: 3.31e-02 V     (VSS, after)

There the cells of a 4 x 8 um box draw 1.29 mW, nearly seven times the block's mean density. An M7
pair under every M9 pair was tried as well and not kept: it lowered the channel only to 26.6 mV
(VDD) and 24.4 mV (VSS), so the cause is the local load, not the strap spacing. signoff-2's
workload did not put this channel first.

Other checks
------------

The change adds 4 M7 straps, 220 V6 arrays (``via6_7_544_288_4_7_78_78``) and 40 V7 arrays
(``via7_8_544_1600_21_7_78_78``), the definitions of the regular M7 straps, and removes no shape.
The grid generator gave the same 320 warnings with both grids. The router's checker
(``drt::check_drc``) found no marker in 20 um strips along both edges, with either grid. It does
not read the V6 spacing rule of sign-off's DRC deck, which stays unchecked until the next whole
run. ``make checks`` passed.

Both grids were also taken to global routing with the same scripts:

=====================  ======  ======
Figure                 Before  After
=====================  ======  ======
WNS (ps)               -489    -480
TNS (ns)               -2138   -2123
hold (ps)              +0.9    +0.8
congestion entries     2,337   2,585
cell area (um2)        36,006  36,014
=====================  ======  ======

The congestion report's entries count the congested gcells, and none lies within 12 um of either
side. The clock tree and its repairs came out
differently with the new grid, so the difference in congestion cannot be put down to the straps.

Not run: detailed routing and sign-off. The analysis has neither the workload's activity nor the
clock tree, whose buffer was signoff-2's worst cell.
