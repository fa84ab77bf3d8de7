name,figure,value
hdmi_port,bench_cycles,77061
hdmi_port,cell_area_um2,2736.83
hdmi_port,core_area_um2,4372.25
hdmi_port,die_area_um2,4678.08
hdmi_port,excepted_endpoints,10198
hdmi_port,exceptions,12
hdmi_port,hold_slack_ns,0.012438
hdmi_port,max_delays_ns,17.774
hdmi_port,period_ns,0.941
hdmi_port,power_mw,2.84542
hdmi_port,setup_slack_ns,0.301122
hdmi_port,synth_cells,15962
hdmi_port,timed_endpoints,15073
hdmi_port,wire_length_um,79747.3
