name,figure,value
alp_part,bench_wave_cycles,18
alp_part,bench_wave_issue_cycles,5
alp_part,cell_area_um2,5431.28
alp_part,core_area_um2,13963.2
alp_part,die_area_um2,14452.2
alp_part,excepted_endpoints,0
alp_part,exceptions,2
alp_part,hold_slack_ns,0.008358
alp_part,period_ns,1.176
alp_part,power_mw,18.9247
alp_part,setup_slack_ns,0.013787
alp_part,synth_cells,30761
alp_part,timed_endpoints,26584
alp_part,wire_length_um,209903
alp_part-reduced,bench_wave_cycles,18
alp_part-reduced,bench_wave_issue_cycles,5
alp_part-reduced,cell_area_um2,5433.24
alp_part-reduced,core_area_um2,13000.2
alp_part-reduced,die_area_um2,13466.8
alp_part-reduced,excepted_endpoints,0
alp_part-reduced,exceptions,2
alp_part-reduced,hold_slack_ns,0.013044
alp_part-reduced,period_ns,1.176
alp_part-reduced,power_mw,19.033
alp_part-reduced,setup_slack_ns,0.013828
alp_part-reduced,synth_cells,30761
alp_part-reduced,timed_endpoints,26584
alp_part-reduced,wire_length_um,234140
pessac_alp,bench_wave_cycles,18
pessac_alp,bench_wave_issue_cycles,5
pessac_alp,cell_area_um2,6980.34
pessac_alp,core_area_um2,159753
pessac_alp,die_area_um2,159930
pessac_alp,excepted_endpoints,356
pessac_alp,exceptions,9
pessac_alp,hold_slack_ns,0.011903
pessac_alp,max_delays_ns,1.176
pessac_alp,period_ns,1.176
pessac_alp,power_mw,169.411
pessac_alp,setup_slack_ns,0.021178
pessac_alp,synth_cells,26724
pessac_alp,timed_endpoints,35340
pessac_alp,wire_length_um,1.31545e+06
pessac_alp-reduced,bench_wave_cycles,18
pessac_alp-reduced,bench_wave_issue_cycles,5
pessac_alp-reduced,cell_area_um2,6920.32
pessac_alp-reduced,core_area_um2,150642
pessac_alp-reduced,die_area_um2,150819
pessac_alp-reduced,excepted_endpoints,356
pessac_alp-reduced,exceptions,9
pessac_alp-reduced,hold_slack_ns,0.011796
pessac_alp-reduced,max_delays_ns,1.176
pessac_alp-reduced,period_ns,1.176
pessac_alp-reduced,power_mw,169.607
pessac_alp-reduced,setup_slack_ns,0.018206
pessac_alp-reduced,synth_cells,26724
pessac_alp-reduced,timed_endpoints,35340
pessac_alp-reduced,wire_length_um,1.2432e+06
