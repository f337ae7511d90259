name,figure,value
yangtze_psr,bench_north_gbps,51.2
yangtze_psr,bench_workload_end_ns,49938.8
yangtze_psr,bench_workload_start_ns,43938.8
yangtze_psr,cell_area_um2,20699.9
yangtze_psr,core_area_um2,91403.3
yangtze_psr,die_area_um2,93360.4
yangtze_psr,die_aspect,1.5
yangtze_psr,excepted_endpoints,226
yangtze_psr,exceptions,16
yangtze_psr,hold_slack_ns,0.004984
yangtze_psr,max_delays_ns,11.25
yangtze_psr,period_ns,10
yangtze_psr,power_mw,118.555
yangtze_psr,setup_slack_ns,0.05534
yangtze_psr,synth_cells,95756
yangtze_psr,timed_endpoints,203873
yangtze_psr,wire_length_um,1.40014e+06
