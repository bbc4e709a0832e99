route-1: a clean route timed without its wires
==============================================

Detailed routing of grt-1 finished in 4.6 minutes on four threads with no violation left. It laid
2.68 m of signal wire:

.. list-table::
   :header-rows: 1

   * - Layer
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - Wire (mm)
     - 335
     - 535
     - 465
     - 450
     - 499
     - 391

The report after extraction was wrong. It gave the core tree 195 to 224 ps of insertion at SS,
half of what the clock tree stage had estimated, and a setup slack 280 ps better than global
routing's. OpenSTA in OpenROAD, with OpenRCX on the same DEF, gave the same low figures:

.. list-table::
   :header-rows: 1

   * - Mean insertion (ps)
     - clk, SS
     - axi_clk, SS
     - clk, FF
     - axi_clk, FF
   * - extracted, not read back
     - 203.1
     - 386.8
     - 119.8
     - 225.4
   * - extracted and read back as SPEF (route-3)
     - 354.5
     - 345.7
     - 228.7
     - 203.1

``extract_parasitics`` keeps its result to itself, and the timer had no wire on any net, which
shortened every long one, the core tree's above all. Only ``write_spef`` and ``read_spef`` hand it
over. The route stage now writes ``5_route.spef`` and reads it back before any report, and every
routed figure in the table of runs from route-3 on rests on it. route-1 and route-2 are not
timed.
