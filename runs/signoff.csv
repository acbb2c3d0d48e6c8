name,figure,value
bitplane_formatter,bench_plane_lclk_cycles,6144
bitplane_formatter,cell_area_um2,690366
bitplane_formatter,core_area_um2,2.76386e+06
bitplane_formatter,die_area_um2,2.91865e+06
bitplane_formatter,excepted_endpoints,14472
bitplane_formatter,exceptions,19
bitplane_formatter,hold_slack_ns,0.049486
bitplane_formatter,max_delays_ns,12.5
bitplane_formatter,period_ns,8.51
bitplane_formatter,power_mw,40.2741
bitplane_formatter,setup_slack_ns,1.03439
bitplane_formatter,synth_cells,24972
bitplane_formatter,timed_endpoints,29045
bitplane_formatter,wire_length_um,2.51514e+06
bitplane_formatter-eco,bench_plane_lclk_cycles,6144
bitplane_formatter-eco,cell_area_um2,690943
bitplane_formatter-eco,core_area_um2,2.76386e+06
bitplane_formatter-eco,die_area_um2,2.91865e+06
bitplane_formatter-eco,excepted_endpoints,14474
bitplane_formatter-eco,exceptions,19
bitplane_formatter-eco,hold_slack_ns,0.049468
bitplane_formatter-eco,max_delays_ns,12.5
bitplane_formatter-eco,period_ns,8.51
bitplane_formatter-eco,power_mw,40.2851
bitplane_formatter-eco,setup_slack_ns,1.03439
bitplane_formatter-eco,synth_cells,25032
bitplane_formatter-eco,timed_endpoints,29049
bitplane_formatter-eco,wire_length_um,2.51888e+06
bitplane_formatter_135,bench_plane_lclk_cycles,6144
bitplane_formatter_135,cell_area_um2,692649
bitplane_formatter_135,core_area_um2,2.76386e+06
bitplane_formatter_135,die_area_um2,2.91865e+06
bitplane_formatter_135,excepted_endpoints,14474
bitplane_formatter_135,exceptions,19
bitplane_formatter_135,hold_slack_ns,0.015997
bitplane_formatter_135,max_delays_ns,11.4
bitplane_formatter_135,period_ns,7.407
bitplane_formatter_135,power_mw,44.9349
bitplane_formatter_135,setup_slack_ns,0.027179
bitplane_formatter_135,synth_cells,25004
bitplane_formatter_135,timed_endpoints,29049
bitplane_formatter_135,wire_length_um,2.51986e+06
bitplane_formatter_135-metal,bench_plane_lclk_cycles,6144
bitplane_formatter_135-metal,cell_area_um2,730514
bitplane_formatter_135-metal,core_area_um2,2.76386e+06
bitplane_formatter_135-metal,die_area_um2,2.91865e+06
bitplane_formatter_135-metal,excepted_endpoints,14476
bitplane_formatter_135-metal,exceptions,19
bitplane_formatter_135-metal,hold_slack_ns,0.050846
bitplane_formatter_135-metal,max_delays_ns,11.4
bitplane_formatter_135-metal,period_ns,7.407
bitplane_formatter_135-metal,power_mw,47.4386
bitplane_formatter_135-metal,setup_slack_ns,0.071657
bitplane_formatter_135-metal,synth_cells,25018
bitplane_formatter_135-metal,timed_endpoints,29053
bitplane_formatter_135-metal,wire_length_um,2.54398e+06
bitplane_formatter_135-power,bench_plane_lclk_cycles,6144
bitplane_formatter_135-power,cell_area_um2,726927
bitplane_formatter_135-power,core_area_um2,2.76386e+06
bitplane_formatter_135-power,die_area_um2,2.91865e+06
bitplane_formatter_135-power,excepted_endpoints,14476
bitplane_formatter_135-power,exceptions,19
bitplane_formatter_135-power,hold_slack_ns,0.076794
bitplane_formatter_135-power,max_delays_ns,11.4
bitplane_formatter_135-power,period_ns,7.407
bitplane_formatter_135-power,power_mw,36.8974
bitplane_formatter_135-power,setup_slack_ns,0.088961
bitplane_formatter_135-power,synth_cells,24278
bitplane_formatter_135-power,timed_endpoints,29117
bitplane_formatter_135-power,wire_length_um,2.5931e+06
bitplane_formatter_135-spare,bench_plane_lclk_cycles,6144
bitplane_formatter_135-spare,cell_area_um2,730514
bitplane_formatter_135-spare,core_area_um2,2.76386e+06
bitplane_formatter_135-spare,die_area_um2,2.91865e+06
bitplane_formatter_135-spare,excepted_endpoints,14474
bitplane_formatter_135-spare,exceptions,19
bitplane_formatter_135-spare,hold_slack_ns,0.050844
bitplane_formatter_135-spare,max_delays_ns,11.4
bitplane_formatter_135-spare,period_ns,7.407
bitplane_formatter_135-spare,power_mw,47.438
bitplane_formatter_135-spare,setup_slack_ns,0.071657
bitplane_formatter_135-spare,synth_cells,25004
bitplane_formatter_135-spare,timed_endpoints,29049
bitplane_formatter_135-spare,wire_length_um,2.54242e+06
