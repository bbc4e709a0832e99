place-1: unconstrained synchronizer inputs
==========================================

The flow gate checks a placed DEF with OpenSTA's ``check_setup`` and the flow's constraints. On
the first placements of the full netlist (202,939 cells), and again on place-3 with the same
constraints, five endpoints were unconstrained and the sensor's bounds were read with warnings::

    [WARNING STA-1554] constraints/func.sdc line 109, 'u_sensor/code[0]' is not a valid start point.
    ... 13 such warnings, for code[0..9], code_toggle and droop
    Warning: There are 5 unconstrained endpoints.
      u_rst_axi.u_sync.sync_reg[0]$_DFF_P_/D
      u_rst_core.u_sync.sync_reg[0]$_DFF_P_/D
      u_rst_pix.u_sync.sync_reg[0]$_DFF_P_/D
      u_sensor_if.u_droop_sync.sync_reg[0]$_DFF_P_/D
      u_sensor_if.u_toggle_sync.sync_reg[0]$_DFF_P_/D

Cause
-----

OpenSTA counts an endpoint as constrained only where a clocked arrival reaches it. The reset
ports had no input delay, so their paths started without a clock, and a ``set_max_delay`` from
them, even one with ``-to`` the synchronizer's pin, left the first stage unconstrained. A small
netlist of the two synchronizers shows the same.

OpenSTA accepts as ``-from`` only input ports, register clock pins and latch data pins. The
sensor's Liberty gives ``code`` and ``code_toggle`` a 4 ns arc from ``ref_clk``, which makes them
outputs of a register, and ``droop`` no arc at all. None of the three is a valid start point. The
timer still starts unclocked paths there and bounds them, but it warns, and the first stages of
the toggle and droop synchronizers stay unconstrained. A ``-through`` of these pins needs a
clocked start behind them, and the only one is ``ref_clk`` through the 4 ns arc, which no bound
of 0.667 ns can hold.

Fix
---

Each reset port takes its own domain's clock at the pin (``set_input_delay 0.0``, without the
tree's reference pin), keeps its 666.667 ps bound with ``-ignore_clock_latency`` and drops its hold
check. The sensor went on to place-2 and place-3.

.. list-table::
   :header-rows: 1

   * - Check
     - constraints of place-1
     - place-3
   * - unconstrained endpoints, functional mode
     - 5
     - 2 (toggle and droop synchronizers)
   * - STA-1554 warnings
     - 13
     - 13
   * - sign-off early check
     - PASS on place-3 with these constraints
     - PASS
