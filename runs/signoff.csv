name,figure,value
srio_trunk,bench_fabric_in_pct,100
srio_trunk,bench_fabric_out_pct,100
srio_trunk,bench_link_tx_pct,100
srio_trunk,bench_rx_latency_cycles,7
srio_trunk,bench_rx_link_wait_cycles,88
srio_trunk,bench_tx_latency_cycles,4
srio_trunk,cell_area_um2,1.50381e+06
srio_trunk,core_area_um2,4.88733e+06
srio_trunk,die_area_um2,4.98407e+06
srio_trunk,die_aspect_ratio,1.29999
srio_trunk,excepted_endpoints,10
srio_trunk,exceptions,6
srio_trunk,hold_slack_ns,0.056554
srio_trunk,max_delays_ns,4.2
srio_trunk,period_ns,8.474
srio_trunk,power_mw,61.0723
srio_trunk,setup_slack_ns,0.063063
srio_trunk,synth_cells,60493
srio_trunk,timed_endpoints,61400
srio_trunk,wire_length_um,5.99115e+06
srio_trunk_eco1,bench_fabric_in_pct,100
srio_trunk_eco1,bench_fabric_out_pct,100
srio_trunk_eco1,bench_link_tx_pct,100
srio_trunk_eco1,bench_rx_latency_cycles,7
srio_trunk_eco1,bench_rx_link_wait_cycles,88
srio_trunk_eco1,bench_tx_latency_cycles,4
srio_trunk_eco1,cell_area_um2,1.54004e+06
srio_trunk_eco1,core_area_um2,4.88733e+06
srio_trunk_eco1,die_area_um2,4.98407e+06
srio_trunk_eco1,die_aspect_ratio,1.29999
srio_trunk_eco1,excepted_endpoints,10
srio_trunk_eco1,exceptions,6
srio_trunk_eco1,hold_slack_ns,0.096202
srio_trunk_eco1,max_delays_ns,4.2
srio_trunk_eco1,period_ns,8.474
srio_trunk_eco1,power_mw,61.8832
srio_trunk_eco1,setup_slack_ns,0.055889
srio_trunk_eco1,synth_cells,60728
srio_trunk_eco1,timed_endpoints,61520
srio_trunk_eco1,wire_length_um,6.27752e+06
srio_trunk_lp,bench_fabric_in_pct,100
srio_trunk_lp,bench_fabric_out_pct,100
srio_trunk_lp,bench_link_tx_pct,100
srio_trunk_lp,bench_rx_latency_cycles,7
srio_trunk_lp,bench_rx_link_wait_cycles,88
srio_trunk_lp,bench_tx_latency_cycles,4
srio_trunk_lp,cell_area_um2,1.52676e+06
srio_trunk_lp,core_area_um2,4.88733e+06
srio_trunk_lp,die_area_um2,4.98407e+06
srio_trunk_lp,die_aspect_ratio,1.29999
srio_trunk_lp,excepted_endpoints,10
srio_trunk_lp,exceptions,6
srio_trunk_lp,hold_slack_ns,0.095972
srio_trunk_lp,max_delays_ns,4.2
srio_trunk_lp,period_ns,8.474
srio_trunk_lp,power_mw,46.6018
srio_trunk_lp,setup_slack_ns,0.099391
srio_trunk_lp,synth_cells,61774
srio_trunk_lp,timed_endpoints,61790
srio_trunk_lp,wire_length_um,6.01975e+06
srio_trunk_release14,bench_fabric_in_pct,100
srio_trunk_release14,bench_fabric_out_pct,100
srio_trunk_release14,bench_link_tx_pct,100
srio_trunk_release14,bench_rx_latency_cycles,7
srio_trunk_release14,bench_rx_link_wait_cycles,88
srio_trunk_release14,bench_tx_latency_cycles,4
srio_trunk_release14,cell_area_um2,1.6857e+06
srio_trunk_release14,core_area_um2,4.88733e+06
srio_trunk_release14,die_area_um2,4.98407e+06
srio_trunk_release14,die_aspect_ratio,1.29999
srio_trunk_release14,excepted_endpoints,10
srio_trunk_release14,exceptions,6
srio_trunk_release14,hold_slack_ns,0.078662
srio_trunk_release14,max_delays_ns,4.2
srio_trunk_release14,period_ns,8.474
srio_trunk_release14,power_mw,46.0392
srio_trunk_release14,setup_slack_ns,0.019955
srio_trunk_release14,synth_cells,72347
srio_trunk_release14,timed_endpoints,66672
srio_trunk_release14,wire_length_um,6.81681e+06
