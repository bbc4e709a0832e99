==============================
Alphorn-MRG integration notes
==============================

``alphorn_mrg`` is a flat ASAP7 block with its own clock trees, power grid and scan chains. You
place it as one macro, feed its three clocks and three resets, and time it from the views that
``make handoff`` writes. Ports, formats and registers are given in the Alphorn-MRG interface, and
the design in the Alphorn-MRG specification.

Clocks
======

``clk`` (1.5 GHz) and ``axi_clk`` (750 MHz) must reach the block's pins as one clock: ``axi_clk``
is divided from ``clk`` outside the block and rises with every second ``clk`` rising edge. Paths
between the two domains, among them the crossing registers of the register bank, are timed as
synchronous within one core period. Inside the block the ``axi_clk`` tree carries a delay chain at
its root, sized on the extracted wires, so that both trees end at the same insertion delay within
20 ps at SS and FF when both edges arrive together at the pins.

Balance the divider's delay in your tree, so that the divided edge reaches ``axi_clk`` at the
same time as the matching edge reaches ``clk``. Any skew between the two pins adds to the skew
inside the block. The paths between the two domains keep at least 23.3 ps of hold
slack at FF with both edges at the pins together (56.9 ps from ``clk`` to ``axi_clk``, 23.3 ps back,
into the core's copy of the picture registers; static timing of sign-off run signoff-11's extracted
layout, route-36, hold uncertainty included), so keep the pins within 20 ps of each other at every
corner. ``sns_clk`` (25 MHz) is
asynchronous and feeds only the sensor.

Port budgets
============

The input and output delays of the block's constraints count from the mean clock arrival of its
registers, not from the clock pin. The constraints find that arrival with the sign-off command's
SDC procedures, which they source, and the budgets are:

===========================  ==========================================================
ports                        delay outside the block, of the 666.7 ps period
===========================  ==========================================================
hypothesis and commit        270 ps
list                         300 ps
collocated                   330 ps
pass-through                 365 ps in, 330 ps out
AXI4-Lite                    667 ps of the 1,333.3 ps ``axi_clk`` period
scan and test                333.4 ps (the last chain 666.7 ps, against ``axi_clk``)
===========================  ==========================================================

Time your side of each port against the same mean arrival. Port registers sit next to their pins,
and each port is driven as by ``BUFx4_ASAP7_75t_L`` and loaded with 5 fF in the block's timing.

Resets
======

``rst_n``, ``axi_rst_n`` and ``pix_rst_n`` are asynchronous and active low. Each enters a
two-flop synchronizer, and each closes its domain's ports as soon as it falls. Hold a reset low
for at least 4 cycles of its clock with the clock running. ``axi_rst_n`` is the interface reset of
the AXI4-Lite port, so reset the AXI master with it: the master must drive no valid while the pin
is low.

Droop alarm
===========

The sensor's droop output runs through buffers to ``droop_alarm`` on the west edge, at the
sensor's height, within 150 ps at SS and FF. It is a level, not synchronized to any clock, and it
is meant for the chip's clock-stretch controller. The same signal reaches ``SENSOR_STATUS`` through
a two-stage synchronizer.

Power
=====

The block's grid ends on M9, and its M9 straps (1.6 um wide, 21.6 um apart) are the supply pins.
Feed VDD and VSS on every strap. The block's limits are 2.5% static drop per rail and 1.5% at the
sensor's supply pins.

Hand-off
========

``make handoff`` writes these views into ``build/flow/handoff``:

========================================  ========================================================
file                                      content
========================================  ========================================================
``alphorn_mrg.gds``                       the block's layout, macros merged
``alphorn_mrg.lef``                       abstract
``alphorn_mrg.v``, ``alphorn_mrg.pg.v``   netlist, without and with supply pins
``alphorn_mrg.spef``                      extracted parasitics
``alphorn_mrg_{tt,ss,ff}.lib``            timing model per corner, each written in its own
                                          session
``alphorn_mrg_func.sdc``                  functional-mode constraints
``alphorn_mrg_shift.sdc``                 scan shift-mode constraints
``alphorn_mrg.sdc``                       the functional constraints as the timer wrote them
``thermal_droop_sensor.*``                the sensor's LEF, Liberty per corner, simulation stub
                                          and GDS abstract
========================================  ========================================================

In the shift mode ``scan_en`` and ``test_mode`` are 1 and ``clk`` and ``axi_clk`` run at 100 MHz.
The 32 scan chains start at ``scan_in`` and end at ``scan_out``. The last chain holds the AXI
domain's registers and shifts on ``axi_clk``.
