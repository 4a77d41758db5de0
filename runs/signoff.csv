name,figure,value
vauxite,bench_cycles_per_ksymbol,13000
vauxite,bench_latency_symbols,290
vauxite,cell_area_um2,958847
vauxite,core_area_um2,2.56623e+06
vauxite,die_area_um2,2.63818e+06
vauxite,excepted_endpoints,14585
vauxite,exceptions,10
vauxite,hold_slack_ns,0.07119
vauxite,max_delays_ns,32
vauxite,period_ns,7.147
vauxite,power_mw,61.187
vauxite,setup_slack_ns,0.023047
vauxite,synth_cells,88552
vauxite,timed_endpoints,42979
vauxite,wire_length_um,2.4658e+06
vauxite_a1,bench_cycles_per_ksymbol,13000
vauxite_a1,bench_latency_symbols,290
vauxite_a1,cell_area_um2,958847
vauxite_a1,core_area_um2,2.56623e+06
vauxite_a1,die_area_um2,2.63818e+06
vauxite_a1,excepted_endpoints,14585
vauxite_a1,exceptions,10
vauxite_a1,hold_slack_ns,0.071188
vauxite_a1,max_delays_ns,32
vauxite_a1,period_ns,7.147
vauxite_a1,power_mw,61.204
vauxite_a1,setup_slack_ns,0.020512
vauxite_a1,synth_cells,88805
vauxite_a1,timed_endpoints,42981
vauxite_a1,wire_length_um,2.4851e+06
