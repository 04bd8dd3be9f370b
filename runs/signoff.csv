name,figure,value
ra_chip,bench_capture_words_per_us,50
ra_chip,cell_area_um2,806223
ra_chip,core_area_um2,3.77704e+06
ra_chip,die_area_um2,7.3984e+06
ra_chip,excepted_endpoints,13472
ra_chip,exceptions,25
ra_chip,hold_slack_ns,0.010088
ra_chip,max_delays_ns,72.666
ra_chip,multicycles,3
ra_chip,period_ns,8.333
ra_chip,power_mw,54.6228
ra_chip,setup_slack_ns,0.066386
ra_chip,synth_cells,35555
ra_chip,timed_endpoints,66940
ra_chip,wire_length_um,4.85698e+06
