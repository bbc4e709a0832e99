place-2: a clock at the sensor's pins
=====================================

To give the toggle and droop synchronizers a clocked arrival, this run kept the sensor's 4 ns arcs
cut and launched each of its output pins on ``sns_clk`` at the pin, with ``set_input_delay 0.0
-clock sns_clk`` on ``u_sensor/code[*]``, ``code_toggle`` and ``droop``. The bounds then ran
``-through`` those pins to ``axi_clk``, with ``set_false_path -hold`` through them.

OpenSTA took this without a warning. ``check_setup`` on the placed design left no unconstrained
endpoint in the functional mode, only ``droop_alarm`` without an output delay, which the 150 ps
bound times alone.

Sign-off's early check refused it in both modes::

    FAIL  sdc          22 of 24 items passed, 746 s
            fail no_help/func: u_sensor/code[0], u_sensor/code[1], u_sensor/code[2] and 9 more:
                 set_input_delay on an inner pin replaces the paths that reach it
            fail no_help/shift: (the same)
    PASS  constrained  19 of 19 items passed

A delay given at an inner pin takes the place of whatever reaches the pin, so the check counts it
as help. The run was dropped. The reset half of the change, a clock at each reset port, passed
and stayed (place-3).
