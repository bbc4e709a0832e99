units-4: useful skew at the tree stage and setup repair on the routed block
==========================================================================

The layout of commit 33ce26a (route-13, sign-off run signoff-5) missed setup at SS by 72.9 ps on
the route stage's extraction and by 63.8 ps in sign-off. These runs start again at the tree stage
from that layout's placement (grt-32 to grt-35 and route-14 to route-18), or at the route stage
from grt-34's global routes. Figures are worst setup slack and TNS at SS and hold at FF by the
layout tool's own timer: placement estimates after the tree, global routes at global routing,
extracted wires after routing.

What the paths showed
---------------------

A probe after the tree's repair on route-13's placement listed 3,075 failing endpoints. Of the
2,626 registers among them, 2,106 launch paths that keep more than their own miss plus 15 ps (the
dispatch ring's head slot ``u_sched.b_front_slot`` by 44 to 195 ps, the intake's entries
``u_hyp_in.entry_commit`` and ``entry_loser`` by 250 to 420 ps), and 324 keep none: the walk's
state (``scan_row``, ``scan_col``, ``scan_quarters``) is a loop within one cycle, which no skew can
help. A later clock edge on the first group trades their outputs' slack for their inputs'.

``skew_late_registers`` (``flow/clocks.tcl``) puts one or two BUFx2 cells in front of the clock pin
of such a register, counting 40 ps a step, as far as its outputs keep 30 ps, and lets registers
on one leaf net with the same delay share the buffers. It runs once, after the tree stage's setup
repair and faster thresholds, and is followed by a second repair, the faster thresholds again and
the hold repair.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change against route-13
     - Tree (ps / ns)
     - Global routing (ps / ns)
     - Routed (ps / ns), hold (ps)
   * - grt-32
     - skew ahead of the first setup repair (8,447 registers, 1,631 buffers), not kept
     - -104.2, 168,299 logic cells
     - stopped
     - not run
   * - grt-33, route-14
     - skew after the first repair (1,056 registers, 281 buffers), second repair
     - -75.8 / -58.3
     - -74.1 / -14.0
     - -44.7 / -3.4, +11.4
   * - grt-34, route-15
     - route-14 and the faster thresholds again after the second repair, kept
     - -66.9 / -11.7
     - -46.4 / -8.7
     - -38.2 / -1.7, +12.2
   * - grt-35, route-16
     - route-14 and a second skew round at global routing (328 registers), not kept
     - -75.8 / -58.3
     - -66.8 / -12.0
     - -45.0 / -3.3, +2.2
   * - route-17
     - route-15 and setup repair in the routed block's closing round, kept
     - as route-15
     - as route-15
     - -28.6 / -1.6, +12.2
   * - route-18
     - route-17 with up to three closing rounds, not kept
     - as route-15
     - as route-15
     - -28.7 (rounds 2 and 3 changed nothing)

grt-32 skewed registers that the first repair would have mended anyway, and the hold buffers for
them cost more than the skew won. In grt-33 the second setup repair turned a third of the SLVT
cells back into LVT and RVT (40,778 SLVT cells before, 26,689 after), which route-15's second
threshold pass restored. route-17 ends at 24.0% SLVT and a cell area of 38,570 um2, against 26.8%
and 38,488 um2 for route-13.

Two RTL changes were tried on route-15's flow and not kept: a copy of the search start register
for the walk and the region lock alone (routed -37.7 ps), and with it a form of the commit beat's
rectangle test that compares the distance from the near edge with the size instead of forming the
far edge first (synthesis's estimate 639 ps against 693 ps, 130,505 cells, routed -47.6 ps). Against
the spread between layouts of different netlists, neither showed a gain after routing.

What still misses
-----------------

In route-17 the worst paths run from the search start through the walk and the bank arbitration
into the walk's next column and the dispatch ring (a loop within one cycle), and from the commit
port (``cmt_data``, ``cmt_valid``) into the kill masks (``u_sched.rk_mask``) and the rebuild's dead
flag. The port paths have 270 ps of the period outside the block and lose about 30 ps to the 5%
derates on the launching and capturing branches of the tree.
