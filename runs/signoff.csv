name,figure,value
mutarex_ssp,bench_cycles,13437
mutarex_ssp,bench_input_words_per_cycle,1
mutarex_ssp,cell_area_um2,573474
mutarex_ssp,core_area_um2,3.19363e+06
mutarex_ssp,die_area_um2,3.26069e+06
mutarex_ssp,excepted_endpoints,9888
mutarex_ssp,exceptions,25
mutarex_ssp,hold_slack_ns,0.101419
mutarex_ssp,max_delays_ns,47.299
mutarex_ssp,period_ns,7.299
mutarex_ssp,power_mw,29.4692
mutarex_ssp,setup_slack_ns,0.233335
mutarex_ssp,synth_cells,26665
mutarex_ssp,timed_endpoints,52132
mutarex_ssp,wire_length_um,4.07914e+06
