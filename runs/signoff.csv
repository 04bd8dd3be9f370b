name,figure,value
ra_chip,bench_capture_words_per_us,50
ra_chip,bench_heaviest_record_ns,1.22926e+06
ra_chip,bench_heaviest_region_end_ns,1.19488e+06
ra_chip,bench_virus_end_ns,170145
ra_chip,bench_virus_start_ns,7157.2
ra_chip,cell_area_um2,806151
ra_chip,core_area_um2,3.77704e+06
ra_chip,die_area_um2,7.3984e+06
ra_chip,excepted_endpoints,13472
ra_chip,exceptions,25
ra_chip,hold_slack_ns,0.010088
ra_chip,max_delays_ns,72.666
ra_chip,multicycles,3
ra_chip,period_ns,8.333
ra_chip,power_mw,71.3541
ra_chip,setup_slack_ns,0.073741
ra_chip,synth_cells,35555
ra_chip,timed_endpoints,66940
ra_chip,wire_length_um,4.85685e+06
ra_chip_1v1,bench_capture_words_per_us,50
ra_chip_1v1,bench_heaviest_record_ns,1.22926e+06
ra_chip_1v1,bench_heaviest_region_end_ns,1.19488e+06
ra_chip_1v1,bench_virus_end_ns,170145
ra_chip_1v1,bench_virus_start_ns,7157.2
ra_chip_1v1,cell_area_um2,832623
ra_chip_1v1,core_area_um2,3.77704e+06
ra_chip_1v1,die_area_um2,7.3984e+06
ra_chip_1v1,excepted_endpoints,13560
ra_chip_1v1,exceptions,25
ra_chip_1v1,hold_slack_ns,0.009083
ra_chip_1v1,max_delays_ns,72.666
ra_chip_1v1,multicycles,3
ra_chip_1v1,period_ns,8.333
ra_chip_1v1,power_mw,71.653
ra_chip_1v1,setup_slack_ns,0.075367
ra_chip_1v1,synth_cells,35979
ra_chip_1v1,timed_endpoints,67380
ra_chip_1v1,wire_length_um,4.91219e+06
ra_chip_1v2,bench_capture_words_per_us,50
ra_chip_1v2,bench_heaviest_record_ns,1.22926e+06
ra_chip_1v2,bench_heaviest_region_end_ns,1.19488e+06
ra_chip_1v2,bench_virus_end_ns,170145
ra_chip_1v2,bench_virus_start_ns,7157.2
ra_chip_1v2,cell_area_um2,830046
ra_chip_1v2,core_area_um2,3.77704e+06
ra_chip_1v2,die_area_um2,7.3984e+06
ra_chip_1v2,excepted_endpoints,13596
ra_chip_1v2,exceptions,25
ra_chip_1v2,hold_slack_ns,0.036454
ra_chip_1v2,max_delays_ns,72.666
ra_chip_1v2,multicycles,3
ra_chip_1v2,period_ns,8.333
ra_chip_1v2,power_mw,71.959
ra_chip_1v2,setup_slack_ns,0.072061
ra_chip_1v2,synth_cells,37246
ra_chip_1v2,timed_endpoints,67555
ra_chip_1v2,wire_length_um,4.93437e+06
ra_chip_1v2_ir,bench_capture_words_per_us,50
ra_chip_1v2_ir,bench_heaviest_record_ns,1.22926e+06
ra_chip_1v2_ir,bench_heaviest_region_end_ns,1.19488e+06
ra_chip_1v2_ir,bench_virus_end_ns,170145
ra_chip_1v2_ir,bench_virus_start_ns,7157.2
ra_chip_1v2_ir,cell_area_um2,830068
ra_chip_1v2_ir,core_area_um2,3.77704e+06
ra_chip_1v2_ir,die_area_um2,7.3984e+06
ra_chip_1v2_ir,excepted_endpoints,13596
ra_chip_1v2_ir,exceptions,25
ra_chip_1v2_ir,hold_slack_ns,0.036456
ra_chip_1v2_ir,max_delays_ns,72.666
ra_chip_1v2_ir,multicycles,3
ra_chip_1v2_ir,period_ns,8.333
ra_chip_1v2_ir,power_mw,71.9587
ra_chip_1v2_ir,setup_slack_ns,0.044685
ra_chip_1v2_ir,synth_cells,37246
ra_chip_1v2_ir,timed_endpoints,67555
ra_chip_1v2_ir,wire_length_um,4.93518e+06
ra_chip_ir,bench_capture_words_per_us,50
ra_chip_ir,bench_heaviest_record_ns,1.22926e+06
ra_chip_ir,bench_heaviest_region_end_ns,1.19488e+06
ra_chip_ir,bench_virus_end_ns,170145
ra_chip_ir,bench_virus_start_ns,7157.2
ra_chip_ir,cell_area_um2,806151
ra_chip_ir,core_area_um2,3.77704e+06
ra_chip_ir,die_area_um2,7.3984e+06
ra_chip_ir,excepted_endpoints,13472
ra_chip_ir,exceptions,25
ra_chip_ir,hold_slack_ns,0.01007
ra_chip_ir,max_delays_ns,72.666
ra_chip_ir,multicycles,3
ra_chip_ir,period_ns,8.333
ra_chip_ir,power_mw,71.356
ra_chip_ir,setup_slack_ns,0.075726
ra_chip_ir,synth_cells,35555
ra_chip_ir,timed_endpoints,66940
ra_chip_ir,wire_length_um,4.85724e+06
