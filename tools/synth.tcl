# Synthesis of alphorn_mrg with gatesyn
#
# gatesyn tools/synth.tcl OUT_DIR SLVT_LEAK_PRICE RTL_FILES..

lassign $argv out_dir leak_price
set rtl_files [lrange $argv 2 end]
set_thread_count 4

# Read the SS libraries of three thresholds, then the macros
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                   SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty views/sram_1r1w_128x64_tt.lib
read_liberty views/thermal_droop_sensor_ss.lib

# Read the wires of the process
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library [list $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef $platform/lef/fakeram_256x64.lef \
    views/sram_1r1w_128x64.lef views/thermal_droop_sensor.lef]

# Bar the cells that congest, scan flops (swapped in after the floorplan), DFFHQx4 (no scan
# twin), latches and flops with asynchronous pins or a falling edge
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASR* DHL* DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# Keep every register by name and polarity, for equivalence and scan
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Price the leakiest threshold so that SLVT stays a minority of the cells
set_layout_estimate -figures [list leak_price $leak_price]

read_rtl -top alphorn_mrg {*}$rtl_files
read_sdc -read_dir /opt/signoff constraints/flow.sdc

# Two settings for synthesis only, so that its estimate of the clock reads the constraints as the
# layout does. The port budgets count from the registers' mean clock arrival (at_mean_arrival
# after the tree); with no latency given, synthesis counts them from the clock source and takes
# the whole tree off every output, so that the ports' reset gating alone puts the clock out of
# reach. The sensor's bounds start at its output pins, which synthesis does not take as start
# points; their few gates are left to layout, which times them under the bounds.
set_clock_latency 0 [all_clocks]
set_false_path -through [get_pins {u_sensor/droop u_sensor/code_toggle u_sensor/code[*]}]

# Build for speed: at the default goal the block misses the clock by an estimate and is then
# built to a slower period throughout
synthesize -effort high -goal speed -stages $out_dir/stages
report_results
report_cell_usage
write_netlist -flat $out_dir/synth.v
write_register_record -flat $out_dir/synth.registers
