name,figure,value
alphorn_mrg,bench_cycles,13657
alphorn_mrg,bench_intake_rate_pct,20.3
alphorn_mrg,bench_list_rate_pct,60
alphorn_mrg,bench_rebuild_cycles,46
alphorn_mrg,cell_area_um2,23968.9
alphorn_mrg,core_area_um2,58892.8
alphorn_mrg,die_area_um2,59954.9
alphorn_mrg,excepted_endpoints,11164
alphorn_mrg,exceptions,16
alphorn_mrg,hold_slack_ns,0.01032
alphorn_mrg,max_delays_ns,1.01667
alphorn_mrg,period_ns,0.666667
alphorn_mrg,power_mw,183.633
alphorn_mrg,setup_slack_ns,-0.033928
alphorn_mrg,synth_cells,127835
alphorn_mrg,timed_endpoints,113906
alphorn_mrg,wire_length_um,1.61779e+06
