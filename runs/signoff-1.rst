signoff-1: the first whole sign-off run
=======================================

signoff-1 ran the whole sign-off on the eight-lane block of route-7 and final-3 (the RTL of the
commit that restructured the scheduler, with the layout's 1,635 router violations), with four
cores and four times the tools' usual time-outs. It was run to see every check once, however
dirty the layout. It was stopped after 93 minutes, while the timing audits of both modes had
run single-threaded for 45 minutes, to free the machine for signoff-2. The checks below are
those that had reported by then; gatesim, power, the timing checks (clocks, electrical, sdc,
constrained, exceptions), routing, antenna, macros, levels, goals, faults and record gave no
verdict in this run.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause and follow-up
   * - lock, rebuilt, design, size, crossings, placement, equiv, corners, bench, coverage, grid
     - pass
     -
   * - structure
     - fail
     - the AXI response codes are constant (OKAY), and 69 inputs are unread (reserved fields of
       the request and commit words, the requests' QT and MTT depths, the AXI byte-offset and
       protection bits); now listed under ``[[allow]]`` with reasons
   * - rtl
     - error
     - Yosys kept the hub's left-column rows as a memory with four write clocks; the rows are now
       packed words, and Yosys's reading of the new RTL keeps no memory cell
   * - lvs
     - fail
     - 182 shorts and 3 opens, the router violations of route-7
   * - drc
     - fail
     - 7,115 V6 spacing markers and 11 M7 width markers in the power grid's M6 to M8 via stacks
       (now joined by M7 straps), and 269 spacing markers of the congested signal wires of route-7
   * - mutants
     - fail
     - 22 of 30 and 13 of 20 caught, on the bench before its directed run was added
   * - parasitics, slack
     - fail
     - extraction of the shorted layout; setup -480 ps at SS in func mode
   * - ir
     - fail
     - VSS 52.7% (369 mV) at the collocated memories, VDD within the limit

The ground drop had one cause: M6 and M8 run the same way, so their vias stood only where straps
of one net overlapped, which the VDD straps did and the VSS straps did not. VSS reached the cells
through the sensor's denser M6 band alone::

    fail drop/VSS: 52.651 % (at most 2.5), 369 mV at u_hub.gen_col[0].u_col.u_macro (15.272, 22.944)

M7 straps now cross M6 and M8, which mends both the ground path and the via stacks. With the
macros' current alone, OpenROAD's drop analysis of the new grid at SS gave 1.38% on VDD and 1.46%
on VSS.

The sensor's own drop, read from this run's voltage tables by ``make sensor-ir``, was 1.18 mV
(0.17%) on VDD and 9.6 mV (1.37%) on VSS.
