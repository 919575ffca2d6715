name,figure,value
mutarex_ssp,bench_cycles,13437
mutarex_ssp,bench_input_words_per_cycle,1
mutarex_ssp,cell_area_um2,582141
mutarex_ssp,core_area_um2,3.19363e+06
mutarex_ssp,die_area_um2,3.26069e+06
mutarex_ssp,excepted_endpoints,10074
mutarex_ssp,exceptions,25
mutarex_ssp,hold_slack_ns,0.124066
mutarex_ssp,max_delays_ns,47.299
mutarex_ssp,period_ns,7.299
mutarex_ssp,power_mw,24.4958
mutarex_ssp,setup_slack_ns,0.21456
mutarex_ssp,synth_cells,26848
mutarex_ssp,timed_endpoints,52433
mutarex_ssp,wire_length_um,4.17266e+06
