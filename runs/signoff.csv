name,figure,value
hdmi_port,bench_cycles,77061
hdmi_port,cell_area_um2,2781.4
hdmi_port,core_area_um2,4372.25
hdmi_port,die_area_um2,4678.08
hdmi_port,excepted_endpoints,4818
hdmi_port,exceptions,12
hdmi_port,hold_slack_ns,0.012253
hdmi_port,max_delays_ns,17.774
hdmi_port,period_ns,0.941
hdmi_port,power_mw,2.86563
hdmi_port,setup_slack_ns,0.29135
hdmi_port,synth_cells,16124
hdmi_port,timed_endpoints,15135
hdmi_port,wire_length_um,75572.3
secunda_mst,bench_mtp_cycles,64
secunda_mst,cell_area_um2,7423.3
secunda_mst,core_area_um2,134802
secunda_mst,die_area_um2,136452
secunda_mst,excepted_endpoints,2160
secunda_mst,exceptions,12
secunda_mst,hold_slack_ns,0.007409
secunda_mst,max_delays_ns,20.232
secunda_mst,period_ns,0.941
secunda_mst,power_mw,100.176
secunda_mst,setup_slack_ns,0.030016
secunda_mst,synth_cells,39003
secunda_mst,timed_endpoints,44308
secunda_mst,wire_length_um,600749
secunda_mst_eco1,bench_mtp_cycles,64
secunda_mst_eco1,cell_area_um2,7371.17
secunda_mst_eco1,core_area_um2,134802
secunda_mst_eco1,die_area_um2,136452
secunda_mst_eco1,excepted_endpoints,2320
secunda_mst_eco1,exceptions,12
secunda_mst_eco1,hold_slack_ns,0.003123
secunda_mst_eco1,max_delays_ns,20.232
secunda_mst_eco1,period_ns,0.941
secunda_mst_eco1,power_mw,100.895
secunda_mst_eco1,setup_slack_ns,0.047559
secunda_mst_eco1,synth_cells,38842
secunda_mst_eco1,timed_endpoints,44250
secunda_mst_eco1,wire_length_um,586525
secunda_mst_eco2,bench_mtp_cycles,64
secunda_mst_eco2,cell_area_um2,7371.17
secunda_mst_eco2,core_area_um2,134802
secunda_mst_eco2,die_area_um2,136452
secunda_mst_eco2,excepted_endpoints,2324
secunda_mst_eco2,exceptions,12
secunda_mst_eco2,hold_slack_ns,0.00311
secunda_mst_eco2,max_delays_ns,20.232
secunda_mst_eco2,period_ns,0.941
secunda_mst_eco2,power_mw,100.896
secunda_mst_eco2,setup_slack_ns,0.047563
secunda_mst_eco2,synth_cells,38822
secunda_mst_eco2,timed_endpoints,44254
secunda_mst_eco2,wire_length_um,586863
