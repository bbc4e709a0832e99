# Synthesis of one unit alone at the core clock
#
# gatesyn tools/unit_timing.tcl OUT_DIR MODULE PARAMETERS RTL_FILES..

lassign $argv out_dir top parameters
set rtl_files [lrange $argv 3 end]
set_thread_count 4

# Read the libraries as the block's synthesis does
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
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library [list $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef $platform/lef/fakeram_256x64.lef \
    views/sram_1r1w_128x64.lef views/thermal_droop_sensor.lef]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASR* DHL* DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_layout_estimate -figures [list leak_price 0.04]

# Read the unit with its parameters
set parameter_args {}
foreach parameter $parameters {
    lappend parameter_args -parameter $parameter
}
read_rtl -top $top {*}$parameter_args {*}$rtl_files

# Time register to register paths only: the ports get no delays
set sdc [open $out_dir/unit.sdc w]
puts $sdc "create_clock -name clk -period 666.667 \[get_ports clk\]"
puts $sdc "set_clock_uncertainty 20 \[get_clocks clk\]"
close $sdc
read_sdc $out_dir/unit.sdc

# Build for speed: at the default goal the block misses the clock by an estimate and is then
# built to a slower period throughout
synthesize -effort high -goal speed -stages $out_dir/stages
report_results

# What the layout estimate rests on, then the worst endpoints and the full paths of the worst few,
# into the log
report_estimate -path_count 4
report_checks -path_count 400 -format end -digits 1
report_checks -group_path_count 12 -format full -digits 1
