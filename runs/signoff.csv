name,figure,value
vauxite,bench_cycles_per_ksymbol,13000
vauxite,bench_latency_symbols,290
vauxite,cell_area_um2,925498
vauxite,core_area_um2,2.56502e+06
vauxite,die_area_um2,2.63694e+06
vauxite,excepted_endpoints,14614
vauxite,exceptions,10
vauxite,hold_slack_ns,0.077075
vauxite,max_delays_ns,32
vauxite,period_ns,7.147
vauxite,power_mw,59.4016
vauxite,setup_slack_ns,0.010756
vauxite,synth_cells,88453
vauxite,timed_endpoints,43029
vauxite,wire_length_um,2.46967e+06
vauxite_a1,bench_cycles_per_ksymbol,13000
vauxite_a1,bench_latency_symbols,290
vauxite_a1,cell_area_um2,925498
vauxite_a1,core_area_um2,2.56502e+06
vauxite_a1,die_area_um2,2.63694e+06
vauxite_a1,excepted_endpoints,14614
vauxite_a1,exceptions,10
vauxite_a1,hold_slack_ns,0.078932
vauxite_a1,max_delays_ns,32
vauxite_a1,period_ns,7.147
vauxite_a1,power_mw,59.4197
vauxite_a1,setup_slack_ns,0.010837
vauxite_a1,synth_cells,89090
vauxite_a1,timed_endpoints,43031
vauxite_a1,wire_length_um,2.48781e+06
