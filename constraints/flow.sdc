# Alphorn-MRG constraints for synthesis and layout

# Time the functional mode with scan_en free, so that repair also covers the scan shift paths
set free_scan_enable 1
source [file join [file dirname [info script]] func.sdc]
