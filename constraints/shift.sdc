# Alphorn-MRG scan shift mode

# Clocks
create_clock -name clk -period 10000.0 [get_ports clk]
create_clock -name axi_clk -period 10000.0 [get_ports axi_clk]
create_clock -name sns_clk -period 40000.0 [get_ports sns_clk]
set_clock_uncertainty -setup 20.0 [all_clocks]
set_clock_uncertainty -hold 8.0 [all_clocks]

# Shift the chains with scan_en held high. test_mode is high throughout a shift as well, which
# opens every clock gate and bypasses the reset synchronizers, but it is left free here: held
# at 1 on the clock gates' test pins, it stops their clocks in OpenSTA, and the registers behind
# them go untimed. Free, both of its values are timed.
set_case_analysis 1 [get_ports scan_en]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */sram_1r1w_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */sram_1r1w_128x64}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5.0 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]

# Ports of the core clock, resets included, since test_mode bypasses their synchronizers
set inputs [get_ports {hyp0_valid hyp0_data[*] hyp1_valid hyp1_data[*] cmt_valid cmt_last cmt_data[*]
    lst0_ready lst1_ready col_valid col_last col_data[*] pix_n_valid pix_n_data[*] pix_s_ready
    rst_n pix_rst_n scan_en test_mode}]
set outputs [get_ports {hyp0_ready hyp1_ready cmt_ready lst0_valid lst0_data[*] lst1_valid lst1_data[*]
    col_ready pix_n_ready pix_s_valid pix_s_data[*]}]
for {set chain 0} {$chain < 31} {incr chain} {
    lappend inputs [get_ports "scan_in\[$chain\]"]
    lappend outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 5000.0 $inputs
set_input_delay {*}$core -min 0.0 $inputs
set_output_delay {*}$core -max 5000.0 $outputs
set_output_delay {*}$core -min 0.0 $outputs

# Ports of the AXI clock and its scan chain
set inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_awprot[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
    s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_arprot[*] s_axi_rready axi_rst_n scan_in[31]}]
set outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid
    s_axi_rdata[*] s_axi_rresp[*] scan_out[31]}]
set_input_delay {*}$axi -max 5000.0 $inputs
set_input_delay {*}$axi -min 0.0 $inputs
set_output_delay {*}$axi -max 5000.0 $outputs
set_output_delay {*}$axi -min 0.0 $outputs

# Port gates
# test_mode and the reset pins reach the ready and valid ports through the port gates alone, and
# no such path fits the 5 ns in and 5 ns out of a shift period. They are cut for setup and keep
# their hold check. None of them switches while the chains shift, because test_mode stays 1 and
# every reset pin is held high for the whole shift.
set_false_path -setup -from [get_ports {test_mode rst_n axi_rst_n pix_rst_n}] \
    -to [get_ports {hyp0_ready hyp1_ready cmt_ready lst0_valid lst1_valid col_ready pix_n_ready pix_s_valid
        s_axi_awready s_axi_wready s_axi_bvalid s_axi_arready s_axi_rvalid}]

# Reset pins and registers
# A reset pin's only register load is its synchronizer's first stage, a scan flop that takes its
# scan input, not the pin, while the chains shift, and the pins stay high for the whole shift. The
# hold check from the pins to registers is cut, as in the functional mode (sign-off had it fail by
# 39 ps at SS from axi_rst_n, whose tree carries the AXI delay chain).
set_false_path -hold -from [get_ports {rst_n axi_rst_n pix_rst_n}] -to [all_registers]

# Sensor
# The code and its toggle are read only after the toggle has passed four axi_clk stages, so
# their 4 ns arcs from the sensor's clock are cut. Each path then starts at a sensor pin, where
# the timer takes it without a clock, and is bounded there. The toggle and the droop alarm enter
# synchronizers. The code must settle at its register within the 0.2 ns that the toggle's own
# delay leaves, so its wires get 200 ps.
foreach pin {code[0] code[1] code[2] code[3] code[4] code[5] code[6] code[7] code[8] code[9] code_toggle} {
    set_disable_timing -from ref_clk -to $pin [get_cells u_sensor]
}
set_max_delay 666.667 -ignore_clock_latency -from [get_pins {u_sensor/code_toggle u_sensor/droop}] -to [get_clocks axi_clk]
set_max_delay 200.0 -ignore_clock_latency -from [get_pins {u_sensor/code[*]}] -to [get_clocks axi_clk]

# The clock-stretch controller needs the droop alarm at the pin within 150 ps
set_max_delay 150.0 -ignore_clock_latency -from [get_pins u_sensor/droop] -to [get_ports droop_alarm]
