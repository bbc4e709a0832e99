place-3: the constraints as they stand
======================================

place-3 is the placement of the current netlist (205,796 cells). Its DEF was checked twice, with
the constraints as first committed (02dd7b1) and with the current ones, by sign-off's early
check and by OpenSTA's ``check_setup`` in OpenROAD.

The current constraints differ in four places:

- Each reset port takes its own domain's clock at the pin, keeps its 666.667 ps bound and drops
  its hold check (place-1).
- The sensor's bounds run ``-to [get_clocks axi_clk]``. The code's wires get 200 ps, because the
  code must settle at its register within the 0.2 ns that the toggle's own delay leaves
  (specification, Sensor). The toggle and droop synchronizers keep 666.667 ps.
- The shift mode leaves ``test_mode`` free. Held at 1 on the clock gates' test pins, it stops
  their clocks in OpenSTA, and every register behind a gate went untimed.
- The flow's own constraints give ``scan_en`` the 10 ns of a shift period (cts-1).

.. list-table::
   :header-rows: 1

   * - Check on place-3
     - first committed
     - current
   * - sign-off early check (placement, exceptions, constrained, sdc)
     - PASS, 11.5 min
     - PASS, 12 min
   * - OpenSTA unconstrained endpoints, functional mode
     - 5
     - 2
   * - OpenSTA unconstrained endpoints, shift mode
     - 19,517
     - 2
   * - inputs without an input delay
     - 3 (the resets)
     - 0
   * - STA-1554 warnings, each mode
     - 13
     - 13
   * - longest ``set_max_delay``
     - 0.667 ns
     - 0.667 ns

Sign-off's early check passes with either set, so the failure that CI reported from it could not
be reproduced here. In the CI trial that run stopped after its placement check.

What OpenSTA still reports
--------------------------

The two ends left are the first stages of the toggle and droop synchronizers::

    Warning: There are 2 unconstrained endpoints.
      u_sensor_if.u_droop_sync.sync_reg[0]$_DFF_P_/D
      u_sensor_if.u_toggle_sync.sync_reg[0]$_DFF_P_/D

and the 13 warnings are the sensor pins named by ``-from``::

    [WARNING STA-1554] constraints/func.sdc line 114, 'u_sensor/droop' is not a valid start point.

OpenSTA takes as a start point only an input port, a register clock pin or a latch data pin. A
sensor output is none of these, however its Liberty is written. The toggle's only clocked start
is ``ref_clk`` through the sensor's 4 ns arc, and the droop alarm has none, so no bound of 0.667
ns can start at a clock. The timer does start unclocked paths at the named pins and bounds them
(after routing the code's paths keep 84 ps of their 200), but its check counts only clocked
arrivals. The one form that OpenSTA takes without a word, an input delay on the
pins, is refused by sign-off (place-2). Sign-off's own audit lists the same two ends, and its
constrained check passes with them. Both stay until the flow gate accepts an end that a
``set_max_delay`` from a sensor pin bounds.
