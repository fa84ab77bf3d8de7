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
secunda_mst,bench_mtp_cycles,64
secunda_mst,cell_area_um2,8910.87
secunda_mst,core_area_um2,134802
secunda_mst,die_area_um2,136452
secunda_mst,excepted_endpoints,2316
secunda_mst,exceptions,12
secunda_mst,hold_slack_ns,0.011322
secunda_mst,max_delays_ns,20.232
secunda_mst,period_ns,0.941
secunda_mst,power_mw,101.1
secunda_mst,setup_slack_ns,0.030369
secunda_mst,synth_cells,38677
secunda_mst,timed_endpoints,44048
secunda_mst,wire_length_um,683176
