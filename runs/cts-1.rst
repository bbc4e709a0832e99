cts-1: first clock trees
========================

This was the first run past placement. Its first attempt stopped before repair: the scan enable's
new multicycle in ``constraints/flow.sdc`` gave hold a multiplier of 14 on the launching clock,
so every path from ``scan_en`` to an ``axi_clk`` register wanted its data 14 core periods late::

    worst slack min -9191.91

On such a path the setup multiplier counts ``axi_clk`` periods and the hold one counts ``clk``
periods. ``-hold -end 14`` counts both on the capturing clock, and the run was started again.

Trees
-----

The core tree reaches 34,364 sinks at 412 to 427 ps at SS, with 15 ps of skew, on estimated
wires. The memories' 60 clock pins lie between 404 and 420 ps, against a register mean of 411.5
ps, so they hang on the register tree. No clock buffer stands within 5 um of the sensor, since its
placement blockage reaches that far.

Twelve BUFx4 cells at the ``axi_clk`` pin bring the AXI tree within 15.3 ps of the core tree at SS
and 5.0 ps at FF. Each buffer adds 24 ps at SS and 14 ps at FF, while the gap between the bare
trees is 274 ps at SS and 173 ps at FF, so a chain of one cell can close both corners only to
about one step.

Timing
------

Repair left setup 1351 ps short and hold met at both corners, with 5,999 hold buffers. The worst
path runs from the list port's ``lst1_ready`` through about 60 cells into a descriptor memory's
address (``u_sched.gen_desc[2].u_desc.u_macro/addr_in[1]``). That is a matter of the RTL.

.. list-table::
   :header-rows: 1

   * - Figure
     - trees built
     - after repair
   * - WNS at SS (ps)
     - -2282
     - -1351
   * - TNS (ns)
     - -20335
     - -8781
   * - failing setup endpoints
     - 31,438
     - 21,185
   * - hold (ps)
     - -32.5
     - +0.7
   * - AXI minus core insertion, SS / FF (ps)
     - +15.3 / -5.0
     - not measured
