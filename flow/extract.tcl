# Parasitics of the finished block for hand-off

set_thread_count 4
set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(FLOW_BUILD)/handoff
file mkdir $out

read_db $::env(FLOW_BUILD)/6_final.odb
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/alphorn_mrg.spef
puts "handoff: $out/alphorn_mrg.spef"
