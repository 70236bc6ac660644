name,figure,value
cqf_port,hold_slack_ns,0.001406
cqf_port,period_ns,1.111
cqf_port,power_mw,7.35608
cqf_port,setup_slack_ns,-0.026466
cqf_port,synth_cells,29802
cqf_port,wire_length_um,150258
