name,figure,value
intrados_lpm,bench_idle_end_ns,47196.8
intrados_lpm,bench_idle_start_ns,36480.8
intrados_lpm,bench_lookups_per_cycle,0.8
intrados_lpm,bench_sustained_end_ns,33073.1
intrados_lpm,bench_sustained_start_ns,11641.1
intrados_lpm,cell_area_um2,435394
intrados_lpm,core_area_um2,5.50175e+06
intrados_lpm,die_area_um2,5.54311e+06
intrados_lpm,excepted_endpoints,848
intrados_lpm,exceptions,19
intrados_lpm,hold_slack_ns,0.038938
intrados_lpm,max_delays_ns,5
intrados_lpm,period_ns,7.143
intrados_lpm,power_mw,129.085
intrados_lpm,setup_slack_ns,0.056419
intrados_lpm,synth_cells,12305
intrados_lpm,timed_endpoints,16122
intrados_lpm,wire_length_um,2.00409e+06
intrados_lpm_eco1,bench_idle_end_ns,47196.8
intrados_lpm_eco1,bench_idle_start_ns,36480.8
intrados_lpm_eco1,bench_lookups_per_cycle,0.8
intrados_lpm_eco1,bench_sustained_end_ns,33073.1
intrados_lpm_eco1,bench_sustained_start_ns,11641.1
intrados_lpm_eco1,cell_area_um2,438528
intrados_lpm_eco1,core_area_um2,5.50175e+06
intrados_lpm_eco1,die_area_um2,5.54311e+06
intrados_lpm_eco1,excepted_endpoints,848
intrados_lpm_eco1,exceptions,19
intrados_lpm_eco1,hold_slack_ns,0.031447
intrados_lpm_eco1,max_delays_ns,5
intrados_lpm_eco1,period_ns,7.143
intrados_lpm_eco1,power_mw,128.618
intrados_lpm_eco1,setup_slack_ns,0.029695
intrados_lpm_eco1,synth_cells,12305
intrados_lpm_eco1,timed_endpoints,15954
intrados_lpm_eco1,wire_length_um,2.00327e+06
lpm_channel,bench_idle_end_ns,47196.8
lpm_channel,bench_idle_start_ns,36480.8
lpm_channel,bench_lookups_per_cycle,0.8
lpm_channel,bench_sustained_end_ns,33073.1
lpm_channel,bench_sustained_start_ns,11641.1
lpm_channel,cell_area_um2,409037
lpm_channel,core_area_um2,1.09459e+06
lpm_channel,die_area_um2,1.11635e+06
lpm_channel,excepted_endpoints,476
lpm_channel,exceptions,14
lpm_channel,hold_slack_ns,0.046049
lpm_channel,max_delays_ns,5
lpm_channel,period_ns,7.143
lpm_channel,power_mw,24.9181
lpm_channel,setup_slack_ns,0.001889
lpm_channel,synth_cells,18144
lpm_channel,timed_endpoints,14807
lpm_channel,wire_length_um,1.91925e+06
