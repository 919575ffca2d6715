name,figure,value
mutarex_ssp,bench_cycles,13437
mutarex_ssp,bench_input_words_per_cycle,1
mutarex_ssp,cell_area_um2,578868
mutarex_ssp,core_area_um2,3.19363e+06
mutarex_ssp,die_area_um2,3.26069e+06
mutarex_ssp,excepted_endpoints,9938
mutarex_ssp,exceptions,25
mutarex_ssp,hold_slack_ns,0.122255
mutarex_ssp,max_delays_ns,47.299
mutarex_ssp,period_ns,7.299
mutarex_ssp,power_mw,24.5166
mutarex_ssp,setup_slack_ns,0.751208
mutarex_ssp,synth_cells,26892
mutarex_ssp,timed_endpoints,52432
mutarex_ssp,wire_length_um,4.06698e+06
mutarex_ssp_150,bench_cycles,13500
mutarex_ssp_150,bench_input_words_per_cycle,1
mutarex_ssp_150,cell_area_um2,578868
mutarex_ssp_150,core_area_um2,3.19363e+06
mutarex_ssp_150,die_area_um2,3.26069e+06
mutarex_ssp_150,excepted_endpoints,9938
mutarex_ssp_150,exceptions,25
mutarex_ssp_150,hold_slack_ns,0.122255
mutarex_ssp_150,max_delays_ns,46.667
mutarex_ssp_150,period_ns,6.667
mutarex_ssp_150,power_mw,26.7146
mutarex_ssp_150,setup_slack_ns,0.119208
mutarex_ssp_150,synth_cells,26892
mutarex_ssp_150,timed_endpoints,52432
mutarex_ssp_150,wire_length_um,4.06698e+06
mutarex_ssp_compact,bench_cycles,13437
mutarex_ssp_compact,bench_input_words_per_cycle,1
mutarex_ssp_compact,cell_area_um2,595873
mutarex_ssp_compact,core_area_um2,2.61396e+06
mutarex_ssp_compact,die_area_um2,2.67466e+06
mutarex_ssp_compact,excepted_endpoints,9890
mutarex_ssp_compact,exceptions,25
mutarex_ssp_compact,hold_slack_ns,0.12303
mutarex_ssp_compact,max_delays_ns,47.299
mutarex_ssp_compact,period_ns,7.299
mutarex_ssp_compact,power_mw,25.595
mutarex_ssp_compact,setup_slack_ns,0.849232
mutarex_ssp_compact,synth_cells,26892
mutarex_ssp_compact,timed_endpoints,52432
mutarex_ssp_compact,wire_length_um,4.21778e+06
mutarex_ssp_compact_150,bench_cycles,13500
mutarex_ssp_compact_150,bench_input_words_per_cycle,1
mutarex_ssp_compact_150,cell_area_um2,595873
mutarex_ssp_compact_150,core_area_um2,2.61396e+06
mutarex_ssp_compact_150,die_area_um2,2.67466e+06
mutarex_ssp_compact_150,excepted_endpoints,9890
mutarex_ssp_compact_150,exceptions,25
mutarex_ssp_compact_150,hold_slack_ns,0.12303
mutarex_ssp_compact_150,max_delays_ns,46.667
mutarex_ssp_compact_150,period_ns,6.667
mutarex_ssp_compact_150,power_mw,27.8901
mutarex_ssp_compact_150,setup_slack_ns,0.217232
mutarex_ssp_compact_150,synth_cells,26892
mutarex_ssp_compact_150,timed_endpoints,52432
mutarex_ssp_compact_150,wire_length_um,4.21778e+06
mutarex_ssp_wide,bench_cycles,26178
mutarex_ssp_wide,bench_input_words_per_cycle,1
mutarex_ssp_wide,cell_area_um2,573330
mutarex_ssp_wide,core_area_um2,4.51383e+06
mutarex_ssp_wide,die_area_um2,4.59349e+06
mutarex_ssp_wide,excepted_endpoints,12790
mutarex_ssp_wide,exceptions,27
mutarex_ssp_wide,hold_slack_ns,0.122654
mutarex_ssp_wide,max_delays_ns,47.299
mutarex_ssp_wide,multicycles,3
mutarex_ssp_wide,period_ns,7.299
mutarex_ssp_wide,power_mw,26.5766
mutarex_ssp_wide,setup_slack_ns,0.188455
mutarex_ssp_wide,synth_cells,26929
mutarex_ssp_wide,timed_endpoints,51276
mutarex_ssp_wide,wire_length_um,5.03209e+06
