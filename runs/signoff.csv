name,figure,value
sopron_fwp,bench_frame_cycles,1994
sopron_fwp,bench_idle_from_ns,354723
sopron_fwp,bench_idle_to_ns,394723
sopron_fwp,bench_virus_from_ns,357308
sopron_fwp,bench_virus_to_ns,418808
sopron_fwp,cell_area_um2,699591
sopron_fwp,core_area_um2,2.95713e+06
sopron_fwp,die_area_um2,5.9536e+06
sopron_fwp,excepted_endpoints,21622
sopron_fwp,exceptions,20
sopron_fwp,hold_slack_ns,0.079525
sopron_fwp,max_delays_ns,7
sopron_fwp,period_ns,7.142
sopron_fwp,power_mw,94.4356
sopron_fwp,setup_slack_ns,0.024953
sopron_fwp,synth_cells,37843
sopron_fwp,timed_endpoints,49274
sopron_fwp,wire_length_um,2.36007e+06
sopron_fwp_160,bench_frame_cycles,1996
sopron_fwp_160,bench_idle_from_ns,354723
sopron_fwp_160,bench_idle_to_ns,394723
sopron_fwp_160,bench_virus_from_ns,357308
sopron_fwp_160,bench_virus_to_ns,418808
sopron_fwp_160,cell_area_um2,731474
sopron_fwp_160,core_area_um2,2.95713e+06
sopron_fwp_160,die_area_um2,5.9536e+06
sopron_fwp_160,excepted_endpoints,22562
sopron_fwp_160,exceptions,20
sopron_fwp_160,hold_slack_ns,0.088817
sopron_fwp_160,max_delays_ns,6
sopron_fwp_160,period_ns,6.25
sopron_fwp_160,power_mw,97.1822
sopron_fwp_160,setup_slack_ns,0.093338
sopron_fwp_160,synth_cells,40685
sopron_fwp_160,timed_endpoints,51429
sopron_fwp_160,wire_length_um,2.54006e+06
sopron_fwp_160s,bench_frame_cycles,1996
sopron_fwp_160s,bench_idle_from_ns,354723
sopron_fwp_160s,bench_idle_to_ns,394723
sopron_fwp_160s,bench_virus_from_ns,357308
sopron_fwp_160s,bench_virus_to_ns,418808
sopron_fwp_160s,cell_area_um2,749022
sopron_fwp_160s,core_area_um2,2.95713e+06
sopron_fwp_160s,die_area_um2,5.9536e+06
sopron_fwp_160s,excepted_endpoints,22562
sopron_fwp_160s,exceptions,20
sopron_fwp_160s,hold_slack_ns,0.088802
sopron_fwp_160s,max_delays_ns,6
sopron_fwp_160s,period_ns,6.25
sopron_fwp_160s,power_mw,97.1902
sopron_fwp_160s,setup_slack_ns,0.093157
sopron_fwp_160s,synth_cells,40685
sopron_fwp_160s,timed_endpoints,51429
sopron_fwp_160s,wire_length_um,2.55342e+06
sopron_fwp_eco1,bench_frame_cycles,1994
sopron_fwp_eco1,bench_idle_from_ns,354723
sopron_fwp_eco1,bench_idle_to_ns,394723
sopron_fwp_eco1,bench_virus_from_ns,357308
sopron_fwp_eco1,bench_virus_to_ns,418808
sopron_fwp_eco1,cell_area_um2,709884
sopron_fwp_eco1,core_area_um2,2.95713e+06
sopron_fwp_eco1,die_area_um2,5.9536e+06
sopron_fwp_eco1,excepted_endpoints,21910
sopron_fwp_eco1,exceptions,20
sopron_fwp_eco1,hold_slack_ns,0.080265
sopron_fwp_eco1,max_delays_ns,7
sopron_fwp_eco1,period_ns,7.142
sopron_fwp_eco1,power_mw,94.7636
sopron_fwp_eco1,setup_slack_ns,0.030572
sopron_fwp_eco1,synth_cells,38787
sopron_fwp_eco1,timed_endpoints,49886
sopron_fwp_eco1,wire_length_um,2.42389e+06
