name,figure,value
mutarex_ssp,bench_cycles,13437
mutarex_ssp,bench_input_words_per_cycle,1
mutarex_ssp,cell_area_um2,587512
mutarex_ssp,core_area_um2,3.19363e+06
mutarex_ssp,die_area_um2,3.26069e+06
mutarex_ssp,excepted_endpoints,10018
mutarex_ssp,exceptions,25
mutarex_ssp,hold_slack_ns,0.117796
mutarex_ssp,max_delays_ns,47.299
mutarex_ssp,period_ns,7.299
mutarex_ssp,power_mw,24.2467
mutarex_ssp,setup_slack_ns,0.254495
mutarex_ssp,synth_cells,26833
mutarex_ssp,timed_endpoints,52433
mutarex_ssp,wire_length_um,4.17541e+06
