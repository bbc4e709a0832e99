# Alphorn-MRG functional mode

# Clocks
create_clock -name clk -period 666.667 [get_ports clk]
create_clock -name axi_clk -period 1333.333 [get_ports axi_clk]
create_clock -name sns_clk -period 40000.0 [get_ports sns_clk]
set_clock_uncertainty -setup 20.0 [all_clocks]
set_clock_uncertainty -hold 8.0 [all_clocks]

# Hold the test pins in functional mode. The flow reads this file with free_scan_enable
# set, so that the scan shift paths get their hold repair as well.
set_case_analysis 0 [get_ports test_mode]
if {![info exists free_scan_enable]} {
    set_case_analysis 0 [get_ports scan_en]
}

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

# Hypothesis and commit ports
set inputs [get_ports {hyp0_valid hyp0_data[*] hyp1_valid hyp1_data[*] cmt_valid cmt_last cmt_data[*]}]
set outputs [get_ports {hyp0_ready hyp1_ready cmt_ready}]
set_input_delay {*}$core -max 270.0 $inputs
set_input_delay {*}$core -min 0.0 $inputs
set_output_delay {*}$core -max 270.0 $outputs
set_output_delay {*}$core -min 0.0 $outputs

# List ports
set inputs [get_ports {lst0_ready lst1_ready}]
set outputs [get_ports {lst0_valid lst0_data[*] lst1_valid lst1_data[*]}]
set_input_delay {*}$core -max 300.0 $inputs
set_input_delay {*}$core -min 0.0 $inputs
set_output_delay {*}$core -max 300.0 $outputs
set_output_delay {*}$core -min 0.0 $outputs

# Collocated port
set inputs [get_ports {col_valid col_last col_data[*]}]
set outputs [get_ports col_ready]
set_input_delay {*}$core -max 330.0 $inputs
set_input_delay {*}$core -min 0.0 $inputs
set_output_delay {*}$core -max 330.0 $outputs
set_output_delay {*}$core -min 0.0 $outputs

# Pass-through
set inputs [get_ports {pix_n_valid pix_n_data[*] pix_s_ready}]
set outputs [get_ports {pix_n_ready pix_s_valid pix_s_data[*]}]
set_input_delay {*}$core -max 365.0 $inputs
set_input_delay {*}$core -min 0.0 $inputs
set_output_delay {*}$core -max 330.0 $outputs
set_output_delay {*}$core -min 0.0 $outputs

# AXI4-Lite
set inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_awprot[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
    s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_arprot[*] s_axi_rready}]
set outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid
    s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$axi -max 667.0 $inputs
set_input_delay {*}$axi -min 0.0 $inputs
set_output_delay {*}$axi -max 667.0 $outputs
set_output_delay {*}$axi -min 0.0 $outputs

# Test ports
set inputs [get_ports {scan_en test_mode}]
set outputs {}
for {set chain 0} {$chain < 31} {incr chain} {
    lappend inputs [get_ports "scan_in\[$chain\]"]
    lappend outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 333.4 $inputs
set_input_delay {*}$core -min 0.0 $inputs
set_output_delay {*}$core -max 333.4 $outputs
set_output_delay {*}$core -min 0.0 $outputs

# The last scan chain holds the AXI domain's registers, so its ports follow axi_clk.
set inputs [get_ports {scan_in[31]}]
set outputs [get_ports {scan_out[31]}]
set_input_delay {*}$axi -max 666.7 $inputs
set_input_delay {*}$axi -min 0.0 $inputs
set_output_delay {*}$axi -max 666.7 $outputs
set_output_delay {*}$axi -min 0.0 $outputs

# Resets
# Each reset pin is asynchronous and enters its domain through a two-stage synchronizer. The pin
# takes its domain's clock at the pin only so that the first stage is a timed endpoint. The wire
# to that stage is bounded instead of timed, and its hold check is dropped.
set resets [get_ports {rst_n axi_rst_n pix_rst_n}]
set_input_delay 0.0 -clock clk [get_ports {rst_n pix_rst_n}]
set_input_delay 0.0 -clock axi_clk [get_ports axi_rst_n]
set_max_delay 666.667 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# Each pin also closes its domain's ready and valid ports through a few gates. The bound above
# covers those paths less the port's output delay (396.7 ps to the hypothesis and commit ports,
# 366.7 ps to the list ports, 336.7 ps to the collocated and pass-through ports), so that a pin
# that falls at an edge has the ports low at the far side by the next edge.
# The AXI ports are cut for setup, because their 667 ps output delay leaves nothing under a bound
# of one core period. A rise of axi_rst_n never reaches them, because the synchronizer's second
# flop holds them low for two more axi_clk edges and the timed path from that flop opens them. A
# fall decides no transfer, because the AXI master shares this reset and drives no valid while it
# is low.
set_false_path -setup -from [get_ports axi_rst_n] \
    -to [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_arready s_axi_rvalid}]

# Sensor
# The code register loads four axi_clk periods (5.33 ns) after the first synchronizer stage
# has taken the toggle, so the 4 ns arcs from the sensor's clock to the code and toggle are cut.
# Each path then starts at a sensor pin, where the timer takes it without a clock, and is
# bounded there. The toggle and the droop alarm enter synchronizers. The code is stable at
# least 1.33 ns before the load edge, and its wires get 200 ps.
foreach pin {code[0] code[1] code[2] code[3] code[4] code[5] code[6] code[7] code[8] code[9] code_toggle} {
    set_disable_timing -from ref_clk -to $pin [get_cells u_sensor]
}
set_max_delay 666.667 -ignore_clock_latency -from [get_pins {u_sensor/code_toggle u_sensor/droop}] -to [get_clocks axi_clk]
set_max_delay 200.0 -ignore_clock_latency -from [get_pins {u_sensor/code[*]}] -to [get_clocks axi_clk]

# The clock-stretch controller needs the droop alarm at the pin within 150 ps
set_max_delay 150.0 -ignore_clock_latency -from [get_pins u_sensor/droop] -to [get_ports droop_alarm]
