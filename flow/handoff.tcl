# Hand-off views of alphorn_mrg

# One corner a session: with several loaded, the fast model takes the slow clock-to-output
# delays and hides hold misses at the next level.
set_thread_count 4
set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(FLOW_BUILD)
set corner $::env(HANDOFF_CORNER)
set out $build/handoff
file mkdir $out

# Read the cells and macros of this corner
foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty views/sram_1r1w_128x64_tt.lib
read_liberty views/thermal_droop_sensor_[string tolower $corner].lib

# Load the finished block with its extracted wires
read_db $build/6_final.odb
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc $out/views.sdc
set_propagated_clock [all_clocks]
read_spef $out/alphorn_mrg.spef

# Write the timing model of this corner
write_timing_model -library_name alphorn_mrg_[string tolower $corner] $out/alphorn_mrg_[string tolower $corner].lib
puts "handoff: $out/alphorn_mrg_[string tolower $corner].lib"

# Write the corner-free views once, with the typical corner
if {$corner eq "TT"} {
    write_verilog $out/alphorn_mrg.v
    write_verilog -include_pwr_gnd $out/alphorn_mrg.pg.v
    write_abstract_lef -bloat_occupied_layers $out/alphorn_mrg.lef
    write_sdc $out/alphorn_mrg.sdc
    puts "handoff: netlists, abstract and constraints in $out"
}
