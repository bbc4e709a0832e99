# Libraries and settings shared by the layout stages

set_thread_count 4
set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(FLOW_BUILD)
set top alphorn_mrg

# Options of the layout tool that OpenROAD lacks come from the hook file that tools.mk names
set tree_options {}
if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
}

# Time setup at SS and hold at FF; the memories have a typical view only
define_corners ss ff
foreach {corner flavour} {ss SS ff FF} {
    foreach vt {LVT RVT SLVT} {
        foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                       SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $flavour]
        }
    }
    read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
    read_liberty -corner $corner views/sram_1r1w_128x64_tt.lib
    read_liberty -corner $corner views/thermal_droop_sensor_[string tolower $flavour].lib
}

# Bar the cells that congest M1, DFFHQx4 (no scan twin) and the latches. Repairs may choose SLVT
# cells: with SLVT barred they changed the SLVT cells that synthesis had placed on late paths to
# LVT and RVT whenever they resized them (29,944 SLVT cells after placement, 4,401 after the
# tree's repair). cap_slvt (flow/vt.tcl) holds the share under the specification's 28% after
# each repair.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASR* DHL* DLL*}
source flow/vt.tcl
set slvt_cap_pct 27.5

# Save a stage as a database and as a DEF for the open tools and sign-off
proc save_stage {name} {
    write_db $::build/$name.odb
    write_def $::build/$name.def
    puts "saved $::build/$name.odb and $name.def"
}

# Load the database of an earlier stage with its constraints and wire values
proc load_stage {name} {
    read_db $::build/$name.odb
    read_sdc constraints/flow.sdc
    source $::platform/setRC.tcl
    # Session settings of the layout tool, which the database does not keep
    if {[llength [info procs layout_session]]} {
        layout_session
    }
}
