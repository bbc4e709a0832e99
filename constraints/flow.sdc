# Alphorn-MRG constraints for synthesis and layout

# Time the functional mode with scan_en free, so that repair also covers the scan shift paths
set free_scan_enable 1
source [file join [file dirname [info script]] func.sdc]

# Both signed-off modes hold scan_en, which only moves between shift and capture with the
# clocks at the shift rate. Its own paths get the 10 ns of a shift period, so that repair
# spends nothing on them at the core clock.
set_multicycle_path -setup 15 -from [get_ports scan_en]
set_multicycle_path -hold -end 14 -from [get_ports scan_en]
