route-3: the AXI tree set again on extracted wires
==================================================

The AXI tree's delay chain is sized at the clock tree stage on estimated wires. Once a routed
block was read with its SPEF (route-1), the two trees no longer met within 20 ps. route-2, the
plain route of grt-3, read in OpenROAD with OpenRCX and its SPEF, had the AXI tree 22.6 ps late
at SS:

.. list-table::
   :header-rows: 1

   * - Mean insertion (ps)
     - clk, SS
     - axi_clk, SS
     - clk, FF
     - axi_clk, FF
   * - cts-3, estimated
     - 401.5
     - 407.7
     - 248.6
     - 238.1
   * - route-2, extracted
     - 374.3
     - 396.9
     - 229.6
     - 232.0

A delay buffer of the chain adds 24 ps at SS and 14 ps at FF, and the estimate of the gap between
the trees misses the extracted one by 10 to 20 ps, at global routing too. A chain chosen on
estimates can therefore end one cell away from the window at either corner.

Fix
---

The route stage now extracts, reads the SPEF and measures both trees. Where the worse corner is
more than 10 ps off, or hold fails on the extracted wires, it opens an incremental route, adds or
removes the chain's buffers that bring the worse corner nearest zero, repairs hold with a 5 ps
margin, routes the changed nets, and extracts again. route-3 tried this on grt-2:

.. list-table::
   :header-rows: 1

   * - Figure
     - routed
     - after the second round
   * - AXI minus core insertion, SS / FF (ps)
     - +41.4 / +5.3
     - +17.9 / -8.3
   * - delay buffers on axi_clk
     - 10
     - 9
   * - hold (ps)
     - -8.5
     - +0.9
   * - WNS at SS (ps)
     - not measured
     - -1291
   * - router violations
     - 0
     - 0

The second round added 2,866 hold buffers, since the margin pads every end within 5 ps, and its
routing took 17 seconds. The router's own extraction and OpenRCX agree within 1.3 ps on every
tree mean, so the stage's figures stand for what sign-off extracts.
