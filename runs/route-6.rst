route-6: hold at the scan inputs
================================

route-4 met hold by 1.1 ps on the router's own extraction. OpenSTA in OpenROAD, with OpenRCX and
the SPEF read back and the port delays against the tree, read the same layout 2 ps worse::

    min_delay/hold group clk
    gen_lane[12].u_lane.history[2][23]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)  258.18  257.26   -0.92 (VIOLATED)
    gen_lane[12].u_lane.history[0][26]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)  253.97  253.92   -0.05 (VIOLATED)

Both are scan inputs, whose hold counts in the shift mode too. route-5 raised the route stage's
hold margin from 5 to 8 ps. Repair then added 3,092 buffers but left these ends where they were
and said that it could not meet the margin everywhere: the driver of each scan input is the
previous register's output, which also starts late functional paths, and repair keeps their
setup.

route-6 gives each scan input that repair leaves under 8 ps a BUFx2 of its own in front of the
pin, on a net that no functional path shares. 42 pins got one, and the changed nets routed in 16
seconds with no violation.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-4
     - route-5
     - route-6
   * - hold, router's extraction (ps)
     - +1.1
     - +1.1
     - +8.0
   * - hold at FF, OpenRCX (ps)
     - -0.92
     - not measured
     - +6.31
   * - hold at SS, OpenRCX (ps)
     - +7.3
     - not measured
     - +17.6
   * - setup at SS, OpenRCX (ps)
     - -1228
     - not measured
     - -1228
   * - AXI minus core insertion, OpenRCX, SS / FF (ps)
     - -2.3 / -11.9
     - not measured
     - -2.3 / -11.9
   * - router violations
     - 0
     - 0
     - 0
   * - cell area (um2)
     - 51707
     - 51807
     - 51810

The OpenRCX figures use the flow's constraints, with ``scan_en`` free; the shift mode's own
constraints were not timed on the routed layout.
