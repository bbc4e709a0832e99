place-4: eight lanes, and the sensor's paths as clocked paths
=============================================================

place-4 placed the RTL of this commit with ``LANES`` at 8 in a scratch copy, to try the floorplan
with two rows of lane tiles and to see how far the cell count falls with the lanes alone.
Synthesis gave 136,609 cells (205,796 at 16 lanes), so the lanes are not the main cause of the
block's size. The core came out at 278.5 x 214.4 um (19,115 um2 of cells and 14,325 um2 of
macros at 56%), and every floorplan check passed with 28 memories.

The same run tried new sensor constraints. The old ones bounded paths from the sensor's output
pins, which OpenSTA refuses as start points (place-3), and left the first stages of the toggle
and droop synchronizers unconstrained. The sensor's Liberty now gives code, toggle and droop
alarm a 4 ns arc from ``ref_clk`` at every corner, since the 4 ns figure of the requirements has
no corners, and the constraints bound each path from the sensor's clock pin through its output
pin, at 4 ns plus the old budget. The 4 ns is the sensor's stated bound, so the sensor takes no
derate.

.. list-table::
   :header-rows: 1

   * - Figure at placement, SS, estimated wires
     - place-3 constraints
     - place-4 constraints
   * - unconstrained endpoints (flow gate)
     - 2
     - 0
   * - constraints that match nothing (flow gate)
     - 13
     - 0
   * - droop alarm, sensor pin to port (ps, 150 allowed)
     - not timed
     - 142.6
   * - worst code bit, sensor pin to register (ps, 158 allowed after setup)
     - 144 (unclocked)
     - 144.6

Setup at placement was -1949 ps without timing repair, from the scheduler and the hub as before;
the run was not taken further.

The new form did not last. Sign-off's sdc check on the next placed design (the CI trial of the
commit that follows the power grid's M7 straps) refused it::

    fail derate/func: thermal_droop_sensor -early, thermal_droop_sensor -late: under 5%
    fail limits/func: set_max_delay: 4.66667 (at most 0.667)

The sign-off limits allow no bound above 0.667 ns and no derate under 5%, so a bound that starts
at the sensor's clock and carries its 4 ns arc cannot stand. The constraints and the sensor's
views went back to the form of place-3, which sign-off takes, and the two items of the flow's own
gate are listed again in the pending list.
