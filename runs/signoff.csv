name,figure,value
cqf_port,bench_fwd_gbps,199.52
cqf_port,cell_area_um2,5609.87
cqf_port,core_area_um2,8851.11
cqf_port,die_area_um2,9258.88
cqf_port,excepted_endpoints,1068
cqf_port,exceptions,30
cqf_port,hold_slack_ns,0.001094
cqf_port,max_delays_ns,1.111
cqf_port,period_ns,1.111
cqf_port,power_mw,7.81282
cqf_port,setup_slack_ns,0.018573
cqf_port,synth_cells,30105
cqf_port,timed_endpoints,32730
cqf_port,wire_length_um,155119
cqf_top,bench_fwd_gbps,199.52
cqf_top,cell_area_um2,17942.8
cqf_top,core_area_um2,264949
cqf_top,die_area_um2,269493
cqf_top,excepted_endpoints,428
cqf_top,exceptions,16
cqf_top,hold_slack_ns,-0.013199
cqf_top,max_delays_ns,1.111
cqf_top,period_ns,1.111
cqf_top,power_mw,208.756
cqf_top,setup_slack_ns,-0.281316
cqf_top,synth_cells,86693
cqf_top,timed_endpoints,76536
cqf_top,wire_length_um,3.65803e+06
